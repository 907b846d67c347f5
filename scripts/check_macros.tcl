source scripts/macro_places.tcl

# The drop keeps the base's macro placement: every macro of DB must stand where
# it stands in BASE_DB, in the same orientation.
read_db $::env(DB)
lassign [macro_differences [ord::get_db_block] $::env(BASE_DB)] compared moved
set passed [expr {$compared == 20 && [llength $moved] == 0}]
puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] "base macros" \
  "$compared macros of $::env(DB) compared with $::env(BASE_DB), [llength $moved] differ[expr {[llength $moved] ? ": [join $moved {; }]" : ""}]"]
if {!$passed} {
  exit 1
}
