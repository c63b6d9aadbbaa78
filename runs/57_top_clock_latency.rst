=====================================================================
Run 57: the top's clock latency, and the ECO revision's ready at 65%
=====================================================================

Finding R4 and the pending row ``eco_ready_budget`` put the ECO revision's
``out_ready`` miss at 65% down to the 5% derate on the whole clock latency
of the port budgets' reference register and of the output clock gates, and
asked for about 60 to 115 ps less latency at the top's registers (run 50).
Runs 40, 46 and 50 had missed with the tree as built. This run first read
the ready window again on the sign-off database of run 56, then tried the
top's clock tree settings at the tree stage, took three of them through the
whole layout and the ECO stage, and timed them with the sign-off command.
The partitions, the RTL, the constraints and the ECO stage's script were
not changed.

The ready window on the run 56 layout
=====================================

The sign-off command's own timing script of run 56 (its database, its SPEF
of each corner and its constraints) was loaded in a scratch session, one
corner a session, and gave the sign-off's figures again (setup -24.2 ps at
SS into the FIFO read gate, hold +7.1 ps at FF into the valid gate). All
eleven gates share one driver, and their clock pins arrive at 479.1 ps at
SS and 303.8 ps at FF (mean of early and late), against 502.1 ps and 309.7
ps at the reference registers. Between the reference's late arrival and a
gate's early one lie 97 ps at SS, of which about 74 ps are the derates on
the two latencies; at FF 38.7 ps, of which about 45 ps are derates. The
read gate's ready path may therefore take at most 69.9 ps at SS and needs
37.6 ps at FF. Its cells (port buffer, two hold buffers, AO221) take 94.1
ps and 48.9 ps, a ratio of 1.92, and SLVT buffers, the cells with the
lowest ratio of slow to fast delay, give about 1.7.

Moving the gates' clock tap up the tree in the same session trades setup
for hold at 1.4 to 1.55 ps of SS for each ps of FF. Without the branch's
delay cell and with an SLVT BUFx12f as its driver the read gate gave -57.1
ps and +28.3 ps; taking out both hold buffers of the ready path (about 35
ps at SS and 19 ps at FF) would leave about -22 ps and +9 ps. Driving the
gates from the leaf net above their tap gave -83.7 ps and +48.1 ps, and
clocked the output registers 48 ps before the mean, over the 33 ps that
sign-off allows at port registers. The branch alone does not close the
window; the latency does, since the derates grow with it.

Tree trials
===========

Each trial ran the flow's tree stage (the tree, the constraints read again,
the output gates' branch and the register balancing of post_cts.tcl, and
the repair) from the top's placed database of run 56 with only CTS_ARGS
changed, and was timed with wires from placement at 65%. A trial takes
about 25 s at four threads and repeats exactly. Latency is the mean clock
arrival at the top's 2,963 registers, as the port budgets count it.

==========================================  =======  =======  ===========  ===========
Clock cells, -max_skew (ps), other option   SS mean  FF mean  ready setup  ready hold
                                                              SS (ps)      FF (ps)
==========================================  =======  =======  ===========  ===========
LVT, 30 (as built)                          540.2    334.3    -38.4        -0.1
LVT, 30, -distance_between_buffers 150      540.2    334.3    -38.4        -0.1
LVT, 30, -apply_ndr full                    540.2    334.3    -38.4        -0.1
LVT, 30, -clone_clock_gates                 540.2    334.3    -38.4        -0.1
LVT BUFx12f, x16f and x24 only, 30          568.4    366.7    -17.0        -8.2
LVT, 45                                     622.9    382.8    -18.2        -9.5
LVT, 50                                     495.9    306.1    -9.4         +1.8
LVT, 60                                     486.1    304.6    -3.8         +3.3
LVT, 70                                     508.5    316.4    -8.0         -2.9
LVT, 90                                     491.1    307.4    -13.2        -7.9
SLVT, 30                                    498.2    334.0    +1.7         -9.8
SLVT, 45                                    480.6    319.0    +8.6         -9.8
SLVT, 50                                    438.2    292.8    +3.2         -1.9
SLVT, 60                                    452.1    302.0    +4.1         -3.9
SLVT, 70                                    449.8    293.4    -21.1        +0.8
SLVT, 90                                    519.2    346.5    +7.0         -15.4
==========================================  =======  =======  ===========  ===========

The three options of the second to fourth rows left the tree as it was. At
a skew bound of 30 ps the tree builder brought every branch up to the
output FIFO's in the north-east corner, the farthest from the clock port;
with a wider bound it pads less, though not in step with the bound (45 ps
gave the latest tree of all). SLVT clock cells take about 40 ps off the
mean at SS and little at FF, which moves the ready path's setup and hold
windows the way that it needs. The tree stage's hold figures are before the
routed repair, which mends hold at the base revision's 55%; the ECO stage
then keeps 10 ps of hold at 65%.

Through the whole layout
========================

