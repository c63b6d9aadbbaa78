===========================================================
Run 58: the output ports' chains in the output corner
===========================================================

Run 57 left the top's global route 3 tracks over the router's reserve on 3
gcell edges: two at the output corner's west edge (x 727.3 um, y 360.2 and
361.4 um) and one at the rebin's clock pin (x 371.1 um, y 18.2 um), one of
them short of free tracks. The detailed route ended clean. This run reads
the cause at the corner, removes it, and takes five variants of the fix
through the whole top layout, the ECO stage, and the sign-off command's
slack check. The partitions, the RTL, the constraints and the floorplan
were not changed.

The cause
=========

Read from run 57's base layout (its global-routed and final DEF):

- The two congested edges carry out_data nets and the nets from the output
  registers' QN pins to their inverters.
- In the 9.4 um strip west of the output corner (x 718 to 727.4 um, y 355.5
  to 371.5 um) stood 186 of the 194 buffers at the output group's pins, 187
  inverters after the output registers' QN and 82 hold buffers. Each output
  path ran from its register in the corner west to its inverter and port
  buffer in the strip, and back east to its pin on the east edge.
- The regions take their members when the floorplan is made. The port
  buffers (made just before global placement), the QN inverters (which
  follow the registers, and are no part of their fan-in) and the repair's
  hold buffers join no region, and the legalizer keeps every non-member
  out of a region, so each was placed at the nearest free place outside the
  corner. The out_ready pin's hold buffer and input buffer stood there too,
  at x 724.1 to 724.9 um.

The fix
=======

``flow/row_filter/region_buffers.tcl`` applies two rules before a detailed
placement: each output port's chain of buffers and inverters (up to the
first cell with more than one load, or a cell that is no buffer or
inverter) joins the output corner, and a buffer tree whose driver and every
load are members of one region joins that region. A cell that joins is
moved to the nearest point inside its region, and the detailed placement
legalizes it there. The ECO stage, which brings port drivers to the north
pins, takes a moved cell out of its region and into the one that holds its
new place, if any.

Trials
======

Each trial ran the top from the stage that it changed through the routed
repair, the ECO stage and the final databases, with the partitions of run
57 (rebuilt here from the same sources). "Over reserve" is the end of the
top's global route, in tracks over the router's reserve on gcell edges (in
brackets those short of free tracks). Base is the worst setup at SS and
hold at FF after the routed repair at 55%; ECO is the ECO stage's own
figures for the output ports (setup at SS) and out_ready (setup at SS, hold
at FF) at 65%.

=========================================================  ==============  ==============  ===================================
Trial                                                      Over reserve    Base            ECO: outputs; ready setup, hold
=========================================================  ==============  ==============  ===================================
Run 57 (no rule)                                           3 on 3 (1)      +24.4, +11.3    +2.1; +7.1, +12.5
A: from global placement on, chains in the region          1 on 1 (1)      +25.4, +13.0    +7.3; -6.9, +10.1
beside their pins (corner or FIFO band)
B: from the tree's repair on, as A                         1 on 1 (1)      +26.0, +6.3     -4.6 (22 failing); +3.7, +10.6
C: from the tree's repair on, every chain in the corner    1 on 1 (1)      +28.9, +10.0    +2.8; +4.6, +11.7
D: C, and the five partition clock nets at the default     7 on 7 (0)      +26.8, +5.6     +0.8; +7.4, +11.3
rule
E: C without out_ready's chain                             1 on 1 (1)      +24.9, +6.6     +4.7; -1.9, +10.6
=========================================================  ==============  ==============  ===================================

- A changed the placement that the tree was built on. The tree came out
  with about 90 ps more latency at the output corner at SS (the output
  gates' clock pins at 621 ps against 529 ps on global routes), the
  constraints took another reference register (a core reset copy at the
  west edge in place of an output FIFO entry), and on the ECO revision the
  output gates stood 92.6 ps ahead of the reference against 79.1 ps, which
  cost the ready path its 14 ps. Not kept.
- B put the chains of the 122 pins beside the FIFO band into the band, 16
  to 39 um below the north edge where the ECO revision's pins stand, and 22
  outputs of the ECO revision missed. Not kept.
- C, with the tree's repair as the first step, leaves the placement before
  the tree as in run 57, so the tree and its reference register are those
  of run 57. Kept.
- D took the clock nets into the partitions (one leaf buffer and one clock
  pin each) off the tree's double-spacing rule, since the rebin's clock pin
  stands on M5 0.19 um and 0.38 um from its neighbours. The edge
  at that pin cleared, but the changed repair filled the corner's interior,
  where 7 edges ended over the reserve. Not kept.
- E left out_ready's chain where the flow put it, to see whether C's loss
  of 2.5 ps on the ready path came from moving it: the ready path missed
  (-2.7 ps at sign-off). Not kept.

The sign-off command's slack check on C's databases (``signoff run ...
--only slack``, and ``frozen`` for the ECO revision) passed both:

====================================  ==============  ==============
Slack (sign-off)                      Run 57          C
====================================  ==============  ==============
Base: setup at SS, hold at FF         +23.5, +10.8    +34.1, +11.4
Base: output ports at SS (55%)        +78.4           +82.5
ECO: setup at SS (out_ready)          +6.5            +3.3
ECO: output ports at SS (65%)         +55.0           +55.8
ECO: hold at FF (out_ready)           +7.6            +7.3
====================================  ==============  ==============

The base gains 10.6 ps of setup, since its limiting path in run 57 was the
ready path at 55%; the ECO revision's ready path loses 3.2 ps. Its window
(setup at SS and hold at FF together) is 10.6 ps against 14.1 ps, and its
three data cells and the wire between them gave 83.3 ps against 78.7 ps at
SS: the port buffer's load (the wire to the fan-out buffer) was 1.5 fF
larger and the fan-out buffer's 1.1 fF larger, and the repair chose an
AO221x2 for an AO221x1. The gates' clock pins stood 80.2 ps ahead of the reference
against 81.2 ps. The trials above show that the ready path moves by several
ps with any change of the output corner's contents, in both directions.

C's ECO stage changed 215 cells (19 added, 127 resized, 69 moved; 40 hold
buffers removed), against 181 in run 57. The base's detailed route ended
with no violation, and the rebin's clock pin edge is the only one over the
reserve (capacity 4, 5 used: two configuration nets and the clock net with
its double spacing).

