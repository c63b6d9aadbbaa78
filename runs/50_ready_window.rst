=========================================================
Run 50: the ready window at 65%, and the structure change
=========================================================

Finding R4 asks for the output stage to meet 65% on ``out_ready`` with the
base revision's clock tree, and for a change of the output stage's
structure if the gates' branch alone cannot do it (run 46 showed that it
cannot). This run reads the ECO revision's sign-off paths of run 49 again,
and times the structure change on the routed layouts of runs 48 and 49
before any RTL is changed. No layout, constraint or RTL was changed.

The signed-off path
===================

The sign-off reports of run 49 (func mode, setup at SS and hold at FF,
extracted wires) give the ready path as follows.

::

  setup, SS: out_ready -> u_output.g_sample[6].u_gate.u_icg/ENA   -34.7 ps
    reference u_output_fifo.g_entry[6].data[186]/CLK, late       607.1 ps
    gate clock pin, early (one period later)                      506.3 ps
    input delay 433.3, port wire 7.3, hold buffer 27.7,
    port buffer 24.2, AO221 40.1, gate setup 47.4, uncertainty 20.0
    clock reconvergence pessimism                                   0.0 ps
  hold, FF: out_ready -> u_output.u_valid_gate.u_icg/ENA           +3.9 ps
    reference u_output_stage2.g_group[3].group_data[2]/CLK, early 326.2 ps
    gate clock pin, late                                          371.1 ps
    port wire 3.1, hold buffer 14.6, port buffer 14.1, OR3 13.1,
    gate hold -13.4, uncertainty 10.0
    clock reconvergence pessimism                                   0.0 ps

On this layout the reference register and the output gates do share their
clock path: at SS both run through the same eleven buffers down to
``clkbuf_leaf_6_clk`` (455.5 ps late, 400.8 ps early), and at FF down to
``clkbuf_8_4__f_clk``. Sign-off gives no reconvergence credit between an
input delay's reference pin and the capture clock (0.0 ps on every such
path, while register-to-register paths get it, for example 57.8 ps on a
register path of the hold report at SS). The cause given in runs 46 and 49,
that the gates and the reference share no clock path, is therefore wrong,
and a common clock trunk would gain nothing on any layout. The 5% derate
acts on the whole latency of both clocks, about 570 ps at SS and 350 ps at
FF, which suits an outside launch whose clock does not run through this
block's buffers.

What is left for the path between the port and the gate enable:

- at SS, setup: 666.7 - 433.3 - 20.0 - 47.4 + (506.3 - 607.1) = 65.2 ps at
  most;
- at FF, hold: 371.1 + 10.0 - 13.4 - 326.2 = 41.5 ps at least.

A path that fits both runs at most 1.57 times slower at SS than at FF. The
cells on it run 1.7 (the port buffer) to 3.1 (the AO221) times slower, the
hold buffer 1.9 times, and the minimum input delay of 0 leaves no hold
time from outside. Moving the gates' clock pins trades about 1.45 ps at SS
for each ps at FF (estimated from the ratio of the tree's latencies at the
two corners, with the derates), and the branch cells of run 46 traded 2 to
2.5, so that does not close the gap either.

The structure change, timed
===========================

The change that removes the most from the ready path takes ``out_ready``
straight from its port buffer to the gate enables, with the rest of each
enable (the empty output register, the reset, the shift enable) moved to
the gate's other enable input, so that no logic cell stands between the
port and the gates. It was timed on the routed databases of runs 48 and 49
by reconnecting ``u_output.g_sample[6].u_gate.u_icg/ENA`` to the port
buffer's output, and then also taking the hold buffer out. Wires were
estimated from placement for every variant alike (a session of its own for
each corner, the top's constraints at 65%), so the first row differs from
sign-off by a few ps.

=====================================  ==============  ==============  ==============  ==============
Variant, gate g_sample[6]              ECO pins, SS    ECO pins, FF    base pins, SS   base pins, FF
=====================================  ==============  ==============  ==============  ==============
as built (AO221, hold buffer)          -38.9 ps        +8.7 ps         -53.0 ps        +10.3 ps
no enable logic                        +0.5 ps         -9.4 ps         -13.8 ps        -7.0 ps
no enable logic, no hold buffer        +18.1 ps        -20.1 ps        +19.7 ps        -23.0 ps
=====================================  ==============  ==============  ==============  ==============

The last row leaves the bare port buffer, the least that the sign-off's
electrical check allows at a port. Hold at FF then needs 20 to 23 ps more,
which costs 29 to 33 ps at SS by moving the gates' clock or 33 to 45 ps by
hold buffers. The structure change alone therefore ends at about -11 ps on
the ECO pins and -14 ps on the base pins, with the 10 ps of hold margin
that run 49 found necessary still to come. It does not meet 65%, so the RTL
was not changed.

What would meet it
==================

The derate that takes the window grows with the clock latency of the top's
registers, a mean of 566 ps at SS and 349 ps at FF (run 49's sign-off). From
the derates, each ps of lower latency at both the reference and the gates
gives about 0.18 ps to the ready window once setup and hold are traded at
1.45. With the structure change, 60 ps less latency would bring the ready
path to about 0, and about 115 ps less would leave 10 ps.

Where the latency comes from was tried on the placed top of run 48: the tree
builder was run again with the top's settings, and the registers' arrivals
read at SS with wires estimated from placement. As configured it gives a
mean of 547.0 ps (the flow's report of the routed layout: 547.5 ps). With
the partitions' clock pins taken off the tree, so that nothing is balanced
against their own trees, it still gives 521.3 ps. The partitions therefore
set little of it; the top's own tree does, with three buffer levels under
each clock gate of the output FIFO and a trunk from the clock port on the
south edge to the north-east corner. The rebin's own tree (341 ps at SS,
behind a clock pin that takes about 60 ps to reach) sets a floor of about
400 ps under the registers. Splitting each of the FIFO's eight entry gates
(192 registers behind three buffer levels) into gates of 48 or of 24
registers before the tree was built gave means of 507.6 ps and 531.1 ps, 39
ps and 16 ps below the tree as configured. Pricing the tree's wires on M5
gave 547.0 ps again. Gate splits under the tree builder therefore do not
give the 60 to 115 ps; meeting 65% needs a clock tree for the base
revision's top built for low latency by hand (placed trunk buffers and
taps), together with the structure change. It was estimated, not built.

The tree stage of run 48's top (4_cts, wires estimated from placement, SS)
shows which registers set the latency. Counting as padding each clock buffer
that drives a single buffer less than 20 um away, the registers' mean
latency of 595.6 ps holds 68.8 ps of padding on average (up to 244.2 ps).
The longest paths without padding are those of the output FIFO's registers,
573.9 ps of 600.3 ps with 26.4 ps of padding: they sit in the north-east
corner, at the far end of the trunk from the clock port on the south edge,
under three buffer levels below their entry gates, and every other register
is padded up to them. A low-latency tree starts there.

With run 40 (hold repair against setup on the enables), run 46 (ten cell
pairs on the gates' branch) and this run (the structure change), three
different attempts have missed 65% on ``out_ready``. The item stays open in
signoff/pending with its best figure, -34.7 ps at sign-off (run 49), and
the cause above, and the ECO revision is not signed off.
