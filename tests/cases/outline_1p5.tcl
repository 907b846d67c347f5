# die widened to 1.5 tall to 1 wide
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dy] * 2 / 3}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
