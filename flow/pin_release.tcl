# PIN CELLS RELEASED
# pin_interface.tcl held the cells at SRAM and port pins FIRM through global placement.
# The registers are PLACED from here, so that repair can size them and legalization moves
# them only as far as that needs, since they already stand on legal sites. The leaf
# buffers and diodes stay FIRM through the first legalization, which would otherwise push
# them along the band for the cells that global placement put beside them; post_place.tcl
# releases them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && ![string match sram_leaf_* $name] && ![string match sram_diode_* $name]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Pin registers released after global placement: $released"
