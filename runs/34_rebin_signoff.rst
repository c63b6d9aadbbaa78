=====================================
Run 34: rebin, sign-off
=====================================

The routed rebin of run 27 was signed off with the same kind of
configuration as the lane (run 28), with the supply fed only at the 561
VDD and 528 VSS points where the top's M7 straps cross its M6 straps. A
quick run of slack, limits and clocks on the first final database failed
``electrical:port_buffers`` on 12 ports; the routed repair stage now
buffers such ports at their pins, and the whole run below is on the
database with those buffers.

::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_index[10]
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.002177 ns (at least 0), result_data1[98] to result_data_q[290]$_SDFFE_PP0P_/D; 1 of 31007 endpoints miss
  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF FAIL rebin (not signed off): 25 passed; failed: mutants, structure, slack

The layout checks all passed: placement, grid, routing, DRC, LVS, IR drop,
clocks, limits and the port buffers. The setup miss is on one input of
lane 1's result bus, whose register stands beside the logic it feeds.
The flow's extraction read that path as met and another as 0.4 ps short.
Moving every port register with under 5 ps in hand a fifth of the way to
its pin (six registers) left setup 74 ps short elsewhere, so it was not
kept. The unread input and the mutant score belong to the RTL and the
bench. All three stand in signoff/pending.

The table gives the sign-off figures.

======================================  ==================
Figure                                  Value
======================================  ==================
Setup slack, func, slow                 -2.2 ps
Hold slack, fast                        +6.4 ps
Clock latency at the registers, slow    284 ps
Clock skew                              40.5 ps
Port registers off the mean             25.1 ps
Clock slew at a register, typical       54.8 ps
Static IR drop                          7.5 mV (1.07%)
Power, workload                         222.1 mW
Placed cells, cell area                 55,097, 7,562 um2
Router violations, DRC markers          0, 0
======================================  ==================

Not yet mended: the last setup path, by a placement that holds the port
registers of the lane buses near their pins, and the global-route
overflow of 56 tracks that stays over the adjusted capacity (run 27).
