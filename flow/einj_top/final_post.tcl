# ============================================================================
# final_post.tcl : top level, timing on extracted parasitics
# ============================================================================

# The stock report reads the SPEF once for all corners, which leaves hold
# at the fast corner a few ps off sign-off. Each corner reads it again.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -digits 1
    report_checks -path_delay min -corner $corner -format end -digits 1
}
report_tns -digits 1
report_clock_skew -digits 1
report_clock_min_period
