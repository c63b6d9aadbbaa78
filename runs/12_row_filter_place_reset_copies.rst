=====================================================
Run 12 to 16: row_filter placement on the frozen RTL
=====================================================

The top level was taken through synthesis, floorplan, power grid and
placement on the committed top RTL, in which each gated port has its own
registered reset copy (``u_core_reset.reset_n[10]`` for ``in_ready``,
``[11]`` for ``out_valid``). The partitions are the placed abstracts of runs
04 and 05 with the rebin's ``pair_cycles`` port, copied to a folder of the top
so that partition rebuilds leave them alone. Timing is at the slow corner with
ideal clocks and estimated wires. Synthesis read the partitions' slow views
and LEFs and gave 6,577 cells, 3,056 of them registers. The outline, channels
and grid are those of run 09.

Run 12 took the flow of run 10 unchanged. It met timing, but placement had
put the two reset copies wherever their loads and the synchronizer pulled
them.

::

  u_core_reset.reset_n[10]   (231.8, 193.1)   in the lane 0/1 channel, 230 um from in_ready
  u_core_reset.reset_n[11]   (714.5, 359.6)   13 um west of the output corner
  GRT: 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks
       at (727.9, 359.1) to (728.5, 367.1), the west edge of the output corner, on out_data

Run 09 saw these ports move by up to 120 ps from run to run, so both copies
are now placed by query. ``[11]`` joins the output corner region and
``[10]`` gets a 5.4 um square against the west edge, centred on the
``in_ready`` pin (``flow/row_filter/regions.tcl``). The corner region was
also given a density of 0.40 in place of 0.45, for the routes that leave it
for the east pins.

Run 13 then missed by 4.2 ps, on a scan link.

::

  Startpoint: u_output_fifo.g_entry[0].data[163]$_SDFF_PP0_
  Endpoint:   u_core_reset.reset_n[0]$_DFF_P_/SI
     1   64.9   28.7   28.8  128.0 v load_slew4177/Y (BUFx12f_ASAP7_75t_SL)
               880.7  291.8  419.8 v load_slew4178/A (BUFx6f_ASAP7_75t_SL)
                              -4.2   slack (VIOLATED)

The flow leaves ``scan_en`` free, so every scan link is timed at the core
clock. The chains were ordered nearest neighbour first, which leaves a few
flops for last and reaches them across the die: with ``[10]`` moved to the
west edge, chain 20 had links of 588 um (the FIFO band to ``reset_n[0]``)
and 398 um, and repair left a 292 ps wire on the first. The stitch now
takes every link over 40 um out again where moving one flop (or-opt) or
reversing a stretch of the chain (2-opt) shortens it. Chain 20 went from
4,486 to 4,189 um, with 203 um as its longest link.

Run 15 widened the FIFO band from 30 to 40 um against the vertical
crowding at its south edge, where the write data enters. That moved the
crowding to the corner's west edge (10 gcell edges) and was taken back. Run
16 repeats run 14 and gives the same figures. Every overflow seen here is
against the router's derated capacity, with free tracks left on each edge.

The table gives the figures of each run. WNS and TNS are at the base
revision's 55%, and the out_* rows come from the output budget report.

=====================  ==========  ==========  ==========  ==========
Figure                 Run 12      Run 13      Run 14      Run 15
=====================  ==========  ==========  ==========  ==========
Setup WNS              +40.5 ps    -4.2 ps     +45.0 ps    +44.4 ps
Setup TNS              0           -4.2 ps     0           0
Hold WNS               +1.1 ps     +0.9 ps     +0.6 ps     +0.1 ps
out_* at 55%           +116.9 ps   +108.9 ps   +87.2 ps    +89.8 ps
out_* at 65%           +50.2 ps    +42.2 ps    +20.6 ps    +23.2 ps
out_ready at 65%       +67.5 ps    +73.2 ps    +66.8 ps    +56.1 ps
in_ready at 40%        +89.5 ps    +113.8 ps   +59.7 ps    not read
out_valid at 65%       +80.0 ps    +100.5 ps   +43.5 ps    not read
Overflow, gcell edges  3           8           3           10
Top cells              9,451       9,796       9,847       9,353
Top cell area          1,677 um2   1,721 um2   1,733 um2   1,665 um2
SLVT share             11.2%       11.7%       12.0%       10.7%
=====================  ==========  ==========  ==========  ==========

Utilization is 68% of the core, partitions included, and the channels are
11.904 um between the lanes, 11.964 um west and 11.982 um east of the rebin.
The floorplan check passes on run 16 (chains of 1,482, 1,481 and 93 flops).

Not checked: the clock tree, routing and flat timing. The partition views
are placed abstracts with ideal clocks inside, so every figure at the
partition ports is an estimate until the routed views exist.
