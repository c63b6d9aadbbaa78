==========================================
Silves-RF Row Filter: Integration Notes
==========================================

1. Block
========

The row filter is a hard block for the CT reconstruction processor. It takes
log-converted, cosine-weighted views row by row from the projection-memory
DMA, filters them along lines tangent to the helix and sends the filtered
rows to the backprojector. The chip carries two instances, and each filters
alternate views. The ports, registers and function are defined in the
interface specification. These notes give what the chip team needs to place,
connect, power and time the block.

The main figures are listed below. Measured figures name the run record
that gave them, and figures marked planned come from the implementation plan.

==========================  ===========================================================
Item                        Value
==========================  ===========================================================
Outline                     743.040 x 371.520 um, 2:1 (run 16)
Memories                    101 SRAM macros of the ASAP7 kit
Cells                       298,494 placed (runs 58 and 59)
Core clock                  ``clk``, 1.5 GHz
Register clock              ``reg_clk``, 250 MHz, asynchronous to ``clk``
Supply                      0.7 V typical, one domain (VDD, VSS)
Power                       about 0.8 W, 1.13 A at 0.7 V (planned)
Routing and supply layers   M1 to M7, supply pins on M7
Signal pins                 458
==========================  ===========================================================

The block comes in two revisions, for the two chip floorplans that place
the backprojector east or north of it. The base revision has the output bus
on the east edge, timed at 55% of the core period. The ECO revision has it
in the eastern third of the north edge, timed at 65%. The table lists what
differs between them; everything else is the same, as the ECO revision's
sign-off checks against the base's final layout.

==========================  ============================  ============================
Item                        Base revision                 ECO revision
==========================  ============================  ============================
Output pins                 east edge, M4                 north edge, M5, eastern third
Output and ready budget     55% (366.7 ps outside)        65% (433.3 ps outside)
Top-level cells             as built                      215 added, resized or moved
                                                          (at most 1,500), run 59
Outline, other pins         743.040 x 371.520 um          unchanged
Partitions, clock tree      as built                      unchanged
Logic                       frozen RTL                    equivalent to the frozen RTL
Hand-off views              ``build/handoff/base/``       ``build/handoff/eco/``
Sign-off (run 59, release   SIGNOFF PASS                  SIGNOFF PASS
bars)
==========================  ============================  ============================

2. Hand-off views
=================

``make`` builds every level from a clean checkout into a folder of its own,
``build/<level>/``, with ``<level>`` one of ``filter_lane``, ``rebin`` and
``row_filter``. The table lists the files that each level leaves there.

==========================  ============  ==============================================================
File                        Levels        Contents
==========================  ============  ==============================================================
``6_final.gds``             all           layout, at the top merged with the partitions' layouts
``6_final.def``             all           placed and routed design
``6_final.v``               all           netlist after scan stitching, routing and repair
``6_final.spef``            all           extracted parasitics
``6_final.sdc``             all           constraints of the final stage
``<level>.lef``             partitions    abstract with pins and obstructions, supply pins on M6
``<level>_slow.lib``        partitions    timing model at SS, 0.63 V, 100 C, for setup
``<level>_fast.lib``        partitions    timing model at FF, 0.77 V, 0 C, for hold
``<level>_typical.lib``     partitions    timing model at the typical corner, for power
``<level>.v``               partitions    copy of ``6_final.v``
``<level>.spef``            partitions    copy of ``6_final.spef``
==========================  ============  ==============================================================

The top's netlist holds its own cells, with the four lanes and the rebin as
instances. ``make handoff`` and ``make handoff-eco``, which ``make`` also runs, gather
the views of each revision for the chip top in ``build/handoff/base/`` and
``build/handoff/eco/``, under the same file names, as listed below.

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
``row_filter.gds``          layout of the whole block, partitions merged
``row_filter.lef``          abstract of the block, supply pins on M7
``row_filter_slow.lib``     timing model at SS for setup, from the routed top and the
                            partitions' slow models
``row_filter_fast.lib``     timing model at FF for hold
``row_filter_typical.lib``  timing model at the typical corner
``row_filter.v``            netlist of all three levels, the partitions' modules first
``row_filter.spef``         parasitics of the top's own nets
``filter_lane.spef``        parasitics of a lane, read once for each of ``u_lane0`` to
                            ``u_lane3``
``rebin.spef``              parasitics of the rebin, read for ``u_rebin``
``row_filter_func.sdc``     functional constraints as the router wrote them after reading
                            them on the routed layout, output stream at 55% (base) or
                            65% (ECO)
