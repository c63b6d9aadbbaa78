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

The main figures are listed below. Figures marked planned come from the
implementation plan and will be replaced by the figures of the signed-off
layout.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Outline                     about 820 x 410 um, 2:1 (planned)
Memories                    101 SRAM macros of the ASAP7 kit
Cells                       about 330,000 placed (planned)
Core clock                  ``clk``, 1.5 GHz
Register clock              ``reg_clk``, 250 MHz, asynchronous to ``clk``
Supply                      0.7 V typical, one domain (VDD, VSS)
Power                       about 0.8 W, 1.13 A at 0.7 V (planned)
Routing and supply layers   M1 to M7, supply pins on M7
Signal pins                 458
==========================  ==================================================

Two revisions are delivered. They differ only in the output pins, their
budget and up to 1,500 top-level cells added, resized or moved for them. The base revision has the output on the east
edge. The ECO revision has it in the eastern third of the north edge, for a
chip floorplan that places the backprojector to the north.

2. Hand-off views
=================

The Makefile builds the views of both revisions from a clean checkout with
``make views``, into ``build/views/base/`` and ``build/views/eco/``. The
target and the file names below are planned.

============================  ====================================================================
File                          Contents
============================  ====================================================================
``row_filter.gds``            layout, merged with the cell and macro layouts of the kit
``row_filter.lef``            abstract with pins, obstructions on M1 to M7 and supply pins on M7
``row_filter_ss.lib``         timing model at SS, 0.63 V, 100 C, for setup
``row_filter_ff.lib``         timing model at FF, 0.77 V, 0 C, for hold
``row_filter_tt.lib``         timing model at TT, 0.7 V, 25 C, for power
``row_filter.v``              netlist of the top with the partitions and macros as instances
``filter_lane.v``             netlist of the lane partition
``rebin.v``                   netlist of the rebin partition
``*.spef``                    extracted parasitics of each level, for flat timing at the chip
``row_filter.sdc``            functional constraints of the block
``row_filter_shift.sdc``      scan-shift constraints of the block
============================  ====================================================================

The SRAM macros of the kit have a typical-corner view only. Timing through
them carries a 10% derate, and the arcs of the timing models that pass
through them are estimates. The timing models give the port budgets of
section 7 and the clock insertion delay of section 3.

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

The insertion delay of ``clk`` inside the block is planned at about 600 ps
and limited to 650 ps at the slow corner, with at most 120 ps of skew. The
chip balances its clock to the block's ``clk`` pin with the insertion delay
given in the timing model.

Both resets are asynchronous inputs and are synchronized inside the block.
Either may be asserted alone, at any time. The widths below are minimums
from the interface specification, section 4.

==============  ==========================  =====================================================
Reset           Minimum width               Effect
==============  ==========================  =====================================================
``rst_n``       16 cycles of ``clk``        core logic reset, views in progress abandoned, memory valid bits cleared
``reg_rst_n``   4 cycles of ``reg_clk``     register port reset, ``CTRL.hold`` back to 1
==============  ==========================  =====================================================

The clock of each reset must run while the reset is low.

While a domain is in reset, ``in_ready`` and ``out_valid`` (core) or
``reg_ack`` (register port) are low. The other domain goes on working.

4. Register port
================

The register port uses the four-phase handshake of the interface
specification, section 2.4. The host holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is high, and starts the next access
only after ``reg_ack`` has fallen.

4.1 Start
---------

After both resets ``CTRL.hold`` is 1 and no memory is valid. The host brings
the block up as follows.

1. Load the channel-offset table, registers 0x1000 to 0x11FF in order
   (512 writes).
2. Load the kernel, registers 0x2000 to 0x2200 in order (513 writes).
3. Load the twiddle table, registers 0x3000 to 0x3100 in order (257 writes).
4. Read STATUS and check that bits 1 to 3 are set and bits 4 and 5 are clear.
5. Write 0 to CTRL, which clears ``hold``.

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
the host clears by writing 1 to STATUS bit 5.

4.3 After a reset
-----------------

A core reset clears the valid bits of all three memories but leaves
``CTRL.hold`` as it was. If ``hold`` is 0, the host must write 1 to CTRL
first, because loads are taken only while the block is drained. It then
loads all three memories and clears ``hold`` again. The block starts no view
until all three are loaded.

A register-port reset sets ``hold`` to 1 and leaves the core and its
memories as they were. The view in progress finishes. If a load was running,
the host restarts it from the first register of its window, because whether
the write that met the reset was performed is not defined.

5. Floorplan and pins
=====================

The outline is a 2:1 rectangle, planned at about 820 x 410 um. The block
routes on M1 to M7, so M8 and M9 above it stay free for the chip. The
projection-memory DMA is expected against the west edge, the register host to
the south, and the backprojector to the east in the base revision or to the
north in the ECO revision.

Pins are placed in three groups. The table gives their edges in both
revisions.

========  ====  =======================================================  ========================  ========================
Group     Pins  Ports                                                    Base revision             ECO revision
========  ====  =======================================================  ========================  ========================
Ingest    130   in_valid, in_ready, in_data[127:0]                       west, M4, centre          west, M4, centre
Output    194   out_ready, out_valid, out_data[191:0]                    east, M4, north end       north, M5, east end
South     134   reg_*, clk, reg_clk, rst_n, reg_rst_n, scan_en, scan_*   south, M5, centre         south, M5, centre
========  ====  =======================================================  ========================  ========================

The ingest and output groups use a pitch of 0.192 um and the south group
0.576 um. In both revisions ``out_ready`` and ``out_valid`` are the pins
nearest to the north-east corner, about 2 um from it. The chip should route
``out_ready`` to that corner with as little wire as it can, because the block
advances its output register in the cycle in which ``out_ready`` arrives.

6. Power
========

The supply pins VDD and VSS are the block's M7 straps, planned at 0.544 um
wide, with each net every 8.64 um. The chip connects them from M8 straps that
cross them, with a via at every crossing.

The block's static IR-drop budget of 3% a rail starts at these crossings and
is planned for M8 straps every 40 um a net. The top grid of the block is
signed off fed only at those points, and each partition only where the top's
M7 straps cross its M6 straps. A chip grid with its M8 straps farther apart
than 40 um adds drop that the block's sign-off does not cover. The drop of
the chip's own grid down to the crossings is the chip's.

The grid is sized for 4.3 W/mm2 anywhere in the block, which is the density
of a memory macro. The planned current is about 1.13 A at 0.7 V.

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
shift mode the scan ports keep 40% of the 10 ns period. The register port
runs on ``reg_clk`` only, and the host needs no relation to ``clk``.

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
- ``in_valid`` that does not depend on ``in_ready``. ``out_ready`` may be held
  high or toggled in any pattern.
- A register host that follows the handshake and the sequences of section 4.
- M8 straps crossing the block's M7 supply straps at 40 um a net or closer,
  with vias at every crossing, and no chip routing on M7 or below over the
  block.
- Port paths within the outside shares of section 7, with drive no weaker
  than BUFx4_ASAP7_75t_R and no more than 5 fF on an output.
- A choice between the two revisions, made with the backprojector's
  placement.
