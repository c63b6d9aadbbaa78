=====================================================================
Run 56: the ECO revision's release sign-off and the own checks again
=====================================================================

Run 55 lost two results when its machine was shut down: the ECO revision's
verdict under the release bars, whose mutants and DRC were still running,
and the figures of the project's own checks, whose log had not been read.
This run repeats both on a new build of the same commit.

Commit a9ebc60 was cloned into an empty folder with an empty build folder
and an empty home, and ``.ci/run`` was run there. Its layouts repeat those
of run 55: 298,234 placed cells, 10.6% SLVT (31,697 cells), 262 ECO cells
changed (97 added, 108 resized, 57 moved), and the top's global route
ending one track over on one gcell edge, with one edge short of free
tracks after the repairs. On the same build folder, after CI,

::

  signoff run signoff/row_filter_eco.toml -j 10 --release --out build/signoff/row_filter_eco

was run.

Continuous integration
======================

``.ci/run`` passed in 1,080 s, with all 10 steps passing. The routed
summaries it read:

==============  ==========  ==========  =================
Level           Setup, SS   Hold, FF    Router violations
==============  ==========  ==========  =================
filter_lane     +13.9 ps    +10.8 ps    0
rebin           +5.7 ps     +5.7 ps     0
row_filter      +27.0 ps    +6.5 ps     0
row_filter_eco  -22.2 ps    +10.3 ps    0 (setup listed)
==============  ==========  ==========  =================

The own checks
==============

::

  SCAN PASS 3 of 3 levels (lane 4, rebin 4, top 23 chains)
  RESET PASS four-state: 44 control signals known for 600 cycles; random
    starts: 8 of 8 settle as the four-state run
  SLVT PASS block 10.6% (31697 of 298234), filter_lane 8.9%, rebin 17.1%,
    row_filter 12.3%; limit 28%
  cells: PASS at every level; ECO revision 97 added, 108 resized, 57 moved,
    262 in all against 1500; 0 removed; 0 of the clock tree, registers and
    partitions
  flat clock: PASS, skew 60.4 ps (limit 120), insertion 565.1 ps (limit 650)
  flat timing: PASS
  output pins: PASS, 194 pins on M5 of the north edge from x = 703.968 to
    741.048 um, the eastern third starting at 495.360 um
  ECO flat timing: FAIL (func slow setup -23.6 ps), listed

Every level's final netlist and the ECO revision's were proved equal to the
RTL. The worst flat figures, in both modes and at both corners:

=====  ======  ==========  =========  ======================================================
Mode   Corner  Check       Slack      Path
=====  ======  ==========  =========  ======================================================
func   SS      setup       +6.1 ps    rebin inverse interpolation, delta to low
func   FF      hold        +5.1 ps    ``out_ready`` to the output valid gate's enable
func   SS      hold        +29.2 ps   a lane's read select to a bank capture register
shift  FF      hold        +5.1 ps    ``out_ready`` to the output valid gate's enable
shift  SS      setup       +5,179 ps  ``reg_addr`` to the register port's request
=====  ======  ==========  =========  ======================================================

The flat clock figures by level (mean late arrival at SS): top 534.7 ps,
lanes 524.0 to 530.5 ps, rebin 523.8 ps; the latest flop is one of the
output stage's registers at 565.1 ps.

The lane's new mutant survivor
==============================

Run 55's lane draw left a survivor that run 53 had not met, number 25: the
result registers' clock gate in ``lane_butterfly`` takes its reset term
inverted, so the gate stays open outside reset and those registers load in
every cycle. It was re-created in a private copy of the RTL and run on the
lane bench with the sign-off command's simulator options; it passes both
tests (pairs and resets), where a control that flips a result bit fails at
the first beat. A scratch lockstep bench then ran the unchanged and the
mutated lane side by side for 600,000 cycles in four stimulus mixes (51
core resets during loads, passes and unloads, a table reload after each,
pair beats with gaps, four ``result_ready`` patterns, 17 reloads meeting a
pair in flight), in Verilator and in the four-state simulator. No port
differed in any cycle; the result registers differed in 516 to 53,145
cycles a mix, but never in a cycle with ``stage_valid[7]`` set, the only
cycle in which the bank write, the scale tracker and the unloader read
them. A lane that flipped a result bit differed at the first unload beat in
every mix. The mutant changes only clock activity, so no test at the ports
can catch it, and it got no new test. The lockstep bench is not part of the
repository. This rests on simulation, not on a formal proof.

ECO revision under the release bars
===================================

The run took 51 minutes and ended with SIGNOFF FAIL on the one listed
item; every other check passed, the record rows that run 55 wrote among
them.

::

  SIGNOFF FAIL row_filter_eco (not signed off): 29 passed; failed: slack;
    not applicable: lock, antenna, levels, faults
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.024162 ns (at least 0), out_ready to
          u_output_fifo.u_read_gate.u_icg/ENA; 11 of 10890 endpoints miss,
          by 0.2031 ns in all
  PASS  frozen       6 of 6 items passed
  PASS  drc          3 of 3 items passed (570 of the die's 2850 windows)
  PASS  mutants      2 of 2 items passed
  PASS  record       21 of 21 items passed

Hold at FF is +7.1 ps, 262 top-level cells are changed, and the mutants
stand at 26 of 30 and 18 of 20 in control logic, with the survivors of run
53 (3, 4, 16 and 26; 91 and 93 in control logic).

After the documents of this run were written, ``.ci/run`` passed again in
a clean clone of commit 5e47c22, in 1,020 s.

What was not run
================

The partitions' and the base revision's sign-off were not run again: their
release verdicts are those of run 55, on layouts that this build repeats.
