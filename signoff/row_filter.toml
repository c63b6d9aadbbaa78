# ============================================================================
# row_filter.toml : sign-off configuration of the row filter top level
# ============================================================================

include = "signoff/row_filter.limits.toml"
design  = "design.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Power from the two back-to-back views of the workload run
[power]
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"
