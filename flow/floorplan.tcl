source flow/open.tcl
source flow/pin_plan.tcl

foreach lef [concat [list $tech_lef] $cell_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
prepare_design
read_flow_constraints

# OUTLINE
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO FIELD
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value origin pitch} {
  set snapped [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
  return [expr {round($snapped * 1000) / 1000.0}]
}

# Rows are one bank each, as tall as a staging macro and its keep-out, on the macro grid.
set tallest 0.0
foreach master $macro_masters {
  set tallest [expr {max($tallest, [[[ord::get_db] findMaster $master] getHeight] / double($dbu))}]
}
set bank_pitch [snap_up [expr {$tallest + $side_keepout}] 0 $macro_pitch_y]
set field_y0 [snap_up [expr {$core_y0 + $south_strip + $side_keepout}] 0 $macro_pitch_y]

set x [expr {$core_x0 + $west_band}]
set macro_count 0
set keepouts {}
foreach {column master half orientation pin_keepout} $macro_columns {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  if {$orientation eq "R0"} {
    set west_keepout $pin_keepout
    set east_keepout $side_keepout
  } else {
    set west_keepout $side_keepout
    set east_keepout $pin_keepout
  }
  set column_x [snap_up [expr {$x + $west_keepout}] $core_x0 $site_width]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {![regexp {_bank\\?\[([0-9]+)\\?\](?:\.g_half\\?\[([0-9]+)\\?\])?} $name -> bank inst_half]} {
      error "cannot find the bank of macro $name"
    }
    if {$half ne "-" && $inst_half ne $half} continue

    # The two descriptor halves of a bank are stacked in its row.
    set y [expr {$field_y0 + $bank * $bank_pitch}]
    if {$column eq "descriptor" && $inst_half eq "1"} {
      set y [expr {$y + [snap_up [expr {$height + $side_keepout}] 0 $macro_pitch_y]}]
    }
    place_macro -macro_name $name -location [list $column_x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    set keepout [list [expr {$column_x - $west_keepout}] [expr {$y - $side_keepout}] \
      [expr {$column_x + $width + $east_keepout}] [expr {$y + $height + $side_keepout}]]
    create_blockage -region $keepout
    lappend keepouts $keepout
    incr macro_count
  }

  set x [expr {$column_x + $width + $east_keepout}]
  if {$column eq "context"} {
    set x [expr {$x + $channel_width}]
  }
}
puts "FLOORPLAN $macro_count macros, field [format %.2f [expr {$x - $core_x0 - $west_band}]] um wide, east band [format %.2f [expr {$core_x1 - $x}]] um"
if {$macro_count != 20} {
  error "expected 20 macros, placed $macro_count"
}

# ROWS
# Rows are cut out of every keep-out, which tapcell's one halo for all sides
# can't do. Pieces shorter than a few sites go.
set min_sites 20
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_object [$row getSite]
  set pitch [$site_object getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
    if {$ky1 <= [$box yMin] || $ky0 >= [$box yMax]} continue
    set cut_x0 [expr {[$box xMin] + (($kx0 - [$box xMin]) / $pitch) * $pitch}]
    set cut_x1 [expr {[$box xMin] + (($kx1 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
        lappend kept $piece
        continue
      }
      if {$cut_x0 > $x0} {
        lappend kept [list $x0 $cut_x0]
      }
      if {$cut_x1 < $x1} {
        lappend kept [list $cut_x1 $x1]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue

  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {($x1 - $x0) / $pitch}]
    if {$sites < $min_sites} continue
    odb::dbRow_create $block ${name}_$index $site_object $x0 $y $orient HORIZONTAL $sites $pitch
    incr index
  }
}

# PINS
set plan [read_pin_plan $pin_file]
foreach edge {west east north south} {
  set pins {}
  foreach entry $plan {
    if {[lindex $entry 0] eq $edge} {
      lappend pins [lrange $entry 1 2]
    }
  }
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set count [llength $pins]

  # Fixed points as index and position along the edge; the core span bounds the spread.
  set fixed [list [list -0.5 $core_margin]]
  set index 0
  foreach entry $pins {
    if {[lindex $entry 1] ne ""} {
      lappend fixed [list $index [expr {[lindex $entry 1] * $length}]]
    }
    incr index
  }
  lappend fixed [list [expr {$count - 0.5}] [expr {$length - $core_margin}]]

  set segment 0
  set index 0
  foreach entry $pins {
    while {$index > [lindex $fixed [expr {$segment + 1}] 0]} {
      incr segment
    }
    lassign [lindex $fixed $segment] index0 position0
    lassign [lindex $fixed [expr {$segment + 1}]] index1 position1
    set position [expr {$position0 + ($index - $index0) * ($position1 - $position0) / ($index1 - $index0)}]
    switch $edge {
      west  { set location [list 0 $position];            set size {0.24 0.024} }
      east  { set location [list $die_width $position];   set size {0.24 0.024} }
      south { set location [list $position 0];            set size {0.024 0.24} }
      north { set location [list $position $die_height];  set size {0.024 0.24} }
    }
    place_pin -pin_name [lindex $entry 0] -layer $pin_layer($edge) -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports missing from $pin_file: $unplaced"
}

# TAPS
# The rows are cut already, so tapcell needs no halo of its own.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# SCAN FLOPS
source flow/scan_swap.tcl

save_checkpoint floorplan
