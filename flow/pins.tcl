package require json

set plan_file [open $::env(FLOORPLAN_JSON)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set edges {west left east right south bottom north top}
foreach region [dict get $plan pins] {
  set names {}
  foreach pattern [dict get $region names] {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lassign [dict get $region range] first last
  set_io_pin_constraint -pin_names $names \
    -region "[dict get $edges [dict get $region side]]:$first-$last"
}
