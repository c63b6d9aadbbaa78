=======================================
Run 11: floorplan and scan target check
=======================================

The CI check of the placed levels (``scripts/check_floorplan.py``) was run on
the placed lane, rebin and top of run 10.

::

  filter_lane: PASS  starting utilization 62.0%, 19 macros, 4 chains (1912/1913/1912/1913 flops in 0, 1, 2, 3)
  rebin: PASS  starting utilization 58.7%, 25 macros, 4 chains (2393/2393/2393/2394 flops in 0, 1, 2, 3)
  row_filter: PASS  starting utilization 67.6%, 5 macros, 23 chains (1467/1466/93 flops in 20, 21, 22), channels 11.982 um at most

The rebin sits under its 60% because its height is the lane stack's and its
width then follows from its area, so the check allows up to 5 points under
the target and half a point over it. Starting utilization counts each scan
flop at the area of its plain twin, as the outline was sized.

To show that it fails, the top was broken in memory before the checks
(``--inject``). Each fault failed the run with exit status 1.

===========  ==========================================================
Fault        Failures reported
===========  ==========================================================
channel      channel u_rebin-u_lane3 is 14.982 um wide, cells in the
             keep-out of u_lane3, lanes meet the M7 straps at two places
pin          pin out_ready is not on the east edge
chain        chain 20 reaches None, not scan_out[20], 734 scan flops on
             no chain
orientation  u_lane2 is placed R180, not R0 or MY
layer        MAX_ROUTING_LAYER is M8, not M7
===========  ==========================================================

The ECO revision's pin plan passed with ``--output-edge north``.

The first versions of the chain trace stopped at clock inverters that repair
had put on scan links (CKINVDCx20), and at functional buffers on a flop's
output, so the trace now follows buffers and inverters of any name and
takes a scan input or scan output before any other load at each depth.
