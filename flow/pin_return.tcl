# SRAM PIN CELLS IN THE ECO
# The leaf buffer of every driven SRAM input and the read-data register of every SRAM
# output stand in the pin band after placement, but each later legalization can move them
# along it for the cells that it inserts: on run 12's final layout 26 leaf buffers and 14
# registers stood over 60 um from their pins, in bands that placement had filled with
# other cells up to 40%. An ECO round judges the distance like the floorplan check, and
# returns every pin cell farther than pin_return_reach to a site of its band next to its
# pin. Other cells on that site are moved away by the round's legalization.

# The pin cells as check_floorplan.py finds them: the single driver of a driven SRAM input
# (tie cells aside) and the single D-pin load of an SRAM output. Each entry is the cell,
# its macro and the pin's centre in database units.
proc sld_pin_cells {block} {
  set cells {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set found {}
      if {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend found $other
          }
        }
        if {[llength $found] == 1 && [string match sg13g2_tie* [[[[lindex $found 0] getInst] getMaster] getName]]} {
          continue
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            lappend found $other
          }
        }
        if {[llength $found] == 1 && [[[lindex $found 0] getMTerm] getName] ne "D"} {
          set found {}
        }
      } else {
        continue
      }
      if {[llength $found] != 1} {
        utl::error FLW 970 "[$macro getName]/[[$iterm getMTerm] getName] has no single pin cell."
      }
      lappend cells [list [[lindex $found 0] getInst] $macro {*}$pin]
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 971 "No SRAM pin cells found."
  }
  return $cells
}

proc sld_pin_distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Pin cells farther than limit_um from their pins, each as {cell macro x y distance_um}.
proc sld_far_pin_cells {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach entry [sld_pin_cells $block] {
    lassign $entry inst macro x y
    set distance [expr {[sld_pin_distance $inst $x $y] / double($dbu)}]
    if {$distance > $limit_um} {
      lappend far [list $inst $macro $x $y $distance]
    }
  }
  return $far
}

# Returns the far pin cells to their bands. Each goes to the free span nearest its pin in
# the band's leaf rows, where no pin cell, diode, fixed cell or cell returned before it
# stands; other cells in that span are left PLACED so that legalization moves them away.
# The returned cells are LOCKED for that legalization; the caller makes them PLACED after
# it. Returns the returned cells.
proc sld_return_pin_cells {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set plan_file [open $::env(FLOORPLAN_JSON)]
  set plan [json::json2dict [read $plan_file]]
  close $plan_file
  set leaf_boxes [dict create]
  foreach band [dict get $plan sram_bands] {
    dict set leaf_boxes "[dict get $band name].u_macro" [lmap value [dict get $band leaf] {expr {round($value * $dbu)}}]
  }
  set far [sld_far_pin_cells $block $reach_um]
  if {[llength $far] == 0} {
    return {}
  }

  # Cells that a returned cell must not overlap: pin cells, diodes and cells that do not
  # move. Kept per row as x spans.
  set keep [dict create]
  foreach entry [sld_pin_cells $block] {
    dict set keep [[lindex $entry 0] getName] 1
  }
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set fixed [expr {[$inst getPlacementStatus] in {FIRM COVER FIXED}}]
    if {!$fixed && ![dict exists $keep [$inst getName]] && ![string match sram_diode_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set returned {}
  foreach entry [lsort -real -decreasing -index 4 $far] {
    lassign $entry inst macro pin_x pin_y distance
    if {![dict exists $leaf_boxes [$macro getName]]} {
      utl::error FLW 972 "No pin band for [$macro getName]."
    }
    lassign [dict get $leaf_boxes [$macro getName]] band_xlo band_ylo band_xhi band_yhi
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      if {$row_y < $band_ylo || [$row_box yMax] > $band_yhi} {
        continue
      }
      set site [[$row getSite] getWidth]
      set row_xlo [expr {max([$row_box xMin], $band_xlo)}]
      set row_xhi [expr {min([$row_box xMax], $band_xhi)}]
      set centre_y [expr {($row_y + [$row_box yMax]) / 2}]
      set ideal [expr {$pin_x - $width / 2}]
      set origin [$row_box xMin]
      for {set step 0} {$step < 400} {incr step} {
        if {$best ne {} && $step * $site > [lindex $best 0]} {
          break
        }
        foreach sign {1 -1} {
          set x [expr {$origin + (($ideal - $origin) / $site + $sign * $step) * $site}]
          if {$x < $row_xlo || $x + $width > $row_xhi} {
            continue
          }
          set cost [expr {abs($x + $width / 2 - $pin_x) + abs($centre_y - $pin_y)}]
          if {$best ne {} && $cost >= [lindex $best 0]} {
            continue
          }
          set free 1
          if {[dict exists $spans $row_y]} {
            foreach span [dict get $spans $row_y] {
              if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            set best [list $cost $x $row_y [$row getOrient]]
          }
        }
      }
    }
    if {$best eq {}} {
      utl::warn FLW 973 "No free span for [$inst getName] in the band of [$macro getName]."
      continue
    }
    lassign $best cost x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend spans $y [list $x [expr {$x + $width}]]
    lappend returned $inst
    puts [format "Pin cell %s returned: %.1f um from its pin at [$macro getName], now %.1f um." \
      [$inst getName] $distance [expr {$cost / double($dbu)}]]
  }
  return $returned
}

# The cells that stand where a returned cell now stands are made PLACED, so that
# legalization moves them away from it.
proc sld_clear_returned_sites {block returned} {
  set boxes [dict create]
  set keep [dict create]
  foreach inst $returned {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
    dict set keep [$inst getName] 1
  }
  set cleared 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $keep [$inst getName]] || ![dict exists $boxes [$box yMin]]
        || [$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    foreach span [dict get $boxes [$box yMin]] {
      if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
        $inst setPlacementStatus PLACED
        incr cleared
        break
      }
    }
  }
  puts "Cells moved off the sites of returned pin cells: $cleared"
  return $cleared
}
