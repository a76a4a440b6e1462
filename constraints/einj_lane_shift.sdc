# ============================================================================
# einj_lane_shift.sdc : lane partition, scan shift mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives every clock pin from one 100 MHz source, so the two
# clocks are related here and every path between them is timed.
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock pins see a leaf buffer of the top's tree
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {lane_clk core_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: scan flops capture SI and the clock gates pass every edge
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Every input is driven by a BUFx4 of the top, an edge column buffer for the
# encoder word and a channel repeater for the rest.
set lane_inputs  [get_ports {enc_data* enc_mark*}]
set core_inputs  [get_ports {evt_data* evt_valid rec_ready cfg_* hist_req hist_addr* hist_write}]
set other_inputs [get_ports {lane_rst_n core_rst_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $lane_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $other_inputs

# ser_data sees an edge column BUFx4 (0.53 fF) over 5 um of wire (0.9 fF).
# A core output sees a top flop or repeater (0.55 fF) over up to 25 um of M6
# (4.4 fF).
set lane_outputs [get_ports ser_data*]
set core_outputs [get_ports {evt_ready rec_data* rec_valid hist_ack hist_err hist_rdata* sts_lane_reset}]
set_load 1.5 $lane_outputs
set_load 5.0 $core_outputs
set_load 5.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# lane_clk interface
# ----------------------------------------------------------------------------
# The top's budgets at its pins (input 425 ps, output 470 ps) include its
# edge column BUFx4 and the wire to this pin, 35 ps at SS with derate, so
# the outside delays here are 425 + 35 = 460 ps and 470 + 35 = 505 ps. The
# minimum values take no credit for that buffer. As in the functional
# mode, the serdes budget counts from the lane_clk pin.
set lane_outside [at_mean_arrival lane_clk]
set_input_delay  {*}$lane_outside -max 460 $lane_inputs
set_input_delay  {*}$lane_outside -min 40  $lane_inputs
set_output_delay -clock lane_clk  -max 505 $lane_outputs
set_output_delay -clock lane_clk  -min -30 $lane_outputs

# ----------------------------------------------------------------------------
# core_clk interface
# ----------------------------------------------------------------------------
# Of the 1000 ps from a register at one level to one at the other, 250 ps
# are inside the partition, 550 ps at the top and 200 ps in reserve, so both
# directions see 550 + 200 = 750 ps outside. Hold is split at the pin: the
# top delivers no data before the mean clock arrival and covers the skew
# across the hierarchy with its own hold buffers.
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 750 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 750 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chain 0 starts on core_clk flops and every chain ends on lane_clk flops.
# The tester takes 4000 ps of the 10000 ps shift cycle on each side and the
# top's route to this pin up to 1000 ps, which leaves 5000 ps outside.
set_input_delay  {*}$core_outside -max 5000 [get_ports {scan_in[0]}]
set_input_delay  {*}$core_outside -min 0    [get_ports {scan_in[0]}]
set_input_delay  {*}$lane_outside -max 5000 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$lane_outside -min 0    [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$lane_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$lane_outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
# lane_rst_n and core_rst_n reach only the reset synchronizers. Of the 800 ps
# from a top pin, 300 ps are the top's route, which leaves 500 ps here.
set raw_resets [get_ports {lane_rst_n core_rst_n}]
# Asynchronous assertion, bounded so that both synchronizer flops see it
set_max_delay 500 -ignore_clock_latency -from $raw_resets
# No removal check: the synchronizer releases the reset in its own clock
set_false_path -hold -from $raw_resets

# ============================================================================
# Exceptions inside the partition
# ============================================================================
# The chip's flat timing reads the rest of this file alone in every lane copy,
# with that copy as the current instance and lane_clock and core_clock set to
# the top's clocks at its pins. Below this title, cells are found relative to
# the current instance, clocks are named through these two variables and no
# port is named. The raw resets stay above it, because flat their paths start
# at the chip's reset pins, which the top's own exception bounds.
if {![info exists lane_clock]} {
    set lane_clock lane_clk
    set core_clock core_clk
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The crossings keep their functional exceptions, because with scan_en high
# the capturing flops take SI and not D. Their paths are bounded on the data
# part and have no hold check.
set event_words   [get_cells -hierarchical *.u_event_fifo.g_row*.word_q*]
set record_words  [get_cells -hierarchical *.u_record_fifo.g_row*.word_q*]
set port_request  [get_cells -hierarchical {*.port_addr_q* *.port_write_q*}]
set port_answer   [get_cells -hierarchical *.lane_rdata_q*]

# First synchronizer stages by the clock that samples them. Pointers are
# found at their synchronizers, so that the bound holds whichever register
# drives them. all_registers searches the whole
# design, so only the stages below the current instance are kept.
set first_stages {}
foreach pin [get_pins -hierarchical *.sync_stage1*/D] {
    dict set first_stages [get_full_name $pin] 1
}
foreach {side clock} [list lane $lane_clock core $core_clock] {
    set pointer_stages($side) {}
    set level_stages($side) {}
    foreach pin [all_registers -clock $clock -data_pins] {
        set name [get_full_name $pin]
        if {![dict exists $first_stages $name]} {
            continue
        }
        if {[string match *gray_sync.sync_stage1*/D $name]} {
            lappend pointer_stages($side) $pin
        } else {
            lappend level_stages($side) $pin
        }
    }
}

# Gray pointers into lane_clk (event write, record read): 500 ps keeps the
# pointer skew within one lane cycle
set_max_delay 500 -ignore_clock_latency -from [get_clocks $core_clock] -to $pointer_stages(lane)
# Gray pointers into lane_clk: sampled at no fixed phase
set_false_path -hold -from [get_clocks $core_clock] -to $pointer_stages(lane)

# Gray pointers into core_clk (event read, record write): 500 ps as above
set_max_delay 500 -ignore_clock_latency -from [get_clocks $lane_clock] -to $pointer_stages(core)
# Gray pointers into core_clk: sampled at no fixed phase
set_false_path -hold -from [get_clocks $lane_clock] -to $pointer_stages(core)

# Levels into lane_clk (FIFO reset exchange, configuration, port request)
set_max_delay 800 -ignore_clock_latency -from [get_clocks $core_clock] -to $level_stages(lane)
# Levels into lane_clk: sampled at no fixed phase
set_false_path -hold -from [get_clocks $core_clock] -to $level_stages(lane)

# Levels into core_clk (FIFO reset exchange, port acknowledge, lane reset state)
set_max_delay 800 -ignore_clock_latency -from [get_clocks $lane_clock] -to $level_stages(core)
# Levels into core_clk: sampled at no fixed phase
set_false_path -hold -from [get_clocks $lane_clock] -to $level_stages(core)

# Event FIFO words: read in lane_clk after their pointer has crossed
set_max_delay 800 -ignore_clock_latency -from $event_words -to [get_clocks $lane_clock]
# Event FIFO words: held while they are read
set_false_path -hold -from $event_words -to [get_clocks $lane_clock]

# Record FIFO words: read in core_clk after their pointer has crossed
set_max_delay 800 -ignore_clock_latency -from $record_words -to [get_clocks $core_clock]
# Record FIFO words: held while they are read
set_false_path -hold -from $record_words -to [get_clocks $core_clock]

# Register port address and write: taken in lane_clk after the request has crossed
set_max_delay 800 -ignore_clock_latency -from $port_request -to [get_clocks $lane_clock]
# Register port address and write: held while the request is up
set_false_path -hold -from $port_request -to [get_clocks $lane_clock]

# Register port read data: taken in core_clk after the acknowledge has crossed
set_max_delay 800 -ignore_clock_latency -from $port_answer -to [get_clocks $core_clock]
# Register port read data: held while the acknowledge is up
set_false_path -hold -from $port_answer -to [get_clocks $core_clock]
