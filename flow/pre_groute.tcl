# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna values, so repair_antennas can't see a long net
# that ends at a macro pin. A diode is placed beside every macro input and beside every
# gate that a macro output drives, then legalized. Clock pins are left to the tree.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets $sink
        }
      }
    }
  }
}

set count 0
foreach iterm $targets {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $diode sram_antenna_$count]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr count
}
puts "Placed $count antenna diodes at SRAM pins."

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ROUTING RESOURCES
# Every net between the west column and the band crosses the column's east edge, partly
# over the ends of the macros, where only Metal5 is free. With the placement's derating
# (Metal3 0.5, Metal5 0.15) that edge overflowed by one to three tracks a gcell after the
# tree, so global routing takes a little more of Metal3 and the upper layers. Metal2
# keeps its derating, which protects pin access.
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
