=====================================================
Run 40: row_filter, routed repair at the base budgets
=====================================================

Runs 35 and 38 left the routed top with hold misses at the fast corner on
``out_ready`` into the enables of the eleven output clock gates (-18.7 ps).
The flow times the output stream at the ECO revision's 65% from placement
to detailed routing, and at 65% the same paths have no setup slack, so the
hold repair of those stages did not add delay on them. Run 36 had moved the
whole flow to 55% and lost the output data's margin.

Run 40 keeps the stages up to detailed routing at 65% and adds a routed
repair stage (``5_eco``, the partitions' ``flow/common/eco.tcl``) timed at
the base revision's 55%, with 5 ps of setup and hold in hand. It inserted
173 hold buffers in its first round and 2 in its second, and buffered the
``scan_out[22]`` port again at its pin.

Two reporting faults were found on the way. The stage reports and the
output budget report read the constraints before the parasitics, so the
mean clock arrival that the port budgets count from was taken on unloaded
wires and named another reference register. After the repair that read
-5.7 ps on an ingest input where the sign-off command read +13.2 ps. Both
scripts now read the constraints once the wires are extracted. The top's
stage reports are also made at 55% now, as sign-off times the base
revision.

The table gives the flow's figures at the slow corner for setup and the
fast corner for hold, with both corners loaded, and the sign-off slack
(``signoff run --only slack``) of the final layout.

=====================================  ===============  ===============
Figure                                 5_route          5_eco
=====================================  ===============  ===============
Setup WNS at 55%, flow                 +8.9 ps          +8.1 ps
Hold WNS at FF, flow                   -5.9 ps          +5.0 ps
out_data at 55%                        +95.8 ps         +89.4 ps
out_ready at 55%                       +59.4 ps         +14.8 ps
out_data at 65%                        +29.2 ps         +22.7 ps
out_ready at 65%                       -7.3 ps          -51.8 ps
Setup, sign-off                                         +13.2 ps
Hold, sign-off                                          +4.7 ps
=====================================  ===============  ===============

The base revision now meets setup and hold at the top. The ready port's
margin at 65% is gone: the hold delay that the fast corner needs on each
gate enable costs about 2.5 times as much at the slow corner.

Why 65% cannot be met on the ready gates with this tree
=======================================================

The window of each gate enable at 65% was worked out from the routed
paths. The gates' clock pins sit one gate delay ahead of the registers
that they drive, and those registers sit at the mean arrival. Against the
reference register of the port budget, the gate's clock pin is 48 ps early
at the slow corner (nominal, before the 5% derate) and 16 ps late at the
fast corner, because the gates' branch has fewer and more heavily loaded
buffers than the reference register's, and scales less between the corners.
The derates then take a further 5% of both clock paths at each corner
(about 50 ps at the slow corner and 32 ps at the fast one), since no common
path is credited between a port's reference register and the gate. In
run 38 the count gate had 10.1 ps of setup at 65% and -18.7 ps of hold,
and any delay that mends the hold takes about 1.7 to 2.5 times as much from
the setup, so no delay on the enable meets both. A gate clocked at the
mean at both corners would leave about 50 ps of window, so the fix lies in
the clock branch of the output gates, which the ECO revision may not
change. It stays open in signoff/pending as ``eco_ready_budget``.
