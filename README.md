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
closing sign-off runs (records in [runs/](runs)). Run 55 is one `make
signoff` with the sign-off command's release bars, from a clean checkout of
commit a9ebc60; it was stopped after the base revision's top had its
verdict, and the ECO revision's release sign-off and the project's own
checks were run again in run 56, on a new build of the same commit from a
clean checkout, which repeated run 55's layouts. Figures through the SRAM
macros rest on their typical-only timing view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, filter_lane | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 55 |
| Sign-off, rebin | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 55 |
| Sign-off, row_filter, base revision | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 55 |
| Sign-off, row_filter, ECO revision | SIGNOFF PASS | SIGNOFF FAIL under the release bars on its one listed item (out_ready setup at 65%); every other check passes | 56 |
| Setup at 1.5 GHz, SS, 5% OCV: lane, rebin, top | >= 0 | +17.4 ps, +5.2 ps, +20.3 ps | 55 |
| Hold at FF: lane, rebin, top | >= 0 | +9.6 ps, +5.5 ps, +4.5 ps | 55 |
| Setup and hold, flat across the levels, both modes and corners | >= 0 | +6.1 ps, +5.1 ps | 56 |
| Output and ready budget, base revision (sign-off) | 55% | met (setup +20.3 ps over all paths) | 55 |
| Output and ready budget, ECO revision (sign-off) | 65% | out_data and out_valid met; out_ready -24.2 ps at SS (open); hold at FF +7.1 ps | 55, 56 |
| ECO revision, top-level cells added, resized or moved | <= 1,500 | 262 (97 added, 108 resized, 57 moved) | 55, 56 |
| DRC of the merged GDS, base and ECO (570 sampled windows) | 0 | 0, 0 | 55, 56 |
| Core skew, flat across the levels | <= 120 ps | 60.4 ps | 56 |
| Insertion delay, flat | < 650 ps | 565.1 ps | 56 |
| SLVT share of all cells | <= 28% | 10.6% | 56 |
| Starting utilization, lane and rebin | 62%, 60% | 62.0%, 60.0% | 45 |
| Channels between partitions | <= 12 um | 11.982 um | 16 |
| Static IR drop, share of each level | <= 1.5% | lane 1.47%, rebin 1.06%, top 0.70% | 55 |
| Pair time of a lane | <= 6,700 cycles | 6,098 (top bench) | 56 (bench) |
| View time | about 215,000 cycles | 201,804 | 56 (bench) |
| Placed cells, whole block | about 330,000 | 298,234 | 55 |

The block holds fewer cells than the specification's estimate of 330,000
with the sizing parameter at its largest value (four butterflies a lane). A
lane synthesizes to 46,991 cells where 65,000 were estimated. No logic was
added to reach the estimate.

## Release 1.2

Release 1.2 follows the layouts of run 55: the top's pipeline stage regions
take the logic that feeds their registers alone and the output FIFO band
takes the read multiplexer, so that the top's global route ends one track
over the router's reserve where it ended about 100 tracks over, and the ECO
stage brings each output driver to its north-edge pin together with the
cells before it. Run 55 built commit a9ebc60 from a clean checkout under
the release bars: filter_lane, rebin and the base revision's row_filter
gave SIGNOFF PASS, so the base revision is signed off at every level. The
ECO revision's release sign-off (run 56, on a new build of the same commit)
gave SIGNOFF FAIL on its one listed item, `out_ready` setup at 65% (listed
in [signoff/pending](signoff/pending) and below), with every other check
passing; it is not signed off.
The commits after a9ebc60 change documents and run records only.

Release 1.1 was commit 808e5d5 (run 54) and release 1.0 commit ca1abec
(run 51).

## RTL freeze

The RTL is frozen from commit 1da9b94, the last change to `rtl/`, with an
outline of 743.040 x 371.520 um (276,054 um2) derived in section 8 of the
plan. Later RTL changes need a reason from a report, a review or a failing
test. None was made since.

## Status

The figures above come from the runs named in the table; this text
describes the repository at the commit that last changed it.

Closed:

- filter_lane, rebin and the base revision's row_filter: SIGNOFF PASS in
  both modes under the release bars, from a clean checkout (run 55). The DRC
  fault of run 42 (M4 spacing where a supply strap crossed a memory's pin
  edge) is mended in both partitions, and the top's sampled DRC finds
  nothing.
