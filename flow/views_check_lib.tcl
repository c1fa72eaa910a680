set design etamine_sld
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_LIB)
set problems {}

# KIT LIBRARIES
set conditions {
  slow {slow_1p08V_125C slow_1p08V_125C 1.08 125}
  typ  {typ_1p20V_25C typ_1p20V_25C 1.2 25}
  fast {fast_1p32V_m40C fast_1p32V_m55C 1.32 -40}
}
if {![dict exists $conditions $corner]} {
  error "CHECK_CORNER is $corner, not slow, typ or fast."
}
lassign [dict get $conditions $corner] cell_corner sram_corner voltage temperature
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {1024x64 256x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_corner.lib
}

# MODEL AND NETLIST
read_liberty $model
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  error "$model: [llength $cells] cells named $design, not one."
}
set library [get_name [[lindex $cells 0] liberty_library]]
if {$library ne "${design}_$corner"} {
  lappend problems "library $library, not ${design}_$corner"
}
set file [open $model]
set text [read $file]
close $file
foreach {attribute value} [list nom_voltage $voltage nom_temperature $temperature] {
  if {![regexp "\\n\\s*$attribute\\s*:\\s*(\[-0-9.\]+)\\s*;" $text match found]} {
    lappend problems "no $attribute"
  } elseif {abs($found - $value) > 1e-6} {
    lappend problems "$attribute $found, not $value"
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# PINS
set model_pins {}
foreach pin [get_lib_pins $library/$design/*] {
  if {![$pin is_bus]} {
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
}
set netlist_ports {}
foreach port [get_ports *] {
  dict set netlist_ports [get_name $port] [get_property $port direction]
}
dict for {name direction} $netlist_ports {
  if {![dict exists $model_pins $name]} {
    lappend problems "port $name is not in $model"
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend problems "port $name is $direction in the netlist and [dict get $model_pins $name] in $model"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $netlist_ports $name]} {
    lappend problems "pin $name of $model is not a port of the netlist"
  }
}

# ARCS
set roles {}
foreach arc_set [[lindex $cells 0] timing_arc_sets] {
  dict incr roles [$arc_set role]
}
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $roles $role]} {
    lappend problems "no $role arcs"
  }
}

# VERDICT
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  error "$model failed the model check."
}
puts "PASS $model: cell $design of $library, [dict size $model_pins] pins as in the netlist, arcs $roles"
puts "VIEW CHECK PASS"
