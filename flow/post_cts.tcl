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
source $::env(SLD_FLOW_DIR)/clock_leaves.tcl
estimate_parasitics -placement

# SLEW AND TIMING REPAIR
# Hold buffers and the tree move loads, so slew and capacitance are repaired ahead of
# timing. Without it, 525 nets missed the flow's slew limit after the tree.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
