# ============================================================================
# config.mk : flow settings of the rebin partition
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = rebin
export DESIGN_NICKNAME = rebin
MACROS                 = fakeram_256x64 fakeram_256x128

# The rebin is as tall as two lanes and its clock enters at the south edge.
# With LVT clock cells its registers were clocked 341 to 385 ps after the
# port on estimated wires, and with SLVT ones 280 to 310 ps.
CLOCK_VT               = SL

include $(FLOW_DIR)/../common/common.mk

# Macro columns stand flush with the west and east edges, where M4 is taken
# by the memories, so the pins there use M6.
export IO_PLACER_H = M6

# Global route: reserve by layer, and a whole route again after repair
export PRE_GLOBAL_ROUTE_TCL      = $(FLOW_DIR)/pre_grt.tcl
export GLOBAL_ROUTE_AFTER_REPAIR = full
