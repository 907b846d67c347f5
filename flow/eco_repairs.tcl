# ECO REPAIRS
# A repair on the guides' estimate can stop with RSZ-0074 ("Failed to build
# tree from global routes for pin ... found route to 5 pins, expected 6") on a
# net whose guides miss one of its pins. It stopped the base's first ECO pass
# of 43291bb in its design-rule repair on net _058791_, and the second pass of
# 26fc55f on net28020, where the pin straddled a gcell edge.
#
# Such a net is set dont-touch with its driver, and the repair runs again. A
# repair that stops again on a net already left out, or after 20 nets, keeps
# what it did and the stage goes on (the outcome lists it). Any other stop
# runs on_stop with the error.
set eco_excluded {}
set eco_stopped {}

proc eco_run_repair {body on_stop} {
  global eco_excluded eco_stopped
  while {1} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $body} error]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\] [^\n]*pin '([^']+)' and net '([^']+)'} $output -> pin net]} {
      uplevel #0 [list {*}$on_stop "the repair \"$body\" stopped: $error"]
      return
    }
    if {$net in $eco_excluded || [llength $eco_excluded] >= 20} {
      lappend eco_stopped "[lindex $body 0] on $net"
      puts "ECO: RSZ-0074 again on $net; the repair keeps what it did and the stage goes on"
      return
    }
    set_dont_touch [get_nets $net]
    set_dont_touch [get_cells -of_objects [get_pins $pin]]
    lappend eco_excluded $net
    puts "ECO: RSZ-0074 on $net, which is set dont-touch with its driver; the repair runs again"
  }
}

# The nets left out are free again for the later stages.
proc eco_release_excluded {} {
  global eco_excluded
  foreach net $eco_excluded {
    unset_dont_touch [get_nets $net]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
      unset_dont_touch [get_cells -of_objects $pin]
    }
  }
}

proc eco_repair_outcome {} {
  global eco_excluded eco_stopped
  return [format "nets left out after RSZ-0074: %s; repairs stopped early: %s" \
    [expr {[llength $eco_excluded] ? $eco_excluded : "none"}] \
    [expr {[llength $eco_stopped] ? [join $eco_stopped ", "] : "none"}]]
}
