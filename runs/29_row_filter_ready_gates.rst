======================================================
Run 29 to 33: row_filter, clock gates behind out_ready
======================================================

Run 23 left one failing path on the routed top: out_ready into the enables
of the output register's clock gates, -12.0 ps at the base budget of 55%
and -78.7 ps at the ECO revision's 65%. The tree builder had put each gate
on a leaf buffer of its own and driven its 24 registers through a further
buffer, so the gate was clocked one buffer and one gate delay ahead of the
registers that the port budget counts from. The runs below change
only the step after the tree (``flow/row_filter/post_cts.tcl``). They start
from run 23's placement on the same routed partition views, and each was
judged after the tree. Runs 31 to 33 were also taken through routing, the
final database and the flat clock check.

1. Before
=========

The path at the clock tree of run 23, at 55%, is shown below.

::

  Startpoint: out_ready (input port clocked by clk)
  Endpoint: u_output.g_sample[3].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
     10   21.0   26.4   31.9  504.3 ^ clkbuf_leaf_7_clk/Y (BUFx16f_ASAP7_75t_L)
                27.8    3.4  507.8 ^ u_output_fifo.g_entry[7].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                    ... three buffers behind the FIFO entry's gate
                48.1   13.3  671.2 ^ u_output_fifo.g_entry[7].data[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                      366.7 1037.8 ^ input external delay
     1    0.5   10.8   16.2 1086.1 ^ remap4060/Y (AO21x1_ASAP7_75t_SL)
     2    4.7   22.9   32.0 1144.8 ^ clkbuf_leaf_16_clk/Y (BUFx4_ASAP7_75t_L)
                23.0    0.8 1145.5 ^ u_output.g_sample[3].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                      -61.4 1064.1   library setup time
                             -22.0   slack (VIOLATED)

The gate's clock pin is reached through ``clkbuf_leaf_16_clk`` at
478.8 ps (early), while the gate's registers are reached through
``clkbuf_0__04580_`` (BUFx24) about 70 ps later. The other seven output
gates sat on three more leaf buffers, at late arrivals from 547 to 591 ps.

2. Attempts
===========

Run 29 took the eight output register gates alone. The buffers between
each gate and its registers were removed, the gate was resized to
ICGx4 in SLVT (its enable setup is 48 ps against 61 ps for ICGx1 in RVT)
and placed at the centre of its 24 registers. The ready path gained 19 ps,
but ``g_sample[3]`` kept its early leaf buffer, so its registers were
clocked 62.9 ps before the mean, well beyond the 30 ps allowed at port
registers.

Run 30 also moved the eight gates' clock pins onto one leaf net, the one
that already fed most of them (``clknet_leaf_17_clk``), and removed the
leaf buffers that this left without a load. The register spread fell to
61.8 ps, but the gated registers were still 35 to 40 ps early, because the
buffer that the tree builder had put behind each gate was gone. The three
other gates behind out_ready (``u_output.u_count_gate``,
``u_output.u_valid_gate`` and ``u_output_fifo.u_read_gate``) kept their own
buffered branches and were then the next to fail.

Run 31 applies the same to all eleven gates behind out_ready and adds one
BUFx4 (``output_gate_delay*``) ahead of their clock pins, at the centre of
the gates. That buffer delays the gates and, with them, their registers by
about 30 ps, which takes the registers back to the mean and gives the
enables as much more time. Hold stayed clean, at 11.9 ps at the fast
corner after routing. A trunk to the partition pins and a clock wire model
on M5 and M6 were not tried, so the clock path ahead of the gates is still
about 480 ps long.

The BUFx4 of run 31 left 65.0 ps of slew at the typical corner on the
gates' clock pins after routing, over the limit of 60 ps. The flow's slew
report covers registers alone, so this was found only by a separate
report. A BUFx6f with a BUFx2 ahead of it held the slew to 45 ps but gave
less delay and left 0.5 ps of hold after the tree, and was dropped. Run 32
uses a BUFx5, which leaves 54.1 ps of slew after routing. It delays the
registers about 10 ps less than the BUFx4, so ``u_output.out_valid_q``
comes 30.2 ps before the mean, against 21.4 ps in run 31. That is within
5% of the period (33.3 ps) and just over 30 ps. Run 33, the committed
flow, puts a BUFx2 ahead of the BUFx5. The gated registers then sit within
16 ps of the mean, the slew at the gates' clock pins is 52.7 ps, and the
ready path gains another 13 ps at 65%.

3. After
========

The path of run 31 after routing, at 65%, is shown below. Run 32's worst
path is that of ``g_sample[7]``, at -30.9 ps, and run 33's that of
``g_sample[3]``, at -17.5 ps, each with the same make-up and a later clock
at the gate.

::

  Startpoint: out_ready (input port clocked by clk)
  Endpoint: u_output.g_sample[3].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
         35.0    7.9  617.4 ^ u_output_fifo.g_entry[7].data[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
               433.3 1050.8 ^ input external delay
   7.5   18.1   23.1 1081.8 ^ input136/Y (BUFx6f_ASAP7_75t_SL)
   3.1   22.2   27.1 1108.8 ^ remap4235/Y (OA21x2_ASAP7_75t_SL)
         22.3    0.8 1109.6 ^ u_output.g_sample[3].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
   2.3   15.6   29.8 1095.3 ^ clkbuf_leaf_17_clk/Y (BUFx4_ASAP7_75t_L)
  20.8   70.6   51.3 1146.6 ^ output_gate_delay3954/Y (BUFx4_ASAP7_75t_L)
         70.7    1.0 1147.6 ^ u_output.g_sample[3].u_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
               -20.0 1127.6   clock uncertainty
               -47.9 1079.7   library setup time
                      -29.9   slack (VIOLATED)

At 55% the same path has +36.7 ps. The table gives each run after the tree
(slow corner for setup, fast corner for hold), and runs 31 to 33 after
routing. The
WNS and TNS are those of every path at 55%. Port offset is the largest
distance of a port register's clock from the mean, and spread is that of
the top's registers, both at the slow corner.

=======================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Figure                   23, tree  29, tree  30, tree  31, tree  32, tree  23, rte   31, rte   32, rte   33, tree  33, rte
=======================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
out_ready at 55%         -22.0     -2.6      +4.6      +27.3     +24.0     -12.0     +36.7     +35.8     +35.8     +49.2
out_ready at 65%         -88.7     -69.3     -62.0     -39.4     -42.7     -78.7     -29.9     -30.9     -30.9     -17.5
out_* at 55%             +64.0     +83.0     +81.5     +72.7     +92.5     +87.5     +80.3     +91.7     +74.9     +83.7
out_* at 65%             -2.7      +16.3     +14.8     +6.0      +25.9     +20.8     +13.6     +25.1     +8.2      +17.1
Setup WNS at 55%         -37.1     -37.2     -44.3     -48.4     -35.9     -12.0     +6.6      +9.0      -37.0     +10.8
Setup TNS at 55%         -260.2    -185.7    -220.7    -235.1    -167.1    -54.8     0         0         -171.2    0
Hold WNS                 +14.2     +9.7      +8.3      +13.2     +8.0      +12.9     +11.9     +6.0      +8.0      +7.6
Port offset              25.5      62.9      39.7      18.7      27.9      25.5      21.4      30.2      18.3      28.2
Register spread          47.3      86.5      61.8      41.8      52.3                43.9      62.9      40.3      47.3
Clock slew, typical      52.6      52.1      47.9      52.2      52.1      36.6      37.9      41.3      47.4      37.5
Gate clock slew, typ.                                                                65.0      54.1                52.7
Top cells                10,600    10,523    10,575    10,531    10,488    13,219    12,744    12,954    10,527    13,075
=======================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========

The failing paths at 55% after the tree (runs 29 to 33) are in_valid into
the ingest clock gates, as in run 23, and the repair at global route
clears them. The largest port offset of run 33 (28.2 ps) is at
``u_ingest.in_ready_q``, away from the output stage. Runs 31 to 33 routed with no router violation. Their global
routes leave 215, 229 and 291 gcell edges over the router's derated
capacity (192 in run 23), all with free tracks. The cell area of run 33 is
2,074 um2 at 68% utilization, with 12.9% SLVT.

The flat check (``make row_filter-flat-clock``) passes on all three. Run 31
gave a skew of 75.1 ps and an insertion delay of 628.3 ps, and run 32
80.4 and 633.1 ps. Run 33 gives the figures below, close to run 23's
(80.5 and 633.2 ps).

::

  level      flops early min  late min late mean  late max
  top         2963     505.0     585.7     604.8     631.3
  u_lane0     7650     512.2     590.0     598.8     609.5
  u_rebin     9573     476.9     551.5     571.4     601.6
  skew_ps           79.8  limit 120.0
  insertion_ps     631.3  limit 650.0  at u_ingest.in_ready_q$_SDFF_PP0_/CLK

4. What remains
===============

The base revision now meets every budget after routing. The ready path
misses the ECO revision's 65% by 17.5 ps at best (run 33,
``g_sample[3]``), against 29.9 ps in run 31, where all eleven gates lay
between -29.9 and -25.2 ps. In run 31 the time goes as follows: the
enable takes 58.8 ps from the port, its setup 47.9 ps and the uncertainty
20 ps. The gate's clock comes about 45 ps ahead of its registers, which is
the gate's own delay, and the early and late derates on the 455 ps of
clock path that the gate shares with the reference register cost about
45 ps more, since an input path gets no credit for it. Clocking the gates later
moves time from the ready side to the output data side, which has 17.1 ps
at 65% in run 33, so the two together are short by 0.4 ps in run 33 and
16.3 ps in run 31. Their balance rests on the reference register, which
moves between runs. The ECO may not change the clock tree, so the
remaining time must come from the ECO's data side or from a shorter top
tree in the base (a trunk to the partition pins, or clock buffers sized
on an M5 wire model).

The reference register of the port budget is chosen as the one nearest
the mean at both corners together, and it lies about 20 ps above the slow
corner's mean in these reports. Sign-off times each corner in a session of
its own, so its figure for the ready path may differ by up to that much.

Not checked: sign-off timing of run 33, the equivalence check and the
scan shift on run 33's netlist with the resized gates, and DRC and LVS of
the merged GDS.
