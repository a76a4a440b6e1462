# ============================================================================
# einj_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/einj_top.limits.toml", "flow/einj_top/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/einj_top/results/asap7/einj_top/base/1_2_yosys.v"
odb   = "build/einj_top/results/asap7/einj_top/base/6_final.odb"
gds   = "build/einj_top/results/asap7/einj_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/einj_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/einj_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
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
reason = "scan flops are swapped in and stitched after placement, so the RTL ties the top's scan_out low"

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The tester drives every input and clock through a buffer of its own, and
# every output sees 10 fF of board-side load (the SDC's reasons).
[[timing.port]]
name = "ser*"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
load_ff = 10.0

# The shift SDC keeps the functional budgets on the functional ports.
[[timing.port]]
name = "enc*"
modes = ["shift"]
input_ns = [0.040, 0.425]

[[timing.port]]
name = "ser*"
modes = ["shift"]
output_ns = [-0.030, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.0]

# Scan ports carry nothing in the functional mode and get a core budget.
# Outputs keep 200 ps outside, since a lane chain ends behind the lane's
# own clock tree.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Hardened lane partition
# ----------------------------------------------------------------------------
# Views from the lane's placed database until the lane is routed.
[[macro]]
name = "einj_lane"
lef  = "build/einj_lane/views/einj_lane.lef"
lib  = { slow = "build/einj_lane/views/einj_lane_slow.lib", typical = "build/einj_lane/views/einj_lane_typ.lib", fast = "build/einj_lane/views/einj_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "einj_rs_decoder"
text   = ["default: begin"]
reason = "state_t names 14 of the 16 codes and the state register only ever loads a named state, so no input reaches codes 14 and 15"

[[coverage.exclude]]
module = "einj_rs_decoder"
text   = ["if (!found || horner_value != held_product) begin"]
reason = "Forney runs only for copies of at most 15 errors, which RS(544,514) locates uniquely. Every root is then a copied position with its copied value, so the branch can only flag a decoder fault."

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "chain 0's lockup latch between the APB's pclk flops and the core_clk flops"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["apb_enable"]
reason = "the slave takes a transfer when PSEL rises with no access in flight and ends it with PREADY, so PENABLE adds nothing it needs"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# core_clk, pclk and the four lane clocks are asynchronous to each other
# (Gallegos-EINJ Specification, section 5). The lanes' own crossings are
# listed in their configuration.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.reset_stage"]
reason = "asynchronous core reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.reset_stage"]
reason = "asynchronous APB reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.reset_stage[1]"]
reason = "the core domain's reset state, read in the pclk domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane_rst_n*"]
to     = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "raw reset pins into the hardened lanes, each of which releases them through its own reset synchronizers (listed in the lane's configuration)"

[[crossing]]
scheme = "synchroniser"
from   = ["lane_rst_n*"]
to     = ["u_apb.u_lane_pin_sync.sync_stage1"]
reason = "lane reset pins read as status in the pclk domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.access_req", "u_core_regs.access_ack", "u_core_regs.lane_reset"]
reason = "four-phase request and acknowledge levels and a static status level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.access_wdata", "u_apb.access_write", "u_apb.access_addr"]
reason = "APB request fields, held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.access_err", "u_core_regs.access_rdata"]
reason = "register answer, held from before the acknowledge rises until the request falls"
