# CLOCK TREE
# Built by script rather than by the tree builder. Every register sees the same stages: the
# trunk from the clk pin, the root levels to the clock gates, the gate, its pad buffers and
# branch levels, and a leaf buffer. Pads added after a timing estimate then even out the
# branches.
set ::tree_block [ord::get_db_block]
set ::tree_dbu [$::tree_block getDbUnitsPerMicron]

# SETTINGS
# The kit's fanout limit of 8 holds on clock nets too. A reach is the half perimeter of
# one group's sinks, in um.
set ::tree_fanout 8
set ::tree_leaf_reach 100.0
set ::tree_branch_reach {400.0 1200.0 4000.0}
set ::tree_root_reach {500.0 1500.0 4000.0}
set ::tree_trunk_step 400.0
set ::tree_wire_cap 0.145                             ;# fF per um, the clock wire of setRC.tcl
set ::tree_sizes {{30.0 sg13g2_buf_2} {60.0 sg13g2_buf_4} {120.0 sg13g2_buf_8} {1e9 sg13g2_buf_16}}
set ::tree_pad_master sg13g2_buf_2
set ::tree_buffers {}
set ::tree_count 0

proc tree_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 972 "Clock net [$net getName] has no driver."
}

# Halves a list of {iterm x y} along its longer side until every part has at most size
# entries within reach (in database units).
proc tree_split {entries size reach} {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $size && $width + $height <= $reach} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
                 [tree_split [lrange $sorted $half end] $size $reach]]
}

# A buffer at (x, y) that takes the given loads off net. Returns its input as {iterm x y}.
proc tree_buffer {net loads x y} {
  set buffer [odb::dbInst_create $::tree_block [[ord::get_db] findMaster $::tree_pad_master] \
    "clktree_$::tree_count"]
  set output [odb::dbNet_create $::tree_block "clktreenet_$::tree_count"]
  incr ::tree_count
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm X] connect $output
  [$buffer findITerm A] connect $net
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::tree_buffers $buffer
  return [list [$buffer findITerm A] $x $y]
}

# Pad buffers between a driver and all its loads, at (x, y).
proc tree_pad {net count x y} {
  for {set index 0} {$index < $count} {incr index} {
    tree_buffer $net [tree_loads $net] $x $y
  }
}

# One level: a buffer at the centre of each group of the entries on net.
proc tree_level {net entries reach} {
  set inputs {}
  foreach group [tree_split $entries $::tree_fanout [expr {$reach * $::tree_dbu}]] {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double($count)}]
    lappend inputs [tree_buffer $net [lmap entry $group { lindex $entry 0 }] $x $y]
  }
  return $inputs
}

# GATED BRANCHES
# Leaf level, then branch levels until the gate has at most eight loads. A branch is
# known by the net that its pads go on, and each leaf by its branch.
set gates {}
foreach inst [$::tree_block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set depths [dict create]
set ::tree_leaves [dict create]
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set entries [lmap iterm [tree_loads $net] { concat [list $iterm] [tree_location $iterm] }]
  set entries [tree_level $net $entries $::tree_leaf_reach]
  foreach entry $entries {
    dict set ::tree_leaves [[lindex $entry 0] getInst] $net
  }
  set levels 1
  foreach reach $::tree_branch_reach {
    if {[llength $entries] <= $::tree_fanout} {
      break
    }
    set entries [tree_level $net $entries $reach]
    incr levels
  }
  dict set depths $gate $levels
}
set branch_depth [tcl::mathfunc::max {*}[dict values $depths]]

# Every gate gets a buffer of its own, and pads up to the deepest branch.
foreach gate $gates {
  lassign [tree_location [$gate findITerm GCLK]] x y
  tree_pad [[$gate findITerm GCLK] getNet] [expr {$branch_depth - [dict get $depths $gate] + 1}] $x $y
}

