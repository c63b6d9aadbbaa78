===============================
Run 42: sign-off of every level
===============================

Every level was signed off in both modes on the layouts of runs 39 and 40
(commit b043efa), each whole run with ``--record``. The
partitions' feed points were written from the top's floorplan first; a run
that started before them failed only ``rebuilt``, and the rebin's first run
also failed on its pending row, which its new layout had made stale, and on
its recorded wire length.

::

  SIGNOFF PASS filter_lane: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
  SIGNOFF PASS rebin: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
  SIGNOFF FAIL row_filter (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, levels, faults, record

The table gives the main figures of each level. Hold is the worst of both
modes at the fast corner.

=====================================  ==============  ==============  ==============
Figure                                 filter_lane     rebin           row_filter
=====================================  ==============  ==============  ==============
Setup slack, func, slow                +4.7 ps         +7.4 ps         +13.2 ps
Hold slack, fast                       +9.9 ps         +2.0 ps         +4.7 ps
Setup slack, shift, slow               +3,738 ps       +3,741 ps       +5,098 ps
Clock latency at the registers, slow   261 ps          290 ps          521 ps
Clock skew                             22.5 ps         40.6 ps         44.4 ps
Port registers off the mean            13.9 ps         22.1 ps         22.9 ps
Static IR drop (share 1.5%)            1.41%           1.04%           0.59%
Power, workload                        168.9 mW        221.4 mW        4.6 mW
Lines and branches covered             98.6%, 97.1%    100%, 100%      99.5%, 98.4%
Mutants caught, all and control        28, 15          29, 20          26, 17
Placed cells                           56,376          56,189          12,759
Router violations, DRC markers         0, 0            0, 0            0, 8
=====================================  ==============  ==============  ==============

The lane's figures equal those of run 28, whose layout the current flow
rebuilds exactly. The rebin's hold at the fast corner is the narrowest
figure of the partitions; the flat timing of run 41 reads no hold path
inside the rebin below that of the top's ``out_valid`` (2.0 ps).

The top's figures are its own: the partitions enter it through their
timing views and abstracts, and its power counts the top's cells alone.
Its first whole run also failed ``crossings``, because its configuration
listed none of the register port's crossings. The request and status flags
through their sync_cells, the held request fields and read data, and both
asynchronous resets are now listed with their schemes, and the second run
passed that check (6 of 6).

The top fails DRC on one rule, with 8 markers in the 570 windows that the
deck sampled out of 2,850.

::

  fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (472.20, 53.57) in row_filter,
       (472.18, 53.57) in row_filter, (270.74, 15.17) in row_filter and 5 more; stock blocks have none

Every marker lies inside a lane, at the lane's own x = 174.356 um, the
pin edge of the R0 bank macro at the east end of each bank row. A routed
M4 signal wire ends at one pin, and 27 nm beyond its end lies the M4
enclosure of a V4 via that joins an M5 supply strap to the macro's M4
supply stripe. The core grid's M5 straps run over the macros at a pitch of
5.4 um, and at that macro a VDD and VSS pair stands right over the pin
edge. In the lane's GDS:

::

  M4 signal wire    (167.136, 2.304) to (174.356, 2.328)
  M5 VDD strap      (174.312, 1.488) to (174.432, 171.696)
  VIA45 M4          (174.383, 2.292) to (174.429, 2.316)

The router reported no violation on the lane, and the windows that the
lane's own sign-off sampled did not meet these places, so the lane passed.
The fault is in the lane's layout and is open as
``row_filter:drc:rule/M4.S.2``. Run 43 tried a strap offset clear of
every memory pin edge.
