# Port budgets count from the built tree, so the SDC is read again before repair.
# ORFS drops SDC_FILE in this stage, hence FLOW_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