The three trials with the best pair of ready figures were built through
global and detailed route, the routed repair, the final database and the
ECO stage, each in a worktree of its own from the same sources, at the
flow's thread counts. Figures of the routed repair are the flow's report of
the base revision; those of the ECO stage its own report after its repair;
the last two columns are the sign-off command's timing checks (``--only
timing``) of the ECO revision.

=====================  ========  ==========  ===========  ===========  ============
Clock cells, bound     SS mean,  ECO ready   ECO ready    Sign-off     Sign-off
                       routed    setup SS    hold FF      setup        hold
=====================  ========  ==========  ===========  ===========  ============
LVT, 60                444.5     -7.3        +10.0        not run      not run
SLVT, 50               408.7     +7.1        +12.5        +6.5         +7.6
SLVT, 60               420.5     -1.7        +10.2        +0.4         +8.3
=====================  ========  ==========  ===========  ===========  ============

With SLVT clock cells and a bound of 50 ps the ECO revision's timing checks
passed in both modes at both corners, and the only failing item was the
pending row itself ("nothing fails under the pending row ... remove the
row"). Its ECO stage changed 181 top-level cells (148 resized, 33 moved)
and removed 144 hold buffers that the base revision's repair had put on the
output paths. The base revision's timing checks on the same layout gave
setup +23.5 ps and hold +10.8 ps (run 55: +20.3 ps and +4.5 ps). Loaded
again in a scratch session, the sign-off's timing of the ECO revision gives
a mean register latency of 419.0 ps at SS and 281.9 ps at FF (run 56: 502.1
and 309.7 ps), and reaches the lanes' clock pins at about 150 ps and the
rebin's at 104 ps at SS (run 56: about 243 and 206 ps). The
project's own checks on that build passed: flat skew 66.4 ps and insertion
delay 466.9 ps (run 56: 60.4 ps and 565.1 ps; limits 120 and 650 ps), flat
timing of both revisions, scan, reset, the SLVT share (10.6%, the top's own
cells 11.9%) and equivalence. That setting is now the flow's, and the two
pending rows are removed.

The figures of the tree trials and of the three builds come from scratch
scripts and worktrees that are not part of the repository; the flow
settings that they changed are those named in the tables.

Partition timing views
======================

The sign-off command's notes on closing were corrected after its version
1.2: a partition's timing view is to be written for each corner in a
session of its own, since with several corners loaded the fast view takes
the slow delays and hides hold misses at the top. The flow already does so
(the Makefile's abstract step runs ``flow/common/abstract.tcl`` once for
each corner, with that corner's libraries alone, from constraints without
the port driving cell). The views of run 56's build were read: the lane's
``pair_ready`` arc starts at 221.3 ps in the fast view, 280.5 ps in the
typical one and 384.3 ps in the slow one, so the fast view carries fast
delays. No view was changed.

Release run
===========

The tree settings and the new sign-off record (commits e459671 and
4e40c5c) were then built from a clean clone of 4e40c5c with an empty HOME:

::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7

================  ==============  ==========  ==========  ====================================
Level             Verdict         Setup SS    Hold FF     Other figures
================  ==============  ==========  ==========  ====================================
filter_lane       SIGNOFF PASS    +17.4 ps    +9.6 ps     mutants 28 of 30, 15 of 20;
                                                          IR 1.47%
rebin             SIGNOFF PASS    +5.2 ps     +5.5 ps     mutants 29 of 30, 20 of 20;
                                                          IR 1.06%
row_filter        SIGNOFF PASS    +23.5 ps    +10.8 ps    port skew 24.3 ps at SS; IR 0.86%;
                                                          DRC clean on 570 sampled windows;
                                                          mutants 26 of 30, 18 of 20
row_filter_eco    SIGNOFF PASS    +6.5 ps     +7.6 ps     181 cells changed of 1,500;
                                                          frozen check; IR 0.86%; DRC clean
                                                          on 570 sampled windows
================  ==============  ==========  ==========  ====================================

The layouts repeated those of the worktree build above: the top's and the
ECO revision's figures equal the sign-off record written from it. The
mutant survivors are those simulated in runs 53 and 56 (lane 13, 16, 95,
98, 104, 105 and 112; rebin 26; top 3, 4, 16, 26, 91 and 93). The project's
own checks that make signoff runs after the sign-off (scan, reset, SLVT,
cells, flat clock and flat timing of the base revision, equivalence of
each level and of the ECO revision, the ECO's pin check) passed, and make signoff ended with status 0 after
173.6 minutes of wall time.

CI (``.ci/run``) passed on a clean clone of 4e40c5c with an empty HOME in
1,312 s, beside the release run, including the ECO revision's flat timing
(setup +4.8 ps on ``out_ready``, hold +10.1 ps).

The top's global route ends 3 tracks over the router's reserve on 3 gcell
edges after its first route, one at the rebin's clock pin as in run 55 and
two at the output corner (x 727.3 um, y 360.2 and 361.4 um); the detailed
route ends with no violation. That stays open.

CI passed again on a clean clone of the documents' commit 1ad4e95, with an
empty HOME, in 1,038 s.
