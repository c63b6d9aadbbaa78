=======================================
Run 37: clean build of every level, CI
=======================================

The continuous integration script was run on a clean clone of commit
4592dba, with the fix of commit 1f4e037 for the moved clock report, and an
empty home folder. Each level was built from its RTL at the thread count
that its make rules pin (6 for the lane, 4 for the rebin and the top). The
first attempt stopped because the top's rules still named the clock report
at its old place; the rerun in the same clone kept the partitions, whose
stamps were unchanged, and rebuilt the top.

The partitions came out exactly as in their recorded runs (26 and 27), and
the top as in run 35.

::

  filter_lane: routed setup WNS 8.5 ps (slow), hold WNS 10.6 ps (fast), 0 router violations
  rebin: routed setup WNS -0.4 ps (slow), hold WNS 8.8 ps (fast), 0 router violations
  row_filter: routed setup WNS -46.2 ps (slow), hold WNS -18.7 ps (fast), 0 router violations

The top's setup figure is that of the output stream at the ECO revision's
65%, at which the flow times it; at the base revision's 55% every path
meets with 3.5 ps to spare (run 35). The flat clock check of this build
passes.

::

  skew_ps           72.5  limit 120.0
  insertion_ps     599.9  limit 650.0
  flat clock: PASS

The early sign-off of each placed level, the floorplan and scan target
check, the equivalence of each level, the scan shift of all 31 chains, the
four-state reset check and the SLVT share (11.2% of 293,737 cells) passed.
Lock, design, bench and mutants passed at both partitions. The top's run of
them in this clone met a run of the first attempt still using its folder
and could not start; that run is judged on its own below.

The flow took 1,249 s for the partitions in an earlier clean clone and
257 s for the top here.
