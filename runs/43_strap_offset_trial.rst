================================================
Run 43: partition M5 straps clear of memory pins
================================================

Run 42 traced the top's DRC markers to the partitions' M5 supply straps,
which the core grid lays at a fixed offset of 0.3 um and a pitch of 5.4 um
over the memories. Where a strap pair stands over a memory's pin edge, its
V4 vias onto the memory's M4 supply stripes land beside the signal pins.
A floorplan check was written that finds every memory whose pin edge has
an M5 supply strap within 0.15 um. On the layouts of run 42 it fails both
partitions.

::

  filter_lane: FAIL  ... u_banks.g_set\[0\].g_bank\[7\].u_bank.u_macro at 174.332 um (and 4 more)
  rebin: FAIL  ... 12 memories in all have a strap over their pin edge

The trial chose the strap offset in the grid script as the first one, from
0.3 um in steps of the M5 track pitch, at which the strap pair keeps 0.15 um
from every memory pin edge modulo the pitch: 0.732 um in the lane and
0.780 um in the rebin. The check then passed at both partitions.

The new straps moved the rebin's routing enough that its routed repair no
longer closed. The buffers that the repair stage puts back on bare ports
after the repair cost 16 configuration inputs about 28 ps, and the round
after them was undone for too little gain. Putting the port buffers back
ahead of the repair instead made both of its rounds worse after routing
(setup -136 ps, 197 hold buffers) and left the first state. The table gives
the run 39 layout and both orders on the new straps.

==============================  ==========  =================  =================
Figure, flow after the repair   Run 39      Buffers after      Buffers before
                                            the repair         the repair
==============================  ==========  =================  =================
filter_lane setup, slow         +8.5 ps     +8.5 ps            +8.5 ps
filter_lane hold, fast          +10.6 ps    +8.3 ps            +2.0 ps
rebin setup, slow               +6.6 ps     -22.4 ps           -2.9 ps
rebin hold, fast                +3.8 ps     +7.4 ps            +2.9 ps
==============================  ==========  =================  =================

The top, built on the last of these, met setup by 7.7 ps and hold by 2.7 ps
in the flow. None of these layouts was signed off. The change was not kept,
and the DRC fault stays open; the rebin's routed repair has to close on the
new straps before the levels are signed off again.
