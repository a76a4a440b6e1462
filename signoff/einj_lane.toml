# ============================================================================
# einj_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/einj_lane.limits.toml"
design  = "designs/einj_lane.json"

[files]
synth = "build/einj_lane/results/asap7/einj_lane/base/1_2_yosys.v"
odb   = "build/einj_lane/results/asap7/einj_lane/base/6_final.odb"
gds   = "build/einj_lane/results/asap7/einj_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/einj_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/einj_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition holds no SRAM. These are the top's, which the lane's bench
# builds around it.
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement, so the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets, drivers and loads (the SDC derives them from the top's)
# ----------------------------------------------------------------------------
[[timing.port]]
name = "enc_*"
input_ns = [0.040, 0.460]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ser_data*"
output_ns = [-0.030, 0.505]
against = "pin"
load_ff = 1.5

[[timing.port]]
name = "evt_data*"
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "evt_valid"
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rec_ready"
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hist_req"
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hist_addr*"
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hist_write"
input_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "evt_ready"
output_ns = [0.0, 0.750]
load_ff = 5.0

[[timing.port]]
name = "rec_*"
output_ns = [0.0, 0.750]
load_ff = 5.0

[[timing.port]]
name = "hist_*"
output_ns = [0.0, 0.750]
load_ff = 5.0

[[timing.port]]
name = "sts_lane_reset"
output_ns = [0.0, 0.750]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.750]
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "chain 0's lockup latch between the core_clk and lane_clk flops of the partition"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# core_clk and lane_clk come from separate references, so every path between
# them is asynchronous (Gallegos-EINJ Specification, section 5).
[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
to     = ["u_core_if.u_lane_reset_sync.reset_stage"]
reason = "asynchronous lane reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_if.u_core_reset_sync.reset_stage"]
reason = "asynchronous core reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_if.cfg_enable_q", "u_core_if.cfg_precode_q",
          "u_core_if.lane_ack_q", "u_core_if.lane_in_reset_q", "u_core_if.port_request_q",
          "u_core_if.u_event_fifo.read_ack", "u_core_if.u_event_fifo.read_request",
          "u_core_if.u_event_fifo.write_ack", "u_core_if.u_event_fifo.write_request",
          "u_core_if.u_record_fifo.read_ack", "u_core_if.u_record_fifo.read_request",
          "u_core_if.u_record_fifo.write_ack", "u_core_if.u_record_fifo.write_request"]
reason = "static configuration levels and four-phase handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_if.u_record_fifo.write_gray", "u_core_if.u_record_fifo.read_gray",
          "u_core_if.u_event_fifo.write_gray", "u_core_if.u_event_fifo.read_gray"]
gated_by = ["u_core_if.u_record_fifo.write_held", "u_core_if.u_record_fifo.read_held",
            "u_core_if.u_event_fifo.write_held", "u_core_if.u_event_fifo.read_held"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers, skew bounded by set_max_delay; the copy is cleared while its own side is held in the reset exchange"

[[crossing]]
scheme = "qualified"
from   = ["u_core_if.u_record_fifo.g_row[*].word_q", "u_core_if.u_event_fifo.g_row[*].word_q"]
reason = "FIFO words, read only at rows that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from   = ["u_core_if.port_write_q", "u_core_if.port_addr_q", "u_core_if.lane_rdata_q"]
reason = "register port request and read data, held while the four-phase handshake's synchronized request or acknowledge is up"
