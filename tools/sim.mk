# ============================================================================
# sim.mk : simulator commands of the project's own checks
# ============================================================================

# The checks run beside layout jobs, so each run takes one thread.
SIM_THREADS ?= 1

# Four-state run of a file list; {files}, {top} and {plusargs} are filled in
# by the calling script.
SIM_RUN = $(SIM_EXE) sim -f {files} --top {top} --seed 1 --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) {plusargs}

# Netlists with the kit's cell models run without their timing checks.
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify

# Options of a start from random register contents in two states, for the
# part named {part}, with the start drawn from {seed}
SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {part}