``row_filter_shift.sdc``    scan shift constraints, written in the same way
==========================  ==============================================================

Each timing model was written in a session with its corner alone loaded,
from the functional constraints without the driving cells, so that the
clock port's driver is not counted into the arcs. The port delays of the
written constraints refer to the register whose clock arrival stands for
the mean (``-reference_pin``). A flat analysis of the block reads the
netlist, the top's SPEF, and each partition's SPEF with ``read_spef -path``
for its instance. The ECO revision's views are those of its own
final layout (``build/row_filter_eco/``), with the partitions' views of the
base revision, which the ECO does not change.

The SRAM macros of the kit have a typical-corner view only. Timing through
them carries a 10% derate, and the arcs of the timing models that pass
through them are estimates.

3. Clocks and resets
====================

The clocks must meet the requirements below.

==========  ===========  ======================================================================
Clock       Frequency    Requirement
==========  ===========  ======================================================================
clk         1.5 GHz      jitter within the block's setup uncertainty of 20 ps and hold uncertainty of 10 ps
reg_clk     250 MHz      any phase against ``clk``, jitter as for ``clk``
both        100 MHz      scan shift, with ``scan_en`` at 1
==========  ===========  ======================================================================

The insertion delay of ``clk`` inside the block, measured flat across the
levels at the slow corner, is 466.0 ps with 66.2 ps of skew (run 59),
against limits of 650 ps and 120 ps. The chip balances its clock to the
block's ``clk`` pin with this insertion delay.

Both resets are asynchronous inputs and are synchronized inside the block.
Either may be asserted alone, at any time, and the clock of each reset must
run while the reset is low. Either clock may stop outside its reset; the
other domain then waits, and an access that needs the core domain completes
once ``clk`` runs. The register port works while the ``clk`` period is at most
half the ``reg_clk`` period; its timing is closed for ``reg_clk`` up to
250 MHz. The widths below are minimums from the
interface specification, section 4.

==============  ==========================  ===========================================================
Reset           Minimum width               Effect
==============  ==========================  ===========================================================
``rst_n``       16 cycles of ``clk``        views in progress abandoned, memory valid bits, ``spread_error``, ``load_error``, VIEWS and PAIRTIME cleared, CTRL kept
``reg_rst_n``   4 cycles of ``reg_clk``     ``CTRL.hold`` back to 1, access in progress abandoned, core and memories kept
==============  ==========================  ===========================================================

The core domain is in reset from at most three rising edges of ``clk`` after
``rst_n`` falls to at most three after it rises. While a domain is in reset,
``in_ready`` and ``out_valid`` (core) or ``reg_ack`` (register port) are low.
The other domain goes on working.

4. Register port
================

The register port uses the four-phase handshake of the interface
specification, section 2.4. The host holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, and starts the next access
only after ``reg_ack`` has fallen. The register port works while the ``clk``
period is at most half the ``reg_clk`` period; its timing is closed for
``reg_clk`` up to 250 MHz.

The registers are listed below. The interface specification, section 3,
gives their bits.

=============  ========  ======  ==================================================
Address        Name      Access  Contents
=============  ========  ======  ==================================================
0x0000         ID        RO      0x53524601
0x0001         CTRL      RW      bit 0 ``hold``, reset value 1
0x0002         STATUS    RO/W1C  ``drained``, three valid bits, ``spread_error``, ``load_error``
0x0003         VIEWS     RO      views fully sent since core reset
0x0004         PAIRTIME  RO      longest pair time in ``clk`` cycles since core reset
0x1000-0x11FF  OFFSET    WO      channel-offset table
0x2000-0x2200  KERNEL    WO      ramp kernel
0x3000-0x3100  TWIDDLE   WO      quarter-wave table
=============  ========  ======  ==================================================

PAIRTIME includes the lane's boundary registers and any wait of a finished
pair for room in the window, so it can exceed the lane's own time with a
slow output stream or offsets outside -16 to 16. When every ``n(c)`` lies
within -16 to 16, PAIRTIME at full rate stays within 6,700; the workload run
of the top bench reads 6,098. At ``n(c)`` = 127 it reaches about 36,900
(interface specification, section 5.5).

4.1 Start
---------

After both resets ``CTRL.hold`` is 1 and no memory is valid. The host brings
the block up as follows.

