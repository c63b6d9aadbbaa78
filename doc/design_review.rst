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
(SIGNOFF PASS, run 42). Runs are named by their record in runs/.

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
|     | keeps its gate shut, so the registers    |          | its enable or on its level's         | lane and rebin benches,    | (section 3)    |
|     | behind it miss the synchronous reset. Up |          | synchronized reset, and the minimum  | resets; four-state reset   |                |
|     | to 7 stale lane writes reach the banks   |          | reset width covers the opening.      | check (run 20); lane       |                |
|     | with the first pair, and an output stage |          |                                      | gate-level bench (run 28)  |                |
|     | stalled by ``out_ready`` keeps           |          |                                      |                            |                |
|     | ``out_valid`` high through the reset.    |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R4  | In the ECO revision 213 ps remain inside | high     | Output register and ready tree in    | output budget of the       | 55% met        |
|     | for ``out_ready``. The driver model, 150 |          | the north-east corner, ``out_ready`` | routed top (run 40); ECO   | (+14.8 ps);    |
|     | um of wire, two buffer levels and about  |          | and ``out_valid`` at the corner end  | sign-off                   | 65% open       |
|     | 400 multiplexer selects need 241 to 300  |          | of both pin orders, the port buffer  |                            | (-51.8 ps on   |
|     | ps where the output stage was first      |          | as the root, about eight clock-gate  |                            | out_ready)     |
|     | placed.                                  |          | enables in place of the selects,     |                            |                |
|     |                                          |          | SLVT allowed on the ready cone.      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R5  | ``rst_n`` falls and the synchronizer     | medium   | A domain is in reset while its       | top bench, registers,      | passes         |
|     | passes it two edges later, so            |          | synchronized reset is asserted.      | workload and core reset    | (section 3)    |
|     | ``in_ready`` still takes beats into      |          | ``in_ready``, ``out_valid`` and      |                            |                |
|     | logic that is already in reset.          |          | ``reg_ack`` are gated with it after  |                            |                |
|     | ``reg_ack`` can rise up to 12 ns into a  |          | their registers, and the             |                            |                |
|     | register-side reset.                     |          | specification states the outcome of  |                            |                |
|     |                                          |          | an access that meets a reset.        |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R6  | With ``scan_en`` held at 1 the timer     | medium   | The flow's constraints leave         | sign-off hold in shift     | passes         |
|     | passes no clock edge through an ASAP7    |          | ``scan_en`` free, and only the       | mode at FF (run 42, every  |                |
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
| R9  | 150 mW over a 190 um lane is 4.2 W/mm2,  | medium   | Strap and feed pitches are derived   | sign-off IR drop (run 42:  | passes         |
|     | and a bank macro alone draws 4.3 W/mm2.  |          | from 4.3 W/mm2.                      | lane 1.41%, rebin 1.04%,   |                |
|     | Straps sized for 3 W/mm2 drop 2.1%       |          |                                      | top 0.59%)                 |                |
|     | against a share of 1.5%.                 |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R10 | Two clock trees of 300 ps with the 5%    | medium   | The top tree is planned at 240 ps    | flat clock check (run 41), | passes         |
|     | late derate and the 34 ps clock driver   |          | and each partition tree at 300 ps,   | skew 50.9 ps, insertion    |                |
|     | give 664 ps of insertion delay against   |          | about 601 ps in all.                 | 572.5 ps                   |                |
|     | 650 ps.                                  |          |                                      |                            |                |
+-----+------------------------------------------+----------+--------------------------------------+----------------------------+----------------+
| R11 | The top grid used M8 and M9, above the   | medium   | The top grid and its supply pins end | floorplan check of the     | passes         |
|     | top's layer limit of M7, and took them   |          | at M7. Sign-off feeds it at stated   | routing layer (run 11);    |                |
|     | from the chip over the whole block.      |          | points where the chip's M8 straps    | sign-off IR drop at the    |                |
|     |                                          |          | would cross.                         | top (run 42, 0.59%)        |                |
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

3. Open points
==============

The points below remain after the runs so far.

- The four-state reset check of run 20 passes, but it does not show that
  ``reg_rst_n`` reaches ``reg_ack``. With the register-port reset left out the
  check still passes, because the unknown state register takes the branch of
  a finished access in RTL simulation. The bench's register-port resets in
  the registers and workload phases pass, and no netlist has yet been
  simulated from reset.
- The ``out_ready`` path into the output clock gates meets the base budget of
  55% with 36.7 ps to spare on the routed top and misses the ECO revision's
  65% by 29.9 ps (run 31). The ECO revision is not yet built.
- Shift-mode hold, the IR drop with the supply fed only at the M7 crossings
  and gate-level simulation are signed off at the lane only (run 28). The
  rebin and the top have not yet been through sign-off.
