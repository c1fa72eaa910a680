# CLOCK NETWORK CELLS
# Counts the cells of the clock network of a database by master, and the half perimeter of
# its nets. The walk starts at the clk port and goes through every cell that is neither a
# register nor a macro, so buffers, clock gates, pads and dummy loads count, registers and
# macro clock pins are sinks. Delay cells outside the clock network are counted apart,
# since hold repair adds them on data paths.
#
#   CLOCK_DB=build/flow/results/.../4_cts.odb openroad -no_init -no_splash -exit scripts/clock_cells.tcl
if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
  puts stderr "clock_cells.tcl: CLOCK_DB names no database"
  exit 1
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  puts stderr "clock_cells.tcl: no clk port"
  exit 1
}
proc is_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dll)} [$master getName]]}
}
set queue [list [$port getNet]]
set seen [dict create]
set counts [dict create]
set sinks 0
set hpwl 0.0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set box [$net getTermBBox]
  set hpwl [expr {$hpwl + double([$box dx] + [$box dy]) / $dbu}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sink $inst]} {
      incr sinks
      continue
    }
    dict incr counts [[$inst getMaster] getName]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
}
foreach master [lsort [dict keys $counts]] {
  puts [format "clock cells %-24s %6d" $master [dict get $counts $master]]
}
puts [format "clock sinks %d, clock nets %d, half perimeter %.1f mm" $sinks [dict size $seen] [expr {$hpwl / 1000.0}]]
set clock_delay [expr {[dict exists $counts sg13g2_dlygate4sd3_1] ? [dict get $counts sg13g2_dlygate4sd3_1] : 0}]
puts "delay cells off the clock network: [expr {$delay_cells - $clock_delay}]"
puts "instances: [llength [$block getInsts]]"
