===========================================
Run 39: rebin, lane bus registers by region
===========================================

Run 34 left one setup miss at the rebin's sign-off, 2.2 ps on lane 1's
result bus from ``result_data1[98]`` into ``result_data_q[290]``. A rebuild
of the same layout in run 38 read it in the flow as follows.

::

  Startpoint: result_data1[98] (input port clocked by clk)
  Endpoint: result_data_q[290]$_SDFFE_PP0P_
                      400.0  702.9 v input external delay
     1    3.7   12.0   25.8  736.6 v port_buffer27142/Y (BUFx6f_ASAP7_75t_L)
     1   10.5   41.1   20.0  756.6 ^ rebuffer12264/Y (INVx3_ASAP7_75t_SL)
     1   12.0   37.1   24.0  780.6 v rebuffer12265/Y (INVx4_ASAP7_75t_SL)
     1   10.0   48.6   34.6  815.2 ^ rebuffer17080/Y (INVx3_ASAP7_75t_SL)
     1   10.9   38.5   25.0  840.2 v rebuffer17081/Y (INVx4_ASAP7_75t_SL)
     1    0.6   17.5   44.1  884.2 v _64861_/Y (AO32x1_ASAP7_75t_SL)

The pin stands at (0, 83.3) um on the west edge and the register at
(50.9, 265.1) um, level with lane 0 and 180 um from its own pin. The line
writer, which every lane's result register feeds, drew the registers of all
four lanes towards it, and four repeaters carried the bus up the partition.
The flow's other misses after the routed repair were of the same kind
(``result_ready2`` at -0.4 ps and ``pair_ready_q[2]`` at -0.1 ps).

The fix holds the 195 registers of each lane's result bus, its
``result_valid``, its ``pair_ready`` and its ``result_ready`` in a band
beside the lane's pins (``flow/rebin/regions.tcl``, called once the macros
stand), 4 um wide and as tall as the lane's pin band, against the inner
memory column that the bus crosses. Their area at a density of 0.30 would
need only 2.5 um, so the band is set by its least width. The register above
now stands at (52.1, 77.5) um.

::

  regions: lane 0 port registers, 195 cells in 4.00 x 84.69 um at (49.64, 229.17)
  regions: lane 1 port registers, 195 cells in 4.00 x 84.69 um at (49.64, 44.16)
  regions: lane 2 port registers, 195 cells in 4.00 x 84.69 um at (88.33, 229.17)
  regions: lane 3 port registers, 195 cells in 4.00 x 84.69 um at (88.33, 44.16)

The table compares the flow's figures after the routed repair and the
sign-off slack.

=====================================  ==========  ==========
Figure                                 Run 38      Run 39
=====================================  ==========  ==========
Setup WNS, slow, flow                  -0.4 ps     +6.6 ps
Hold WNS, fast, flow                   +8.8 ps     +3.8 ps
Worst path, flow                       lane bus    cfg_data
Setup slack, sign-off                  -2.2 ps     met (run 42)
Placed cells                           55,097      55,865
Router violations                      0           0
=====================================  ==========  ==========

The lane bus paths no longer lead the setup report; the worst are now the
configuration inputs at +6.6 ps. Hold at the fast corner fell to 3.8 ps in
the flow, inside the 5 ps that the routed repair aims at. The global-route
overflow of about 57 tracks over the adjusted capacity, reported before the
incremental routes of the repair, is unchanged. The whole sign-off of this
layout is in run 42.
