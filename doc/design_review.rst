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

A finding stays open until the test or run that covers it passes on the
design. The status column uses two terms. A run is pending when its test or
flow step exists but has not yet passed on the design. A check is not built
when the test, script or sign-off configuration that covers it is not yet in
the project.

2. Findings
===========

The table lists every finding with its failing case, its fix and the test
or run that covers it. Bench runs are named by their ``+test`` name.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| ID  | Failing case                                 | Severity | Fix                                      | Covered by               | Status         |
+=====+==============================================+==========+==========================================+==========================+================+
| R1  | A table with offsets from 0 to 6 rows makes  | high     | The offset spread is limited to 5 and    | bench spread_limit       | run pending    |
|     | each row need eight filtered lines. Seven    |          | checked as the table loads. A table      |                          |                |
|     | stay held while the output waits for the     |          | beyond the limit sets ``spread_error``   |                          |                |
|     | next pair, which needs two free macros, so   |          | and stays invalid, so no view starts on  |                          |                |
|     | the view stops and the ingest backs up.      |          | it.                                      |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R2  | With an offset of +0.5, row 0 needs line -1  | high     | Row and line indexes are clamped to 0 to | bench workload           | run pending    |
|     | and line 255 needs row 256. A ring buffer    |          | 255 within their own view, in the        |                          |                |
|     | reads the neighbouring view there, and the   |          | specification and in the model.          |                          |                |
|     | last view waits for a row 256 that never     |          |                                          |                          |                |
|     | comes.                                       |          |                                          |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R3  | A clock-gate enable that resets to 0 keeps   | high     | The ``clock_gate`` wrapper opens on its  | bench core_reset,        | run pending,   |
|     | its gate shut, so the registers behind it    |          | enable or on its level's synchronized    | gate-level runs from     | script not     |
|     | miss the synchronous reset. Up to 7 stale    |          | reset, and the minimum reset width       | random starts,           | built          |
|     | lane writes reach the banks with the first   |          | covers the opening.                      | four-state reset         |                |
|     | pair, and an output stage stalled by         |          |                                          | simulation               |                |
|     | ``out_ready`` keeps ``out_valid`` high       |          |                                          |                          |                |
|     | through the reset.                           |          |                                          |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R4  | In the ECO revision 213 ps remain inside for | high     | Output register and ready tree in the    | base flow timing of      | not built      |
|     | ``out_ready``. The driver model, 150 um of   |          | north-east corner, ``out_ready`` and     | ``out_*`` at 65% from    |                |
|     | wire, two buffer levels and about 400        |          | ``out_valid`` at the corner end of both  | the first placement, ECO |                |
|     | multiplexer selects need 241 to 300 ps where |          | pin orders, the port buffer as the root, | sign-off                 |                |
|     | the output stage was first placed.           |          | about eight clock-gate enables in place  |                          |                |
|     |                                              |          | of the selects, SLVT allowed on the      |                          |                |
|     |                                              |          | ready cone.                              |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R5  | ``rst_n`` falls and the synchronizer passes  | medium   | A domain is in reset while its           | bench core_reset,        | run pending    |
|     | it two edges later, so ``in_ready`` still    |          | synchronized reset is asserted.          | reg_reset                |                |
|     | takes beats into logic that is already in    |          | ``in_ready``, ``out_valid`` and          |                          |                |
|     | reset. ``reg_ack`` can rise up to 12 ns into |          | ``reg_ack`` are gated with it after      |                          |                |
|     | a register-side reset.                       |          | their registers, and the specification   |                          |                |
|     |                                              |          | states the outcome of an access that     |                          |                |
|     |                                              |          | meets a reset.                           |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R6  | With ``scan_en`` held at 1 the timer passes  | medium   | The flow's constraints leave ``scan_en`` | sign-off hold in shift   | not built      |
|     | no clock edge through an ASAP7 clock gate,   |          | free, and only the sign-off constraints  | mode at FF, every level  |                |
|     | so the gated registers go untimed in shift   |          | hold it by case analysis.                |                          |                |
|     | mode and get no hold repair. A chain link    |          |                                          |                          |                |
|     | with 40 ps of skew then fails hold at FF.    |          |                                          |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R7  | An output beat reads two offset words, so    | medium   | The forward interpolator has priority,   | bench workload           | run pending    |
|     | the output alone keeps the offset table      |          | so the output waits at most 256 cycles a | (view_cycles),           |                |
|     | busy. With the output first, a dispatch      |          | dispatch. The output rate and the fill   | spread_limit (spread 5   |                |
|     | could wait 512 cycles and a view took        |          | and drain are restated.                  | at full rate)            |                |
|     | 215,000 to 217,000 cycles.                   |          |                                          |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R8  | The kernel has 1,025 distinct bins, and a    | medium   | Bins are 16 bits, four a word for bins 0 | bench workload, with bin | run pending    |
|     | 256x64 macro holds only 512 of them at 24    |          | to 1,023, with bin 1,024 in a register.  | 1,024 apart from its     |                |
|     | bits.                                        |          | The kernel pass takes mirror pairs on    | neighbours               |                |
|     |                                              |          | banks free of conflicts.                 |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R9  | 150 mW over a 190 um lane is 4.2 W/mm2, and  | medium   | Strap and feed pitches are derived from  | sign-off IR drop at each | not built      |
|     | a bank macro alone draws 4.3 W/mm2. Straps   |          | 4.3 W/mm2.                               | partition and at the top |                |
|     | sized for 3 W/mm2 drop 2.1% against a share  |          |                                          |                          |                |
|     | of 1.5%.                                     |          |                                          |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R10 | Two clock trees of 300 ps with the 5% late   | medium   | The top tree is planned at 240 ps and    | flat skew and            | not built      |
|     | derate and the 34 ps clock driver give 664   |          | each partition tree at 300 ps, about 601 | insertion-delay script   |                |
|     | ps of insertion delay against 650 ps.        |          | ps in all.                               | at SS                    |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| R11 | The top grid used M8 and M9, above the top's | medium   | The top grid and its supply pins end at  | sign-off routing (top    | not built      |
|     | layer limit of M7, and took them from the    |          | M7. Sign-off feeds it at stated points   | supply layer M7), IR     |                |
|     | chip over the whole block.                   |          | where the chip's M8 straps would cross.  | drop at the top          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| S1  | A core reset leaves ``CTRL.hold`` at 0, so   | high     | Every core reset clears the valid bits   | bench core_reset         | run pending    |
|     | dispatch restarts on the SRAM contents. They |          | of all three memories, and dispatch      |                          |                |
|     | may hold an offset table that failed its     |          | waits for a complete reload.             |                          |                |
|     | check, and the kernel keeps bins 0 to 1,023  |          |                                          |                          |                |
|     | while bin 1,024, held in a register, is      |          |                                          |                          |                |
|     | lost.                                        |          |                                          |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| S2  | No rule said when a table may be reloaded,   | high     | Loads are taken only while the block is  | bench registers, reload  | run pending    |
|     | so a reload between views could change the   |          | drained, with ``CTRL.hold`` at a view    |                          |                |
|     | tables under a view still in the block.      |          | boundary. A dropped write sets           |                          |                |
|     |                                              |          | ``load_error``.                          |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| S3  | Neither level counted the drop along a       | medium   | Each partition's sign-off is fed only at | sign-off IR drop at each | not built (the |
|     | partition's M6 straps between the points     |          | the M7 crossings, at the actual M7 pitch | partition                | power sign-off |
|     | where the top's M7 straps cross them. The    |          | and offset.                              |                          | configuration  |
|     | partition was fed over every strap, and the  |          |                                          |                          | comes with the |
|     | top saw only its own grid.                   |          |                                          |                          | first routed   |
|     |                                              |          |                                          |                          | partitions)    |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
| S4  | No run took the block from one view into the | medium   | The workload run goes on into a second   | bench workload           | run pending    |
|     | next, so the view boundary, the clamps at    |          | view without a gap, with other data and  |                          |                |
|     | both edges and the release of rows and lines |          | a nonzero offset spread.                 |                          |                |
|     | across views went untested.                  |          |                                          |                          |                |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+----------------+
