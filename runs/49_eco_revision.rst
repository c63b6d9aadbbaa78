==================================================
Run 49: ECO revision, output bus on the north edge
==================================================

The ECO revision was built by its own stage (``make row_filter_eco``) on the
base revision's routed and repaired database of run 48. The stage moves the
194 output pins to M5 of the north edge, from x = 741.024 um westward to
703.968 um with ``out_ready`` nearest the corner, reads the constraints with
the output stream at 65%, and then:

1. brings the 16 drivers that stood more than 40 um from their new pins
   next to them,
2. takes off the hold buffers of output paths whose hold at the fast corner
   can spare them (one),
3. repairs the output side in two rounds with sizes and buffers only, the
   clock tree, registers and partitions held,
4. balances the two buffers that the eleven gate enables share between
   setup at 65% at SS and hold at FF, trying every usable buffer,
5. routes the changed nets again and writes the database, netlist, SPEF and
   merged GDS under ``build/row_filter_eco/``.

The ECO's report gives the output stream at each step (slow corner setup,
fast corner hold, at 65%):

==================================  ============  ============  ============
Step                                out_data      out_ready     ready hold
==================================  ============  ============  ============
base layout, pins moved             -30.1 ps      -49.1 ps      +11.8 ps
output side repaired                +2.2 ps       (held)        +11.8 ps
ready buffers balanced, routed      +5.6 ps       -32.6 ps      +10.8 ps
flat timing of the ECO layout       met           -37.7 ps      +7.0 ps
==================================  ============  ============  ============

The first build of this run kept 2 ps of hold in hand on the ready path.
Its sign-off read that hold at -4.3 ps on 8 gate enables at FF, 7.2 ps below
the ECO's own figure before routing, with setup at -17.6 ps. The margin was
raised to 10 ps, which costs about 15 ps of setup at SS; the hold miss was a
fault of the ECO, and the setup miss is the open item of finding R4.

The stage changed 81 top-level cells (19 added, 36 resized, 26 moved)
against the bound of 1,500, removed one, and changed no clock cell,
register or partition. Its own checks:

::

  output pins: PASS, 194 pins on M5 of the north edge from x = 703.968 to
    741.048 um, the eastern third starting at 495.360 um
  equivalence: row_filter: build/row_filter_eco/6_final.v proved equal to
    the RTL
  flat timing: FAIL (func slow setup -37.7 ps), every failing end an
    out_ready gate enable

Each check was seen to fail on a bad input: the pin check on the base's
final layout (388 faults) and with ``out_data[0]`` moved to x = 400 um, the
cell bound at a limit of 100 (the stage stops and writes no database), and
the equivalence with one inverter of ``out_data[45]`` turned into a buffer.

Sign-off of the ECO revision (``signoff/row_filter_eco.toml``: the top's
locked limits, the 65% budgets and the 1,500-cell bound as its own
targets, and a frozen start at the base's final layout) gave:

==============================  ===========================================
Check                           Result
==============================  ===========================================
Verdict                         SIGNOFF OPEN, open: slack (one listed item)
Setup, SS, 65%                  -34.7 ps, out_ready into 11 gate enables
Output setup, SS, 65%           +31.6 ps (out_data[72])
Hold, FF                        +3.9 ps
Frozen: logic, clock tree,      0 changes each; 194 pins moved, as the
outline, pins                   configuration's exception allows
Changed cells (own goal)        81 of at most 1,500
DRC, 570 sampled windows        no marker of a judged rule
Static IR drop                  0.59%
Mutants, all and control        26 of 30, 18 of 20
==============================  ===========================================

The ready path's miss is that of run 46: the output gates share no clock
path with the port budgets' reference register, and the ECO may not change
the tree. It stays in signoff/pending.

Note added with run 50: the cause given here is wrong. Sign-off gives an
input delay's reference pin no reconvergence credit, so a clock path shared
with the reference gains nothing, and on the run 48 layout the two do share
one. The derate on the whole clock latency at both ends is the cause; see
run 50.
