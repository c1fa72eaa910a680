source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# PARASITICS FOR THE ECO
# Sign-off extracts with the kit's rules and scales capacitance by 1.12 at the slow corner
# and 0.88 at the fast one. The repair reads the same figures, so that it sees the misses
# that sign-off sees after routing.
set spef_dir $::env(RESULTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef_dir/5_eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $spef_dir/5_eco_fast.spef
