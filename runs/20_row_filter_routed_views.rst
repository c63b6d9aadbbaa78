==================================================
Run 20 to 23: row_filter on the routed partitions
==================================================

The top was taken from synthesis to the merged GDS on the routed views of
both partitions, as the committed partition flow built them in a clean
clone: LEF, slow, typical and fast Liberty with each partition's own clock
tree, netlist, parasitics and GDS. The views were copied to a folder of the
top before use. The top RTL, outline, channels and grid are those of run 16.

Run 20 tried to give the ideal clock a lead at each partition clock pin in
the constraints, equal to the view's ``max_clock_tree_path``, so that the
stages before the tree would time the partitions as the tree will clock
them. The router already does this by itself for a block with that
attribute, so the lead was counted twice (-758 ps in place of -379 ps at the
rebin pin), placement padded the rebin's outputs with hold buffers, and the
run was thrown away. The constraints were restored.

Run 21, with the committed flow unchanged, missed at placement on one path.

::

  u_rebin/output_data[142]                                      (442.4, 146.4)
  rebuffer828/A   HB1xp67_ASAP7_75t_SL                          (481.3, 190.1)
  load_slew4555/A BUFx2_ASAP7_75t_R                             (614.1, 190.3)
  u_output_stage1.g_group[5].group_data[22]$_SDFF_PP0_/D        (647.8, 250.6)
       1   33.8  203.6  544.2  165.2 ^ u_rebin/output_data[142] (rebin)
                              -76.9   slack (VIOLATED)

The placer had pulled the output stage next to the rebin 200 um east,
toward the second stage and the FIFO, so the rebin's output port drove
34 fF of wire and a chain of slow buffers. With the placed views the same
spread had met timing, because their arcs saw no internal tree. The top's
stage on each side of the rebin now stands in the channel next to it,
level with the pins of its bus, found by query of the rebin's pins and the
plan (``ingest_stage``, 9.8 x 100.2 um at (289.6, 141.2), and
``output_stage`` at (443.5, 141.2)). Run 22 met timing at placement and
routed with no violation, but after the tree every path from ``scan_en`` to
the register-port flops failed.

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_config_reg.rdata_q[30]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by reg_clk)
                        266.7  833.7 v input external delay
                        666.7  666.7   max_delay
                              -258.3   slack (VIOLATED)

Those paths fell under the one-core-cycle bound of the register-port
crossing, and once the tree is built the port delay counts from the mean
clock arrival, about 567 ps. ``scan_en`` changes only at the shift rate, so
its paths to ``reg_clk`` now get one shift cycle from the port, with the
reason in the constraints. Run 23 is the result.

The table gives run 23 at each stage, at the slow corner for setup and, after
the tree, the fast corner for hold.

=======================  ============  ============  ============  ============
Figure                   Placement     Clock tree    Global route  Routed
=======================  ============  ============  ============  ============
Setup WNS at 55%         +58.0 ps      -37.1 ps      -36.6 ps      -12.0 ps
Setup TNS at 55%         0             -260.2 ps     -1,074.3 ps   -54.8 ps
Hold WNS                 +0.2 ps       +14.2 ps      +15.2 ps      +12.9 ps
out_* at 55%             +90.8 ps      +64.0 ps      +85.5 ps      +87.5 ps
out_* at 65%             +24.1 ps      -2.7 ps       +18.8 ps      +20.8 ps
out_ready at 55%         +141.0 ps     -22.0 ps      -31.1 ps      -12.0 ps
out_ready at 65%         +74.4 ps      -88.7 ps      -97.8 ps      -78.7 ps
Overflow, gcell edges    74            192
Router violations                                                  0
Top cells                9,354         10,600        13,219        13,219
Clock slew, typical                    52.6 ps       47.1 ps       36.6 ps
=======================  ============  ============  ============  ============

Placement WNS is at the flow's 65% for the outputs (+24.1 ps) and at 55%
for the rest. Every overflow is against the router's derated capacity, with
free tracks left on each edge; the tightest place is the mouth of the
lane 2/3 channel beside the output stage. Utilization is 68% and the
channels are unchanged.

The flat check of the routed levels (``make row_filter-flat-clock``) passes.

::

  level      flops early min  late min late mean  late max
  top         2963     505.5     584.1     610.2     633.2
  u_lane0     7650     515.8     594.0     602.8     613.5
  u_rebin     9573     478.0     552.7     572.6     602.8
  skew_ps           80.5  limit 120.0
  insertion_ps     633.2  limit 650.0  at u_ingest.in_ready_q$_SDFF_PP0_/CLK

The one remaining miss is the ready path into the output clock gates, as in
run 19: -12.0 ps at 55% and -78.7 ps at 65%, with the clock gates clocked
about 100 ps ahead of their registers and a top tree of about 600 ps, where
the plan has 240 ps to the partition pins. The insertion delay leaves 17 ps
to its limit. Both point to the same work on the top tree: the output clock
gates driving their registers from a leaf-level tap, and a shorter tree from
the clock pin. The early sign-off of run 23's placement with these views
passed lock, placement, constrained, exceptions (14) and sdc.

Not checked: sign-off timing, DRC and LVS of the merged GDS, power and
drop. The partition views are those of the committed partition flow, which
its owner is still changing.
