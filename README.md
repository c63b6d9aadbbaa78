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
closing sign-off run (records in [runs/](runs)). Run 59 is a `make
signoff` with the sign-off command's release bars on the sources of commit
065f33d, with every level built again from an empty build folder, under
the top's narrowed hold exceptions; its layouts equal those of run 58
(same cells, wire length and slack at every level). Figures through the
SRAM macros rest on their typical-only timing view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, filter_lane | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 59 |
| Sign-off, rebin | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 59 |
| Sign-off, row_filter, base revision | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 59 |
| Sign-off, row_filter, ECO revision | SIGNOFF PASS | SIGNOFF PASS, both modes, release bars | 59 |
| Setup at 1.5 GHz, SS, 5% OCV: lane, rebin, top, ECO | >= 0 | +17.4 ps, +5.2 ps, +34.1 ps, +3.3 ps | 59 |
| Hold at FF: lane, rebin, top, ECO | >= 0 | +9.6 ps, +5.5 ps, +11.4 ps, +7.3 ps | 59 |
| Setup and hold, flat across the levels, both modes and corners | >= 0 | +6.1 ps, +10.0 ps | 59 |
| Output and ready budget, base revision (sign-off) | 55% | met (setup +34.1 ps over all paths) | 59 |
| Output and ready budget, ECO revision (sign-off) | 65% | met (out_ready setup +3.3 ps at SS, hold +7.3 ps at FF) | 59 |
| ECO revision, top-level cells added, resized or moved | <= 1,500 | 215 (19 added, 127 resized, 69 moved) | 59 |
| DRC of the merged GDS, base and ECO (570 sampled windows) | 0 | 0, 0 | 59 |
| Hold of scan_en at the register-port flops (chain 22), FF: base, ECO | >= 0 | +502.3 ps, +501.8 ps | 59 |
| Core skew, flat across the levels | <= 120 ps | 66.2 ps | 59 |
| Insertion delay, flat | < 650 ps | 466.0 ps | 59 |
| SLVT share of all cells | <= 28% | 10.6% | 59 |
| Starting utilization, lane and rebin | 62%, 60% | 62.0%, 60.0% | 45 |
| Channels between partitions | <= 12 um | 11.982 um | 16 |
| Static IR drop, share of each level | <= 1.5% | lane 1.47%, rebin 1.06%, top 0.95% | 59 |
| Pair time of a lane | <= 6,700 cycles | 6,098 (top bench) | 59 (bench) |
| View time | about 215,000 cycles | 201,804 | 59 (bench) |
| Placed cells, whole block | about 330,000 | 298,494 | 59 |

The pair and view times come from the top bench's workload, whose offsets
lie within -3 to 2 rows. The interface specification (section 5.5) states
them for every `n(c)` within -16 to 16; at larger offsets a view takes
longer and PAIRTIME reads more (about 272,000 cycles and 36,900 at
`n(c)` = 127), while the lanes keep their own pair time.

The block holds fewer cells than the specification's estimate of 330,000
with the sizing parameter at its largest value (four butterflies a lane). A
lane synthesizes to 46,991 cells where 65,000 were estimated. No logic was
added to reach the estimate.

## Release 1.5

Release 1.5 follows run 59: the top's hold exceptions between `clk` and
`reg_clk` start at the registers of each clock, not at the clock, so the
ports keep their hold checks, and `scan_en`, timed on `clk`, has its hold
checked at the 93 register-port flops of chain 22, where no mode checked it
before (+502.3 ps at FF on the base revision, +501.8 ps on the ECO
revision). The hold was met by far, so the layouts did not change. The
sign-off configurations of both tops give the request fields' waiver its
true reason after a register-port reset, under the interface
specification's limit on the two clock periods. Release 1.5 is commit
1cad75f. Run 59 built every level from an empty build folder on the
sources of commit 065f33d, which 1cad75f leaves unchanged but for the flat
timing check's reading of the new constraints, and gave SIGNOFF PASS under
the release bars for filter_lane, rebin, the base revision's row_filter and
the ECO revision; its own checks ran with that mend, and CI passed on a
clean clone of 1cad75f. The commits after 1cad75f change documents and run
records only.