# UNGATED SINKS
# The few ungated registers get a leaf buffer for each group and a chain at it that
# stands in for the gate, its pads and its branch levels. The macros' clock pins get
# leaves without a chain, and the trim below pads them to a set time ahead of the
# registers, so that hold at the SRAM inputs has room (the slow view asks up to 1 ns).
set root_net [$::tree_block findNet clk]
set ungated {}
set macro_pins {}
foreach iterm [tree_loads $root_net] {
  set master [[$iterm getInst] getMaster]
  if {[string match sg13g2_*lgcp_* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    lappend macro_pins [concat [list $iterm] [tree_location $iterm]]
  } else {
    lappend ungated [concat [list $iterm] [tree_location $iterm]]
  }
}
set root_entries {}
foreach leaf [tree_level $root_net $ungated $::tree_leaf_reach] {
  lassign $leaf input x y
  set entry $leaf
  for {set stage 0} {$stage <= $branch_depth} {incr stage} {
    set entry [tree_buffer $root_net [list [lindex $entry 0]] $x $y]
  }
  dict set ::tree_leaves [$input getInst] [[[[lindex $entry 0] getInst] findITerm X] getNet]
  lappend root_entries $entry
}
set ::tree_macro_leaves {}
foreach leaf [tree_level $root_net $macro_pins $::tree_leaf_reach] {
  set inst [[lindex $leaf 0] getInst]
  dict set ::tree_leaves $inst [[$inst findITerm X] getNet]
  lappend ::tree_macro_leaves $inst
  lappend root_entries $leaf
}
foreach gate $gates {
  lappend root_entries [concat [list [$gate findITerm CLK]] [tree_location [$gate findITerm CLK]]]
}

# ROOT LEVELS
set root_levels 0
foreach reach [concat $::tree_root_reach 1e9 1e9 1e9] {
  if {[llength $root_entries] <= 1} {
    break
  }
  set root_entries [tree_level $root_net $root_entries $reach]
  incr root_levels
}

# TRUNK
# Repeaters from the pin to the root buffer, no more than a trunk step apart. The trunk
# runs north from the pin first and then across, because REF 2 and REF 3 stand west of
# the pin along the south edge and a straight line would cross REF 3.
lassign [lindex $root_entries 0] root_input root_x root_y
set pin_box [[lindex [[$::tree_block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set rise [expr {abs($root_y - $pin_y)}]
set trunk_length [expr {(abs($root_x - $pin_x) + $rise) / double($::tree_dbu)}]
set trunk_stages [expr {int(ceil($trunk_length / $::tree_trunk_step)) - 1}]
for {set stage $trunk_stages} {$stage >= 1} {incr stage -1} {
  set distance [expr {$trunk_length * $::tree_dbu * $stage / ($trunk_stages + 1)}]
  if {$distance <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + ($root_y > $pin_y ? 1 : -1) * $distance}]
  } else {
    set x [expr {$pin_x + ($root_x > $pin_x ? 1 : -1) * ($distance - $rise)}]
    set y $root_y
  }
  tree_buffer $root_net [tree_loads $root_net] $x $y
}

# SIZES
# Each buffer is sized for the pins and the wire that it drives. Pads stay small.
proc tree_pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::tree_pin_caps($key)]} {
    set pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$pin eq ""} {
      utl::error FLW 970 "No Liberty pin $key."
    }
    set ::tree_pin_caps($key) [expr {1000.0 * [get_property $pin capacitance]}]
  }
  return $::tree_pin_caps($key)
}

proc tree_size {buffer} {
  set net [[$buffer findITerm X] getNet]
  set load 0.0
  foreach iterm [tree_loads $net] {
    set load [expr {$load + [tree_pin_cap $iterm]}]
  }
  set box [$net getTermBBox]
  set load [expr {$load + $::tree_wire_cap * 1.2 * ([$box dx] + [$box dy]) / double($::tree_dbu)}]
  foreach size $::tree_sizes {
    lassign $size limit master
    if {$load <= $limit} {
      break
    }
  }
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
}

foreach buffer $::tree_buffers {
  tree_size $buffer
}
set built [llength $::tree_buffers]
puts "Clock tree: $built buffers, branch depth $branch_depth, root levels $root_levels, trunk repeaters $trunk_stages."

