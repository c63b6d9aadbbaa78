=================================================
Run 09: row_filter, placement on placed abstracts
=================================================

The top level was placed on the first placed abstracts of the partitions
(filter_lane 192.132 x 172.8 um, rebin 141.966 x 358.02 um, a slow and a fast
view each, with ideal clocks inside) and the top RTL of the same time. The
outline follows from these views by query: the rebin over its strip of at
least 11 um sets the height.

====================  ==========================================
Item                  Value
====================  ==========================================
Die                   743.040 x 371.520 um (2:1), core inset 1.08 um
u_lane0, u_lane1      (96.384, 197.568), (96.384, 12.864), R0
u_rebin               (300.480, 12.288), R0
u_lane2, u_lane3      (454.428, 197.568), (454.428, 12.864), MY
Channels              11.904 (lanes), 11.964 and 11.982 um (rebin)
End regions, strip    95.3 and 95.4 um wide, strip 11.2 um high
M7 straps             0.544 um every 8.64 um a net, lanes meet VDD at 7.248 um
Feed pitch            40 um (M7 drop 7.82 mV against 8.4 mV)
Top cells             9,224 cells, 1,653 um2, SLVT 8.1%
Utilization           68% of the core, partitions included
====================  ==========================================

The first placement on these views failed on four groups of paths.

::

  register                     end                  start                          slack
  out_valid                    out_valid            u_core_reset.u_sync.stage2     -374.0
  in_ready                     in_ready             u_core_reset.u_sync.stage2      -23.6
  u_core_reset.reset_n         reset_n[5]/D         u_core_reset.u_sync.stage2      -20.3
  u_output.g_sample[2].sample  sample[16]/D         u_output_fifo.read_pointer[2]    -8.5

The FIFO's read multiplexer ran from entries spread down the east region to
the output register at the corner. The FIFO entries now stand in a band
30 um wide along the east edge, directly under the corner square that holds
the output register, its clock gates, the ready fan-out and the FIFO's read
side. The write side is a plain register transfer from the channel. Both
regions are made by query of the instance names.

Sized at 55%, the output register met that budget but not 65%: a path from
the register to ``out_data[2]`` ran through an INVx1 and a weak output
buffer and missed 65% by 35 ps. Synthesis and layout now aim the output
stream at the ECO revision's 65% (OUTPUT_SHARE in the make rules), while the
constraints and sign-off time it at 55%, and the output budget report gives
both.

The rest is one net. ``u_core_reset.u_sync.stage2`` (synced_n) gates
``in_ready`` at the west edge and ``out_valid`` at the north-east corner
combinationally, and feeds the eight regional reset copies, so its register
is about 700 um from one of the two ports wherever it stands. Placement can't
mend that. The RTL can: each port gated by the registered copy of its own
region (core_reset_n[5] west, [6] east), placed beside the port, closes the
port in the same cycle in which the logic behind it enters reset.

==================  ==============  ==============  ==============
Figure              First           FIFO band       65% aim
==================  ==============  ==============  ==============
Setup WNS at 55%    -374.0 ps       -216.6 ps       -124.1 ps
Setup TNS at 55%    -513.9 ps       -314.5 ps       -209.0 ps
out_* at 55%        -374.0 ps       -97.9 ps        -28.6 ps
out_* at 65%        -440.7 ps       -164.6 ps       -95.3 ps
out_ready at 65%    +45.7 ps        +49.9 ps        +32.8 ps
Hold WNS            +0.4 ps         +1.9 ps         +1.3 ps
Route overflow                                      7 tracks
==================  ==============  ==============  ==============

In the last column ``out_valid`` is the only failing output at both budgets,
and ``in_ready`` sets the WNS. Placement moves these two by up to 120 ps from
run to run, since the synchronizer lands between the ports. The ready paths
meet 65% with 33 ps to spare. With the ECO revision's pins on the north edge
(OUTPUT_PINS_EDGE=north) the same netlist gave -105.6 ps on ``out_valid`` at
65%, +60.0 ps on the ready paths and every ``out_data`` met.

An early sign-off of the placed DEF, with a trial configuration that names
both modes and the partitions' views, passed lock, placement (taps),
constrained and exceptions, after ``reg_rst_n`` was moved to the register
port's 50%, which the limits give every ``reg_*`` port. Its sdc check
failed only on the derate of the partitions, because the trial named the
slow view as the typical one; the partition views have no typical corner
yet. The multicycle paths of the scan ports are noted as needing the
project's own proof.

Not checked: the clock tree, routing, flat timing and the timing of the real
views with clock latency inside the partitions.
