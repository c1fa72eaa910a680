# CLOCK ROUTING RULE
# The tree's nets are routed without the double-spacing rule that the tree builder
# gives them. With it, global routing kept about 120 gcells over capacity and gave the
# rule up one net per 30-iteration round, which does not finish at this size.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Port budgets count from the built tree, so the SDC is read again before repair.
# ORFS drops SDC_FILE in this stage, hence FLOW_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