Make signoff from a clean checkout
==================================

Before the clean run, the sign-off record (runs/signoff.csv) was written
again for the top and the ECO revision on the kept variant's layouts,
since their wire length, cell area and slack moved (``signoff run ...
--record`` with ``--only size,placement,routing,power,slack,sdc,
constrained,exceptions,goals``, and ``frozen`` for the ECO revision; the
goals check reported the bench figures as not measured, since the bench was
left out). That is commit 3e5cbc8.

Commit 3e5cbc8 was cloned into an empty folder with an empty build folder
and an empty home, and ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=7`` was run. It built every level and gave SIGNOFF PASS for
filter_lane, rebin and the base revision's row_filter under the release
bars. The machine's disk then filled: a CI run, started beside it in
another clean clone, stopped in its lane's detailed route, and the ECO
revision's sign-off, which had just begun, could not write its DEF (every
layout check an ERROR, "close for final.def failed"), after which the make
stopped. Space was freed (old build folders), and on the same build folder
the ECO revision's sign-off was run again by its own target, ``make
signoff-row_filter_eco SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7``, and the
steps that ``make signoff`` runs after the sign-off runs, ``make checks
row_filter-flat-clock row_filter-flat-timing equiv row_filter_eco-check
equiv-row_filter_eco``, by hand. Nothing was built again: the layouts are
those that the make signoff run built.

The ECO revision's sign-off then gave SIGNOFF PASS under the release bars
in 73.6 minutes (30 checks passed; frozen logic, clock tree, outline, pins
and pin order unchanged against the base's final layout; 215 cells
changed against 1,500). The steps after it passed (below). Every
configuration of the project has therefore a SIGNOFF PASS under the release
bars on the layouts of 3e5cbc8 built from a clean checkout.

::

  SIGNOFF PASS filter_lane: 28 passed; not applicable: lock, frozen, antenna, levels, goals, faults
  SIGNOFF PASS rebin: 28 passed; not applicable: lock, frozen, antenna, levels, goals, faults
  SIGNOFF PASS row_filter: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS row_filter_eco: 30 passed; not applicable: lock, antenna, levels, faults

The project's own checks passed on the same layouts: scan shift of every
chain at every level, four-state reset, SLVT share 10.6% (31,750 of 298,494
cells), the cell list, flat clock (skew 66.2 ps, insertion 466.0 ps), flat
timing of the base revision (setup +6.1 ps, hold +10.0 ps; the top alone
+31.5 ps and +10.0 ps), the ECO revision's output pins, and the equivalence
of every level and of the ECO revision's netlist with the RTL.

CI (``.ci/run``) passed on another clean clone of 3e5cbc8, with an empty
home, in 1,454 s, while the ECO revision's sign-off ran beside it. It
includes the ECO revision's flat timing: setup +0.8 ps at SS, on
``out_data[188]`` from an output register of the eighth sample gate, and
hold +10.8 ps at FF (run 57: +4.8 ps on ``out_ready``, +10.1 ps). Timed in
a scratch session on the ECO revision's final database with the flow's
extraction, that gate's 24 registers are clocked 77 ps after the port
budgets' reference register at SS (456.7 against 379.7 ps): the output
gates' branch is late so that the ready path into their enables has time,
and the output paths pay for it.

Sign-off figures (release bars):

=====================  ===============  ===============  ===========  ==========
Level                  Setup, hold      Mutants (all,    IR drop      DRC
                                        control)
=====================  ===============  ===============  ===========  ==========
filter_lane            +17.4, +9.6      28/30, 15/20     1.47%        pass
rebin                  +5.2, +5.5       29/30, 20/20     1.06%        pass
row_filter             +34.1, +11.4     26/30, 18/20     0.95%        0 (570
                                                                      windows)
row_filter_eco         +3.3, +7.3       26/30, 18/20     0.95%        0 (570
                                                                      windows)
=====================  ===============  ===============  ===========  ==========

The partitions' figures equal run 57's, as their sources did not change.
The base revision's port skew is 24.9 ps (24.3 ps in run 57) and its mean
register clock latency at SS 416.2 ps (419.0 ps).

What stays open
===============

- The gcell edge at the rebin's clock pin. Its cause is the rebin's pin
  plan, which puts the clock pin 0.19 um and 0.38 um from its neighbouring
  configuration pins on M5; a clock pin with free tracks beside it needs
  the rebin built again.
- The ECO revision's ready path, now +3.3 ps at SS at sign-off.

What was not run
================

The sign-off command ran on two trials only, with ``--only slack`` (and
``frozen`` for C's ECO revision): C, both revisions, and E, its ECO
revision. Trials A, B and D are judged by the flow's own figures.
The make signoff run did not run end to end in one piece, as told above.

After the documents of this run were written, ``.ci/run`` passed again in
a clean clone of commit f4fcefe, with an empty home, in 1,027 s.
