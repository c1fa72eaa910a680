source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# EXTRACTED PARASITICS
set spef_dir $::env(RESULTS_DIR)
read_spef -corner slow $spef_dir/5_eco_slow.spef
read_spef -corner fast $spef_dir/5_eco_fast.spef

# STRANDED DIODES
# A repeater that the ECO puts on a net drives every load but the net's antenna diodes,
# so a diode that routing had placed beside a far load stays on the driver's side and
# keeps that side as long as before. In run 32 one such diode, 440 um from its driver, held
# a scan hop at 1.08 ns of slew through the last ECO rounds. Every diode on a net whose
# extracted slew is over the design limit is removed, the net is routed again, and the
# antenna repair below puts back any diode that the new route needs.
set_max_transition 0.97 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set checks [sta::redirect_string_end]
puts $checks
set nets {}
foreach line [split $checks "\n"] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s} $line -> pin_name]} {
    utl::error FLW 980 "Slew line not understood: $line"
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 981 "Slew report names an unknown pin: $pin_name"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
set diodes {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend diodes $inst
    }
  }
}
set summary "ECO trim: [llength $nets] nets over 0.97 ns of slew, [llength $diodes] antenna diodes on them removed."
puts $summary
set channel [open $::env(REPORTS_DIR)/5_eco_trim.rpt w]
puts $channel $summary
foreach inst $diodes {
  puts $channel "  [$inst getName] on [[[lindex [$inst getITerms] 0] getNet] getName]"
}
close $channel

# ROUTING
if {[llength $diodes] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst $diodes {
    odb::dbInst_destroy $inst
  }
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_trim_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_trim_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
orfs_write_db $::env(ECO_RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/5_route.sdc
