# ============================================================================
# rules.mk : sign-off of every level and the project's own checks
# ============================================================================

# Included by the root Makefile. make signoff builds every level to its GDS,
# then runs the sign-off command on the partitions before the top, one level
# at a time since a whole run takes most of the machine's memory, and then
# the project's own checks, flat clock and timing, and the equivalence of
# each level.

SIGNOFF_LEVELS  = filter_lane rebin row_filter
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: all
	set -o pipefail; status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$level \
			| tee $(BUILD)/signoff_$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory checks row_filter-flat-clock row_filter-flat-timing equiv || status=1; \
	tail -n 1 $(BUILD)/row_filter/flat_timing.txt | grep -q '^flat timing: PASS$$' || status=1; \
	exit $$status

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$* | tee $(BUILD)/signoff_$*.log; \
		exit $${PIPESTATUS[0]}
