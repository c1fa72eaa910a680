source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE
# The trial runs on the placed design, before the tree, so that floorplan changes are
# judged without detailed routing. The router leaves an old congestion report in place
# when nothing overflows, so the report is removed first and written empty in that case.
set congestion_report $::env(REPORTS_DIR)/3_groute_congestion.rpt
file delete -force $congestion_report
tee -variable routing_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $congestion_report]
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} $routing_log -> overflow]} {
  utl::error FLW 930 "No overflow total in the global route report."
}
write_db $::env(RESULTS_DIR)/3_groute.odb

# TIMING ON ROUTE ESTIMATES
estimate_parasitics -global_routing
set failing [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]
set failing_count [llength $failing]
set total 0.0
foreach path $failing {
  set total [expr {$total + [get_property $path slack]}]
}
set setup [get_property [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack] 0] slack]

set summary [format "Global route trial: overflow %d. Slow setup on route estimates: WNS %.3f ns, TNS %.2f ns, %d failing endpoints." \
  $overflow $setup $total $failing_count]
puts $summary
set file [open $::env(REPORTS_DIR)/3_groute.rpt w]
puts $file $summary
close $file
source $::env(SLD_FLOW_DIR)/sram_pin_report.tcl
sram_pin_report $::env(REPORTS_DIR)/3_groute.rpt
tee -file $::env(REPORTS_DIR)/3_groute.rpt -append {report_checks -scenes slow -path_delay max \
  -group_path_count 10 -endpoint_path_count 1 -format end}
