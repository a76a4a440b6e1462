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

# Hold is repaired with the platform's smallest delay cell, barred with
# every *xp* cell. Nearly every scan link takes one hold cell, and HB1xp67
# is a fifth smaller than BUFx2. With all four delay cells free, repair
# took HB4xp67 and the partition grew from 62.2% to 63.4%.
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
