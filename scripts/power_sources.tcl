# Prints the [power] feed points of signoff/etamine_sld.toml: both ends of every
# TopMetal1 strap, one micron inside the strap, for each supply net.
# Usage: openroad -no_init -exit scripts/power_sources.tcl (ODB in the environment)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach y [list [expr {[$box yMin] + $dbu}] [expr {[$box yMax] - $dbu}]] {
        lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  if {![llength $points]} {
    error "no TopMetal1 straps on $net_name"
  }
  puts "sources.$net_name = \["
  foreach point [lsort -dictionary $points] {
    puts "  $point,"
  }
  puts "\]"
}
