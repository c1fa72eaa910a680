# CLOCK POWER ESTIMATE
# Power at typical on placement parasitics, with the activity of a sign-off workload run
# (its activity.tcl) read by pin name. Clock buffers that the run did not have get the
# activity of the gate above them, so that a gated branch switches only when its gate is open.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {1024x64 256x64} {
  read_liberty $sram_libs/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

if {![file exists $::env(POWER_ACTIVITY)]} {
  utl::error FLW 980 "No activity file $::env(POWER_ACTIVITY)."
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc mark_branch {net density duty} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    sta::set_power_pin_activity $pin $density $duty
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction==output"]
      sta::set_power_pin_activity $output $density $duty
      mark_branch [get_nets -of_objects $output] $density $duty
    }
  }
}

set gates 0
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"] {
  set key "[string map {\\ {}} [get_full_name $gate]].GCLK"
  if {![info exists ::so::activity($key)]} {
    utl::error FLW 981 "No activity for $key."
  }
  lassign $::so::activity($key) density duty
  set output [get_pins -of_objects $gate -filter "name == GCLK"]
  sta::set_power_pin_activity $output $density $duty
  mark_branch [get_nets -of_objects $output] $density $duty
  incr gates
}
puts "Gated branches annotated: $gates"
report_power
