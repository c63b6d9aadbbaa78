# Silves-RF row filter

Silves-RF is the helical cone-beam row filter of a CT reconstruction
processor. It takes log-converted, cosine-weighted views of 256 rows by 1,024
channels, resamples each view onto filtering lines tangent to the helix,
ramp-filters the lines in pairs with a 2,048-point transform, and maps the
filtered lines back onto detector rows for the backprojector. The block is
built in ASAP7 for a 1.5 GHz core clock, with a 250 MHz register port, 101
SRAM macros and three levels: the top `row_filter`, the `rebin` partition and
four copies of the `filter_lane` partition. It comes in two revisions: the
base revision, with the output bus on the east edge, and the ECO revision,
with the output bus in the eastern third of the north edge at a 65% budget.

![Routed top level with the four lanes, the rebin and the output corner](doc/images/row_filter_routed.png)

The specification and plan are in [doc/plan.rst](doc/plan.rst), the ports,
registers and bit-exact function in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and
the notes for chip integration of both revisions in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The table compares the specification's targets with the figures of the
closing sign-off run (records in [runs/](runs)). Run 57 is one `make
signoff` with the sign-off command's release bars, from a clean checkout of
commit 4e40c5c, on the top's new clock tree. Figures through the SRAM
macros rest on their typical-only timing view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, filter_lane | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 57 |
| Sign-off, rebin | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 57 |
| Sign-off, row_filter, base revision | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 57 |
| Sign-off, row_filter, ECO revision | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 57 |
| Setup at 1.5 GHz, SS, 5% OCV: lane, rebin, top, ECO | >= 0 | +17.4 ps, +5.2 ps, +23.5 ps, +6.5 ps | 57 |
| Hold at FF: lane, rebin, top, ECO | >= 0 | +9.6 ps, +5.5 ps, +10.8 ps, +7.6 ps | 57 |
| Setup and hold, flat across the levels, both modes and corners | >= 0 | +6.1 ps, +10.8 ps | 57 |
| Output and ready budget, base revision (sign-off) | 55% | met (setup +23.5 ps over all paths) | 57 |
| Output and ready budget, ECO revision (sign-off) | 65% | met (out_ready setup +6.5 ps at SS, hold +7.6 ps at FF) | 57 |
| ECO revision, top-level cells added, resized or moved | <= 1,500 | 181 (148 resized, 33 moved) | 57 |
| DRC of the merged GDS, base and ECO (570 sampled windows) | 0 | 0, 0 | 57 |
| Core skew, flat across the levels | <= 120 ps | 66.4 ps | 57 |
| Insertion delay, flat | < 650 ps | 466.9 ps | 57 |
| SLVT share of all cells | <= 28% | 10.6% | 57 |
| Starting utilization, lane and rebin | 62%, 60% | 62.0%, 60.0% | 45 |
| Channels between partitions | <= 12 um | 11.982 um | 16 |
| Static IR drop, share of each level | <= 1.5% | lane 1.47%, rebin 1.06%, top 0.86% | 57 |
| Pair time of a lane | <= 6,700 cycles | 6,098 (top bench) | 57 (bench) |
| View time | about 215,000 cycles | 201,804 | 57 (bench) |
| Placed cells, whole block | about 330,000 | 298,760 | 57 |

The block holds fewer cells than the specification's estimate of 330,000
with the sizing parameter at its largest value (four butterflies a lane). A
lane synthesizes to 46,991 cells where 65,000 were estimated. No logic was
added to reach the estimate.

## Release 1.3

Release 1.3 follows run 57: the top's clock tree is built of SLVT cells
under a skew bound of 50 ps, which brings the mean clock latency of the
top's registers at SS from 502 ps to 419 ps at sign-off, so that the 5%
derate on it leaves the ECO revision's `out_ready` enough of the cycle at
65%. Run 57 built commit 4e40c5c from a clean checkout under the release
bars: filter_lane, rebin, the base revision's row_filter and the ECO
revision gave SIGNOFF PASS, so both revisions are signed off at every
level. The commits after 4e40c5c change documents and run records only.

Release 1.2 was commit a9ebc60 (runs 55 and 56), release 1.1 commit 808e5d5
(run 54) and release 1.0 commit ca1abec (run 51); in all three the ECO
revision was not signed off.

## RTL freeze

The RTL is frozen from commit 1da9b94, the last change to `rtl/`, with an
outline of 743.040 x 371.520 um (276,054 um2) derived in section 8 of the
plan. Later RTL changes need a reason from a report, a review or a failing
test. None was made since.

## Status

The figures above come from the runs named in the table; this text
describes the repository at the commit that last changed it.

Closed:

