# ============================================================================
# top.mk : top level flow and the lane's abstract views
# ============================================================================

NUM_CORES_einj_top = 12

.PHONY: lane-views ir-top sources-top

# ----------------------------------------------------------------------------
# Lane abstract views
# ----------------------------------------------------------------------------
# The views come from the routed lane, with its clock tree and extracted
# parasitics. CI, which stops at placement, writes them from the placed
# lane with ideal clocks instead.
LANE_WORK    ?= build/einj_lane
LANE_VIEWS   ?= $(LANE_WORK)/views
LANE_RESULTS  = $(LANE_WORK)/results/asap7/einj_lane/base
LANE_SOURCE  ?= $(LANE_WORK)/final.odb
LANE_SPEF    ?= $(LANE_RESULTS)/6_final.spef
LANE_TREE    ?= 1

LANE_CORNERS = slow typ fast
LANE_LEF     = $(LANE_VIEWS)/einj_lane.lef
LANE_LIBS    = $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/einj_lane_$(corner).lib)

LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/einj_lane/config.mk \
            WORK_HOME=$(abspath $(LANE_WORK)) FLOW_VARIANT=base NUM_CORES=2

lane-views: $(LANE_LEF) $(LANE_LIBS)

# write_timing_model counts a port's driving cell into every arc, so the
# views are written from a copy of the lane SDC without them.
$(LANE_VIEWS)/views.sdc: constraints/einj_lane_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_LEF): $(LANE_SOURCE) flow/einj_top/lane_lef.tcl
	@mkdir -p $(@D)
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/einj_top/lane_lef.tcl RUN_LOG_NAME_STEM=view_lef \
	    VIEW_DB=$(abspath $(LANE_SOURCE)) VIEW_OUT=$(abspath $@)

# The input slews under the lane SDC's drivers, one session a corner
.PRECIOUS: $(LANE_VIEWS)/slews_%.sdc
$(LANE_VIEWS)/slews_%.sdc: $(LANE_SOURCE) constraints/einj_lane_func.sdc flow/common/view_slews.tcl
	@mkdir -p $(@D)
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/view_slews.tcl RUN_LOG_NAME_STEM=view_slews_$* \
	    VIEW_CORNER=$* VIEW_DB=$(abspath $(LANE_SOURCE)) VIEW_DRIVER_SDC=$(CURDIR)/constraints/einj_lane_func.sdc \
	    VIEW_SPEF=$(if $(LANE_SPEF),$(abspath $(LANE_SPEF))) VIEW_TREE=$(LANE_TREE) VIEW_OUT=$(abspath $@)

# One session a corner
$(LANE_VIEWS)/einj_lane_%.lib: $(LANE_SOURCE) $(LANE_VIEWS)/views.sdc $(LANE_VIEWS)/slews_%.sdc flow/einj_top/lane_lib.tcl
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/einj_top/lane_lib.tcl RUN_LOG_NAME_STEM=view_$* \
	    VIEW_CORNER=$* VIEW_DB=$(abspath $(LANE_SOURCE)) VIEW_SDC=$(abspath $(LANE_VIEWS)/views.sdc) \
	    VIEW_SLEWS=$(abspath $(LANE_VIEWS)/slews_$*.sdc) \
	    VIEW_SPEF=$(if $(LANE_SPEF),$(abspath $(LANE_SPEF))) VIEW_TREE=$(LANE_TREE) VIEW_OUT=$(abspath $@)

# ----------------------------------------------------------------------------
# Top level stages
# ----------------------------------------------------------------------------
# The stages are the Makefile's, run with LEVEL = einj_top. Synthesis only
# needs the lane's Liberty to exist, as it takes the lane as a black box.
ifeq ($(LEVEL),einj_top)

$(WORK)/synth.odb: | $(LANE_LIBS)

# The synthesis database holds the lane's LEF as it was. A new LEF is read
# in again with the netlist, which takes a minute, not a new synthesis.
$(WORK)/lane_views.done: $(WORK)/synth.odb $(LANE_LEF)
	$(ORFS) do-1_synth
	touch $@

$(WORK)/floorplan.odb: $(WORK)/lane_views.done $(LANE_LIBS) \
                       flow/einj_top/outline.tcl flow/einj_top/macros.tcl \
                       flow/einj_top/post_pdn.tcl flow/einj_top/sources.tcl

$(WORK)/placed.odb: $(LANE_LIBS) flow/einj_top/global_place_pre.tcl flow/einj_top/global_place_post.tcl

$(WORK)/final.gds: $(LANE_WORK)/final.gds

endif

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
TOP_WORK    = $(if $(filter einj_top,$(LEVEL)),$(WORK),build/einj_top)
TOP_RESULTS = $(TOP_WORK)/results/asap7/einj_top/base
IR_LANE_MW ?= 20

ir-top: $(TOP_WORK)/placed.odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/einj_top/config.mk \
	    WORK_HOME=$(abspath $(TOP_WORK)) FLOW_VARIANT=base NUM_CORES=2 \
	    run RUN_SCRIPT=$(CURDIR)/flow/einj_top/ir.tcl RUN_LOG_NAME_STEM=ir \
	    IR_DB=$(abspath $<) IR_SDC=$(CURDIR)/constraints/einj_top_func.sdc \
	    IR_LANE_LIB=$(abspath $(LANE_VIEWS))/einj_lane_typ.lib IR_LANE_MW=$(IR_LANE_MW) \
	    IR_SOURCES=$(abspath $(TOP_RESULTS))/power_sources IR_OUT=$(abspath $(TOP_WORK))/placed_ir.rpt

# Sign-off reads the feed points from the committed copy
sources-top: $(TOP_WORK)/floorplan.odb
	cp $(TOP_RESULTS)/power_sources.toml flow/einj_top/power_sources.toml
