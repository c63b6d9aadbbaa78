=====================================
Run 28: filter lane, sign-off
=====================================

The routed lane of run 26 was signed off with its configuration naming
both modes, the 60% port budgets with their driver and load, the inserted
scan ports, and the supply fed only at the 352 points a net where the
top's M7 straps cross the lane's M6 straps. The VDD points hold for all
four lanes; the mirrored lanes meet the VSS straps 64 nm away, which moves
no feed point off its strap.

::

  SIGNOFF PASS filter_lane: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

A first whole run on an earlier route failed gatesim and mutants, because
the lane bench and its pair file were changed while it ran (the bench read
1,026 lines into a 1,024-entry array), and record, because the lane had no
row in runs/signoff.csv. The run on the final route, with ``--record``,
passed every check. Its figures are given below.

======================================  ==================
Figure                                  Value
======================================  ==================
Setup slack, func, slow                 +4.7 ps
Hold slack, func and shift, fast        +9.9 ps
Clock latency at the registers, slow    261 ps
Clock skew                              22.5 ps
Port registers off the mean             13.9 ps
Clock slew at a register, typical       34.1 ps
Static IR drop                          9.9 mV (1.41%)
Power, workload                         168.9 mW
Placed cells, cell area                 56,376, 7,881 um2
Router violations, DRC markers          0, 0
======================================  ==================

The flow's own extraction read setup at +8.5 ps and hold at +10.6 ps on
the same database, so sign-off came within 4 ps. The drop is 9.9 mV
against the partition's share of 10.5 mV. The multicycle path of scan_en
passed the exceptions check with the note that it needs the project's own
proof or assertion, which is not yet written. Timing and power through
the memories rest on their typical view and are estimates.