- filter_lane, rebin, the base revision's row_filter and the ECO revision:
  SIGNOFF PASS in both modes under the release bars, from a clean checkout
  (run 57). The DRC fault of run 42 (M4 spacing where a supply strap
  crossed a memory's pin edge) is mended in both partitions, and the top's
  sampled DRC finds nothing.
- The ECO revision's `out_ready` at 65% (finding R4): the top's clock tree
  of SLVT cells under a 50 ps skew bound no longer pads every branch to
  the output FIFO in the north-east corner, and the lower latency takes
  less of the derate, so the ready path meets 65% at +6.5 ps setup and
  +7.6 ps hold (run 57), where runs 40, 46 and 50 had missed on the old
  tree.
- The rebin starts at the specification's 60% (run 45), and its global
  route ends with no overflow before detailed routing: a routing reserve by
  layer and a whole global route after the repairs (run 52). A port
  register that the routed repair moves takes its clock from its nearest
  leaf buffer (run 52).
- The top's global route: the output stage's reset gates and buffers, which
  stood outside their stage's region at the mouth of the channel between
  the east lanes, now stand in it, and the read multiplexer in the FIFO
  band, so the first route ends a few tracks over the router's reserve
  where it ended 101 tracks over on 98 edges (runs 55 and 57).
- The top's clock gates and registers that come out over 10 ps late or 15
  ps early against the mean clock arrival are sized or delayed after the
  tree, which holds the port skew under 30 ps from build to build (24.3 ps
  in run 57).
- The ECO revision, built as a scripted stage on the base's routed database
  (runs 49, 55 and 57): output pins in the eastern third of the north edge,
  each output driver brought to its pin with the cells before it, 181
  top-level cells changed against 1,500, no clock cell, register,
  partition, outline or other pin changed (sign-off's frozen check),
  netlist equivalent to the RTL, the whole output stream within 65%.
- The hand-off views of both revisions, built by `make` under
  `build/handoff/base/` and `build/handoff/eco/`.
- The project's own checks on the final layouts (run 57): scan shift of all
  31 chains, four-state reset (which shows the register port's reset, run
  47), SLVT share, the don't-use list, flat timing of both revisions against
  the top's own port reference with every level's constraints, flat skew and
  insertion delay, equivalence of every level and of the ECO revision, and
  the floorplan, strap clearance and scan targets in CI.
- Benches, coverage and mutants at every level; the top bench checks VIEWS
  against the views it has seen leave and PAIRTIME against the lane period
  it measures and against 6,700 cycles.

Open:

- The top's global route ends 3 tracks over the router's reserve on 3
  gcell edges, one at the rebin's clock pin among its south-edge
  configuration pins (as in run 55) and two at the output corner (x 727.3
  um, y 360.2 and 361.4 um), one of them short of free tracks (run 57).
  The detailed route ends clean. Moving the rebin's clock pin was not
  tried.
- Thin margins: the ECO revision's `out_ready` has +6.5 ps of setup at SS
  and +7.6 ps of hold at FF at sign-off, and +4.8 ps of setup in the flat
  timing; the rebin's setup and hold are +5.2 ps and +5.5 ps (run 57).
- The top's clock tree is sensitive to its settings: at the tree stage the
  mean register latency at SS ranged from 438 to 623 ps over the skew
  bounds tried, not in step with the bound (run 57), and it moved between
  builds with the same settings before (479 to 566 ps across runs 51 to
  55). The ECO revision's ready path moves with it, so a change of the
  top's netlist, floorplan or tree settings needs the ready path timed
  again at 65%.
- Mutant survivors: lane 28 of 30 and 15 of 20 in control logic, rebin 29
  of 30 and 20 of 20, top 26 of 30 and 18 of 20 (run 57), with no margin on
  the top's first bar. Every survivor was simulated (runs 53 and 56); none
  changes a port in a way that the specification defines (values written
  again before use, registers loaded outside their valid cycle, the cycle
  in which the pair timer compares a finished lane's time), so none got a
  new test.

No sign-off item is open: [signoff/pending](signoff/pending) is empty.

## Building

`make` builds every level from the RTL to its routed database and GDS under
`build/`, the ECO revision from the base's routed database under
`build/row_filter_eco/`, and the hand-off views of both revisions under
`build/handoff/base/` and `build/handoff/eco/` (see the integration notes);
`make LEVEL-STAGE` builds one stage (for example `make filter_lane-place`).
`make signoff` builds everything and then runs the sign-off command on the
partitions, the base revision's top and the ECO revision, the project's own
checks, the base revision's flat clock and timing checks, the ECO revision's
pin check and the equivalence of each level and of the ECO revision, and
fails if any of them fails (`make row_filter_eco-flat-timing` gives the ECO
revision's flat timing); `make signoff
SIGNOFF_FLAGS=--release` applies the release bars to every sign-off run (run
57). `make checks` runs the scan shift, four-state reset, SLVT and cell
checks alone, `make equiv` the equivalence of each level, and `python3
tests/make_cases.py` regenerates the test cases from the model.
`.ci/run` is the continuous integration script.

The build needs OpenROAD-flow-scripts with its ASAP7 platform, the `signoff`
command (the project's sign-off), Verilator, KLayout, Python 3 with NumPy,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also gives the tool of each step.
