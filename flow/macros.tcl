package require json

set plan_file [open $::env(FLOORPLAN_JSON)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

# Each planned macro is the one SRAM under its wrapper's instance path.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach macro [dict get $plan macros] {
  set name [dict get $macro name]
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] "$name.*"]
  if {[llength $found] != 1} {
    utl::error FLW 902 "Expected one SRAM under $name, found [llength $found]."
  }
  place_macro -macro_name [lindex $found 0] \
    -location [list [dict get $macro x] [dict get $macro y]] \
    -orientation [dict get $macro orient] -exact
}
