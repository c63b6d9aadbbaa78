# ============================================================================
# filter_lane.toml : sign-off configuration of the filter lane partition
# ============================================================================

include = "signoff/filter_lane.limits.toml"
design  = "designs/filter_lane.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
