# WEST COLUMN POCKETS
# The west column's macros block Metal1 to Metal4 and Metal5 runs east and west, so the
# bays between them (pockets) are open only to the east. A net with pins in two pockets
# routes out of one pocket's mouth, round the macro's east end and into the other, while
# repair and timing plan it on the straight line across the macro. sld_split_pockets gives
# each such net one buffer at the mouth of every pocket but one, east of the column, that
# drives the net's pins in that pocket. Every net then reaches a pocket through its mouth
# on an L-shaped route, which is the length that repair plans on.

# Pockets from the placed macros: the gaps in y between the macros of the column that
# starts at the westmost macro edge. Returns {mouth_x {lo hi} ...} in database units.
proc sld_pockets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  if {[llength $macros] < 2} {
    utl::error FLW 970 "Pockets: fewer than two macros in the block."
  }
  set west [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
  set column {}
  foreach box $macros {
    if {[$box xMin] - $west < $dbu} {
      lappend column [list [$box yMin] [$box yMax] [$box xMax]]
    }
  }
  set column [lsort -integer -index 0 $column]
  set mouth [tcl::mathfunc::max {*}[lmap entry $column {lindex $entry 2}]]
  set gaps {}
  for {set index 1} {$index < [llength $column]} {incr index} {
    set lo [lindex $column [expr {$index - 1}] 1]
    set hi [lindex $column $index 0]
    if {$hi - $lo > 20 * $dbu} {
      lappend gaps [list $lo $hi]
    }
  }
  if {[llength $gaps] == 0} {
    utl::error FLW 971 "Pockets: the west column has no gap between its macros."
  }
  return [list $mouth $gaps]
}

# Index of the pocket that holds a point, or -1 for a point east of the mouth. A point
# west of the mouth outside every gap lies on a macro and counts as -2.
proc sld_pocket_of {pockets x y} {
  lassign $pockets mouth gaps
  if {$x > $mouth} {
    return -1
  }
  set index 0
  foreach gap $gaps {
    lassign $gap lo hi
    if {$y >= $lo && $y <= $hi} {
      return $index
    }
    incr index
  }
  return -2
}

proc sld_iterm_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that the split leaves alone: supply and clock nets, nets on ports, dont_touch nets
# (the leaf buffers' nets to the SRAM pins), and nets into a clock pin, out of a clock gate
# or out of a buffer on a clock net (such as the ECO's clock fanout split), which belong
# to the tree.
proc sld_pocket_candidate {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [[$input getNet] getSigType]
        }
      }
      if {$inputs eq {CLOCK}} {
        return 0
      }
    }
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK" || [string match *_CLK $pin]
        || [string match *slgcp* [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Pins of a net grouped by pocket: a dict from pocket index to the net's input pins there,
# and the driver's pocket. Returns {} for a net without one driver.
proc sld_net_pockets {pockets net} {
  set driver ""
  set groups [dict create]
  foreach iterm [$net getITerms] {
    lassign [sld_iterm_point $iterm] x y
    set pocket [sld_pocket_of $pockets $x $y]
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return {}
      }
      set driver $pocket
    } elseif {[$iterm isInputSignal]} {
      dict lappend groups $pocket $iterm
    }
  }
  if {$driver eq ""} {
    return {}
  }
  return [list $driver $groups]
}

# Pocket indices among a net's pins, driver included.
proc sld_pins_pockets {driver groups} {
  set inside {}
  foreach pocket [concat [list $driver] [dict keys $groups]] {
    if {$pocket >= 0} {
      lappend inside $pocket
    }
  }
  return [lsort -unique -integer $inside]
}

# Counts the nets with pins in more than one pocket.
proc sld_count_pocket_nets {block} {
  set pockets [sld_pockets $block]
  set count 0
  foreach net [$block getNets] {
    if {![sld_pocket_candidate $net]} {
      continue
    }
    set found [sld_net_pockets $pockets $net]
    if {$found eq ""} {
      continue
    }
    if {[llength [sld_pins_pockets {*}$found]] > 1} {
      incr count
    }
  }
  return $count
}

# The x position from which a mouth buffer at height y may stand: the mouth, or the east
# edge of a hard placement blockage that starts at the mouth and spans y (the corridor
# east of the map memory's end, flow/floorplan.py).
proc sld_mouth_start {block mouth y} {
  set start $mouth
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $mouth && [$box xMax] > $start
        && $y >= [$box yMin] && $y <= [$box yMax]} {
      set start [$box xMax]
    }
  }
  return $start
}

# Splits every net with pins in more than one pocket. The driver's pocket keeps its pins on
# the net; a driver east of the mouth keeps the pocket with the most pins. Each other
# pocket's pins move to a buffer east of that pocket's mouth, placed in the order of the
# pins' heights across the mouth so that the buffers of one pass do not pile up. Returns
# the number of buffers inserted.
proc sld_split_pockets {block label} {
  set dbu [$block getDbUnitsPerMicron]
  set pockets [sld_pockets $block]
  lassign $pockets mouth gaps
  set splits [dict create]
  foreach net [$block getNets] {
    if {![sld_pocket_candidate $net]} {
      continue
    }
    set found [sld_net_pockets $pockets $net]
    if {$found eq ""} {
      continue
    }
    lassign $found driver groups
    set inside [sld_pins_pockets $driver $groups]
    if {[llength $inside] < 2} {
      continue
    }
    set keep $driver
    if {$keep < 0} {
      set most -1
      foreach pocket $inside {
        if {[dict exists $groups $pocket] && [llength [dict get $groups $pocket]] > $most} {
          set most [llength [dict get $groups $pocket]]
          set keep $pocket
        }
      }
    }
    foreach pocket $inside {
      if {$pocket == $keep || ![dict exists $groups $pocket]} {
        continue
      }
      set pins [dict get $groups $pocket]
      set ys [lmap iterm $pins {lindex [sld_iterm_point $iterm] 1}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      dict lappend splits $pocket [list $y $pins]
    }
  }
  set inserted 0
  foreach pocket [lsort -integer [dict keys $splits]] {
    lassign [lindex $gaps $pocket] lo hi
    set entries [lsort -real -index 0 [dict get $splits $pocket]]
    set count [llength $entries]
    set margin [expr {6.0 * $dbu}]
    set step [expr {($hi - $lo - 2 * $margin) / double($count)}]
    set index 0
    foreach entry $entries {
      set pins [lindex $entry 1]
      set y [expr {($lo + $margin + ($index + 0.5) * $step) / double($dbu)}]
      set start [sld_mouth_start $block $mouth [expr {round($y * $dbu)}]]
      set x [expr {($start + (4.0 + 6.0 * ($index % 6)) * $dbu) / double($dbu)}]
      set load_pins [lmap iterm $pins {
        sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins -location [list $x $y] \
        -buffer_name pocket_${label}_$inserted -net_name pocket_net_${label}_$inserted
      incr index
      incr inserted
    }
  }
  puts "Pockets ($label): $inserted mouth buffers on nets with pins in more than one pocket."
  return $inserted
}
