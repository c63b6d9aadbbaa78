====================================================================
Run 59: scan_en's hold at the register-port flops, and release 1.5
====================================================================

The top's functional and shift constraints removed the hold check between
``clk`` and ``reg_clk`` with ``set_false_path -hold -from [get_clocks clk]
-to [get_clocks reg_clk]`` and the same from ``reg_clk`` to ``clk``. By SDC,
``-from`` a clock covers every path launched by that clock, the ports whose
delays are set against it included. ``scan_en`` is such a port, and it
reaches the 93 flops of chain 22 (the register port and its reset
synchronizer, clocked by ``reg_clk``). Its setup there has a bound of its
own from the port (one shift cycle), but its hold there was checked in no
mode: the functional mode removed it by the exception and the shift mode
holds ``scan_en`` at 1. This run narrows the exceptions, reads the check on
the layout, and signs both revisions off again. The RTL, the partitions,
the floorplan and the flow's scripts were not changed.

The change
==========

Commit 2c161e8:

- The four hold exceptions (both directions, functional and shift mode)
  start at ``[all_registers -clock clk]`` or ``[all_registers -clock
  reg_clk]`` in place of the clock, so that a port keeps its hold check.
  At the top, ``all_registers`` also returns the partition instances, so
  the crossings that the exceptions waive are the same as before.
- The 15-cycle setup and 14-cycle hold multicycle paths of ``scan_en`` and
  ``scan_in[21:0]`` end at ``[get_clocks clk]``. Without that, once the
  false path no longer covered it, the 14-cycle hold multicycle would also
  have applied to ``scan_en``'s paths to the ``reg_clk`` flops and moved
  their hold check to an edge far from the launch. Those paths keep their
  setup bound (``set_max_delay -ignore_clock_latency`` of 10 ns from the
  port) and get the default hold check, at the ``reg_clk`` edge that
  meets the ``clk`` edge from which the port's delay counts.
- The sign-off configurations of both tops say how the request fields are
  held after a register-port reset (until the next request starts) and
  under what limit the core has taken them by then (``clk`` period at most
  half the ``reg_clk`` period, the interface specification's limit,
  section 4.2).

The check before and after
==========================