1. Read STATUS until bit 0 (``drained``) is set, which shows that the core
   domain is out of reset. A load before then is dropped.
2. Load the channel-offset table, registers 0x1000 to 0x11FF in order
   (512 writes).
3. Load the kernel, registers 0x2000 to 0x2200 in order (513 writes).
4. Load the twiddle table, registers 0x3000 to 0x3100 in order (257 writes).
5. Read STATUS and check that bits 1 to 3 are set and bits 4 and 5 are clear.
6. Write 0 to CTRL, which clears ``hold``.

The block then accepts ingest beats. A table whose offset spread exceeds 5
rows sets ``spread_error`` and is not used, and the block waits at the view
boundary until a legal table is loaded.

4.2 Reloading between views
---------------------------

Tables may change only while the block is drained.

1. Write 1 to CTRL.
2. Read STATUS until bit 0 (``drained``) is set. The view in progress runs to
   its end first.
3. Load the tables to be changed, each whole and in order.
4. Check STATUS as in section 4.1 and write 0 to CTRL.

A memory write at any other time is dropped and sets ``load_error``, which
the host clears by writing 1 to STATUS bit 5. A write dropped only because
the block was not drained does not end a load in progress.

4.3 After a reset
-----------------

A core reset leaves ``CTRL.hold`` as it was. An access to STATUS, VIEWS,
PAIRTIME or a memory window that the core domain served before its reset
took effect completes with its normal result. One that arrives while the
core domain is in reset, or before the core domain has seen ``reg_req`` low
after its reset, completes with read data 0, and a write is dropped without
setting ``load_error``. An access whose ``reg_req`` rises from one ``reg_clk``
cycle before ``rst_n`` rises to two ``reg_clk`` cycles after it can fall on
either side of that boundary, and may end with either outcome. The host
recovers as at power-up: it writes 1 to CTRL if ``hold`` was 0, waits for
``drained``, writes 1 to STATUS bit 5, loads all three memories and clears
``hold``. The block starts no view until all three are loaded.

A register-port reset sets ``hold`` to 1 and leaves the core and its
memories as they were. The view in progress finishes. An access in progress
is abandoned, and a write that it carried has been performed at most once.
The host lowers ``reg_req`` and may start a new access in the first
``reg_clk`` cycle after ``reg_rst_n`` rises. An access whose ``reg_req``
stays high through the reset is not acknowledged until ``reg_req`` has been
low. If a load was running, the host restarts it from the first register of
its window.

5. Floorplan and pins
=====================

The outline is 743.040 x 371.520 um (2:1), with the die corner at the origin
(run 16). The block routes on M1 to M7, so M8 and M9 above it stay free for
the chip. The projection-memory DMA is expected against the west edge, the
register host to the south, and the backprojector to the east in the base
revision or to the north in the ECO revision.

Pins are placed in three groups. The table gives them as the floorplan
places them, in the block's own frame.

===============  ====  ======  ======  ========  ===========================================================
Group            Pins  Edge    Layer   Pitch     Placement
===============  ====  ======  ======  ========  ===========================================================
Ingest           130   west    M4      0.192 um  centred at y = 191.616 um, on the channel between lanes 0 and 1
Output (base)    194   east    M4      0.192 um  from y = 369.504 um southward, about 2 um from the corner
Output (ECO)     194   north   M5      0.192 um  from x = 741.024 um westward to 703.968 um
South            134   south   M5      0.576 um  centred at x = 371.472 um, under the rebin
===============  ====  ======  ======  ========  ===========================================================

The ingest group runs ``in_valid``, ``in_ready``, then ``in_data`` from north
to south. The output group starts at the north-east corner with
``out_ready`` and ``out_valid``, then ``out_data``. The south group runs from
west to east as ``scan_in``, ``scan_en``, ``reg_rst_n``, ``reg_clk``,
``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr``, ``reg_wdata``,
``reg_rdata``, ``clk``, ``rst_n`` and ``scan_out``.

The chip should route ``out_ready`` to the north-east corner with as little
wire as it can, because the block advances its output register in the cycle
in which ``out_ready`` arrives. In the ECO revision the output group starts
with ``out_ready`` about 2 um west of the north-east corner and runs
westward; the eastern third of the north edge begins at x = 495.360 um.

6. Power
========

The supply pins VDD and VSS are the block's M7 straps, 0.544 um wide, with
each net every 8.64 um (run 09). The chip connects them from M8 straps that
cross them, with a via at every crossing.

