# Silves-RF row filter

Silves-RF is the helical cone-beam row filter of a CT reconstruction
processor. It takes log-converted, cosine-weighted views of 256 rows by 1,024
channels, resamples each view onto filtering lines tangent to the helix,
ramp-filters the lines in pairs with a 2,048-point transform, and maps the
filtered lines back onto detector rows for the backprojector. The block is
built in ASAP7 for a 1.5 GHz core clock, with a 250 MHz register port, 101
SRAM macros and three levels: the top `row_filter`, the `rebin` partition and
four copies of the `filter_lane` partition.

![Routed top level with the four lanes, the rebin and the output corner](doc/images/row_filter_routed.png)

The specification and plan are in [doc/plan.rst](doc/plan.rst), the ports,
registers and bit-exact function in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and
the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that made it (a record in [runs/](runs))
and the commit it was made on. Figures through the SRAM macros rest on their
typical-only timing view and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at 1.5 GHz, SS, 5% OCV, filter_lane (sign-off) | >= 0 | +4.7 ps, SIGNOFF PASS | 42, b043efa |
| Setup, rebin (sign-off) | >= 0 | +7.4 ps, SIGNOFF PASS | 42, b043efa |
| Setup, row_filter on the partitions' views (sign-off) | >= 0 | +13.2 ps | 42, b043efa |
| Hold at FF, filter_lane, rebin, row_filter (sign-off) | >= 0 | +9.9 ps, +2.0 ps, +4.7 ps | 42, b043efa |
| Setup and hold, flat across the levels | >= 0 | +4.6 ps, +2.0 ps | 41, e76777a |
| Output and ready budget, base revision | 55% | out_data +89.4 ps, out_ready +14.8 ps | 40, 2866b7f |
| Output and ready budget, ECO revision (timed on the base layout) | 65% | out_data +22.7 ps, out_ready -51.8 ps | 40, 2866b7f |
| Core skew, flat across the levels | <= 120 ps | 50.9 ps | 41, e76777a |
| Insertion delay, flat | < 650 ps | 572.5 ps | 41, e76777a |
| SLVT share of all cells | <= 28% | 11.4% | 41, e76777a |
| Channels between partitions | <= 12 um | 11.982 um | 16, 87a57f3 |
| Static IR drop, share of each level | <= 1.5% | lane 1.41%, rebin 1.04%, top 0.59% | 42, b043efa |
| Pair time of a lane | <= 6,700 cycles | 6,098 | bench, 12c728f |
| View time | about 215,000 cycles | 201,804 | bench, 12c728f |
| Placed cells, whole block | about 330,000 | 294,452 | 41, e76777a |

The block holds fewer cells than the specification's estimate of 330,000
with the sizing parameter at its largest value (four butterflies a lane). A
lane synthesizes to 47,010 cells where 65,000 were estimated. No logic was
added to reach the estimate.

## RTL freeze

The RTL is frozen from commit 1da9b94, the last change to `rtl/`, with an
outline of 743.040 x 371.520 um (276,054 um2) derived in section 8 of the
plan. Later RTL changes need a reason from a report, a review or a failing
test.

## Status

The figures above come from the commits named in the table; this text
describes the repository at the commit that last changed it.

Closed:

- Specification, reference model, RTL of all three levels, a testbench for
  each level and the case generator. The benches pass on the RTL and the
  netlists, coverage passes at every level, and every level meets its
  mutant bars (the top 26 of 30 and 17 of 20 in control logic, run 42).
- Every level synthesized, placed, clock-tree built, routed and repaired on
  its routed wires at full size, with no router violation, and taken to GDS.
- filter_lane and rebin: SIGNOFF PASS in both modes (run 42), with the
  lane's DRC fault below.
- row_filter: every sign-off check passes in both modes except DRC
  (run 42).
- The project's own checks on the final layouts (runs 41 and 42): flat
  timing across the levels in both modes at both corners, flat skew and
  insertion delay, the scan shift of all 31 chains, the four-state reset
  check, the SLVT share, the equivalence of each level's final netlist with
  its RTL, and the floorplan and scan targets in CI.
- The hand-off views of the base revision, built by `make` (see the
  integration notes).
- RTL freeze with the outline stated above.

Open:

- row_filter DRC: 8 markers of M4 spacing (27 nm against 40 nm) in the
  windows that the deck sampled, all inside the lanes where a supply via
  lands beside the end of a routed M4 wire at a bank macro's pins (run 42). The
  lane's own sign-off passed because its sampled windows did not meet
  them, so the lane's layout carries the same fault. An M5 supply strap
  pair stands over that macro's pin edge; a strap offset clear of every
  memory pin edge mended the geometry but left the rebin's routed repair
  short of timing (run 43), and was not kept. Nothing is signed off at the
  top level.
- The ECO revision's 65% budget is missed on the base layout by 51.8 ps on
  `out_ready` into the output clock gates (out_data meets it by 22.7 ps,
  run 40). The hold delay that the base revision needs at the fast corner
  on those enables costs about 2.5 times as much at the slow corner, and the
  gates' clock branch scales differently between the corners from the
  reference register's, so no delay on the enable alone meets 65%. The fix
  lies in the gates' clock branch, which the ECO revision may not change.
- The four-state reset check cannot show that `reg_rst_n` reaches `reg_ack`,
  because the register port's state machine leaves an unknown state through
  its default branch (run 20).
- The ECO revision itself and its hand-off views.

Each open item with its figure stands in [signoff/pending](signoff/pending).

## Building

`make` builds every level from the RTL to its routed database and GDS under
`build/`, and the hand-off views of the base revision under
`build/handoff/base/` (see the integration notes); `make LEVEL-STAGE` builds
one stage (for example `make filter_lane-place`). `make signoff` builds
everything and then runs the sign-off command at every level, the project's
own checks, the flat clock and timing checks and the equivalence of each
level, and fails if any of them fails. `make checks` runs the scan shift,
four-state reset and SLVT checks alone, `make equiv` the equivalence of each
level, and `python3 tests/make_cases.py` regenerates the test cases from the
model. `.ci/run` is the continuous integration script.

The build needs OpenROAD-flow-scripts with its ASAP7 platform, the `signoff`
command (the project's sign-off), Verilator, KLayout, Python 3 with NumPy,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also gives the tool of each step.
