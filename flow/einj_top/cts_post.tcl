# ============================================================================
# cts_post.tcl : top level, SRAM clocks and timing repair on the built tree
# ============================================================================

source [file join [file dirname [info script]] clock_sinks.tcl]

set block [ord::get_db_block]

# SRAM clock pins onto the nearest leaf buffer of their clock
foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    set leaves [leaf_nets [register_root $root_name]]
    puts [move_to_leaf $leaves $iterm]
}

# The tree builder leaves a few flops on the branch nets between its levels.
# Such a branch can run 100 um along the east column, where the flops saw
# 167 ps of clock slew and arrived 66 ps after the other port registers.
# They join the nearest leaf as well. The tree builder's own repair of long
# clock nets can also split a branch with a wire buffer (wire*), and three
# record merge flops left below one read 135 ps of clock pin slew at TT in
# sign-off, so every buffer of the ungated tree is searched, not only the
# tree's clkbuf_* buffers.
foreach clock {core_clk pclk} {
    hang_stray_sinks $clock *
}

# The tree builder puts a leaf buffer at its branch point, and where that
# point falls on an SRAM, legalization moves the buffer to the SRAM's far
# side. On the third pass 198 leaf buffers stood more than 10 um from the
# middle of their sinks, and a log entry leaf 20 um away across an engine
# table read 81.7 ps of clock pin slew at TT. Each leaf buffer is moved to
# the median of its sinks before timing is repaired.
puts "Leaf buffers moved to their sinks: [center_leaf_buffers clkbuf_* 5.0]"
foreach clock {core_clk pclk} {
    puts "$clock pins far from their leaf buffer: [split_far_sinks $clock]"
}
detailed_placement

# Port budgets again, now against the tree's mean arrival
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The lanes' encoder inputs need about 120 ps of hold delay at FF, since
# their registers sit behind the partition's own tree (its view's hold arc)
# while the budget counts from the lane clock pin. The platform's delay
# cells, barred with every *xp* cell, do that in a few cells an input.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 30

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
