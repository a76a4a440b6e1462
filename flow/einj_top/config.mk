# ============================================================================
# config.mk : ORFS settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME = einj_top
export PLATFORM    = asap7

PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR    = $(PROJECT_DIR)/flow

export VERILOG_FILES = $(PROJECT_DIR)/rtl/einj_pkg.sv \
                       $(filter-out %/einj_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/einj_top_func.sdc

# The SDC holds scan_en at 0 only outside the flow, so that repair also
# sees the shift paths.
export FLOW_SCAN_EN_FREE = 1

# As in the lane: LVT flops and clock buffers, SLVT for repair, and RVT for
# the clock gate cell that the RTL names.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The lane partition is a hard macro with views of its own. The SRAMs have
# a typical view only, which the SDC derates.
LANE_VIEWS       ?= $(PROJECT_DIR)/build/einj_lane/views
LANE_DIR          = $(abspath $(LANE_VIEWS))
SRAM_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_DIR)/einj_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_DIR)/einj_lane_slow.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_DIR)/einj_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_DIR)/einj_lane_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
# Without FSM extraction the state registers keep their RTL names and
# encoding, which the RTL equivalence check pairs register by register.
export SYNTH_ARGS         = -noabc -nofsm
export ABC_AREA           = 0
export ADDER_MAP_FILE     =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows the lane's LEF and the log SRAM's height.
TOP_OUTLINE = $(shell tclsh $(FLOW_DIR)/einj_top/outline.tcl $(LANE_DIR)/einj_lane.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x128.lef)
export DIE_AREA  = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/einj_top/macros.tcl
export MACRO_PLACE_HALO    = 0.54 0.54
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/einj_top/floorplan.tcl
export PDN_TCL            = $(FLOW_DIR)/einj_top/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/einj_top/post_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1

# Repair keeps slew 40% under the limit. At 20% the second pass still read
# 12 pins over 320 ps at SS once extracted: an INVx1 on a 91 um net into a
# lane's hist_req pin (359 ps) and a 63-pin BUFx6f net in the log (325 ps).
# At 35% the build of commit dd323e4 read one net over at FF, 112 loads on
# a BUFx10 at 325.1 ps: extraction read it at least 1.56 times the slew
# that repair allowed on the estimate (the 63-pin net: at least 1.27), so
# the gap grows with the loads. At 40% that net would read about 300 ps.
export SLEW_MARGIN = 40

export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/einj_top/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/einj_top/global_place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# As in the lane: one LVT BUFx12, clock wires on M4 and M5, clusters of 20
# sinks within 10 um. The lanes' core_clk pins carry their insertion delay
# in the views, which the tree builder balances against the top's flops.
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 10

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/einj_top/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/einj_top/cts_post.tcl
export TOP_SDC                = $(SDC_FILE)

# The margins are those of the second pass, whose extracted timing then read
# about 15 ps worse than the estimate in both directions (runs/
# estimate_gap.rst); the Vt swap stage on the routed database mends that
# step. With 25 ps of setup and 15 ps of hold margin, hold repair on the
# log SRAMs' write data stalled at -24.7 ps after 3,000 buffers, because
# the delay that hold needs there costs setup beyond its margin.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/einj_top/global_route_pre.tcl

# The view whose clock tree paths the core_clk balance on the global route
# reads (clock_balance.tcl)
export CLOCK_BALANCE_LIB = $(LANE_DIR)/einj_lane_slow.lib

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The Vt swap stage (flow/common/eco_vt.tcl) mends setup and hold to 5 ps
# on the extracted routed database. With make's ECO=1, eco.tcl repairs with
# new cells and routes the nets that changed.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/einj_top/final_post.tcl

# The lanes' layout comes from the partition's own GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/einj_lane/final.gds
