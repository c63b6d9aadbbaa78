=====================================
Run 17: row_filter, early sign-off
=====================================

The sign-off configuration of the top now names both modes with their
constraints, the partitions as hardened blocks with a LEF and a slow, typical
and fast view each, the inserted scan ports with ``scan_en`` held at 0, and
the top grid's feed points from the floorplan. The placed DEF of run 16 was
checked with ``signoff run --early``, with the partition views taken from the
snapshot that the placement used.

The first two attempts stopped before any constraint was read.

::

  ERROR sdc          0 of 1 items passed, 0 s
          error run: corner TT: there is no file build/row_filter/views/filter_lane/filter_lane_typical.lib
  ERROR sdc          0 of 1 items passed, 0 s
          error run: a macro's lib has no entry for TT, typical or typical

Sign-off reads every corner of the kit, the typical one included, so a
hardened block needs a typical view even in an early run. The placed partitions have a slow and a fast view only. A typical
view of each was written for the snapshot in the same way as the other two
(the placed database, the partition's constraints without the driving
cells, estimated wires, no source latency), as a stand-in until the routed
partitions bring their own. A slow view named as the typical one is no
stand-in, because sign-off then takes the block for one with a typical view
only and asks for a 10% derate on it.

The run then passed every check that an early run makes.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 30 s
  PASS  constrained  19 of 19 items passed, 107 s
  PASS  exceptions   3 of 3 items passed, 107 s
          note: not proved here, and so in need of the project's proof or assertion: the multicycle
          paths, or false paths inside one clock, at constraints/row_filter.sdc:103, :105, :97, :99
  PASS  sdc          21 of 21 items passed, 108 s
  figures: timed_endpoints=19169 exceptions=13 excepted_endpoints=6824 max_delays_ns=10.667 multicycles=29
  SIGNOFF PARTIAL row_filter (not signed off)

The note names the 15-cycle multicycle paths of ``scan_en`` and the scan
ports in the functional constraints. They rest on the scan protocol (these
ports change only while both clocks run at the 10 ns shift rate), which the
shift mode times at that rate. No bench or assertion checks them yet.

The configuration's check of design.json also asked for the partitions in
its list of macros, which now holds them.

=====================  ===============  ===============
Check                  First attempts   Final
=====================  ===============  ===============
lock                   PASS             PASS
placement (taps)       PASS             PASS
constrained            ERROR            PASS, 19 items
exceptions             ERROR            PASS, 3 items
sdc                    ERROR            PASS, 21 items
=====================  ===============  ===============

Not checked: everything that needs routing, extraction or the clock tree.
The partitions' typical views are stand-ins, so the run must be repeated on
the routed views.
