=====================================================================================
Run 55: the top's global route without its channel overflow, and make signoff again
=====================================================================================

Runs 52 and 54 left the top's global route 101 tracks over the router's
reserve on 98 gcell edges, 3 of them short of free tracks, at the west
mouth of the channel between the two east lanes, with one edge still short
after the repairs; its detailed route ended clean, and no fix had been
tried. This run finds the cause, removes it in the floorplan's regions,
mends a path of the ECO revision that the new placement broke, and signs
off every level again from a clean checkout. Every trial below was judged
at the top's global route, built by the flow's own stages from the same
partitions (those of run 54, rebuilt here from the same sources).

The cause
=========

Read from the global-routed database of the sources of run 54:

- The congested edges lie at x 452.6 to 454.9 um and y 186 to 198 um, the
  mouth of the 11.8 um channel between u_lane2 and u_lane3. The tightest
  gcells were at 105% of what detailed routing can fill.
- In the 16 x 13 um window east of the output stage's region (x 453.3 to
  470 um, y 185 to 198 um) stood 136 AND2 cells, 298 buffers, an OR2 and an
  inverter. The AND2 cells are the synchronous reset gates of the output
  stage's registers (``u_output_stage1``): each takes one bit of the
  rebin's ``output_data`` and the reset, and drives one register's D
  input through a hold buffer.
- The output stage's region (x 443.5 to 453.3 um, y 141.5 to 241.7 um,
  beside the rebin's output pins) held its 193 registers, 8 clock gates and
  772 buffers at 14% of its area. Its members are found by name, and the
  reset gates, which synthesis leaves without their module's name, were not
  members. The regions keep other cells out, so the placer put the gates
  at the nearest free place outside: the channel mouth, where the stage's
  192-bit bus turns east. The same held at the ingest stage (129 NOR2 reset
  gates), where no overflow followed.

The layer reserve, tried first as on the rebin (run 52), does not reach
this: the mouth's gcells stay over what detailed routing can fill.

Trials
======

Overflow in tracks over the router's reserve, on gcell edges (in brackets
those short of free tracks), at the end of the first global route, and the
edges still short of free tracks after the repairs; setup is the worst slack at SS on global
routes with the base revision's 55% budget, and the ready figure the
output budget report's at 65%.

=======================================================  ===============  ============  ==========  ==========
Trial                                                    First route      Short after   Setup, 55%  Ready, 65%
                                                                          repair
=======================================================  ===============  ============  ==========  ==========
As in run 54                                             101 on 98 (3)    1             -39.9 ps    -8.8 ps
Reserve by layer (M2 0.25, M3 0.30, M4 0.20, M5 0,       34 on 32 (2)     2             n/a         n/a
M6 0.10, M7 0.25), whole route again
Stock reserve, whole route again                         101 on 98 (3)    2             n/a         n/a
Stage regions take their registers' own fan-in (A)       6 on 6 (1)       1             -2.9 ps     +4.2 ps
A, and the corner takes its own fan-in (19.7 um corner)  1 on 1 (1)       1             -29.3 ps    -32.3 ps
A, and the FIFO band takes its own fan-in                10 on 10 (1)     1             -37.3 ps    -32.0 ps
A, and the output port buffers join the corner           16 on 16 (3)     1             -5.3 ps     -11.9 ps
A, and the read multiplexer joins the FIFO band (kept)   1 on 1 (1)       1             -6.2 ps     -12.8 ps
=======================================================  ===============  ============  ==========  ==========

The two reserve trials ran the global route stage alone on the tree
stage's database of the first row; their whole second route after the
repairs ended 87 tracks over on 83 edges and 215 on 199. The others ran the
floorplan, placement, tree and global route stages. Setup on global routes moves by tens of ps from one placement to
the next (runs 52 and 54 saw the same), and the routed repair closes the
difference, so the routing figures decided.

