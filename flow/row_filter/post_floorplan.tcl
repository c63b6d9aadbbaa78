# ============================================================================
# post_floorplan.tcl : pins, scan flops and the output corner region
# ============================================================================

source [file dirname [info script]]/pins.tcl

# Flops are made again as scan flops, so the region takes them after that.
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
source [file dirname [info script]]/regions.tcl
