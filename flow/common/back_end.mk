# ============================================================================
# back_end.mk : clock tree, routing and final settings of the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again once it
# is built, before timing repair.
export PRE_CTS_TCL            = $(COMMON_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# LVT clock cells: with the stock RVT ones the lane's registers were
# clocked 330 to 373 ps after the port, against the 300 ps planned for a
# partition tree. A partition may take another threshold (CLOCK_VT).
CLOCK_VT                     ?= L
CLOCK_CELLS                   = BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS               = -buf_list {$(CLOCK_CELLS:%=%_ASAP7_75t_$(CLOCK_VT))} -root_buf BUFx24_ASAP7_75t_$(CLOCK_VT)
export MEMORY_CLOCK_BUFFER    = BUFx12f_ASAP7_75t_$(CLOCK_VT)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Repair after the global route is the project's own, on failing paths alone.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(COMMON_DIR)/post_grt.tcl