Release 1.4 was commit 3e5cbc8 (run 58), which brought the output ports'
buffer chains into the top's output corner; release 1.3 was commit 4e40c5c
(run 57), the first in which the ECO revision was signed off; release 1.2
was commit a9ebc60 (runs 55 and 56), release 1.1 commit 808e5d5 (run 54)
and release 1.0 commit ca1abec (run 51), and in those three the ECO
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
  SIGNOFF PASS in both modes under the release bars, with every level built
  from an empty build folder (run 59; from a clean checkout in run 58, on
  the same layouts). The DRC fault of run 42 (M4 spacing where a supply strap
  crossed a memory's pin edge) is mended in both partitions, and the top's
  sampled DRC finds nothing.
- Hold in every mode at the ports: the top's hold exceptions between the
  two clocks start at the registers, so `scan_en` keeps its hold check at
  the register-port flops of chain 22 (+502.3 ps at FF, base; +501.8 ps,
  ECO revision; run 59), and no other port reaches the other clock's
  registers in either mode. The request fields' waiver states how they are
  held after a register-port reset, under the limit that the `clk` period
  is at most half the `reg_clk` period.
- The ECO revision's `out_ready` at 65% (finding R4): the top's clock tree
  of SLVT cells under a 50 ps skew bound no longer pads every branch to
  the output FIFO in the north-east corner, and the lower latency takes
  less of the derate, so the ready path meets 65% (run 57: +6.5 ps setup,
  +7.6 ps hold; run 58: +3.3 ps and +7.3 ps), where runs 40, 46 and 50 had
  missed on the old tree.
- The rebin starts at the specification's 60% (run 45), and its global
  route ends with no overflow before detailed routing: a routing reserve by
  layer and a whole global route after the repairs (run 52). A port
  register that the routed repair moves takes its clock from its nearest
  leaf buffer (run 52).
- The top's global route: the output stage's reset gates and buffers, which
  stood outside their stage's region at the mouth of the channel between
  the east lanes, now stand in it, and the read multiplexer in the FIFO
  band (run 55); the output ports' buffers, the inverters after the output
  registers and their hold buffers, which stood in a strip west of the
  output corner, now stand in the corner (run 58). The route ends one track
  over the router's reserve on one edge where it ended 101 tracks over on
  98 edges (run 54).
- The top's clock gates and registers that come out over 10 ps late or 15
  ps early against the mean clock arrival are sized or delayed after the
  tree, which holds the port skew under 30 ps from build to build (24.9 ps
  in runs 58 and 59).
- The ECO revision, built as a scripted stage on the base's routed database
  (runs 49, 55, 57 and 58): output pins in the eastern third of the north
  edge, each output driver brought to its pin with the cells before it, 215
  top-level cells changed against 1,500, no clock cell, register,
  partition, outline or other pin changed (sign-off's frozen check),
  netlist equivalent to the RTL, the whole output stream within 65%.
- The hand-off views of both revisions, built by `make` under
  `build/handoff/base/` and `build/handoff/eco/`.
- The project's own checks on the final layouts (run 59): scan shift of all
  31 chains, four-state reset (which shows the register port's reset, run
  47), SLVT share, the don't-use list, flat timing of both revisions against
  the top's own port reference with every level's constraints, flat skew and
  insertion delay, equivalence of every level and of the ECO revision, and
  the floorplan, strap clearance and scan targets in CI.
- Benches, coverage and mutants at every level; the top bench checks VIEWS
  against the views it has seen leave and PAIRTIME against the lane period
  it measures and against 6,700 cycles.

Open:

- The top's global route ends 1 track over the router's reserve on 1 gcell
  edge, short of free tracks, at the rebin's clock pin, which its pin plan
  puts 0.19 um and 0.38 um from its neighbouring configuration pins on M5
  (runs 55 to 59). The detailed route ends clean. A clock pin with free
  tracks beside it needs the rebin built again; that was not tried. Taking
  the partitions' clock nets off the tree's double-spacing rule cleared
  that edge but left 7 edges over the reserve inside the output corner
  (run 58).
- Thin margins: the ECO revision's `out_ready` has +3.3 ps of setup at SS
  and +7.3 ps of hold at FF at sign-off, and its flat timing +0.8 ps of
  setup on `out_data[188]`; the rebin's setup and hold are +5.2 ps and
  +5.5 ps (runs 58 and 59). The ECO revision's ready path moved by several ps in
  either direction with each change of the output corner's contents that
  run 58 tried, and lost 3.2 ps against run 57 with the one kept.
- The top's clock tree is sensitive to its settings and its placement: at
  the tree stage the mean register latency at SS ranged from 438 to 623 ps
  over the skew bounds tried, not in step with the bound (run 57), it moved
  between builds with the same settings before (479 to 566 ps across runs
  51 to 55), and a change of the placement before the tree added about 90
  ps at the output corner (run 58). The ECO revision's ready path moves
  with it, so a change of the top's netlist, floorplan, placement or tree
  settings needs the ready path timed again at 65%.
- Mutant survivors: lane 28 of 30 and 15 of 20 in control logic, rebin 29
  of 30 and 20 of 20, top 26 of 30 and 18 of 20 (runs 58 and 59), with no margin on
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
SIGNOFF_FLAGS=--release` applies the release bars to every sign-off run (runs
58 and 59). `make checks` runs the scan shift, four-state reset, SLVT and cell
checks alone, `make equiv` the equivalence of each level, and `python3
tests/make_cases.py` regenerates the test cases from the model.
`.ci/run` is the continuous integration script.

The build needs OpenROAD-flow-scripts with its ASAP7 platform, the `signoff`
command (the project's sign-off), Verilator, KLayout, Python 3 with NumPy,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also gives the tool of each step.
