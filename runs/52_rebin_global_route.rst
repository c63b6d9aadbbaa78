=========================================================================
Run 52: the rebin's global route without overflow, and the top rebuilt
=========================================================================

Finding F2 asks for the rebin's global-route overflow to be removed at its
cause before detailed routing. The layouts of runs 48 and 51 route the
rebin globally with 97 tracks over the router's adjusted capacity, and its
repairs leave 71. This run reads where they lie, tries the causes named in
the finding, and builds the fix through both partitions and the top. Each
trial started from the rebin's placed database of run 51 and was judged at
global route, with the rebin's timing after the routed repair where the
trial went that far.

Where the overflow lies
=======================

Every overflowed gcell edge holds one track more than the adjusted capacity
and still has free tracks. Vertical edges are all but 18 of them, on M3 (41)
and M5 (38), with 17 on M6 and one on M2. They lie in the channel between the
row banks' two memory columns (the tightest area at 18.2, 257.6 um, beside
the outer column's pin edge) and in the logic strip between the row banks
and the line window, beside the lanes' port register bands. M3 carries 72.6%
of its adjusted capacity and M5 51.0%, while M2 and M4 stay under a quarter.
The stock reserve holds back a quarter of every layer for detailed routing.

::

  first route     97 gcell edges exceed the adjusted capacity by 97 tracks; all have free tracks
  after repair    71 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks

Trials
======

The table gives the overflow of the first global route and of the route
after the repairs, in tracks over the adjusted capacity. The reserve trials
without a second figure were global routes alone on the placed database;
the others ran the flow's global route stage.

=================================================  ===========  ============
Trial                                              First route  After repair
=================================================  ===========  ============
As in run 51 (a quarter held back on every layer)  97           71
Placement aimed at 70% routing demand              93           88
Placement density 10 points lower                  97           77
Both                                               102          69
Reserve M4 0.20, M5 0.15, M6 0.15                  16           12
Reserve M4 0.15, M5 0.10, M6 0.10                  10           n/a
Reserve M5 0.05, M6 0.05                           0            86
Reserve M3 0.30, M5 0.05, M6 0.10                  0            73
Reserve M3 0.30, M5 0.10, M6 0.10                  78           n/a
Reserve M3 0.35 or 0.40, M5 0.05                   10, 91       n/a
M3 0.30, M5 0.05, M6 0.10, whole route again       0            11
M3 0.30, M5 0, M6 0.10, whole route again          1            0
M3 0.35, M5 0, M6 0.10, whole route again          n/a          17
=================================================  ===========  ============

Spreading the cells changed the overflow by less than the draw of the
placement, so the density of the strips is not its cause. The reserve is:
with less held back on M5, which carries no cell or memory pin and whose
supply straps are blockages already, and a little more on M3, where the
cells' vertical pin access lies, the first route has no overflow or one
track. The
repairs after it then route their changed nets incrementally, and those
routes brought 73 to 86 tracks back. Routing the whole design again after
the repairs removed them. The last row shows how narrow the result is: with
M3 at 0.35 the route after repair kept 17 tracks, so the kept setting was
chosen by the first rows' reasoning and checked by this run, not found by a
search over values.

The rebin now holds back 0.25 of M2, 0.30 of M3, 0.20 of M4, none of M5 and
0.10 of M6 (its port pins lie on M6), and is routed whole again after the
repairs (``GLOBAL_ROUTE_AFTER_REPAIR``). Its last global route before
detailed routing ends with no overflow on any layer; the lane and the top
keep the stock reserve and the incremental routes.

What the new route changed
==========================

Rebin clock slew
----------------

A full sign-off of the rebin with the new route failed one item, the clock
slew at the typical corner at ``cfg_data_q[15]`` (67.0 ps against 60). The
routed repair moves a port register that still misses a fifth of the way
towards its pin, and this one went 59 um from its leaf buffer, whose net
was then routed again with the far register on it. Run 51's layout made
the same move and kept 31.5 ps only by the course of its route. A moved
register now takes its clock from the leaf buffer nearest to it, and the
worst clock pin slew at the typical corner is 31.4 ps.

The top rebuilt on the new rebin
--------------------------------

The top is synthesized and placed against the partitions' timing views, so
the new rebin views rebuilt it, and its clock tree came out differently.
The first rebuild met setup (+2.7 ps) but failed the port skew: the 24
registers of one stage-1 group of the output FIFO arrived 46.3 ps after the
mean clock arrival, against 33.3 ps allowed, because the tree tapped their
clock gate late. Sizing that gate up put them within the limit, moved the
mean, and left ``in_valid`` into the ingest count gate's enable 7.3 ps short
at sign-off while the routed repair read +7.5 ps, since sign-off's mean
arrival, and so the port budgets' reference, came out 14 ps later than the
repair's. A later rebuild clocked a core reset copy 38 ps early.

After the tree, the top now measures the clock arrival of each clock gate's
registers and of every other register against the mean on placement wires.
A gate whose group is over 10 ps late is sized up (ICGx2, ICGx4, then
ICGx4 in SLVT) until it is not, and a gate group or register over 15 ps early
gets a BUFx2 ahead of its clock pin, two at most. The limits sit inside the
33 ps of the port skew by the 15 ps by which placement wires read these
offsets smaller than sign-off did. The top's routed repair now keeps 20 ps
of setup in hand, not 5. The output gates keep their own tuning.

Sign-off on the rebuilt levels
==============================

The checks below were run with ``--only`` on the trial layouts (slack,
electrical and clock checks), so they are no sign-off; run 54 signs the same
sources off from a clean checkout.

=============================  ================  ================  ================
Figure                         rebin, run 51     rebin, this run   top, this run
=============================  ================  ================  ================
Global route overflow          71 tracks         0                 see below
Setup at SS (sign-off)         +6.7 ps           +5.2 ps           +18.9 ps
Hold at FF (sign-off)          +3.7 ps           +5.5 ps           +3.2 ps
Clock checks                   pass              pass              pass
Worst clock pin slew, TT       31.5 ps           31.4 ps           n/a
=============================  ================  ================  ================

The lane's layout is unchanged: the new scripts give it the same routed
database, byte for byte.

Seen and left open
==================

The top's own global route was read here for the first time. In runs 48 and
51, and in this run, it ends with one gcell edge over its free tracks and
about 100 over the reserve (98 congested edges in its final report), almost
all at the junction of the channel east of the rebin with the gap between
the two east lanes (442 to 454 um, 182 to 200 um), where the wires to the
east lanes and the output corner turn. Its detailed route ends with no
violation. No fix was tried.

The top's tree is not stable between builds: its mean register clock
arrival at SS was 566 ps in run 51, 479 ps in the first rebuild of this run
and about 537 ps in the last, from the same clock settings. The balancing
step above holds the port skew for each of them, but the ECO revision's
ready path, which depends on that latency (run 50), moves with it.
