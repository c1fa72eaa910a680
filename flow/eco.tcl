source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Extraction rewrites the routed wires, and detailed routing then stops on them
# (DRT-1010), so the SPEF files come from a session of their own.
set spef_dir $::env(RESULTS_DIR)
read_spef -corner slow $spef_dir/5_eco_slow.spef
read_spef -corner fast $spef_dir/5_eco_fast.spef

# JUDGEMENT
# A round repairs only what the extracted wires show. When they show no miss, the round
# writes the database unchanged and marks its result clean, and no further round runs.
# A round's new nets have no extracted parasitics in its own session, so only the next
# round sees what its repairs did: in run 11 the last round left a delay cell driving
# 387 fF over 550 um, and 18 ps of hold open at sign-off.
# Slew is judged against the design limit of the sign-off SDCs, 0.97 ns; load against
# each pin's own Liberty limit (0.3 pF on most cells, more on large buffers, so a design
# limit would flag those wrongly); the SRAM pins against the macros' limits. The flow's
# 0.75 ns stays the target of repair.
set round $::env(ECO_ROUND)
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
set_max_transition 0.97 [current_design]
# The misses are counted from the report, since sta::max_fanout_violation_count crashes
# in this session (CheckFanouts::check).
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set checks [sta::redirect_string_end]
puts $checks
# Sign-off counts fanout without antenna diodes, and the timer counts them as loads: the
# long clock nets of the tree's upper levels carry up to five diodes from global routing
# beside their eight buffers (run 21). A fanout miss counts only where the loads other
# than diodes exceed the limit.
proc sld_loads_without_diodes {block pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 962 "Fanout report names an unknown pin: $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 963 "Fanout report names an unconnected pin: $pin_name"
  }
  set loads 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}
set misses [dict create slew 0 capacitance 0 fanout 0]
set diode_fanouts 0
set section ""
foreach line [split $checks "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
    set section $kind
  } elseif {[string match "*(VIOLATED)*" $line]} {
    if {$section eq ""} {
      utl::error FLW 961 "A violation outside a known section of report_check_types: $line"
    }
    if {$section eq "fanout"} {
      if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s} $line -> pin_name limit fanout]} {
        utl::error FLW 964 "Fanout line not understood: $line"
      }
      if {[sld_loads_without_diodes $block $pin_name] <= $limit} {
        incr diode_fanouts
        continue
      }
    }
    dict incr misses $section
  }
}
puts "Fanout misses that only antenna diodes make, not counted: $diode_fanouts"
set_max_transition 0.75 [current_design]
set slews [dict get $misses slew]
set loads [dict get $misses capacitance]
set fanouts [dict get $misses fanout]
source $::env(SLD_FLOW_DIR)/sram_pin_report.tcl
set sram_misses [sram_pin_report $::env(REPORTS_DIR)/5_eco_sram_pins.rpt]
# Pin cells are judged at the floorplan check's reach, and returned from a little less.
package require json
source $::env(SLD_FLOW_DIR)/pin_return.tcl
set pin_reach 60.0
set pin_return_reach 55.0
set far_pins [llength [sld_far_pin_cells $block $pin_reach]]
set timing_clean [expr {$setup >= $::env(ECO_SETUP_GOAL) && $hold >= $::env(ECO_HOLD_GOAL)
                        && $slews == 0 && $loads == 0 && $fanouts == 0 && $sram_misses == 0}]
set clean [expr {$timing_clean && $far_pins == 0}]
# Pin cells go back once setup, hold and loads are clean, even with slews open: a
# read-data register 141 um from its pin is itself a slew miss, and in run 19 four rounds
# that kept waiting for clean slews never returned it.
set returning [expr {$far_pins > 0 && $setup >= $::env(ECO_SETUP_GOAL) && $hold >= $::env(ECO_HOLD_GOAL)
                     && $loads == 0 && $fanouts == 0 && $sram_misses == 0}]
set summary [format "ECO round %d, before repair: setup %.3f ns, hold %.3f ns, %d slew (over 0.97 ns), %d load and %d fanout misses, %d SRAM pin misses, %d pin cells over %.0f um: %s." \
  $round $setup $hold $slews $loads $fanouts $sram_misses $far_pins $pin_reach \
  [expr {$clean ? "clean" : ($returning ? "return pin cells" : "repair")}]]
