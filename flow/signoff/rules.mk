# ============================================================================
# rules.mk : sign-off of every level and the project's own checks
# ============================================================================

# Included by the root Makefile. make signoff builds every level to its GDS,
# then runs the sign-off command on the partitions, on the base revision's
# top and on the ECO revision, and then the project's own checks, flat clock
# and timing, and the equivalence of each level and of the ECO revision.

SIGNOFF_LEVELS  = filter_lane rebin row_filter row_filter_eco
SIGNOFF_THREADS ?= $(THREADS)
# Flags for every sign-off run, such as --release for the release bars
SIGNOFF_FLAGS   ?=

# The partitions are signed off side by side, then the base revision's top,
# which needs their whole runs, and then the ECO revision.
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: all
	set -o pipefail; status=0; \
	for level in filter_lane rebin; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level \
			> $(BUILD)/signoff_$$level.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	tail -n 1 $(BUILD)/signoff_filter_lane.log $(BUILD)/signoff_rebin.log; \
	for level in row_filter row_filter_eco; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level \
			| tee $(BUILD)/signoff_$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory checks row_filter-flat-clock row_filter-flat-timing equiv \
		row_filter_eco-check equiv-row_filter_eco || status=1; \
	tail -n 1 $(BUILD)/row_filter/flat_timing.txt | grep -q '^flat timing: PASS$$' || status=1; \
	exit $$status

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* | tee $(BUILD)/signoff_$*.log; \
		exit $${PIPESTATUS[0]}