# TRIM
# Arrivals at the slow corner on placement parasitics. Each branch that is early against
# the target gets pads at its gate, then each leaf that is still two pads early gets pads
# of its own. A pad is counted at the mean delay that the first round's pads added. The
# target is the mean over the registers, raised where a leaf of port registers is later
# than the port allowance below it, because sign-off holds port registers within 500 ps
# of the mean at every corner and routing moved leaves by up to 0.3 ns against this
# estimate. Macro leaves are trimmed to the advance ahead of the target.
set ::tree_macro_advance 0.8
set ::tree_port_allowance 0.15
proc tree_leaf_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    if {![dict exists $corners slow]} {
      continue
    }
    set driver [tree_driver [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend arrivals $driver [expr {1e9 * [dict get $corners slow]}]
  }
  set means [dict create]
  dict for {leaf times} $arrivals {
    dict set means $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Port registers are those that an input other than the clock and the held test inputs
# reaches through logic, or that reach an output through logic.
proc tree_is_register {inst} {
  return [regexp {^sg13g2_(s?df|dll)} [[$inst getMaster] getName]]
}

proc tree_port_walk {nets forward} {
  set seen [dict create]
  set registers [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[tree_is_register $inst]} {
          dict set registers $inst 1
        } elseif {![[$inst getMaster] isBlock] && ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL"
                && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

set input_nets {}
set output_nets {}
foreach bterm [$::tree_block getBTerms] {
  if {[$bterm getName] in {clk scan_en test_mode} || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } else {
    lappend output_nets [$bterm getNet]
  }
}
set port_registers [dict merge [tree_port_walk $input_nets 1] [tree_port_walk $output_nets 0]]
set port_leaves [dict create]
foreach inst [dict keys $port_registers] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set port_leaves [tree_driver [$clock_pin getNet]] 1
  }
}

set leaf_times [tree_leaf_arrivals]
set branch_times [dict create]
dict for {leaf time} $leaf_times {
  if {![dict exists $::tree_leaves $leaf]} {
    utl::error FLW 971 "Clock sink behind [$leaf getName], which is not a leaf of the tree."
  }
  if {$leaf ni $::tree_macro_leaves} {
    dict lappend branch_times [dict get $::tree_leaves $leaf] $time
  }
}
set all_times [concat {*}[dict values $branch_times]]
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set port_latest $mean
dict for {leaf time} $leaf_times {
  if {[dict exists $port_leaves $leaf]} {
    set port_latest [expr {max($port_latest, $time)}]
  }
}
set target [expr {max($mean, $port_latest - $::tree_port_allowance)}]
set pad_delay 0.08
set pads 0
set padded [dict create]
dict for {net times} $branch_times {
  set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set count [expr {int(round(($target - $branch_mean) / $pad_delay))}]
  if {$count > 0} {
    set box [[tree_driver $net] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    tree_pad $net $count $x $y
    dict set padded $net [list $branch_mean $count]
    incr pads $count
  }
}
set leaf_times [tree_leaf_arrivals]
set added {}
dict for {net entry} $padded {
  lassign $entry before count
  set times {}
  dict for {leaf time} $leaf_times {
    if {[dict get $::tree_leaves $leaf] eq $net} {
      lappend times $time
    }
  }
  lappend added [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $before) / $count}]
}
if {[llength $added]} {
  set pad_delay [expr {[tcl::mathop::+ {*}$added] / [llength $added]}]
}

# Leaves of port registers and of macros are padded from one pad early, the rest from two.
set leaf_pads 0
set macro_pads 0
dict for {leaf time} $leaf_times {
  set goal $target
  set least 2
  if {$leaf in $::tree_macro_leaves} {
    set goal [expr {$target - $::tree_macro_advance}]
    set least 1
  } elseif {[dict exists $port_leaves $leaf]} {
    set least 1
  }
  set count [expr {int(round(($goal - $time) / $pad_delay))}]
  if {$count >= $least} {
    set input [$leaf findITerm A]
    lassign [tree_location $input] x y
    set net [$input getNet]
    for {set index 0} {$index < $count} {incr index} {
      set input [lindex [tree_buffer $net [list $input] $x $y] 0]
    }
    if {$leaf in $::tree_macro_leaves} {
      incr macro_pads $count
    } else {
      incr leaf_pads $count
    }
  }
}
puts [format "Clock tree trim: register mean %.3f ns, latest port leaf %.3f ns, target %.3f ns, %d pads at branches, %d at leaves, %d at macro leaves, %.3f ns a pad." \
  $mean $port_latest $target $pads $leaf_pads $macro_pads $pad_delay]
