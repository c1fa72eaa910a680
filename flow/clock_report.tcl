source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
if {[env_var_equals REPORT_PARASITICS extracted]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}.spef
  read_spef $::env(RESULTS_DIR)/${stage}.spef
} else {
  estimate_parasitics -placement
}
set lines {}

# CLOCK ARRIVALS
# Each sink counts at the midpoint of its early and late arrival at the slow corner, as
# the port budgets do. Clock gates are no sinks.
set sinks [::clock_arrival::latencies {}]
if {![dict exists $sinks clk]} {
  utl::error FLW 940 "No propagated arrivals for clk."
}
set groups [dict create registers {} macros {}]
dict for {pin corners} [dict get $sinks clk] {
  if {![dict exists $corners slow]} {
    continue
  }
  set group [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "registers"}]
  dict lappend groups $group [list [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]]
}
set all_times {}
dict for {group entries} $groups {
  foreach entry $entries {
    lappend all_times [lindex $entry 1]
  }
}
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
dict for {group entries} $groups {
  if {![llength $entries]} {
    lappend lines "Slow corner, $group: no sinks on clk."
    continue
  }
  set sorted [lsort -real -index 1 $entries]
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  set times {}
  foreach entry $entries {
    lappend times [lindex $entry 1]
  }
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set deviation [expr {max($last - $mean, $mean - $first)}]
  lappend lines [format "Slow corner, %s: %d sinks, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, at most %.3f ns from the mean of all sinks." \
    $group [llength $entries] $first $last $average [expr {$last - $first}] $deviation]
  lappend lines "  earliest $first_pin, latest $last_pin"
}
lappend lines [format "Slow corner, mean of all sinks: %.3f ns." $mean]

# CLOCK PIN SLEW
# Only the slow and fast corners are loaded, so the limit at typical is judged at slow.
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend lines [format "Worst clock-pin slew over both corners: %.0f ps at %s." [expr {$worst_slew * 1000}] $worst_pin]

# SLACK
set failing [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]
set total 0.0
foreach path $failing {
  set total [expr {$total + [get_property $path slack]}]
}
set setup [get_property [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack] 0] slack]
set hold_paths [find_timing_paths -scenes fast -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]
set hold [get_property [lindex [find_timing_paths -scenes fast -path_delay min -sort_by_slack] 0] slack]
lappend lines [format "Slow setup: WNS %.3f ns, TNS %.2f ns, %d failing endpoints. Fast hold: WNS %.3f ns, %d failing endpoints." \
  $setup $total [llength $failing] $hold [llength $hold_paths]]

# CELLS
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts $master
}
set buffers 0
dict for {master count} $counts {
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    lappend lines "  $master: $count"
    incr buffers $count
  }
}
lappend lines "Buffers and delay cells: $buffers of [llength [$block getInsts]] instances."

set report $::env(REPORTS_DIR)/${stage}_clock.rpt
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
tee -file $report -append {report_design_area}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_clock_skew -setup -scenes slow}
tee -file $report -append {report_checks -scenes slow -path_delay max -format end -group_path_count 5}
tee -file $report -append {report_checks -scenes fast -path_delay min -format end -group_path_count 5}
