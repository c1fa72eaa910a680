# DISTANT CLOCK SINKS
# The tree builder puts a net's sinks on one leaf when there are at most eight of them,
# however far apart they lie, and hangs single registers on inner nets of the tree. Such
# a sink can see over 150 ps of clock slew at typical. On every net where a sink's
# estimated slew passes the trigger below, the register and macro clock pins that lie
# farther than the distance below from the driver get buffers of their own, one for
# each group, placed at the group's centre.
set leaf_slew 0.11
set leaf_distance 100.0
set leaf_group 40.0
if {![info exists ::leaf_parasitics_extracted]} {
  estimate_parasitics -placement
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set sinks [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]]
set nets [lsort -unique [lmap pin $sinks { get_full_name [get_nets -of_objects $pin] }]]

set inserted 0
foreach net_name $nets {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $leaf_slew} {
    continue
  }
  set box [[[sta::sta_to_db_pin $driver] getInst] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[lsearch -exact $sinks $pin] < 0} {
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $leaf_distance * $dbu} {
      lappend far [list $pin $distance $x $y]
    }
  }

  # Greedy groups of up to eight around the sink farthest from the driver.
  set far [lsort -decreasing -integer -index 1 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] seed distance seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry pin distance x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_group * $dbu} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set pins [lmap entry $group { lindex $entry 0 }]
    set center_x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]) / $dbu}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 3 }]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins -location [list $center_x $center_y] \
      -buffer_name clkleaf_$inserted -net_name clkleafnet_$inserted
    incr inserted
  }
}
puts "Inserted $inserted buffers at distant clock sinks."

# CLOCK FANOUT
# The root net of a gated tree can come out with 16 loads, over the kit's fanout limit
# of 8. Its loads are split, west to east, into equal groups of at most eight, and each
# group gets a buffer, so that every load keeps the same number of stages.
set split 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  set net_name [$net getName]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set center_x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]) / $dbu}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -load_pins [lmap entry $group { lindex $entry 0 }] \
      -location [list $center_x $center_y] -buffer_name clksplit_$split -net_name clksplitnet_$split
    incr split
  }
}
puts "Inserted $split buffers to split clock nets over fanout 8."