puts $summary
set channel [open $::env(REPORTS_DIR)/5_eco_round.rpt w]
puts $channel $summary
close $channel
if {$clean} {
  orfs_write_db $::env(ECO_RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(ECO_RESULTS_DIR)/5_route.sdc
  set channel [open $::env(ECO_RESULTS_DIR)/clean w]
  puts $channel $summary
  close $channel
  exit 0
}
# ECO_JUDGE_ONLY stops a session here, to judge a database without repairing it.
if {[info exists ::env(ECO_JUDGE_ONLY)]} {
  exit 0
}

# REPAIR
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# A round that returns pin cells repairs nothing else (below).
if {!$returning} {
  # A clock route that has to pass around a macro gave register clock pins up to 300 ps of
  # slew at typical, which placement parasitics did not show. The distant sinks get their
  # own buffers again, judged on the extracted wires.
  set ::leaf_parasitics_extracted 1
  source $::env(SLD_FLOW_DIR)/clock_leaves.tcl

  # New nets have no extracted parasitics in this session, so repair sees their wires as
  # free. With sg13g2_buf_1 allowed, a repeater of the first round drove 280 fF to an SRAM
  # pin at 2.4 ns. Small buffers are left out, and the ECO runs twice, so that the second
  # round sees the first round's wires extracted.
  set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  # A net that the extracted wires show over the limit gets a repeater halfway along its
  # route first (flow/route_repeaters.tcl), since repair plans on its own wire model and
  # misses it.
  source $::env(SLD_FLOW_DIR)/pockets.tcl
  source $::env(SLD_FLOW_DIR)/route_repeaters.tcl
  sld_route_repeaters $block $checks eco$round
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05

  # Hold repair can turn a fanout buffer into a delay cell. In run 10 one such
  # sg13g2_dlygate4sd3_1 drove a 1.4 mm net at 311 fF against its 300 fF, so slew and load
  # are repaired once more after it. Repair sees no wire on a net without extracted
  # parasitics: in run 11 it found 75 slew misses and changed nothing. This last repair
  # therefore runs on placement estimates, which model every net, new ones too. Timing was
  # repaired above on the extracted wires, and the next round judges the result. Sizes stay
  # within each cell's footprint, so that no delay cell of hold repair becomes a buffer: on
  # run 11's database a round without that turned hold12435 from sg13g2_dlygate4sd3_1 into
  # sg13g2_buf_4, and hold fell to -0.285 ns at A_BIST_BM[57] of REF 2.
  # Repeaters that repair strung across a pocket of the west column are split at the
  # pockets' mouths (flow/pockets.tcl), as at placement, before the last repair.
  sld_split_pockets $block eco$round
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
  set_case_analysis 0 [get_ports test_mode]
  puts "ECO: [sld_count_pocket_nets $block] nets with pins in more than one pocket after repair."
}

# Unchanged cells are locked during legalization, so that only new and resized ones move.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name]
      && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
# Pin cells that stand too far from their SRAM pins go back to their bands, locked, and
# the cells on their new sites move instead. That round repairs nothing else. With 44 pin
# cells returned beside the first round's 700 repairs, that round's detailed route still
# had 388 violations after 80 minutes, one thread busy 14 minutes an iteration; run 12's
# whole first round took 58 minutes.
set returned {}
if {$returning} {
  set returned [sld_return_pin_cells $block $pin_return_reach]
}
if {[llength $returned] > 0} {
  sld_clear_returned_sites $block $returned
}
puts "ECO: [llength $returned] pin cells returned to their bands."
detailed_placement
foreach inst [concat $unchanged $returned] {
  $inst setPlacementStatus PLACED
}

# Every net of a new, moved or resized cell loses its wires and is routed again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $changed new, moved or resized cells."
global_route -end_incremental

# ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The route after a diode repair can leave a new antenna on a net that it moved, as two
# nets did in run 10's second round, so repair and routing alternate up to three times.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(ECO_RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/5_route.sdc
