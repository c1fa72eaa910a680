set design etamine_sld
set keepout_side 220.0
set problems {}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 970 "$::env(CHECK_LEF) holds no macro $design."
}
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# SIZE
# The keep-out runs from its southwest corner to the die's northeast corner.
lassign $::env(CHECK_OUTLINE) die_width die_height keepout_x keepout_y
if {$die_width - $keepout_x < $keepout_side || $die_height - $keepout_y < $keepout_side} {
  utl::error FLW 972 "CHECK_OUTLINE gives a keep-out smaller than $keepout_side um square."
}
set width [expr {[$master getWidth] / $microns}]
set height [expr {[$master getHeight] / $microns}]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  lappend problems [format "size %.3f x %.3f um, not the die's %.3f x %.3f" $width $height $die_width $die_height]
}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType], not BLOCK"
}

# SHAPES
# Every shape as {owner type layer xmin ymin xmax ymax}, with the pin's name and signal
# type as owner and type, or OBS for both.
set shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    if {[llength [$mpin getPolygonGeometry]]} {
      lappend problems "[$mterm getName] has polygons, which this check does not read"
    }
    foreach box [$mpin getGeometry] {
      lappend shapes [list [$mterm getName] [$mterm getSigType] [$box getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach box [$master getObstructions] {
  lappend shapes [list OBS OBS [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength [$master getPolygonObstructions]]} {
  lappend problems "the OBS has polygons, which this check does not read"
}

set pins {}
set obstructed {}
foreach shape $shapes {
  lassign $shape owner type layer xmin ymin xmax ymax
  lassign [lmap value [lrange $shape 3 end] {expr {$value / $microns}}] xmin ymin xmax ymax
  set name [$layer getName]
  set level [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] : 0}]
  dict lappend pins $owner $type

  if {$xmax > $keepout_x && $ymax > $keepout_y} {
    lappend problems [format "%s on %s in the keep-out, at %.3f %.3f %.3f %.3f" \
      $owner $name $xmin $ymin $xmax $ymax]
  }
  if {$xmin < 0 || $ymin < 0 || $xmax > $die_width || $ymax > $die_height} {
    lappend problems [format "%s on %s outside the die, at %.3f %.3f %.3f %.3f" $owner $name $xmin $ymin $xmax $ymax]
  }
  if {$name eq "TopMetal2"} {
    lappend problems "$owner on TopMetal2, which belongs to the chip"
  }

  switch $type {
    OBS {
      if {$name ne "OVERLAP" && ($level < 1 || $level > 5)} {
        lappend problems "OBS on $name, outside Metal1 to Metal5"
      }
      dict set obstructed $name 1
    }
    POWER - GROUND {
      if {$name ne "TopMetal1"} {
        lappend problems "supply pin $owner on $name, not TopMetal1"
      }
    }
    default {
      if {$level < 1 || $level > 5} {
        lappend problems "signal pin $owner on $name, above Metal5 or not a metal"
      }
      if {$xmin > 0 && $ymin > 0 && $xmax < $die_width && $ymax < $die_height} {
        lappend problems [format "signal pin %s away from the die edge, at %.3f %.3f %.3f %.3f" $owner $xmin $ymin $xmax $ymax]
      }
    }
  }
}

# SUPPLIES AND OBSTRUCTIONS
foreach {supply type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    lappend problems "no pin $supply"
  } elseif {[$mterm getSigType] ne $type} {
    lappend problems "$supply is [$mterm getSigType], not $type"
  } elseif {![dict exists $pins $supply]} {
    lappend problems "$supply has no shape"
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} && [$mterm getName] ni {VDD VSS}} {
    lappend problems "supply pin [$mterm getName] besides VDD and VSS"
  }
  if {![dict exists $pins [$mterm getName]]} {
    lappend problems "[$mterm getName] has no shape"
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $obstructed $layer]} {
    lappend problems "no OBS on $layer"
  }
}

# VERDICT
set signals [llength [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
}]]
foreach problem [lsort -unique $problems] {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  utl::error FLW 971 "$::env(CHECK_LEF) failed the abstract check."
}
puts [format "PASS %s: %.3f x %.3f um, %d signal pins, %d shapes, none in the keep-out" \
  $::env(CHECK_LEF) $width $height $signals [llength $shapes]]
puts "VIEW CHECK PASS"
