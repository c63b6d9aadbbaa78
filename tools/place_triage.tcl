# ============================================================================
# place_triage.tcl : laypnr's failing-path table after placement
# ============================================================================

# One line a register or port that misses: where its time goes, how far it
# runs and what the best wires would take.
report_failing_paths -format tsv -max_count 200 -file $::env(REPORT_DIR)/place_failing.tsv
