package require json

set plan_file [open $::env(FLOORPLAN_JSON)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# SCAN CELLS
# scan_replace skips dont_touch instances, which keeps the reset synchronizer out of
# the chains. A chain that ended on its first stage would break the crossing check.
set synchronizer {}
foreach cell [all_registers -cells] {
  if {[string match u_reset_sync.* [get_full_name $cell]]} {
    lappend synchronizer $cell
  }
}
if {[llength $synchronizer] != 2} {
  utl::error FLW 901 "Expected the two reset synchronizer flops, found [llength $synchronizer]."
}
set_dont_touch $synchronizer
scan_replace
unset_dont_touch $synchronizer

# KEEP-OUT
# A hard placement blockage over the keep-out, and a routing obstruction on every
# routing layer from it to the die corner, which also keeps the power grid out.
lassign [dict get $plan keepout] left bottom right top
lassign [dict get $plan die] die_left die_bottom die_right die_top
odb::dbBlockage_create $block \
  [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($die_right * $dbu)}] [expr {round($die_top * $dbu)}]
}

# CHANNEL BLOCKAGES
foreach box [dict get $plan soft_blockages] {
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}

# MOUTH CORRIDOR
# A hard placement blockage east of the map memory's end, kept free for routing.
foreach box [dict get $plan mouth_blockages] {
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  odb::dbBlockage_create $block $left $bottom $right $top
}

# SRAM PIN ACCESS
# Hard blockages keep every cell, the tree's and repair's too, out of the rows along
# each macro's pin edge.
foreach band [dict get $plan sram_bands] {
  lassign [lmap value [dict get $band access] {expr {round($value * $dbu)}}] left bottom right top
  odb::dbBlockage_create $block $left $bottom $right $top
}
