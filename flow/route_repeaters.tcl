# ROUTE REPEATERS
# Sourced after flow/pockets.tcl, whose procedures it uses.

# Repair buffers a net only where its own wire model shows a miss, so a net whose routed
# wire is longer than its estimate keeps an extracted slew over the limit round after
# round (run 25: nine chains into mouth buffers that the global router took round the
# crowded corridor east of the column, at 1.0 to 1.2 ns). Each net with a pin over the
# limit in the slew section of report_check_types (checks) gets one buffer halfway along an
# L-shaped path from its driver to its loads' centre, driving every load but antenna
# diodes. The path leaves a pocket eastwards first and enters one westwards last, so the
# buffer never stands across a macro; where the halfway point falls on a macro, it stands
# at the driver. Nets within 200 um, and nets that the pocket split leaves alone (clock,
# ports, dont_touch), are skipped. Returns the number of buffers.
proc sld_route_repeaters {block checks label} {
  set dbu [$block getDbUnitsPerMicron]
  set pockets [sld_pockets $block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set nets [dict create]
  set section ""
  foreach line [split $checks "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
      set section $kind
      continue
    }
    if {$section ne "slew" || ![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      utl::error FLW 972 "Slew line not understood: $line"
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 973 "Slew report names an unknown pin: $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set inserted 0
  set skipped 0
  dict for {name net} $nets {
    if {![sld_pocket_candidate $net]} {
      incr skipped
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      incr skipped
      continue
    }
    lassign [sld_iterm_point $driver] dx dy
    set xs [lmap iterm $loads {lindex [sld_iterm_point $iterm] 0}]
    set ys [lmap iterm $loads {lindex [sld_iterm_point $iterm] 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$length < 200 * $dbu} {
      incr skipped
      continue
    }
    # From a driver in a pocket the path runs east first; from one outside, north or
    # south first.
    set half [expr {$length / 2.0}]
    if {[sld_pocket_of $pockets $dx $dy] >= 0} {
      set leg [expr {abs($cx - $dx)}]
      if {$half <= $leg} {
        set x [expr {$dx + ($cx > $dx ? 1 : -1) * $half}]
        set y $dy
      } else {
        set x $cx
        set y [expr {$dy + ($cy > $dy ? 1 : -1) * ($half - $leg)}]
      }
    } else {
      set leg [expr {abs($cy - $dy)}]
      if {$half <= $leg} {
        set x $dx
        set y [expr {$dy + ($cy > $dy ? 1 : -1) * $half}]
      } else {
        set x [expr {$dx + ($cx > $dx ? 1 : -1) * ($half - $leg)}]
        set y $cy
      }
    }
    set on_macro 0
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set on_macro 1
      }
    }
    # Halfway along a route that runs past a macro's edge (the south edge under REF 3),
    # the repeater stands beside the driver instead and takes the long wire off it.
    if {$on_macro} {
      set x $dx
      set y $dy
    }
    set load_pins [lmap iterm $loads {
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name route_${label}_$inserted -net_name route_net_${label}_$inserted
    incr inserted
  }
  puts "Route repeaters ($label): $inserted buffers on [dict size $nets] nets with a slew miss, $skipped nets skipped."
  return $inserted
}
