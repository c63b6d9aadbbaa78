======================================================
Run 53: the mutant survivors of every level, simulated
======================================================

Case F7 and the rule for mutants ask for a better test for every mutant
that the benches let through. The survivors of the last draws (runs 48 and
51) were re-created by hand in private copies of the RTL, with the sign-off
command's own simulator command lines, and run against the benches as they
stand. Where a survivor passed, it was also run in lockstep against the
unchanged RTL, with every output compared in every cycle, to see whether any
test at the ports could catch it. Mutants that the check catches were run
the same way as controls (number 0 of the lane, one of the rebin and number
106 of the top), and each failed. The lockstep benches stayed in a scratch
folder and are not part of the repository. No bench was changed.

The sign-off command's function checks were then run again on the benches
as they stand, each level in a run of its own with ``--only
bench,coverage,mutants``.

======================  ================  ==================  ==================
Level                   Bench, coverage   All modules         Control logic
======================  ================  ==================  ==================
filter_lane             pass, pass        28 of 30            15 of 20 (bar 14)
rebin                   pass, pass        29 of 30            20 of 20
row_filter              pass, pass        26 of 30 (bar 26)   18 of 20
======================  ================  ==================  ==================

The lane's control draw counted 14 in run 51 and 15 here: mutant 107 was
set aside by the check's own analysis this time and a survivor before, and
its replacement was caught.

Top level
=========

The top's survivors were run against a scratch bench that resets the core
in the middle of a view, runs two complete views with random streams,
resets again two rows into a third view and runs one more, checking every
beat bit-exact and every port in every cycle. The unchanged RTL and all
seven mutants passed it.

======  ==================================================  ==========================================
Mutant  What it changes                                     Result
======  ==================================================  ==========================================
3       PAIRTIME takes in a pair of lane 2 one cycle later  survives: the final value is the same,
        (575,590 in place of 575,589 in the workload)       since pairs finish at least 256 cycles
                                                            apart; the specification gives what
                                                            PAIRTIME holds, not its update latency
4       one bank of lane 0 writes at every access out of    survives: the memory model returns the
        reset, its stale data register with it              old word on a write, and no word is read
                                                            twice without a write between
16      one line memory's read flag after reset             survives: every selected line is read
                                                            again for each word before it is used
26      a loader stage of lane 1 not clocked in reset       survives: the register has no reset and
                                                            is written before every valid use
91      lane 0's result register loads in every cycle       survives: the rebin takes lane data only
        and loses its reset                                 on valid beats, which carry the same data
93      one bank's write pin reset value in lane 3          survives: it differs only while the
                                                            memory is not enabled
106     a scale tracker in lane 3 collects held results     caught by the level view of the workload
======  ==================================================  ==========================================

Mutant 106 survived the draw of run 48, whose bench was older; the present
bench catches it in the sign-off command's own mutated netlist as well.

Partitions
==========

Each lane survivor (13, 16, 95, 98, 104, 105, 107 and 112) was run in
lockstep against the unchanged lane for 600,000 cycles in four stimulus
mixes: core resets at random points (during a load, a pass and an unload),
complete table reloads after each reset, pair beats with gaps, varied
``result_ready`` patterns, and reloads that meet a pair in flight. Between
15 and 59 complete pairs a run met no load and were compared bit for bit.
None of the mutants changed a port in any cycle, although the mutated
register itself differed in 24 to 300,000 cycles. Seven of them act on the
clock gates' reset term or on registers without a reset, whose contents are
written again before any stage reads them. Mutant 105 (a kernel memory write
on every entry) shows only in pairs that meet a table load, whose results
the top discards and the specification does not define.

The rebin's survivor 26 (a result flag of the line writer cleared one pair
late) changed no port in the rebin bench, nor in a variant whose lane models
drive random data while not valid.

What stays open
===============

No survivor got a new test, because none changes a port in a way that the
specification defines. Two could be caught if the interface specification
said more: the update latency of the rebin's pair time (mutant 3) and what a
lane's ``result_data`` holds while not valid (mutant 91). The top's bench
checks only the first rows of each view after a core reset, since a whole
view after a mid-traffic reset costs about 200,000 cycles that its 40-second
limit does not allow. The case for mutant 4 rests on the memory model
returning the old word on a write. These arguments rest on the simulations
and probes above, not on a formal proof.
