=========================================
Run 06: filter lane, trial clock tree
=========================================

The placed lane of run 04 was taken through the flow's clock tree step
once, to try the hook that reads the constraints again after the tree, so
that the port budgets count from the mean clock arrival. The step is not
part of the placement target and its database is not kept.

The tree has 599 buffers in 8 levels for 7,669 sinks. Read again with the
tree built, the constraints time every port from a reference register at
the mean arrival, and timing repair after the tree brought the lane to
within 4 ps of the clock. The step's own final report is taken before the
hook, so its -345 ps is the slack before that repair.

::

  Clock clk
   363.26 source latency reset_n$_DFF_P_/CLK ^
  -180.85 target latency g_butterfly[3].u_butterfly.u_operand_gate.u_icg/CLK ^
   188.36 setup skew

  cfg_data[15] -> config_data[15]   reference 368.7 ps, capture 311.1 ps   -3.9 ps

==================  ==================  ==================
Figure              Run 04 (placed)     Run 06 (tree)
==================  ==================  ==================
Setup WNS           +16.7 ps            -3.9 ps
Setup TNS           0                   -10.7 ps
Hold WNS            +1.5 ps (ideal)     +15.0 ps
Insertion delay     ideal               up to 363 ps
==================  ==================  ==================

Two things are left open for the clock tree work. The insertion delay of
up to 363 ps is over the 300 ps planned for a partition tree. The input
registers of the configuration bus are clocked 57 ps before the mean
arrival, where sign-off allows 30 ps on ASAP7 for registers on port paths,
so the tree must balance the port registers to the mean.
