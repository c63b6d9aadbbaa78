=========================================================================================
Run 54: make signoff from a clean checkout on the new rebin route, under the release bars
=========================================================================================

Run 52 changed the rebin's global route, the routed repair's clock retap
and the top's clock balancing, so the release's one ``make signoff`` was
run again. Commit 808e5d5, whose layout sources are those of 06b893a (the
two commits after it change the sign-off record, run records, pictures and
documents), was cloned into an empty folder with an empty build folder and
an empty home, and

::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7

was run there. A first start of the same run was cut off when its machine
was shut down, before the top's sign-off ended; nothing of it was kept, and
this run began again from an empty build folder. It built every level from
the RTL to its GDS, the ECO revision and the hand-off views of both
revisions, signed off filter_lane and rebin side by side, then the base
revision's top and the ECO revision, and ran the project's own checks. It
took 151 minutes of wall time and ended with status 2, because the ECO
revision fails the release bars.

The rebuilt layouts repeat those of run 52: the routed repair summaries
give the same figures (rebin setup +5.7 ps and hold +5.7 ps in the flow,
the top +22.4 ps and +5.1 ps, the ECO revision -32.4 ps), and the sign-off
figures equal those that the record runs of run 52's layouts wrote.

Sign-off, each with ``--release``:

==================  ==============================  ==========  ==========  =======
Configuration       Verdict                         Setup, SS   Hold, FF    IR drop
==================  ==============================  ==========  ==========  =======
filter_lane         SIGNOFF PASS (28 checks)        +17.4 ps    +9.6 ps     1.47%
rebin               SIGNOFF PASS (28 checks)        +5.2 ps     +5.5 ps     1.06%
row_filter, base    SIGNOFF PASS (29 checks)        +18.9 ps    +3.2 ps     0.65%
row_filter, ECO     SIGNOFF FAIL, failed: slack,    -33.0 ps    +10.4 ps    0.65%
                    record
==================  ==============================  ==========  ==========  =======

The last line of each sign-off log, and the ECO revision's failing items:

::

  SIGNOFF PASS filter_lane: 28 passed; not applicable: lock, frozen, antenna,
    levels, goals, faults
  SIGNOFF PASS rebin: 28 passed; not applicable: lock, frozen, antenna,
    levels, goals, faults
  SIGNOFF PASS row_filter: 29 passed; not applicable: lock, frozen, antenna,
    levels, faults
  SIGNOFF FAIL row_filter_eco (not signed off): 28 passed; failed: slack,
    record; not applicable: lock, antenna, levels, faults
  FAIL  slack  35 of 36 items passed
          fail setup/func/SS: -0.033037 ns (at least 0), out_ready to
          u_output_fifo.u_read_gate.u_icg/ENA; 11 of 10890 endpoints miss,
          by 0.2545 ns in all
  FAIL  record 20 of 21 items passed
          fail eco_cells_changed: 14, recorded as 81 (within 1.62)

The ECO revision fails on its one listed item, ``out_ready`` into the 11
output clock gate enables at 65% (cause in run 50 and in the signoff
pending list), and on one record item: the sign-off record still held run
49's 81 changed cells, since the record runs of run 52 did not run the goals
check that gives that figure. The ECO on this base changes 14 cells (1
added, 4 resized, 9 moved; 19 hold buffers of the base removed), against
the bound of 1,500. After this run the record was written again from this
run's layouts with ``signoff run signoff/row_filter_eco.toml --record
--only frozen,goals``, which changes that one row of runs/signoff.csv to 14.
Every other check of the ECO revision passes: frozen logic, clock tree,
outline, pins and pin order, DRC on the sampled windows, LVS, IR drop,
mutants.

DRC ran on 72 of the lane's 360 windows, 108 of the rebin's 540 and 570 of
the top's 2,850 in both revisions, and found no marker of a judged rule.
Mutants: lane 28 of 30 and 15 of 20 in control logic, rebin 29 of 30 and 20
of 20, top 26 of 30 and 18 of 20 (the survivors are those of run 53).

Figures of the top's tree at sign-off: port skew 28.0 ps, clock skew 42.6
ps, mean clock latency 534.6 ps at SS.

The project's own checks in the same run:

::

  SCAN PASS 3 of 3 levels (lane 4, rebin 4, top 23 chains)
  RESET PASS four-state: 44 control signals known for 600 cycles; random
    starts: 8 of 8 settle as the four-state run
  SLVT PASS block 10.6% (31477 of 297891), filter_lane 8.9%, rebin 17.1%,
    row_filter 10.8%; limit 28%
  cells: PASS at every level; ECO revision 1 added, 4 resized, 9 moved, 14
    in all against 1500; 19 removed; 0 of the clock tree, registers and
    partitions
  flat clock: PASS, skew 75.3 ps (limit 120), insertion 584.5 ps (limit 650)
  flat timing: PASS, setup +6.1 ps (func, SS), hold +4.4 ps (func, FF)
  equivalence: every level's final netlist and the ECO revision's proved
    equal to the RTL
  output pins: PASS, 194 pins on M5 of the north edge from x = 703.968 to
    741.048 um

The flat setup figure is the rebin's inverse interpolation path (+6.1 ps),
the flat hold figure ``out_ready`` into the output valid gate at FF (+4.4
ps, as at the top alone). The block holds 297,891 placed cells.

The top's own global route was read in this run's log: its first route
ends with 101 tracks over the router's reserve on 98 gcell edges, 3 of them
short of free tracks, and after the repairs one edge stays short, all at
the west mouth of the gap between the two east lanes (x 452.0 to 454.9 um,
y 185.3 to 197.8 um). The nets there are the output stage's bus from its
registers in the channel east of the rebin (y 141 to 242 um) to the output
FIFO at the north-east corner: of the cell pins on the congested nets
(read from the final netlist), 584 are on the output stage's registers and
clock gates, 439 on the FIFO's registers and 225 on the output register's
cells. All 192 bits turn from the channel into the 11.8 um gap there.
Its detailed route ends clean. No fix was tried in this session; the item
stays open.

A run of ``.ci/run`` in another clean clone of the same commit passed in
1,103 s beside this run.
