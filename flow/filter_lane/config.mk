# ============================================================================
# config.mk : flow settings of the filter lane partition
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = filter_lane
export DESIGN_NICKNAME = filter_lane
MACROS                 = fakeram_256x64

include $(FLOW_DIR)/../common/common.mk
