# ============================================================================
# rebin.toml : sign-off configuration of the rebin partition
# ============================================================================

include = "signoff/rebin.limits.toml"
design  = "designs/rebin.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