Trial A adds to each pipeline stage's region the combinational cells whose
every load is one of its members, through two levels: 195 cells at the
output stage, 130 at the ingest stage. The channel mouth then clears; what
is left lies at the output corner's west edge (x 727.9 um, y 360 to 371.5
um), where the read multiplexer between the FIFO and the output register
(559 cells, with the output register's data as its only loads) stood
outside both regions, west of the corner. Taking the multiplexer into the
corner made the corner 19.7 um wide and its ready paths longer. Taking it
into the FIFO band under the corner, where the regions' own comment had
meant it to lie, leaves one track over on one edge: the rebin's clock pin
on M5 among its south-edge configuration pins (x 371.1 um, y 18.2 um,
capacity 4, three nets), present in every trial. The kept setting is the
last row; the rebin's pin plan was not changed for the one track.

The ECO revision on the new base
================================

On the new base the ECO stage met 65% on every path but one output:
``out_data[4]`` missed by 14.5 ps in the flow. Its register's inverter
(the register has only QN) stood at y 308.6 um beside its east-edge pin of
the base revision, 47.5 um south of the register, and the ECO brought the
port buffer alone to the new north-edge pin, so the path ran south and back
north. The ECO stage now brings each port driver together with the
single-load cells before it, up to the register. With that, the flow's
report after the ECO gives the outputs +11.9 ps at 65% and ``out_ready``
-22.7 ps, with 262 top-level cells changed (97 added, 108 resized, 57
moved), against 14 on the old base.

The sign-off record (runs/signoff.csv) holds layout figures, and those of
the top and the ECO revision moved by more than the record's 2% (wire length
279,595 to 269,128 um; 14 to 262 changed cells), so it was written again
with ``signoff run ... --record --only placement,routing,power,timing,goals``
(and ``frozen`` for the ECO revision) on the layouts of this run's sources
built in the working tree, before the clean run below was started.

The partitions' timing views
============================

Each partition's Liberty view is written in a session of its own for its
corner, with only that corner's libraries loaded. Read in this run's
views: the first clock-to-output arc in the lane's files starts at 384.3
ps in the slow view, 221.3 ps in the fast view and 280.5 ps in the typical
view (smallest load and slew), so the fast view does not carry the slow corner's delays.

Make signoff from a clean checkout
==================================

Commit a9ebc60 was cloned into an empty folder with an empty build folder
and an empty home, and

::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7

was run there. The layouts took about 30 minutes, and their routed repair
summaries equal those of the working-tree build that wrote the record. The
make was stopped once the base revision's top had its verdict, to save the
time of the steps after it, and the ECO revision's sign-off and the
project's own checks were then run as separate commands on the same build
folder:

::

  signoff run signoff/row_filter_eco.toml -j 7 --release --out build/signoff/row_filter_eco_p
  make checks row_filter-flat-clock row_filter-flat-timing equiv row_filter_eco-check equiv-row_filter_eco

Sign-off, each with ``--release``:

==================  ==============================  ==========  ==========  =======
Configuration       Verdict                         Setup, SS   Hold, FF    IR drop
==================  ==============================  ==========  ==========  =======
filter_lane         SIGNOFF PASS (28 checks)        +17.4 ps    +9.6 ps     1.47%
rebin               SIGNOFF PASS (28 checks)        +5.2 ps     +5.5 ps     1.06%
row_filter, base    SIGNOFF PASS (29 checks)        +20.3 ps    +4.5 ps     0.70%
row_filter, ECO     not read (see below)            -24.2 ps    +7.1 ps     passed
==================  ==============================  ==========  ==========  =======

The base revision's top passed every check, its 20 record rows among them.
Its DRC ran on 570 of its 2,850 windows in 7,176 s and found no marker of a
judged rule. Figures of its tree at sign-off: mean clock latency 502.1 ps
at SS (534.6 ps in run 54), clock skew 57.2 ps, port skew 29.8 ps. Cell
area 2,018.9 um2 at the top level, wire length 269,128 um, power 4.56 mW.

Mutants: lane 27 of 30 and 15 of 20 in control logic, rebin 29 of 30 and 20
of 20, top 26 of 30 and 18 of 20. The lane has one survivor that run 53
did not meet, number 25: the clock gate of the butterfly's result
registers (``lane_butterfly.sv``, line 204) takes the reset term inverted,
so those registers load in every cycle after reset. It is the class of the
top's survivor 91 (a lane's result register loading in every cycle); it
was not simulated in this run.

The ECO revision's setup and hold figures in the table are those of the
record run on the working-tree build of the same sources (``out_ready``
into ``u_output_fifo.u_read_gate``'s enable at -24.2 ps, with the
reference register's clock at 539.6 ps late and the gate's at 442.7 ps
early). Its release run had given slack FAIL (the listed item) and PASS on frozen, LVS, IR drop, power and
routing when the machine was shut down with its mutants and DRC still
running, so its verdict was not read. The project's own checks had ended
with status 0, but their log was lost with the machine before its figures
were read. Both were run again on a new build of the same commit (run 56).

A run of ``.ci/run`` in another clean clone of a9ebc60 passed in 2,493 s,
slowed by the release run beside it. It gave an SLVT share of 10.6% for the
block (31,697 of 298,234 placed cells) and 12.3% at the top, scan shift
through all 23 of the top's chains, the reset check passing, and the ECO
revision's flat timing at -23.6 ps on the listed ready path.