The block's static IR-drop budget of 3% a rail starts at these crossings and
assumes M8 straps every 40 um a net, at which the top's M7 straps drop
7.82 mV by calculation against 8.4 mV (run 09). The top grid is signed off
fed only at those points, and each partition only where the top's M7 straps
cross its M6 straps. A chip grid with its M8 straps farther apart than 40 um
adds drop that the block's sign-off does not cover. The drop of the chip's
own grid down to the crossings is the chip's.

Signed off in this way (run 59), a lane drops 10.3 mV (1.47%) against its
share of 10.5 mV and draws 170.0 mW in the workload, the rebin drops 7.5 mV
(1.06%) and draws 223.2 mW, and the top's own grid drops 6.6 mV (0.95%). These
power figures include the memories' power as their typical-only views give
it, and are estimates. The grid is sized for 4.3 W/mm2 anywhere in the
block, which is the density of a memory macro.

7. Timing at the ports
======================

The budgets below are those of the block's constraints. They count from the
mean clock arrival at the block's registers, with every input driven by
BUFx4_ASAP7_75t_R and every output loaded with 5 fF. The chip's part of each
path, from its register to the pin or from the pin to its register, must fit
the outside share.

===========  ===========  ===========  ===========  ==========================================================
Clock        Share        Outside      Inside       Ports
===========  ===========  ===========  ===========  ==========================================================
clk          40%          266.7 ps     380.0 ps     in_valid, in_data, in_ready
clk          55%          366.7 ps     280.0 ps     out_ready, out_valid, out_data (base revision)
clk          65%          433.3 ps     213.3 ps     out_ready, out_valid, out_data (ECO revision)
reg_clk      50%          2,000 ps     1,980 ps     reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
clk          40%          266.7 ps     380.0 ps     rst_n, scan_en, scan_in[21:0], scan_out[21:0]
reg_clk      40%          1,600 ps     2,380 ps     reg_rst_n, scan_in[22], scan_out[22]
===========  ===========  ===========  ===========  ==========================================================

The inside column is what remains after the setup uncertainty of 20 ps. In
shift mode the scan ports keep 40% of the 10 ns period. ``scan_en`` also
reaches the 93 flops of chain 22, on ``reg_clk``: its setup there has one
shift cycle (10 ns) from the pin, and its hold is checked at the ``reg_clk``
edge that meets the ``clk`` edge from which its delay counts, with a
minimum delay of 0 outside (+502.3 ps at FF, run 59). The register port
runs on ``reg_clk`` only, and the host needs no phase relation to ``clk``;
the limit on the ratio of the two periods (section 4) still holds.

The base revision meets its 55% budget and the ECO revision its 65% budget
at sign-off (run 59). The ECO revision's ``out_ready`` into the enables of
the output stage's clock gates is its tightest path, with +3.3 ps of setup
at SS and +7.3 ps of hold at FF. It depends on the base revision's clock
latency, which the ECO may not change: the 5% derate acts on the whole
latency of the register that the port budgets count from and of the gates,
419 ps at SS and 282 ps at FF (run 57, on the tree that run 58 keeps; 502
ps at SS in run 55, when the path missed 65% by 24.2 ps). A new build of
the base revision's top that changes its clock tree, or the placement of
the output corner, needs the ECO revision timed again: the variants of the
corner's contents in run 58 moved the path by several ps either way.

8. What the chip provides
=========================

The chip must provide the following for the block to meet its
specification.

- ``clk`` at 1.5 GHz and ``reg_clk`` at 250 MHz as in section 3, and both at
  100 MHz in scan shift.
- ``rst_n`` and ``reg_rst_n`` with the minimum widths of section 3.
- ``scan_en`` and ``scan_in`` held at 0 in functional operation, and the 23
  chains connected to the chip's test access, chains 0 to 21 on ``clk`` and
  chain 22 on ``reg_clk``.
- ``in_valid`` that does not depend on ``in_ready``. It may fall without a
  transfer. ``out_ready`` may be held high or toggled in any pattern.
- A register host that follows the handshake and the sequences of section 4,
  and waits for ``STATUS.drained`` before its first load.
- M8 straps crossing the block's M7 supply straps at 40 um a net or closer,
  with vias at every crossing, and no chip routing on M7 or below over the
  block.
- Port paths within the outside shares of section 7, with drive no weaker
  than BUFx4_ASAP7_75t_R and no more than 5 fF on an output.
- A choice between the two revisions, made with the backprojector's
  placement.
