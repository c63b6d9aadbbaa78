# ============================================================================
# post_grt.tcl : the levels' repair on global routes, with the buffers that
# it adds taken into the top's regions before each detailed placement
# ============================================================================

source [file dirname [info script]]/region_buffers.tcl
source $::env(PROJECT_DIR)/flow/common/post_grt.tcl