- The rebin starts at the specification's 60% (run 45), and its global
  route ends with no overflow before detailed routing: a routing reserve by
  layer and a whole global route after the repairs (run 52). A port
  register that the routed repair moves takes its clock from its nearest
  leaf buffer (run 52).
- The top's global route: the output stage's reset gates and buffers, which
  stood outside their stage's region at the mouth of the channel between
  the east lanes, now stand in it, and the read multiplexer in the FIFO
  band, so the first route ends one track over the router's reserve on one
  gcell edge where it ended 101 tracks over on 98 edges (run 55).
- The top's clock gates and registers that come out over 10 ps late or 15
  ps early against the mean clock arrival are sized or delayed after the
  tree, which holds the port skew under 30 ps from build to build (28.0 ps
  in run 54, 29.8 ps in run 55).
- The ECO revision, built as a scripted stage on the base's routed database
  (runs 49 and 55): output pins in the eastern third of the north edge,
  each output driver brought to its pin with the cells before it, 262
  top-level cells changed against 1,500, no clock cell, register,
  partition, outline or other pin changed (sign-off's frozen check),
  netlist equivalent to the RTL, out_data and out_valid within 65%.
- The hand-off views of both revisions, built by `make` under
  `build/handoff/base/` and `build/handoff/eco/`.
- The project's own checks on the final layouts (run 56): scan shift of all
  31 chains, four-state reset (which shows the register port's reset, run
  47), SLVT share, the don't-use list, flat timing of both revisions against
  the top's own port reference with every level's constraints, flat skew and
  insertion delay, equivalence of every level and of the ECO revision, and
  the floorplan, strap clearance and scan targets in CI.
- Benches, coverage and mutants at every level; the top bench checks VIEWS
  against the views it has seen leave and PAIRTIME against the lane period
  it measures and against 6,700 cycles.

Open:

- The ECO revision's `out_ready` misses 65% at SS by 24.2 ps into the
  enables of the output stage's clock gates (sign-off of run 55; 33.0 ps in
  run 54; every other path meets 65%), so the ECO revision is not signed
  off. The 5% derate acts on the whole clock latency of the port budgets'
  reference register and of the gates (a mean of 502 ps at SS in run 55),
  and sign-off gives an input delay's reference pin no reconvergence
  credit, so the ready path may take at most about 65 ps at SS and needs
  about 41 ps at FF (run 50). Three attempts missed: hold repair against
  setup (run 40), ten cell pairs on the gates' branch (run 46), and ready
  straight into the gate enables without logic (run 50, about -11 ps).
  Meeting 65% needs that structure change and about 60 to 115 ps less clock
  latency at the top's registers, a new clock tree for the base revision's
  top, which the ECO may not change; it was not built.
- The top's global route still ends one track over the router's reserve on
  one gcell edge, at the rebin's clock pin among its south-edge
  configuration pins, and that edge stays short of free tracks after the
  repairs (run 55). The detailed route ends clean. Moving the rebin's clock
  pin was not tried.
- Thin margins: the top's hold at FF is +4.5 ps, and the flat hold +5.1 ps,
  both on `out_ready` into the output valid gate; the rebin's setup and
  hold are +5.2 ps and +5.5 ps (runs 55 and 56).
- The top's clock tree differs between builds with the same settings (mean
  register clock latency at SS of 479 to 566 ps across runs 51 to 55); the
  balancing step holds the port skew, but the ECO revision's ready path
  moves with the latency.
- Mutant survivors: lane 27 of 30 and 15 of 20 in control logic, rebin 29
  of 30 and 20 of 20, top 26 of 30 and 18 of 20 (run 55), with no margin on
  the top's first bar. Every survivor was simulated (runs 53 and 56); none
  changes a port in a way that the specification defines (values written
  again before use, registers loaded outside their valid cycle, the cycle
  in which the pair timer compares a finished lane's time), so none got a
  new test.

Each open item of the sign-off with its figure stands in
[signoff/pending](signoff/pending).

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
revision's flat timing, which fails on its listed ready path); `make signoff
SIGNOFF_FLAGS=--release` applies the release bars to every sign-off run (run
55). `make checks` runs the scan shift, four-state reset, SLVT and cell
checks alone, `make equiv` the equivalence of each level, and `python3
tests/make_cases.py` regenerates the test cases from the model.
`.ci/run` is the continuous integration script.

The build needs OpenROAD-flow-scripts with its ASAP7 platform, the `signoff`
command (the project's sign-off), Verilator, KLayout, Python 3 with NumPy,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also gives the tool of each step.
