source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
if {[info exists ::env(SLEW_DATABASE)]} {
  read_db $::env(SLEW_DATABASE)
} else {
  read_db $::env(RESULTS_DIR)/$stage.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The placed database has no tree yet, so its clocks stay ideal there.
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc constraints/func.sdc
if {[info exists ::env(SLEW_SPEF)]} {
  read_spef -corner slow $::env(SLEW_SPEF)
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

set design_limit 0.97
set repair_limit 0.75
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DATA PIN SLEWS
# Every pin off the clock network, at its worst corner, which is slow. Before the tree a
# clock gate's output does not count as a clock pin, so a net with any clock pin is left
# out whole.
set slow_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $repair_limit} {
    continue
  }
  set clocked 0
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other is_clock]} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    lappend slow_pins [list [get_full_name $pin] $slew [sta::sta_to_db_net [get_nets -of_objects $pin]]]
  }
}
set slow_pins [lsort -real -decreasing -index 1 $slow_pins]
set over_design 0
foreach entry $slow_pins {
  if {[lindex $entry 1] > $design_limit} {
    incr over_design
  }
}

# NETS OVER THE REPAIR LIMIT
# Each net is traced back through buffers and delay cells to the register or gate that
# sources it, which names its unit.
proc source_of {iterm} {
  set inst [$iterm getInst]
  while {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    set upstream [[$inst findITerm A] getNet]
    set driver NULL
    foreach other [$upstream getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
        return [$upstream getName]
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

proc unit_of {name} {
  if {[string match {u_bist.macro_bist_*} $name]} {
    return "BIST ports"
  }
  if {[string match {u_reference.write_data*} $name]} {
    return "reference write bus"
  }
  return "other"
}

set nets [dict create]
foreach entry $slow_pins {
  lassign $entry name slew net
  if {[dict exists $nets [$net getName]]} {
    continue
  }
  set driver NULL
  set loads 0
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      incr loads
    }
    set box [[$other getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$driver eq "NULL"} {
    set driver_name "port"
    set origin [$net getName]
  } else {
    set driver_name "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    set origin [source_of $driver]
  }
  dict set nets [$net getName] [list $slew [string map {\\ ""} $driver_name] $loads $span \
    [string map {\\ ""} $origin] [unit_of $origin]]
}

# REPORT
set lines {}
lappend lines [format "Data slews at the slow corner on %s parasitics, %s." $parasitics $stage]
if {[llength $slow_pins] > 0} {
  lassign [lindex $slow_pins 0] worst_pin worst
  lappend lines [format "Worst %.3f ns at %s." $worst $worst_pin]
} else {
  lappend lines "No data pin over $repair_limit ns."
}
lappend lines [format "Pins over %.2f ns: %d. Pins over %.2f ns: %d." \
  $design_limit $over_design $repair_limit [llength $slow_pins]]

set units [dict create]
dict for {net fields} $nets {
  lassign $fields slew driver loads span origin unit
  dict lappend units $unit $fields
}
dict for {unit entries} $units {
  set over [llength [lmap entry $entries {expr {[lindex $entry 0] > $design_limit ? 1 : [continue]}}]]
  set spans [lmap entry $entries {lindex $entry 3}]
  set fanouts [lmap entry $entries {lindex $entry 2}]
  lappend lines [format "  %s: %d nets over %.2f ns, %d over %.2f ns, worst %.3f ns, fanout %d to %d, span %.0f to %.0f um." \
    $unit $over $design_limit [llength $entries] $repair_limit \
    [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]] \
    [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
    [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
}

lappend lines "" [format "%-8s %-22s %6s %9s  %-44s %s" "Slew" "Unit" "Loads" "Span(um)" "Driver" "Net, from"]
set rows {}
dict for {net fields} $nets {
  lappend rows [list $net {*}$fields]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row net slew driver loads span origin unit
  lappend lines [format "%-8.3f %-22s %6d %9.0f  %-44s %s, %s" $slew $unit $loads $span $driver \
    [string map {\\ ""} $net] $origin]
}

lappend lines "" "Pins over $repair_limit ns:"
foreach entry $slow_pins {
  lappend lines [format "%-8.3f %s" [lindex $entry 1] [lindex $entry 0]]
}

set report $::env(REPORTS_DIR)/${stage}_slews.rpt
if {[info exists ::env(SLEW_REPORT)]} {
  set report $::env(SLEW_REPORT)
}
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join [lrange $lines 0 [expr {4 + [dict size $units]}]] "\n"]
