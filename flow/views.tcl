set design etamine_sld
set step $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)
set spef $view_dir/$design.spef
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBERTY
# Every session loads exactly one corner. With slow and fast loaded together, the fast
# model's clock-to-output came out above the slow model's, which hides hold misses.
set conditions {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner [expr {$step eq "layout" ? "typ" : $step}]
if {![dict exists $conditions $corner]} {
  utl::error FLW 950 "VIEW_STEP is $step, not layout, slow, typ or fast."
}
lassign [dict get $conditions $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {1024x64 256x64} {
  read_liberty $sram_libs/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_corner.lib
}

# DESIGN
if {![file exists $::env(VIEW_DB)]} {
  utl::error FLW 951 "$::env(VIEW_DB) does not exist."
}
read_db $::env(VIEW_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1

if {$step eq "layout"} {
  # PARASITICS
  # The kit's extraction rules hold a single process corner, so one SPEF serves the
  # slow, typical and fast models. Estimates stand in for a database without routes.
  if {$::env(VIEW_PARASITICS) eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  } elseif {$::env(VIEW_PARASITICS) eq "estimated"} {
    estimate_parasitics -placement -spef_file $spef
  } else {
    utl::error FLW 952 "VIEW_PARASITICS is $::env(VIEW_PARASITICS), not extracted or estimated."
  }
  read_spef $spef

  # CONSTRAINTS
  read_sdc constraints/func.sdc
  write_sdc -no_timestamp $view_dir/$design.sdc

  # ABSTRACT
  # write_abstract_lef blocks every occupied layer over the whole die, TopMetal1 and
  # TopMetal2 included, because the keep-out carries a blockage on each. Its OBS section
  # is replaced with Metal1 to Metal5 around the keep-out, which stays free on every
  # layer for the chip's monitor. OVERLAP gives the same outline to overlap checks.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set keepout [lsort -unique $keepout]
  if {[llength $keepout] != 1} {
    utl::error FLW 953 "Expected the keep-out as the only routing blockage, found [llength $keepout] boxes."
  }
  lassign [lindex $keepout 0] keepout_x keepout_y keepout_right keepout_top
  if {$keepout_right != [$die xMax] || $keepout_top != [$die yMax]} {
    utl::error FLW 954 "The keep-out does not reach the northeast corner of the die."
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {TopMetal1 TopMetal2}} {
      utl::error FLW 961 "Metal fill on [[$fill getTechLayer] getName] would be left out of the abstract."
    }
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set outline {}
  foreach box [list \
      [list [$die xMin] [$die yMin] [$die xMax] $keepout_y] \
      [list [$die xMin] $keepout_y $keepout_x [$die yMax]]] {
    append outline "     RECT [join [lmap value $box {format %.3f [expr {$value / $microns}]}]] ;\n"
  }
  set obstructions "  OBS\n"
  foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstructions "    LAYER $layer ;\n$outline"
  }
  append obstructions "  END\n"

  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.full
  set file [open $view_dir/$design.lef.full]
  set lef [read $file]
  close $file
  if {[regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstructions" lef] != 1} {
    utl::error FLW 955 "No OBS section in the abstract from write_abstract_lef."
  }
  set file [open $view_dir/$design.lef w]
  puts -nonewline $file $lef
  close $file
  file delete $view_dir/$design.lef.full

  # NETLIST
  # Fill and decap cells have no signal pin and are left out. Antenna diodes stay,
  # because the SPEF names their pins.
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] ni {POWER GROUND} ? 1 : 0}
      }]
      if {1 ni $signal_pins} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $view_dir/$design.v
  exit
}

# TIMING MODEL
# set_driving_cell is skipped while the SDC is read. write_timing_model would count
# the clock port's driver, about 25 ps, into every arc, and the chip drives the block
# with its own cells.
read_spef $spef
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
set model $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_${corner}_raw -cell_name $design $model.raw

# SUPPLY PINS AND AREA
# The model lists the supply ports as signal inputs and gives the cell area without a
# semicolon. The supplies are rewritten as pg_pins with a voltage map, and the area as
# the die's footprint. The library takes its final name here, so that the read-back
# below does not collide with the one write_timing_model left in the session.
set file [open $model.raw]
set lib [read $file]
close $file
if {[regsub {^library \(\S+_raw\)} $lib "library (${design}_$corner)" lib] != 1} {
  utl::error FLW 959 "No library header in the $corner model."
}
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);\n} $lib match voltage]} {
  utl::error FLW 956 "No nominal voltage in the $corner model."
}
set block [ord::get_db_block]
set voltage_map $match
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_map "  voltage_map ($name, $level);\n"
  set pg_pin "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $lib $pg_pin lib] != 1} {
    utl::error FLW 957 "No pin $name in the $corner model."
  }
}
set lib [string map [list $match $voltage_map] $lib]
set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set footprint [format %.3f [expr {[$die dx] / $microns * [$die dy] / $microns}]]
if {[regsub {\n(\s*)area : [0-9.]+\s*\n} $lib "\n\\1area : $footprint;\n" lib] != 1} {
  utl::error FLW 958 "No cell area in the $corner model."
}
set file [open $model w]
puts -nonewline $file $lib
close $file
file delete $model.raw

# READ-BACK
read_liberty $model
if {[llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1} {
  utl::error FLW 960 "$model does not read back with cell $design."
}
