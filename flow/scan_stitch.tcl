set block [ord::get_db_block]
set chain_count 8
set band_height [expr {20 * [$block getDbUnitsPerMicron]}]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 910 "Only $flop_count scan flops found."
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Serpentine over bands of the given height, upward or downward.
proc serpentine {flops band_height upward} {
  set bands [dict create]
  foreach flop [lsort -integer -index 1 $flops] {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set result {}
  set turn 0
  foreach key $keys {
    set row [dict get $bands $key]
    lappend result {*}[expr {$turn ? [lreverse $row] : $row}]
    set turn [expr {!$turn}]
  }
  return $result
}

# CHAINS
# The stock stitcher fills chains in name order up to a common length, which leaves the
# last one short by up to seven flops. Here each chain takes an equal share of the flops
# in x order, runs up the west half of its stripe and down the east half, and so starts
# and ends near the scan pins on the south edge.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_gate [[ord::get_db] findMaster sg13g2_and2_2]
if {$port_gate eq "NULL"} {
  utl::error FLW 912 "The scan output gate sg13g2_and2_2 is missing."
}
set flops [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set half [expr {$length / 2}]
  set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $members $half end] $band_height 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 911 "Scan ports of chain $chain are missing."
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    attach [$inst findITerm SCE] $scan_enable
    attach [$inst findITerm SCD] $previous
    set previous [net_of $block [$inst findITerm Q] "scan_chain_${chain}_[$inst getId]"]
  }

  # The RTL ties each scan output low. Move the port to the chain's last flop and drop
  # the tie cell once it drives nothing.
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } else {
          lappend ties [$iterm getInst]
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  # Outside shift the chain's last flop holds functional data, which is unknown after
  # reset wherever that data is. The port takes the flop through an AND with scan_en, so
  # it is low whenever scan_en is, as in the RTL, and known once reset has acted.
  set gate [odb::dbInst_create $block $port_gate "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gate_net
  lassign [[lindex $order end 0] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $scan_out connect $gate_net
  puts "Scan chain $chain: $length flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}

# The port gates join the supplies.
global_connect
