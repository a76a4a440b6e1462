# ============================================================================
# einj_top_shift.sdc : top level, scan shift mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives all six clock pins from one 100 MHz source, so the
# clocks are related here and every path between them is timed.
foreach lane $lanes {
    create_clock -name lane_clk$lane -period 10000 [get_ports lane_clk$lane]
}
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30  [all_clocks]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock pins see a BUFx4 of the chip's clock distribution
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {lane_clk* core_clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have only a typical view (Gallegos-EINJ Specification, sections
# 7 to 7.2): their cell delays get twice the derate, and their setup and
# hold checks are taken 10% larger, 55 ps for the Liberty's 50 ps. The check
# derate is 1.10 for early and late alike, since an early factor below 1
# would shrink the hold check.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: scan flops capture SI and the clock gates pass every edge
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Every input is driven by a BUFx4 on the tester's side: the encoder's
# output stage, the APB fabric and the test controller.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {enc* apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {lane_rst_n* core_rst_n presetn scan_en scan_in*}]

# Every output drives 10 fF on the tester's side: a serdes or fabric input
# and its route.
set_load 10.0 [get_ports {ser* apb_rdata* apb_ready apb_slverr scan_out*}]

# ----------------------------------------------------------------------------
# lane_clk interfaces
# ----------------------------------------------------------------------------
foreach lane $lanes {
    set outside [at_mean_arrival lane_clk$lane]
    set inputs  [get_ports "enc${lane}_*"]
    set outputs [get_ports "ser${lane}_*"]
    set_input_delay  {*}$outside -max 425 $inputs
    set_input_delay  {*}$outside -min 40  $inputs
    set_output_delay {*}$outside -max 470 $outputs
    set_output_delay {*}$outside -min -30 $outputs
}

# ----------------------------------------------------------------------------
# pclk interface
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay  {*}$apb_outside -max 2500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 3 are the top's own: chain 0 opens with the pclk flops of the
# APB side, chains 1 to 3 with core_clk flops, and all four end on core_clk.
# Lane N has chains 4 + 4N to 7 + 4N: the first starts on its core_clk flops
# and all end on lane_clkN. In this mode every clock comes from one source.
# The tester takes 4000 ps of the 10000 ps shift cycle on each side. The
# partitions get 5000 ps, which leaves 1000 ps for the route between them.
set core_outside [at_mean_arrival core_clk]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
foreach lane $lanes {
    lappend core_scan_in [get_ports "scan_in\[[expr {4 + 4 * $lane}]\]"]
}
set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

foreach lane $lanes {
    set outside [at_mean_arrival lane_clk$lane]
    set lane_scan_in  {}
    set lane_scan_out {}
    for {set chain [expr {5 + 4 * $lane}]} {$chain < 8 + 4 * $lane} {incr chain} {
        lappend lane_scan_in [get_ports "scan_in\[$chain\]"]
    }
    for {set chain [expr {4 + 4 * $lane}]} {$chain < 8 + 4 * $lane} {incr chain} {
        lappend lane_scan_out [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay  {*}$outside -max 4000 $lane_scan_in
    set_input_delay  {*}$outside -min 0   $lane_scan_in
    set_output_delay {*}$outside -max 4000 $lane_scan_out
    set_output_delay {*}$outside -min 0   $lane_scan_out
}

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
# Every raw reset reaches reset synchronizers (the lanes' among them) and the
# APB side's copy of the lane resets. 800 ps from the pin cover the top's
# route and the partition's own 500 ps.
set raw_resets [get_ports {lane_rst_n* core_rst_n presetn}]
# Asynchronous assertion, bounded so that every synchronizer sees it
set_max_delay 800 -ignore_clock_latency -from $raw_resets
# No removal check: each synchronizer releases its reset in its own clock
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The crossings keep their functional exceptions, because with scan_en high
# the capturing flops take SI and not D. Their paths are bounded on the data
# part and have no hold check. The lanes' crossings lie inside the partitions.
# Synthesis names these registers after the ports they drive.
set access_request [get_cells -hierarchical {*u_apb.access_addr* *u_apb.access_write* *u_apb.access_wdata*}]
set access_answer  [get_cells -hierarchical {*u_core_regs.access_rdata* *u_core_regs.access_err*}]

# First synchronizer stages by the clock that samples them
foreach clock {core_clk pclk} {
    set level_stages($clock) {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match *.sync_stage1*/D [get_full_name $pin]]} {
            lappend level_stages($clock) $pin
        }
    }
}

# Levels into core_clk (access request)
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to $level_stages(core_clk)
# Levels into core_clk: sampled at no fixed phase
set_false_path -hold -from [get_clocks pclk] -to $level_stages(core_clk)

# Levels into pclk (access acknowledge, core and lane reset states)
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $level_stages(pclk)
# Levels into pclk: sampled at no fixed phase
set_false_path -hold -from [get_clocks core_clk] -to $level_stages(pclk)

# Access address, write and data: taken in core_clk after the request has crossed
set_max_delay 800 -ignore_clock_latency -from $access_request -to [get_clocks core_clk]
# Access address, write and data: held while the request is up
set_false_path -hold -from $access_request -to [get_clocks core_clk]

# Access read data and error: taken in pclk after the acknowledge has crossed
set_max_delay 800 -ignore_clock_latency -from $access_answer -to [get_clocks pclk]
# Access read data and error: held while the acknowledge is up
set_false_path -hold -from $access_answer -to [get_clocks pclk]
