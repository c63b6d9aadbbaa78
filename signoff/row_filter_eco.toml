# ============================================================================
# row_filter_eco.toml : sign-off configuration of the ECO revision
# ============================================================================

include = ["signoff/row_filter.limits.toml", "signoff/row_filter_feeds.toml"]
design  = "design.json"

# Folders of the partitions' views, the base revision and the ECO revision
[vars]
views = "build"
base  = "build/row_filter"
eco   = "build/row_filter_eco"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The output stream and its ready at 65% of the core period. Shift mode
# times every port at 40% of its own period and is the base revision's.
[[mode]]
name = "func"
sdc  = ["constraints/row_filter_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/row_filter_shift.sdc"]

# ----------------------------------------------------------------------------
# Own targets
# ----------------------------------------------------------------------------

# Backprojector output and its ready at the ECO revision's 65%
[[timing.port]]
name       = ["out_*"]
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]

# At most 1,500 top-level cells added, resized or moved
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 1500

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Logic, clock tree, outline and pins as the base revision's final layout
# has them. The output group (out_ready, out_valid, out_data) moves to the
# eastern third of the north edge, which is the change itself. The cells
# that the repair of its nets adds, resizes or moves are sizes and buffers,
# which the logic allows, and placement is not kept, so they need no entry.
[frozen]
start  = "$base/6_final.def"
keep   = ["logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["out_ready", "out_valid", "out_data*"]
reason = "the ECO revision moves the output group to the eastern third of the north edge"

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "filter_lane"
lef  = "$views/filter_lane/filter_lane.lef"
lib  = { slow = "$views/filter_lane/filter_lane_slow.lib", typical = "$views/filter_lane/filter_lane_typical.lib", fast = "$views/filter_lane/filter_lane_fast.lib" }

[[macro]]
name = "rebin"
lef  = "$views/rebin/rebin.lef"
lib  = { slow = "$views/rebin/rebin_slow.lib", typical = "$views/rebin/rebin_typical.lib", fast = "$views/rebin/rebin_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The flops become scan flops after the floorplan and the chains are
# stitched by location after global placement, at every level.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

# The four-phase handshake between the register port (reg_clk) and the core
# (clk): each side's request, acknowledge and status flags pass a two-stage
# sync_cell in the other domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_core.acknowledge", "u_config_core.ready", "u_config_reg.hold", "u_config_reg.request"]
reason = "handshake and status flags of the register port, each through a sync_cell"

# Both resets are asynchronous inputs, each the data input of a sync_cell
# in its own domain. In shift mode the chains only shift.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, synchronized in their own domains"

# The request's fields are loaded when a request starts and stay until the
# next one starts: they are held from the rise of the request until its
# acknowledge returns, and the core takes them on its synchronized request.
# After a register-port reset the abandoned request's acknowledge never
# returns to the register side, and the fields stay until the next request
# starts, which the register side allows once it sees the acknowledge low.
# The core has then taken them several reg_clk cycles before, while the clk
# period is at most half the reg_clk period, the limit under which the
# interface specification (section 4.2) lets the register port work. With
# clk slower than about 1.75 reg_clk periods they could change on the core's
# capture edge.
[[crossing]]
scheme = "qualified"
from   = ["u_config_reg.request_write", "u_config_reg.request_wdata", "u_config_reg.request_target",
          "u_config_reg.request_index"]
to     = ["u_config_core.access_write", "u_config_core.access_wdata", "u_config_core.access_target",
          "u_config_core.access_index"]
reason = "request fields held until the next request starts, loaded in the core domain on the synchronized request; after a register-port reset the next request starts after the core has taken them while the clk period is at most half the reg_clk period"

# The read data is held from the rise of the acknowledge until the request
# falls, and the register port takes it on its synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_config_core.response_data"]
to     = ["u_config_reg.rdata_q"]
reason = "held read data, loaded in the register-port domain on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power from the two back-to-back views of the workload run. The ECO keeps
# the base revision's grid, so its feed points are the base floorplan's.
[power]
# The bench loads its tables on a faster register clock, which its later
# phases use for long enough to make it the clock's usual period, so the
# power run takes the register clock at its signed-off period throughout.
workload = "test=workload +reg_period_ns=4.0"
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"

[[rebuilt]]
committed = "signoff/row_filter_feeds.toml"
built     = "$base/row_filter_feeds.toml"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "$base/1_synth.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"
