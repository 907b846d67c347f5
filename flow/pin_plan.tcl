# Each line of the pin file holds an edge, a pin or bus slice, and optionally
# an anchor: the pin's place as a fraction of the die edge. Pins between two
# anchors are spread evenly, and so are those before the first and after the last.
proc read_pin_plan {path} {
  set plan {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set anchor ""
    if {![regexp {^(west|east|north|south)\s+(\S+)(?:\s+([0-9.]+))?$} $line -> edge pin anchor]} {
      close $file
      error "$path:$number: cannot read '$line'"
    }
    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $pin -> bus first last]} {
      if {$anchor ne ""} {
        close $file
        error "$path:$number: an anchor needs a single pin"
      }
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend plan [list $edge "$bus\[$bit\]" ""]
      }
    } else {
      lappend plan [list $edge $pin $anchor]
    }
  }
  close $file
  return $plan
}
