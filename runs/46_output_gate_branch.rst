=================================================
Run 46: output gate branch against the 65% budget
=================================================

Finding R4 asks for the output clock gates' branch to be built in the base
revision so that ``out_ready`` and the output data meet the ECO revision's
65% budget. The routed top of run 43 was timed at 65% with extracted
parasitics, and the branch's two cells (``output_gate_delay`` and
``output_gate_driver``) were swapped in one session among ten pairs of
cells, from plain LVT buffers to RVT delay cells. Each pair was timed at
both corners against the port budgets' reference register
(``u_ingest_stage2.g_group[3].group_data[26]``, which the sign-off helper
picks as the register nearest the mean arrival).

The worst paths of the routed top at 65% show where the time goes.

::

  out_ready -> u_output.g_sample[0].u_gate.u_icg/ENA      slow  -49.6 ps
     reference launch (late)   562.8 ps, gate clock pin (early)  465.8 ps
     input delay 433.3, hold buffer 44.4, port buffer 26.3, AO221 49.7,
     gate setup 38.0, uncertainty 20.0
  out_ready -> u_output.u_count_gate.u_icg/ENA            fast  +2.7 ps
     reference launch (early)  304.4 ps, gate clock pin (late)   349.9 ps
  u_output.g_sample[3].sample[22] -> out_data[94]         slow  -59.0 ps
     register clock (late) 585.9 ps, reference capture (early) 488.2 ps,
     hold buffer 30.5, port buffer BUFx2 63.5 at 100 ps of slew

The reference register and the output stage share only the clock port and
the root buffer, so the 5% derate acts on almost all of both clock paths:
between the reference's early and late arrival lie 74.6 ps at the slow
corner and 45.4 ps at the fast one. The branch itself puts the gates'
clock pins only 21.1 ps before the reference at the slow corner and 2.6 ps
before it at the fast corner (nominal, the mean of early and late).

The table gives, for each pair, the nominal offset of the gates' clock pin
from the reference and the figures that set the two checks: the early gate
clock against the late reference at the slow corner (setup) and the late
gate clock against the early reference at the fast corner (hold).

======================================  ========  ========  ==========  ==========
Delay and driver cell                   SS nom.   FF nom.   SS setup    FF hold
======================================  ========  ========  ==========  ==========
BUFx2 L, BUFx5 L (as built)             -21.1     -2.6      -97.0       +44.5
BUFx2 R, BUFx5 L                        -15.2     -0.7      -91.4       +46.6
BUFx2 R, BUFx4 R                        +9.1      +9.2      -70.5       +57.7
HB1xp67 R, BUFx5 L                      -5.8      +3.0      -83.3       +50.8
HB1xp67 R, BUFx4 R                      +18.6     +12.8     -62.3       +61.8
HB2xp67 R, BUFx5 L                      +9.4      +10.6     -69.0       +58.8
HB2xp67 R, BUFx4 R                      +34.0     +20.4     -47.7       +69.8
HB3xp67 R, BUFx5 L                      +26.4     +18.9     -53.0       +67.6
HB3xp67 R, BUFx4 R                      +51.5     +28.8     -31.3       +78.7
HB1xp67 L, BUFx5 L                      -13.6     +0.5      -90.4       +48.0
======================================  ========  ========  ==========  ==========

Each picosecond that a pair gains at the slow corner it gives back at the
fast corner, where the ready path's hold has 2.7 ps, and the hold delay
that the fast corner then needs costs 2 to 2.5 times as much at the slow
corner. Applied to the ready path's -49.6 ps and +2.7 ps, every pair ends
between -45 and -63 ps at 65%. A branch that tracked the reference exactly
at both corners would gain at most the 21 ps of the slow corner.

The branch alone therefore cannot meet 65%. The cause is the clock path
that the output stage does not share with the reference register, and a
change of the ready logic does not remove it: a ready path into load
multiplexers at the registers, in place of the gates, meets the same
74.6 ps and 45.4 ps and was estimated from these figures at about -27 ps.
The fix lies in the top's clock structure, a common trunk that the top's
registers share down to their last levels, so that the common path
pessimism removal credits the derate between the reference and the output
stage. That was not built in this session; ``eco_ready_budget`` stays open
in signoff/pending with these figures.

Note added with run 50: the cause given here is wrong. Sign-off gives an
input delay's reference pin no reconvergence credit, so a clock path shared
with the reference gains nothing, and on the run 48 layout the two do share
one. The derate on the whole clock latency at both ends is the cause; see
run 50.
