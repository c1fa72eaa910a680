set design etamine_sld
set sdc $::env(CHECK_SDC)

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {1024x64 256x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)
read_sdc $sdc

# ANNOTATION
# Every driver of a net must have its parasitics from the SPEF. The dummy loads of
# the clock tree drive no net and are listed as unannotated, so they are passed over.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts $annotation
  error "No count of unannotated drivers in report_parasitic_annotation."
}
set unconnected 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line match name]} {
    continue
  }
  if {[[get_pins $name] net] ne "NULL"} {
    lappend missing $name
  } else {
    incr unconnected
  }
}
if {[llength $missing]} {
  puts "FAIL without parasitics: [lrange $missing 0 9]"
  error "[llength $missing] drivers without parasitics with $sdc."
}

# TIMING
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "PASS %s with the netlist and SPEF at typical: all drivers of nets annotated (%d drive none), worst setup slack %.3f ns, hold %.3f ns" \
  $sdc $unconnected [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
puts "VIEW CHECK PASS"
