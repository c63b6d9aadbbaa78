==============================================
Run 26: filter lane, global and detailed route
==============================================

The lane's tree of run 25 was taken through the global route, the detailed
route and the final stage. The first global route overflowed by 33 tracks,
24 after the repair on its parasitics, on 1-track edges in the middle of
the band (98 to 124 um, 77 to 99 um) where the crossbars draw their wires
from both bank rows. The cells there fill only half of the area, so the
wires passing through make the overflow.

::

  [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 33 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (110.6, 91.2) (112.9, 93.5) um: 113% of what detailed routing can fill

The attempts below were each judged by a global route of the tree.

=====================================================  ==================
Attempt                                                Overflow (tracks)
=====================================================  ==================
Stock placement and route                              33
Up to 100 rounds of rerouting (ended after 9)          33
Layer adjustment 0.22 on M3 to M5 in place of 0.25     25
One site of padding beside 6,800 cells there           21
Placement annealed for routes after the tree           13
Router-driven placement aimed at 75% of capacity       0
=====================================================  ==================

The placement now aims at 75% of the routing capacity, for both
partitions. It was placed again from the same netlist, with 19.6 ps of
setup slack against 16.7 ps before. Annealing after the tree on top of
that aim left one track over, so it was not kept.

The flow's repair after the global route sizes every cell together. It
closed 20 endpoints that missed by up to 11 ps, but swapped 8,782 cells to
another threshold and raised the SLVT share from 11.2% to 26.4%, against
28% allowed. The project's own repair now changes the cells of failing
paths alone (95 cells, SLVT 11.0%), and reads the constraints again first,
so that the port budgets count from the mean arrival on the new
parasitics.

The detailed route ended with no violation after five rounds, in under a
minute. Timing after the route was first read with the extracted wires
not handed to the timer, which showed hold misses of 23 ps at the
configuration inputs and clock arrivals of 157 to 195 ps. The extraction
now hands its result to the timer (``-for_timing``). A repair stage on the
routed database then reads the constraints again on the extracted wires
and keeps 5 ps of setup and hold in hand.

The table gives the figures of each stage: setup at the slow corner, hold
at the fast one, clock arrivals at the slow corner from the port. The
clock tree and the global route are timed on estimated wires, the others
on extracted ones.

================  =========  ========  ===============  =========  ========  ======  =====
Stage             Setup WNS  Hold WNS  Arrivals (ps)    Port regs  Overflow  Cells   SLVT
================  =========  ========  ===============  =========  ========  ======  =====
Clock tree        +10.9 ps   +15.0 ps  271 to 298       19.2 ps              54,906  11.2%
Global route      +7.9 ps    +10.2 ps  268 to 301       14.4 ps    0         56,052  11.0%
Detailed route    +6.8 ps    +3.7 ps   251 to 271       11.1 ps    0         56,052  11.0%
Routed repair     +8.5 ps    +10.6 ps  251 to 271       11.1 ps    0         56,108  11.0%
================  =========  ========  ===============  =========  ========  ======  =====

Estimates after the tree and the global route take the clock tree as
slower than the extraction does, by about 17 ps at the mean. The routed
repair added 56 hold buffers and no setup change was needed beyond sizing.
The cell area after it is 7,869 um2 at 66% utilization, and the typical
corner's clock slew at a register is at most 35 ps.
