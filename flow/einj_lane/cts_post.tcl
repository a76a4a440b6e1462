# ============================================================================
# cts_post.tcl : lane partition, timing repair on the built tree
# ============================================================================

# Port budgets again, now against the tree's mean arrival. The old
# constraints are cleared first, because a budget set with -reference_pin
# would stand beside the one set before the tree, not replace it.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(LANE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
