========================================================
Run 35 and 36: row_filter on the current partition views
========================================================

Runs 29 to 33 tuned the top's output clock gates on a snapshot of the
partition views built earlier in a clean clone. Run 35 rebuilt the top from
synthesis on the views that the committed partition flow builds now, as a
clean checkout does, at the top's pinned count of 4 threads. A CI trial in a
clone built the same way read the same kind of figures.

Run 35 keeps the base revision's setup, but the two buffers that run 33 put
ahead of the eleven out_ready clock gates now clock the gates 48 ps after the
mean arrival that the port delay counts from, so the ready port fails hold at
the fast corner.

::

  Startpoint: out_ready (input port clocked by clk)
  Endpoint: u_output.u_count_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
  Corner: fast
                        292.0  292.0   clock network delay (propagated)
                          0.0  292.0 v input external delay
     11    5.8    7.8   12.2  307.2 v input137/Y (BUFx6f_ASAP7_75t_SL)
                        339.9  339.9   clock network delay (propagated)
                        -18.7   slack (VIOLATED)

Run 36 repaired the stream at the base revision's 55% from the clock tree on,
so that hold repair on the ready path would not be refused for its setup at
65%. Hold improved but the output data paths then lost their margin, and the
change was not kept.

The table gives both runs after detailed routing, slow corner for setup and
fast corner for hold.

============================  ==========  ==========  ==========
Figure                        Run 33      Run 35      Run 36
============================  ==========  ==========  ==========
Partition views               snapshot    current     current
Setup WNS, all paths at 55%   +10.8 ps    +3.5 ps     -26.5 ps
out_data at 55%               +83.7 ps    +20.5 ps    -26.5 ps
out_ready at 55%              +49.2 ps    +64.5 ps    +32.1 ps
out_data at 65%               +17.1 ps    -46.2 ps    -93.2 ps
out_ready at 65%              -17.5 ps    -2.2 ps     -34.6 ps
Hold WNS, fast                +7.6 ps     -18.7 ps    -8.4 ps
Router violations             0           0           0
============================  ==========  ==========  ==========

The top's gate delay has to be set again on the final partition views, with
hold at the fast corner judged together with setup at 65%, and the output
stage's placement aimed again at the current rebin pins. Both stay open.
