package require json

set plan_file [open $::env(FLOORPLAN_JSON)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]
puts "Outline from $::env(FLOORPLAN_JSON): die $::env(DIE_AREA), core $::env(CORE_AREA)"
