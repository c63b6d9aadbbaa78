==============================================================
Run 18 and 19: row_filter, clock tree and route on mixed views
==============================================================

The top's clock tree, global route, detailed route and final steps were
first run while the partitions were still being routed, to try the stages
of the flow and to see the top's tree against a real partition. Run 18 used
the placed views of both partitions. Run 19 used the routed lane views (LEF,
a slow, typical and fast Liberty with the lane's own tree, netlist,
parasitics and GDS) and the placed rebin view. Neither is a sign-off
candidate, and neither was taken to the merged GDS, since the rebin had no
GDS yet.

Run 18 showed that a placed view can't stand in for a clocked one. Its clock
pin carries every register of the partition with no tree behind it, so the
top's tree drove each partition pin through a single leaf buffer.

::

  NET clknet_leaf_0_clk slew 1152 fanout 1 driver clkbuf_leaf_0_clk/Y
      u_rebin/clk rebin
  NET clknet_leaf_1_clk slew 697 fanout 1 driver clkbuf_leaf_1_clk/Y
      u_lane0/clk filter_lane

In run 19 the tree builder read the lane's insertion delay from its view and
reached the lane pins about 220 ps before the top's registers, as planned.
The rebin pin still had the placed view's load, which is why every path out
of the rebin failed, so the setup figures below stand only for the lanes and
the top.

::

  slow   registers  2963  arrival min  577.7  mean  588.1  max  604.2  spread  26.5 ps
            -214.6  memory u_lane0
            -221.4  memory u_lane2
          -100.9  memory u_rebin
  [WARNING CTS-0927] clk reaches a clock gate or divider 189.3 ps before its last register.
  [INFO DRT-0199]   Number of violations = 0.

The flat check (``scripts/flat_clock.tcl``, with the rebin read as its view)
gave a skew of 65.3 ps over the top and the four lanes, within 120 ps, and
an insertion delay of 683.6 ps, over the 650 ps limit. The top's registers
sit at about 590 to 630 ps and the lane pins at about 400 ps, where the plan
has 240 ps, so the top tree is about 160 ps longer than planned. Part of
that comes from the rebin branch, and the run has to be repeated on routed
rebin views before the tree is changed.

The ready path misses, and not because of the rebin.

::

  Startpoint: out_ready (input port clocked by clk)
  Endpoint: u_output.g_sample[1].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
                        629.6  629.6   clock network delay (propagated)
                        433.3 1062.9 ^ input external delay
       1    2.6   36.9   33.1 1126.7 ^ _08282_/Y (AO221x1_ASAP7_75t_SL)
                        461.3 1128.0   clock network delay (propagated)
                        -66.9 1041.1   library setup time
                               -86.1   slack (VIOLATED)

The logic from the pin to the enable takes 64 ps. The clock gate, however,
is clocked 100 ps (late arrivals) before the registers behind it, because it
drives them through two leaf buffers, and the capture takes the early
arrival of a 460 ps clock path against the mean late arrival that the port
delay counts from, which costs another 70 ps. The enable setup of ICGx1 is
67 ps. The plan allowed 30 ps of clock offset at the port registers. The
output data side has no room to give, as ``out_data[170]`` misses 65% by
10 ps, so clocking the whole output stage later would only move the miss.
The fix lies in the tree: each output clock gate should drive its 24
registers directly from a leaf-level tap, and the top tree should be
shortened toward the planned 240 ps. Neither is done yet.

=======================  ============  ============  ============
Figure (run 19)          Clock tree    Global route  Routed
=======================  ============  ============  ============
Setup WNS, slow          -375.8 ps     -402.8 ps     -332.5 ps
Hold WNS, fast           +11.2 ps      -2.8 ps       +2.7 ps
out_* at 55%             +0.2 ps       +46.0 ps      +56.4 ps
out_* at 65%             -66.5 ps      -20.6 ps      -10.2 ps
out_ready at 55%         -18.0 ps      -40.2 ps      -19.4 ps
out_ready at 65%         -84.7 ps      -106.9 ps     -86.1 ps
Overflow, gcell edges                  18
Router violations                                    0
Top cells                11,691                      14,961
=======================  ============  ============  ============

The setup WNS comes from the rebin's outputs in every column. The overflow
is against the router's derated capacity, with free tracks on every edge.

Not checked: the rebin's real views, the GDS merge, sign-off timing, and
whether the top tree can reach 240 ps at the lane pins.
