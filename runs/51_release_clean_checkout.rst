====================================================================
Run 51: make signoff from a clean checkout, under the release bars
====================================================================

Release 1.0 asks for one ``make signoff`` from a clean checkout, and for the
sign-off command's release bars on every configuration. Commit ca1abec
(whose layout sources are those of c9da806) was cloned into an empty folder
with an empty build folder and an empty home, and

::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7

was run there. It built every level from the RTL to its GDS, the ECO
revision and the hand-off views of both revisions, signed off filter_lane
and rebin side by side, then the base revision's top and the ECO revision,
and ran the project's own checks. It took 168.5 minutes of wall time and
ended with status 2, because the ECO revision fails the release bars.

The rebuilt layouts repeat those of runs 48 and 49: the routed repair
summaries of filter_lane, rebin and row_filter equal the ones in this
repository's build folder byte for byte, and every sign-off figure below
equals the run 48 or 49 figure.

Sign-off, each with ``--release``:

==================  ==============================  ==========  ==========  =======
Configuration       Verdict                         Setup, SS   Hold, FF    IR drop
==================  ==============================  ==========  ==========  =======
filter_lane         SIGNOFF PASS (28 checks)        +17.4 ps    +9.6 ps     1.47%
rebin               SIGNOFF PASS (28 checks)        +6.7 ps     +3.7 ps     1.02%
row_filter, base    SIGNOFF PASS (29 checks)        +2.9 ps     +5.3 ps     0.59%
row_filter, ECO     SIGNOFF FAIL, failed: slack     -34.7 ps    +3.9 ps     0.59%
==================  ==============================  ==========  ==========  =======

The last line of each sign-off log, and the ECO revision's failing item:

::

  SIGNOFF PASS filter_lane: 28 passed; not applicable: lock, frozen, antenna,
    levels, goals, faults
  SIGNOFF PASS rebin: 28 passed; not applicable: lock, frozen, antenna,
    levels, goals, faults
  SIGNOFF PASS row_filter: 29 passed; not applicable: lock, frozen, antenna,
    levels, faults
  SIGNOFF FAIL row_filter_eco (not signed off): 29 passed; failed: slack;
    not applicable: lock, antenna, levels, faults
  FAIL  slack        35 of 36 items passed, 65 s
          fail setup/func/SS: -0.034738 ns (at least 0), out_ready to
          u_output.g_sample[6].u_gate.u_icg/ENA; 11 of 10890 endpoints miss,
          by 0.3036 ns in all

The ECO revision fails on its one listed item, ``out_ready`` into the 11
output clock gate enables at 65% (run 50 gives the cause); under the
release bars a listed item counts as failed, where run 49 without them gave
SIGNOFF OPEN. Every other check of the ECO revision passes: frozen logic,
clock tree, outline, pins and pin order (0 changes each), 81 changed cells
against the bound of 1,500 (19 added, 36 resized, 26 moved), DRC on the
sampled windows, LVS, IR drop, mutants (26 of 30, 18 of 20 in control
logic).

The top's DRC ran on 570 of its 2,850 windows in both revisions and found
no marker of a judged rule. The top's mutants: 26 of 30, 18 of 20 in
control logic.

The project's own checks in the same run:

::

  SCAN PASS 3 of 3 levels (31 chains)
  RESET PASS four-state: 44 control signals known for 600 cycles; random
    starts: 8 of 8 settle as the four-state run
  SLVT PASS block 9.6% (28534 of 295994), filter_lane 8.9%, rebin 11.7%,
    row_filter 14.2%; limit 28%
  cells: PASS at every level
  flat clock: PASS, skew 93.0 ps (limit 120), insertion 612.0 ps (limit 650)
  flat timing: PASS, setup +7.5 ps (func, SS), hold +8.5 ps (func, FF)
  equivalence: every level's final netlist and the ECO revision's proved
    equal to the RTL
  output pins: PASS, 194 pins on M5 of the north edge from x = 703.968 to
    741.048 um

The flat clock figures correct those written in run 48 (skew 102.9 ps,
insertion 595.1 ps): the flat clock report of the run 48 layouts in this
repository's build folder gives 93.0 ps and 612.0 ps as well, so the run 48
figures did not come from its final layouts. The block holds 295,994
placed cells (four lanes of 56,763, the rebin's 56,401 and the top's
12,541), where the README had 295,264, and an SLVT share of 9.6%, where it
had 9.4%.

A CI run of ``.ci/run`` in another clean clone (commit 7001217, which
differs from ca1abec in documents and run records only) passed in 1,359 s
beside this run.
