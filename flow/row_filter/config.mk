# ============================================================================
# config.mk : flow settings of the row_filter top level
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME     = row_filter
export DESIGN_NICKNAME = row_filter
export PLATFORM        = asap7
export PROJECT_DIR
export BUILD_DIR ?= $(PROJECT_DIR)/build/row_filter

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/1_synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/row_filter.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)

# Placed abstracts of the partitions: a LEF and a slow and a fast Liberty each
PARTITIONS      = filter_lane rebin
PARTITION_VIEWS ?= $(PROJECT_DIR)/build
export ADDITIONAL_LEFS = $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS)/$(p)/$(p).lef)
PARTITION_SLOW_LIBS    = $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS)/$(p)/$(p)_slow.lib)
PARTITION_FAST_LIBS    = $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS)/$(p)/$(p)_fast.lib)

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)

# Read only by the clock slew report at the typical corner
PARTITION_TYPICAL_LIBS   = $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS)/$(p)/$(p)_typical.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_TYPICAL_LIBS)

# The partitions' layouts, merged into the top's GDS
export ADDITIONAL_GDS  = $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS)/$(p)/6_final.gds)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, partitions, pin groups and grid pitch (floorplan.py)
export FLOORPLAN_PLAN = $(BUILD_DIR)/plan/plan.tcl
-include $(BUILD_DIR)/plan/plan.mk

# The output register, its clock gates, the out_ready fan-out, the FIFO's
# read side and the out_valid reset copy at the north-east corner, and the
# FIFO entries under them
export OUTPUT_REGISTER_CELLS = u_output.* u_output_fifo.u_read_gate.* u_output_fifo.read_pointer* \
                               u_core_reset.reset_n[11]*
export OUTPUT_FIFO_CELLS     = u_output_fifo.*

# The in_ready reset copy beside the in_ready pin
export INGEST_GATE_CELLS     = u_core_reset.reset_n[10]*

# The ingest and output pipeline stages next to the rebin, beside its pins
export REBIN_INGEST_CELLS    = u_ingest_stage2.*
export REBIN_OUTPUT_CELLS    = u_output_stage1.*

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# The floorplan stage's timing repair loads the design without the
# don't-use list, and sized 1,382 cells of the top to the weak sizes.
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/common/repair_settings.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/partitions.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export TNS_END_PERCENT       = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/common/repair_settings.tcl

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# The partitions' views give the insertion delay of their own trees, which
# the tree builder balances against the top's registers, so the top tree
# reaches the partition clock pins that much earlier.
#
# The ECO revision's ready path at 65% loses the 5% derate on the whole
# clock latency of the reference register and of the output clock gates, so
# the top's latency sets it (run 50). With LVT cells and a skew bound of 30
# ps the tree builder padded every branch up to the output FIFO's in the
# north-east corner (a mean of 540 ps at SS at the tree stage). SLVT clock
# cells took 42 ps off that mean at SS and almost nothing at FF; with a
# bound of 50 ps, under half of the specification's 120 ps flat limit, they
# gave 438 ps at SS and 293 ps at FF there, and 419 ps at SS at sign-off,
# with the SLVT share of all cells unchanged at 10.6% (run 57).
CLOCK_CELLS   = BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -buf_list {$(CLOCK_CELLS:%=%_ASAP7_75t_SL)} -root_buf BUFx24_ASAP7_75t_SL -max_skew 50

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree is built, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# Port buffers and repair buffers join the regions from the tree's repair on
# (region_buffers.tcl). The output ports' chains stand in the output corner,
# between both revisions' pins: the base revision's reach 23 um south of it
# along the east edge, the ECO revision's 23 um west of it along the north
# edge. Taken in from global placement on, they changed the placement that
# the tree was built on, and the ECO revision's ready path lost 14 ps with
# the tree's new latencies (run 58).
export REGION_PORTS           = out_*
export REGION_PORT_REGION     = output_corner

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Repair on the global routes of failing paths alone, with the constraints
# read again, as in the partitions
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/post_grt.tcl

# Sign-off read the top's ingest enable paths up to 15 ps below the routed
# repair's own figure, since its mean clock arrival comes out later there.
export ROUTED_SETUP_MARGIN = 20
