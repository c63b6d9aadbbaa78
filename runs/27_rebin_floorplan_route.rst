=========================================
Run 27: rebin, memory columns and route
=========================================

The rebin was taken from its placement through the clock tree, the routes
and the final stage, on the RTL of commit 3b8ee06, which moved the port
registers off the clock gates. Its 25 memories take three quarters of the
core, so its logic stands in narrow strips between the memory columns, and
its wires cross the columns on M6 alone.

The first global route after the tree overflowed by 434 tracks, mostly
vertical, between the row banks and the offset table. Both row-bank columns
had their pins in the channel between them, so every signal of the inner
column crossed the inner column itself on M6, and the offset table in the
middle of the height split the logic where ingest, output and the lane
pairs cross. Each attempt below was judged by a trial global route of the
placement (the first four on the netlist before commit 3b8ee06, before
repair); the last column is the global route after the tree and all
repairs.

=============================================  =============  =============
Memory arrangement                             Trial route    After repair
=============================================  =============  =============
Pins in shared channels, table in the middle   500            434
Both columns facing the logic, table middle    936            not routed
Both columns facing the logic, table MY        1,015          not routed
Pins in shared channels, table at north end    153            not routed
Both columns facing the logic, table north     100            96
Same, SLVT clock tree (kept)                   60             56
=============================================  =============  =============

The row banks now face east and the line window west, both columns of a
group, with the offset table at the north end of the middle strip. Three
further attempts on that arrangement did not remove the rest.

==================================================  ==================
Attempt                                             Overflow (tracks)
==================================================  ==================
Router-driven placement aimed at 60% of capacity    119 (118 at 75%)
Placement annealed for routes after the tree        82, 110 after repair
Layer adjustment 0.20 on M3 and M5 (0.25 stock)     63
==================================================  ==================

An adjustment of 0.15 on M3 and M5 removed the overflow on paper, but left
10.8% of the die above what the detailed router can fill, so it was not
kept. The remaining 56 tracks are single-track excesses over the adjusted
capacity, every edge with free tracks, and the detailed route ended with
no violation. The rebin's overflow stays open.

The LVT clock tree clocked the registers 341 to 385 ps after the port on
estimated wires. With SLVT clock cells it gave 280 to 310 ps, and 267 to
307 ps on extracted wires, with the port registers within 25 ps of the
mean.

The routed repair stage first ended 0.1 ps short on an input path: the
register of ``pair_ready2`` stood 320 um from its pin, beside the
dispatcher that it feeds, and the repair's later rounds were undone for
too little gain. Moving it halfway to its pin failed its own output path by
29 ps; a fifth of the way met both, and the stage now does this for port
registers on paths that still miss. A quick sign-off of slack and limits
then failed ``electrical:port_buffers`` on 12 ports where rebuilt logic had
taken the place of the port buffer; the stage now puts a buffer back at the
pin of each such port. With those 33 buffers the repair ended 0.4 ps short
on the output ``result_ready2``, whose register also stands far from its
pin.

The table gives the figures of each stage, as for the lane (run 26).

================  =========  ========  ===============  =========  ========  ======  =====
Stage             Setup WNS  Hold WNS  Arrivals (ps)    Port regs  Overflow  Cells   SLVT
================  =========  ========  ===============  =========  ========  ======  =====
Clock tree        -19.4 ps   +3.9 ps   280 to 310       15.8 ps              52,022  13.6%
Global route      -32.4 ps   +4.5 ps   293 to 343       30.5 ps    56        54,562  12.9%
Detailed route    -7.2 ps    +6.9 ps   267 to 307       25.1 ps    56        54,562  12.9%
Routed repair     -0.4 ps    +8.8 ps   267 to 307       25.0 ps    56        54,773  12.9%
================  =========  ========  ===============  =========  ========  ======  =====

The detailed route and each later route ended with no violation. The cell
area after the repair is 7,548 um2 at 64% utilization, the typical corner's
clock slew at a register is at most 56 ps, on the moved ``pair_ready_q[2]``,
and the registers are clocked up to 307 ps after the port, 7 ps over the
300 ps planned for a partition tree on this extraction.