The machine had been replaced, so every level was built again from commit
fa4e466. The sign-off command's slack check on the rebuilt top gave the
figures of run 58 (setup +34.1 ps, hold +11.4 ps), and the layout was then
timed in a scratch OpenROAD session with the sign-off run's netlist,
Liberty views and parasitics of each corner, once with the old constraints
and once with the new (``report_checks -path_delay min -from [get_ports
scan_en] -to [get_clocks reg_clk]``, and the same from every other port to
the other clock's registers, and from the clock registers across).

=====================================================  ==================  ==================================
Hold, ``scan_en`` to chain 22, functional mode         Old constraints     New constraints
=====================================================  ==================  ==================================
Base, FF: ``u_reg_reset.u_sync.stage1/SE``             no path checked     +502.3 ps
Base, TT                                               no path checked     +642.4 ps
Base, SS                                               no path checked     +886.3 ps
ECO revision, FF, TT, SS                               no path checked     +501.8, +642.1, +885.9 ps
=====================================================  ==================  ==================================

The worst path at FF: ``scan_en`` launched at the port budgets' reference
register of ``clk`` (259.8 ps of clock latency at FF) with a minimum input
delay of 0, through the port buffer and nine buffers of the ``scan_en``
tree to the scan-enable pin at 552.9 ps; the ``reg_clk`` flop's clock
arrives at 38.4 ps (two tree buffers), and with 10 ps of uncertainty and
2.2 ps of hold time the data is required after 50.6 ps. The next endpoints
are the request data flops of the register port (+532.3 ps and up). The
hold is met by far because ``scan_en``'s tree is long and ``reg_clk``'s is
short, so no hold repair was needed and the flow's repair, which reads the
same constraints, added nothing: the rebuilt top and ECO revision under the
new constraints have the same cells, wire length and slack as run 58.

With the new constraints, no other port reaches a register of the other
clock in either mode (no path from the ``clk`` ports other than
``scan_en`` to ``reg_clk``, none from the ``reg_clk`` ports to ``clk``), and
no path between registers of the two clocks gained a hold check; in the
shift mode, where ``scan_en`` is held at 1, no port reaches the other
clock's registers at all. The sign-off command's exceptions, constrained
and sdc checks passed on the new constraints; its record shows 6,638
excepted endpoints where run 58 had 6,917, and every other recorded figure
unchanged (commit 065f33d).

No ECO script or metal patch fell out of use: the layouts are those of run
58, and the ECO revision's stage, which the flow runs, is unchanged.

Release run
===========

Before the run, the sign-off record (runs/signoff.csv) was written again
for both tops on the rebuilt layouts under the new constraints (``signoff
run ... --record`` with ``--only size,placement,routing,power,slack,sdc,
constrained,exceptions,goals``, and ``frozen`` for the ECO revision; the
goals check reported the bench figures as not measured, since the bench was
left out). That is commit 065f33d.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7`` then ran in the
project's checkout, on the build folder that this session had filled from
empty (the machine had been replaced), with commit 065f33d's sources; the
document changes of commit 6e0de5b were in the tree, and the sign-off
command reads none of them. It gave SIGNOFF PASS for every level under the
release bars:

::

  SIGNOFF PASS filter_lane: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF PASS rebin: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF PASS row_filter: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS row_filter_eco: 31 passed; not applicable: antenna, levels, faults

The lock check, not applicable in run 58's clean clone, ran here and
passed. The steps that ``make signoff`` runs after the sign-off runs passed:
scan shift of every chain (23 at the top, lengths 93 to 2,394), four-state
reset, SLVT share 10.6% (31,750 of 298,494 cells), the cell list, flat
clock (skew 66.2 ps, insertion 466.0 ps), flat timing of the base revision
(setup +6.1 ps, hold +10.0 ps; the top alone +31.5 ps and +10.0 ps), the
ECO revision's output pins, and the equivalence of every level and of the
ECO revision's netlist with the RTL.

CI (``.ci/run``) on a clean clone of commit 6e0de5b with an empty home
failed at its flat timing step: the check reads each level's constraints
in an interpreter that knows only the listed queries, and stopped on the
top's new exceptions (``invalid command name "all_registers"``). Commit
1cad75f teaches that reading ``all_registers`` for the top; the check was
seen to fail on a copy of the constraints with an option that it does not
take (``-data_pins``) and to pass on the real ones. The release run's flat
timing step, which came after that commit, read the constraints with it.
CI then passed on a clean clone of 1cad75f in 1,385 s, with the ECO
revision's flat timing at setup +0.8 ps at SS (``out_data[188]``) and hold
+10.8 ps at FF, as in run 58, and again on a clean clone of the documents'
commit 8540489 in 1,155 s.

Sign-off figures (release bars), all equal to run 58's:

=====================  ===============  ===============  ===========  ==========
Level                  Setup, hold      Mutants (all,    IR drop      DRC
                                        control)
=====================  ===============  ===============  ===========  ==========
filter_lane            +17.4, +9.6      28/30, 15/20     1.47%        pass
rebin                  +5.2, +5.5       29/30, 20/20     1.06%        pass
row_filter             +34.1, +11.4     26/30, 18/20     0.95%        0 (570
                                                                      windows)
row_filter_eco         +3.3, +7.3       26/30, 18/20     0.95%        0 (570
                                                                      windows)
=====================  ===============  ===============  ===========  ==========

The base revision's port skew is 24.9 ps and its mean register clock
latency at SS 416.2 ps; the ECO revision changed 215 cells, as in run 58.

What stays open
===============

Unchanged from run 58: the one gcell edge over the router's reserve at the
rebin's clock pin, the thin margins of the ECO revision's ready path and
flat output timing and of the rebin, the clock tree's sensitivity to its
settings and placement, and the mutant survivors.
