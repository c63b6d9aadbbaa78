# ============================================================================
# post_global_place.tcl : stitch the top's scan chains by location
# ============================================================================

source [file dirname [info script]]/scan.tcl

scan_stitch_chains
