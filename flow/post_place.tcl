# PIN CELLS RELEASED
# The leaf buffers and diodes at the SRAM pins were FIRM through the first legalization.
# From here repair may size them and legalization may move them like any cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Leaf buffers and diodes released: $released"

# FEEDS
# The BIST port registers serve six macros and the reference store's write bus four, so
# a net into the leaf buffers runs across the die. Each group of leaf buffers on such a
# net gets a feed buffer of its own at the group, and repair then drives the feeds.
# Repair on the ECO's extracted wires could not hold these nets under 0.97 ns once the
# route had made them (4.5 ns behind its own repeaters), so they are built here.
set feed_reach 150.0
set feed_distance 200.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc feed_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
               [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set feed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sram_leaf_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend feed_nets $net
      break
    }
  }
}
set feeds 0
foreach net $feed_nets {
  set driver ""
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sram_leaf_* [[$iterm getInst] getName]]} {
      lappend leaves $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [feed_center [list $driver]] driver_x driver_y
  set groups {}
  foreach leaf [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $leaves] {
    lassign [feed_center [list $leaf]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [feed_center $group] group_x group_y
      if {[llength $group] < 8 && abs($x - $group_x) + abs($y - $group_y) <= $feed_reach * $dbu} {
        lset groups $index [concat $group [list $leaf]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $leaf]
    }
  }
  if {[llength $groups] < 2} {
    lassign [feed_center [lindex $groups 0]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $feed_distance * $dbu} {
      continue
    }
  }
  foreach group $groups {
    lassign [feed_center $group] x y
    set pins [lmap iterm $group { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name sram_feed_$feeds \
      -net_name sram_feed_net_$feeds
    incr feeds
  }
}
puts "SRAM feeds: $feeds buffers on [llength $feed_nets] nets into the leaf buffers."

# SLEW REPAIR
# Repair skips a net that case analysis holds constant. test_mode is held off in the flow,
# yet sign-off's test modes switch it, so it is released while slews are repaired.
# Nets across the west column's pockets are split at the pockets' mouths before repair,
# and the repeaters that repair strings across a pocket are split once more after it.
source $::env(SLD_FLOW_DIR)/pockets.tcl
proc sld_repair_slews {} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
}
sld_split_pockets [ord::get_db_block] feeds
sld_repair_slews
if {[sld_split_pockets [ord::get_db_block] repair] > 0} {
  sld_repair_slews
}

# SETUP REPAIR
# repair_design before this step fixes slews and loads only. Setup is repaired here on
# placement parasitics, so that the tree starts from a placement that meets timing.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# REBUFFER CHAINS
# repair_timing can string rebuffer cells along a side path and still fail on it. Chains
# of three or more are removed and the paths repaired once more. remove_buffers strips
# every buffer in the design when it gets no names, so it only runs on a list.
proc driving_cell {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] \
    -filter "direction == output"]]
}

set removed {}
foreach buffer [get_cells -quiet rebuffer*] {
  set chain [list [get_full_name $buffer]]
  set cell [driving_cell $buffer]
  while {[llength $cell] == 1 && [string match rebuffer* [get_full_name $cell]]} {
    lappend chain [get_full_name $cell]
    set cell [driving_cell $cell]
  }
  if {[llength $chain] >= 3} {
    lappend removed {*}$chain
  }
}
set removed [lsort -unique $removed]
puts "Rebuffer cells in chains of three or more: [llength $removed]"
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
  estimate_parasitics -placement
  repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
}

if {[sld_split_pockets [ord::get_db_block] timing] > 0} {
  sld_repair_slews
}
set crossing [sld_count_pocket_nets [ord::get_db_block]]
puts "Nets with pins in more than one pocket after placement repair: $crossing"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# PLACED TIMING
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set failing [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]
set failing_count [llength $failing]
set total 0.0
foreach path $failing {
  set total [expr {$total + [get_property $path slack]}]
}

# A search frees the paths of the one before, so each slack is read at once.
set setup [get_property [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -scenes fast -path_delay min -sort_by_slack] 0] slack]
set summary [format "Placed, slow setup: WNS %.3f ns, TNS %.2f ns, %d failing endpoints. Fast hold: worst %.3f ns." \
  $setup $total $failing_count $hold]
puts $summary
set file [open $report w]
puts $file $summary
close $file
tee -file $report -append {report_design_area}
tee -file $report -append {report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack \
  -endpoint_path_count 1 -format end}
tee -file $report -append {report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack \
  -endpoint_path_count 1 -fields {fanout cap slew} -digits 3}

# Port and repair buffers join the supply nets here, before anything reads the
# placed database.
global_connect
