===============================
Run 41: flat timing, all levels
===============================

``make row_filter-flat-timing`` (``scripts/flat_timing.tcl``) links the
top's routed netlist with each partition's final netlist, reads the top's
SPEF and each partition copy's SPEF by its instance path, and times the
whole block with the base revision's constraints at 55%. Each mode and
corner has a session of its own, since several corners in one session mix
their clock latencies, and a last session writes the report. It was run on
the layouts of runs 39 and 40 (294,553 cells), with no loaded driver left
without parasitics in any session.

=====  ======  ==============  =============
Mode   Corner  Setup WNS       Hold WNS
=====  ======  ==============  =============
func   slow    +4.6 ps         +14.5 ps
func   fast    +96.9 ps        +2.0 ps
shift  slow    +5081.6 ps      +14.5 ps
shift  fast    +5554.8 ps      +2.0 ps
=====  ======  ==============  =============

The worst setup path is the ingest input ``in_data[85]`` into the input
register (+4.6 ps), against +5.3 ps for the same path on the partition
views alone. Register-to-register hold agrees with the top's sign-off on
its views within 0.3 ps.

The port paths differ more. Flat, the mean clock arrival that the port
budgets count from is taken over every register of the block, and the
reference register falls inside a lane, which shares little of the tree
with the top's output registers. The hold of ``out_valid`` at the fast
corner then reads 2.0 ps flat against 48.0 ps at the top's sign-off, whose
reference is a top register. The flat figure is the more pessimistic of the
two, and both meet.

The script was seen to fail on bad inputs: a rebin SPEF cut after an
``*END`` line (22,372 loaded drivers without parasitics), a SPEF cut in the
middle of a net (the reader's error), a missing netlist, and a summary
given an unparsable figure, a missing session or a 65% session. Each ended
with a non-zero exit. The partitions' own multicycle paths on ``scan_en``
are not applied flat, since only the top's constraints are read; no path
there came near failing.

The project's other checks were run on the same layouts with ``make checks
row_filter-flat-clock equiv``, and all passed.

::

  SCAN PASS 3 of 3 levels (31 chains)
  RESET PASS four-state: 44 control signals known for 600 cycles; random starts: 8 of 8 settle as the four-state run
  SLVT PASS block 11.4% (33498 of 294452), filter_lane 10.9%, rebin 12.3%, row_filter 15.4%; limit 28%
  skew_ps           50.9  limit 120.0
  insertion_ps     572.5  limit 650.0
  flat clock: PASS
  equivalence: filter_lane, rebin and row_filter proved equal to the RTL
