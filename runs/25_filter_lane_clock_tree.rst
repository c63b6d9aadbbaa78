=====================================
Run 25: filter lane, clock tree
=====================================

The lane's clock tree was built from the placed database of run 04, with
the two open points of the trial tree (run 06) as targets: the registers
within 300 ps of the clock port at the slow corner, and the registers on
port paths within 30 ps of the mean arrival. The trial had left the 19
memories on a macro tree of their own and built the tree from RVT cells.

The memory clock pins are now taken off the clock net before the tree is
built and hung on the register tree afterwards. Joined straight to the
nearest leaf net, three memories shared one leaf and were clocked 200 ps
after the mean, which asked for 8,465 hold buffers. Each memory now gets a
buffer of its own (BUFx12f) beside its clock pin, fed by the input net of
the nearest leaf buffer, so that it is clocked as the registers of that
leaf are. The memories then sat 0 to 23 ps after the mean.

With the memories mended, the RVT tree still clocked the registers 321 to
373 ps after the port. The tree cells were then limited to LVT buffers. An
SLVT tree was faster still but gained nothing the budget needs and adds to
the SLVT share.

::

  slow   registers  7669  arrival min  253.8  mean  263.6  max  286.5  spread  32.7 ps   (LVT)
  slow   registers  7669  arrival min  222.5  mean  235.3  max  270.9  spread  48.5 ps   (SLVT)
  slow   port registers 359, largest offset from the mean 15.7 ps

The table gives the arrivals at the slow corner on estimated wires, from the
port, with the driver model of the clock port included. The RVT and LVT
trees both have the memories on buffers of their own.

==========================  ==============  ==============  ==============
Figure                      Run 06          RVT tree        LVT tree
==========================  ==============  ==============  ==============
Register arrival            287 to 363 ps   321 to 373 ps   254 to 287 ps
Port registers off mean     57 ps           15 ps           16 ps
Memories off mean           own macro tree  11 to 41 ps     0 to 23 ps
Setup WNS after repair      -3.9 ps         not repaired    +12.0 ps
Hold WNS after repair       +15.0 ps        not repaired    +14.9 ps
Hold buffers                2,521           not repaired    4,058
==========================  ==============  ==============  ==============

The constraints are read again after the tree, so that the port budgets
count from the mean arrival, and setup and hold are repaired at both
corners with the memories' view in each. Most hold buffers sit at the
memory inputs, which need 55 ps of hold with the derate. The clock slew at
the register pins was at most 30 ps at the typical corner. After the
placement of run 26 the same step gave arrivals of 271 to 298 ps, port
registers within 19 ps and 3,232 hold buffers.
