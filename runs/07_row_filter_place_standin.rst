===============================================
Run 07: row_filter, placement on stand-in views
===============================================

The top level was first taken through synthesis, floorplan, power grid and
placement at full size before the partitions had placed abstracts. Stand-in
views took their place: a LEF and a slow and fast Liberty for each
partition, with the ports of the interface specification (section 6), sized
from the estimated cells at 0.16 um2 a cell, the macro footprints and the
starting utilizations (lane 195.75 x 195.75 um, rebin 135.7 x 391.5 um), and
with port arcs of a registered boundary and no clock latency. The top RTL was
the working copy of that time. Timing is at the slow corner with ideal
clocks and estimated wires.

The first placement missed the clock by 1.5 ns.

::

  Startpoint: scan_en (input port clocked by reg_clk)
  Endpoint: u_output.g_sample[4].sample[15]$_SDFF_PP0_ (clocked by clk)
                       1600.0 1605.2 v input external delay
                              2148.7   data arrival time
                        666.7  666.7   max_delay
                              -1522.8   slack (VIOLATED)

scan_en had an input delay against both clocks, so its reg_clk delay of
1,600 ps started paths into core flops, and the register-port crossing bound
of one core cycle, which is written between the two clocks, applied to them.
scan_en now has a delay against clk alone, and its paths to the register
side stay within that bound. The next placement still missed by 367 ps on a
path from the core reset synchronizer to ``out_valid``, and scan_en's tree
across the die was the next limit after that. scan_en and the scan ports of
chains 0 to 21 change or are sampled only at the shift rate, so their paths
now get 15 core cycles for setup, with hold at the launch edge, each line
with its reason in the constraints.

==================  ==============  ==============
Figure              First           Second
==================  ==============  ==============
Setup WNS           -1,522.8 ps     -366.5 ps
Setup TNS           -4,092,637 ps   -366.5 ps
Hold WNS            +1.3 ps         +0.6 ps
Top cells           9,384           9,258
Top cell area       1,771 um2       1,592 um2
==================  ==============  ==============

The run also settled the flow's mechanics. The grid generator is run by the
flow itself, and a second call in the grid script took 48 GB before it was
stopped, so the script only defines the grid. Its M7 straps need a pitch of
at least twice the strap and spacing, so the VSS to VDD distance is 67 M7
tracks (4.288 um) of the 8.64 um pitch. The macro placer's default halo of
10 um would have closed the 12 um channels, so the halo is the plan's
1.08 um.

Not checked in this run: anything that depends on the real partitions'
ports, pins and arcs.
