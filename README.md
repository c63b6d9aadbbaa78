# Silves-RF row filter

Silves-RF is the helical cone-beam row filter of a CT reconstruction
processor. It takes log-converted, cosine-weighted views of 256 rows by 1,024
channels, resamples each view onto filtering lines tangent to the helix,
ramp-filters the lines in pairs with a 2,048-point transform, and maps the
filtered lines back onto detector rows for the backprojector. The block is
built in ASAP7 for a 1.5 GHz core clock, with a 250 MHz register port, 101
SRAM macros and three levels: the top `row_filter`, the `rebin` partition and
four copies of the `filter_lane` partition.

![Placed top level with the four lanes, the rebin and the output corner](doc/images/row_filter_placed.png)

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
| Setup at 1.5 GHz, SS, 5% OCV, filter_lane | >= 0 | +4.7 ps, SIGNOFF PASS | 28, 996ff93 |
| Setup, rebin (sign-off) | >= 0 | -2.2 ps on one input path | 34, 996ff93 |
| Setup, row_filter at the base budgets (routed, flow's extraction) | >= 0 | +3.5 ps | 35, 76d166b |
| Hold at FF, filter_lane and rebin (sign-off) | >= 0 | +9.9 ps, +6.4 ps | 28, 34 |
| Hold at FF, row_filter (flow) | >= 0 | -18.7 ps, out_ready into the output clock gates | 35, 76d166b |
| Output and ready budget, base revision | 55% | out_data +20.5 ps, out_ready +64.5 ps | 35, 76d166b |
| Output and ready budget, ECO revision (timed on the base layout) | 65% | out_data -46.2 ps, out_ready -2.2 ps | 35, 76d166b |
| Core skew, flat across the levels | <= 120 ps | 72.5 ps | 37, 1f4e037 |
| Insertion delay, flat | < 650 ps | 599.9 ps | 37, 1f4e037 |
| SLVT share of all cells | <= 28% | 11.2% | 37, 1f4e037 |
| Channels between partitions | <= 12 um | 11.982 um | 16, 87a57f3 |
| Static IR drop, partition share | <= 1.5% | lane 1.41%, rebin 1.07% | 28, 34 |
| Pair time of a lane | <= 6,700 cycles | 6,098 | bench, 12c728f |
| View time | about 215,000 cycles | 201,804 | bench, 12c728f |
| Placed cells, whole block | about 330,000 | 293,737 | 37, 1f4e037 |

The block holds fewer cells than the specification's estimate of 330,000
with the sizing parameter at its largest value (four butterflies a lane). A
lane synthesizes to 47,010 cells where 65,000 were estimated. No logic was
added to reach the estimate.

## Status

The figures above come from the commits named in the table; this text
describes the repository at the commit that last changed it.

Closed:

- Specification, reference model, RTL of all three levels, a testbench for
  each level and the case generator. The benches pass on the RTL, coverage
  passes at every level, and the mutant bars are met at both partitions.
- Every level synthesized, placed, clock-tree built and routed at full size
  with no router violation, with the GDS of each level.
- filter_lane signed off: SIGNOFF PASS in both modes (run 28).
- rebin: every layout, drop and deck check of its sign-off passes (run 34).
- Equivalence of each level's final netlist with its RTL (run 24), the scan
  shift of every chain, the four-state reset check and the SLVT share
  (run 20).

Open:

- rebin: one input path of lane 1's result bus is 2.2 ps short at sign-off
  (run 34).
- row_filter: on the current partition views the routed top meets setup at
  the base revision's budgets but fails hold at the fast corner by 18.7 ps
  on out_ready into the output clock gates, whose clock the tree delays
  (run 35). Runs 29 to 33 met both on an earlier snapshot of the views. The
  top has not had a whole sign-off run.
- The ECO revision's 65% budget is missed on the base layout by 46.2 ps on
  out_data and 2.2 ps on out_ready (run 35); the ECO revision must close it
  without touching the frozen clock tree.
- The top bench catches 25 of 30 drawn mutants, one short of its bar.
- The four-state reset check cannot show that `reg_rst_n` reaches `reg_ack`,
  because the register port's state machine leaves an unknown state through
  its default branch (run 20).
- The ECO revision, the hand-off views of both revisions, the power and drop
  of the top, and the RTL freeze.

Each open item with its figure stands in [signoff/pending](signoff/pending).
Nothing is signed off at the top level yet.

## Building

`make` builds every level from the RTL to its routed database and GDS under
`build/`; `make LEVEL-STAGE` builds one stage (for example
`make filter_lane-place`). `make checks` runs the project's own checks,
`make equiv` the equivalence of each level, and `python3 tests/make_cases.py`
regenerates the test cases from the model. `.ci/run` is the continuous
integration script.

The build needs OpenROAD-flow-scripts with its ASAP7 platform, the `signoff`
command (the project's sign-off), Verilator, KLayout, Python 3 with NumPy,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also gives the tool of each step.
