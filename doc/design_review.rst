=====================================
Silves-RF Row Filter: Design Review
=====================================

1. Review
=========

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step (area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the
design's own hazards), recomputed its budgets, and reported only faults that
they could show with a failing case. The plan was then fixed. A second review
of the fixed plan, made the same way, found the cases S1 to S4. No target was
relaxed.

A finding is closed when the bench phase, run or sign-off check that covers
it passes on the design. A finding that passes at some levels and has not yet
been checked at the others is open at those levels, and one that was checked
and missed is open with its figure.

2. Findings
===========

The table lists every finding with its failing case, its fix, what covers it
and its status. The top bench has one run in five phases (registers, spread
limit, workload, reload and core reset), named as in the plan, section 12.1.
The lane bench has the runs pairs and resets, the rebin bench the runs views
and resets. Every bench passes the sign-off command's lock, design and bench
checks at its level, and both partitions pass their whole sign-off
(SIGNOFF PASS, run 48), as does the base revision's top; all three did so
again under the release bars from a clean checkout (runs 51 and 54), where
the ECO revision failed on its listed ready path. Runs are named by their record in
runs/.

+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| ID  | Failing case                             | Severity | Fix                                  | Covered by                 | Status         |
+=====+==========================================+==========+======================================+============================+================+
| R1  | A table with offsets from 0 to 6 rows    | high     | The offset spread is limited to 5    | top bench, spread limit    | passes         |
|     | makes each row need eight filtered       |          | and checked as the table loads. A    |                            |                |
|     | lines. Seven stay held while the output  |          | table beyond the limit sets          |                            |                |
|     | waits for the next pair, which needs two |          | ``spread_error`` and stays invalid,  |                            |                |
|     | free macros, so the view stops and the   |          | so no view starts on it.             |                            |                |
|     | ingest backs up.                         |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R2  | With an offset of +0.5, row 0 needs line | high     | Row and line indexes are clamped to  | top bench, workload; rebin | passes         |
|     | -1 and line 255 needs row 256. A ring    |          | 0 to 255 within their own view, in   | bench, views               |                |
|     | buffer reads the neighbouring view       |          | the specification and in the model.  |                            |                |
|     | there, and the last view waits for a row |          |                                      |                            |                |
|     | 256 that never comes.                    |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R3  | A clock-gate enable that resets to 0     | high     | The ``clock_gate`` wrapper opens on  | top bench, core reset;     | passes         |
|     | keeps its gate shut, so the registers    |          | its enable or on its level's         | lane and rebin benches,    |                |
|     | behind it miss the synchronous reset. Up |          | synchronized reset, and the minimum  | resets; four-state reset   |                |
|     | to 7 stale lane writes reach the banks   |          | reset width covers the opening.      | check (run 47); lane gate- |                |
|     | with the first pair, and an output stage |          |                                      | level bench (run 28)       |                |
|     | stalled by ``out_ready`` keeps           |          |                                      |                            |                |
|     | ``out_valid`` high through the reset.    |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R4  | In the ECO revision 213 ps remain inside | high     | Output register and ready tree in    | output budget of the       | 55% met; 65%   |
|     | for ``out_ready``. The driver model, 150 |          | the north-east corner, ``out_ready`` | routed top (run 48);       | met (setup     |
|     | um of wire, two buffer levels and about  |          | and ``out_valid`` at the corner end  | branch timing (run 46);    | +3.3 ps, hold  |
|     | 400 multiplexer selects need 241 to 300  |          | of both pin orders, the port buffer  | ECO sign-off (run 49);     | +7.3 ps, run   |
|     | ps where the output stage was first      |          | as the root, about eight clock-gate  | enables without logic (run | 58)            |
|     | placed.                                  |          | enables in place of the selects,     | 50); top tree latency and  |                |
|     |                                          |          | SLVT allowed on the ready cone; the  | ECO sign-off timing (run   |                |
|     |                                          |          | top's clock tree of SLVT cells under | 57)                        |                |
|     |                                          |          | a 50 ps skew bound, which lowers the |                            |                |
|     |                                          |          | derate on its latency (run 57).      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R5  | ``rst_n`` falls and the synchronizer     | medium   | A domain is in reset while its       | top bench, registers,      | passes         |
|     | passes it two edges later, so            |          | synchronized reset is asserted.      | workload and core reset;   |                |
|     | ``in_ready`` still takes beats into      |          | ``in_ready``, ``out_valid`` and      | four-state reset check     |                |
|     | logic that is already in reset.          |          | ``reg_ack`` are gated with it after  | (run 47)                   |                |
|     | ``reg_ack`` can rise up to 12 ns into a  |          | their registers, and the             |                            |                |
|     | register-side reset.                     |          | specification states the outcome of  |                            |                |
|     |                                          |          | an access that meets a reset.        |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R6  | With ``scan_en`` held at 1 the timer     | medium   | The flow's constraints leave         | sign-off hold in shift     | passes         |
|     | passes no clock edge through an ASAP7    |          | ``scan_en`` free, and only the       | mode at FF (run 48, every  |                |
|     | clock gate, so the gated registers go    |          | sign-off constraints hold it by case | level)                     |                |
|     | untimed in shift mode and get no hold    |          | analysis.                            |                            |                |
|     | repair. A chain link with 40 ps of skew  |          |                                      |                            |                |
|     | then fails hold at FF.                   |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R7  | An output beat reads two offset words,   | medium   | The forward interpolator has         | top bench, workload        | passes         |
|     | so the output alone keeps the offset     |          | priority, so the output waits at     | (view_cycles 201,804) and  |                |
|     | table busy. With the output first, a     |          | most 256 cycles a dispatch. The      | spread limit               |                |
|     | dispatch could wait 512 cycles and a     |          | output rate and the fill and drain   |                            |                |
|     | view took 215,000 to 217,000 cycles.     |          | are restated.                        |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R8  | The kernel has 1,025 distinct bins, and  | medium   | Bins are 16 bits, four a word for    | top bench, workload        | passes         |
|     | a 256x64 macro holds only 512 of them at |          | bins 0 to 1,023, with bin 1,024 in a |                            |                |
|     | 24 bits.                                 |          | register. The kernel pass takes      |                            |                |
|     |                                          |          | mirror pairs on banks free of        |                            |                |
|     |                                          |          | conflicts.                           |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R9  | 150 mW over a 190 um lane is 4.2 W/mm2,  | medium   | Strap and feed pitches are derived   | sign-off IR drop (run 48:  | passes         |
|     | and a bank macro alone draws 4.3 W/mm2.  |          | from 4.3 W/mm2.                      | lane 1.47%, rebin 1.02%,   |                |
|     | Straps sized for 3 W/mm2 drop 2.1%       |          |                                      | top 0.59%)                 |                |
|     | against a share of 1.5%.                 |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R10 | Two clock trees of 300 ps with the 5%    | medium   | The top tree is planned at 240 ps    | flat clock check (run 58), | passes         |
|     | late derate and the 34 ps clock driver   |          | and each partition tree at 300 ps,   | skew 66.2 ps, insertion    |                |
|     | give 664 ps of insertion delay against   |          | about 601 ps in all.                 | 466.0 ps                   |                |
|     | 650 ps.                                  |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R11 | The top grid used M8 and M9, above the   | medium   | The top grid and its supply pins end | floorplan check of the     | passes         |
|     | top's layer limit of M7, and took them   |          | at M7. Sign-off feeds it at stated   | routing layer (run 11);    |                |
|     | from the chip over the whole block.      |          | points where the chip's M8 straps    | sign-off IR drop at the    |                |
|     |                                          |          | would cross.                         | top (run 48, 0.59%)        |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| S1  | A core reset leaves ``CTRL.hold`` at 0,  | high     | Every core reset clears the valid    | top bench, core reset      | passes         |
|     | so dispatch restarts on the SRAM         |          | bits of all three memories, and      |                            |                |
|     | contents. They may hold an offset table  |          | dispatch waits for a complete        |                            |                |
|     | that failed its check, and the kernel    |          | reload.                              |                            |                |
|     | keeps bins 0 to 1,023 while bin 1,024,   |          |                                      |                            |                |
|     | held in a register, is lost.             |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| S2  | No rule said when a table may be         | high     | Loads are taken only while the block | top bench, registers and   | passes         |
|     | reloaded, so a reload between views      |          | is drained, with ``CTRL.hold`` at a  | reload                     |                |
|     | could change the tables under a view     |          | view boundary. A dropped write sets  |                            |                |
|     | still in the block.                      |          | ``load_error``.                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| S3  | Neither level counted the drop along a   | medium   | Each partition's sign-off is fed     | sign-off IR drop fed at    | passes         |
|     | partition's M6 straps between the points |          | only at the M7 crossings, at the     | the M7 crossings (runs 28  |                |
|     | where the top's M7 straps cross them.    |          | actual M7 pitch and offset.          | and 34)                    |                |
|     | The partition was fed over every strap,  |          |                                      |                            |                |
|     | and the top saw only its own grid.       |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| S4  | No run took the block from one view into | medium   | The workload run goes on into a      | top bench, workload        | passes         |
|     | the next, so the view boundary, the      |          | second view without a gap, with      |                            |                |
|     | clamps at both edges and the release of  |          | other data and a nonzero offset      |                            |                |
|     | rows and lines across views went         |          | spread.                              |                            |                |
|     | untested.                                |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+

3. Findings after sign-off
==========================

The first whole sign-off of every level (run 42) and a reading of its
results as a receiving block owner would read them gave the cases below.
Each is listed with its fix and the run that covers it.

=====  ==========================================  ======================================  ==========
ID     Failing case                                Fix and run                             Status
=====  ==========================================  ======================================  ==========
F1     DRC at the top: 8 markers of M4.S.2 where   Each partition's M5 straps keep 0.15    passes
       an M5 supply strap over a bank macro's pin  um from every memory pin edge; the
       edge drops V4 vias beside signal wire ends  floorplan check holds them to it
       (run 42)                                    (runs 43, 45, 48)
F2     The rebin closed with single-digit          Rebin at 60% (351.540 um tall), port    passes
       margins, started at 58.9%, and a strap      buffers kept through every repair (run
       shift of half a micron cost it up to 29 ps  45); routing reserve by layer and a
       (run 43)                                    whole global route after repair, so
                                                   that detailed routing starts with no
                                                   overflow (run 52); SIGNOFF PASS at
                                                   +5.2 and +5.5 ps (run 54)
F3     The ECO revision's 65% on ``out_ready``     Branch timed with ten cell pairs (run   passes
       (finding R4)                                46); enables without logic timed,
                                                   about -11 ps (run 50); cause: the 5%
                                                   derate on the whole clock latency at
                                                   both ends, with no reconvergence
                                                   credit for a reference pin; the top's
                                                   tree of SLVT cells under a 50 ps skew
                                                   bound takes the mean register latency
                                                   at SS from 502 to 419 ps, and the ECO
                                                   revision's timing checks pass at +6.5
                                                   ps setup and +7.6 ps hold (run 57),
                                                   +3.3 ps and +7.3 ps with the output
                                                   chains in the corner (run 58)
F4     The four-state reset check passed with the  The check holds an ID read through the  passes
       register port's reset cut                   reset and checks the port during it;
                                                   it fails with the reset cut (run 47)
F5     Flat timing took a lane register as the     Flat sessions count from the top's      passes
       port reference and left out the             own reference and apply every level's
       partitions' constraints                     exceptions (run 48: +7.5 ps, +8.5 ps)
F6     The don't-use list named cells that the     The list applies in every stage and     passes
       netlists held                               the cell check holds the final
                                                   netlists to it (runs 45, 48)
F7     Mutant bars met with no margin; PAIRTIME    PAIRTIME against the lane period that   bars met
       checked against 512 only, VIEWS never       the bench measures and 6,700 cycles,
       above 2                                     VIEWS against the views seen, a
                                                   full-scale view (run 48); the top's
                                                   26 of 30 has no margin; every
                                                   survivor of the three levels was
                                                   simulated (runs 53 and 56), and none
                                                   changes a port in a way that the
                                                   specification defines
F8     The top's clock tree changes between        After the tree, clock gate groups and   passes
       builds: rebuilt on new rebin views, one     registers over 10 ps late or 15 ps
       gate's 24 registers came 46.3 ps late, and  early against the mean are sized or
       in another build a reset copy 38 ps early   delayed, and the routed repair keeps
       (run 52)                                    20 ps of setup (run 52); port skew
                                                   28.0 ps, setup +18.9 ps (run 54)
F9     The top's global route ended 101 tracks     Each pipeline stage's region beside     passes,
       over the router's reserve on 98 gcell       the rebin takes the logic that feeds    one track
       edges, 3 short of free tracks, at the       its registers alone, and the FIFO       left
       mouth of the channel between the east       band the read multiplexer; the first
       lanes: the output stage's 136 reset gates   route ends one track over on one edge
       and their buffers stood there, outside      (the rebin's clock pin among its
       the stage's region (runs 52, 54)            south-edge pins); layer reserves did
                                                   not reach it (run 55). Run 57's tree
                                                   left 3 tracks on 3 edges, two beside
                                                   the output corner, where the output
                                                   ports' buffers and inverters stood
                                                   outside its region; they join it from
                                                   the tree's repair on, and one track on
                                                   one edge is left (run 58)
=====  ==========================================  ======================================  ==========

4. Open points
==============

The points below remain after the runs so far.

- Finding R4 and case F3 are closed by run 57: the ECO revision's
  ``out_ready`` meets 65% once the top's clock tree, built of SLVT cells
  under a 50 ps skew bound, no longer pads every branch to the output
  FIFO's latency. Its margins are thin (setup +3.3 ps at SS, hold +7.3 ps
  at FF at sign-off in run 58, against +6.5 ps and +7.6 ps in run 57), and
  the tree builder's mean latency at the tree stage ranged from 438 to 623
  ps over the bounds tried, not in step with the bound, so a change of the
  top's netlist, floorplan or placement needs the ready window timed again.
  The five variants of the output corner's contents that run 58 tried
  moved the ECO stage's own figure for the ready path's setup at SS by
  -14.0 to +0.3 ps against run 57's.
- Case F9: the top's global route ends one track over the router's reserve
  on one gcell edge, at the rebin's clock pin, which the rebin's pin plan
  puts 0.19 um and 0.38 um from its neighbouring configuration pins on M5
  (runs 55 to 58), where it ended about 100 tracks over at the mouth of the
  channel between the east lanes (runs 52 and 54). Its detailed route ends
  clean. Moving the rebin's clock pin needs the rebin built again, and was
  not tried.
