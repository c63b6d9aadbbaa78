# ============================================================================
# rebin.toml : sign-off configuration of the rebin partition
# ============================================================================

include = ["signoff/rebin.limits.toml", "signoff/rebin_feeds.toml"]
design  = "designs/rebin.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rebin.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rebin_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on both sides of the boundary, and each side
# keeps at most 40% of the period, so 60% counts outside.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The configuration bus carries the 11-bit entry index of the lanes' kernel
# (1,025 bins); the offset table has 1,024 entries and reads bits 9 to 0.
[[allow]]
what   = "unread_input"
names  = ["cfg_index[10]"]
reason = "the configuration bus is shared with the lanes, whose kernel needs an 11-bit index, while the offset table's 1,024 entries need bits 9 to 0 only"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The feed points are where the top's M7 straps cross the rebin's M6 straps,
# taken from the top's floorplan and checked against it below.
[[rebuilt]]
committed = "signoff/rebin_feeds.toml"
built     = "build/rebin/rebin_feeds.toml"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/rebin/1_synth.v"
def   = "build/rebin/6_final.def"
gds   = "build/rebin/6_final.gds"
