==========================================
Silves-RF Row Filter: Implementation Plan
==========================================

1. Design
=========

The row filter takes cone-beam views one detector row after another,
resamples each view onto filtering lines tangent to the helix, ramp-filters
the lines and maps them back onto detector rows for the backprojector. A view
has 256 rows of 1,024 channels. The chip carries two instances, and each
filters alternate views. The block is built in ASAP7 for a core clock of
1.5 GHz (period 666.667 ps), with 101 SRAM macros and 294,452 placed cells
(run 41). Its ports, registers and bit-exact function are defined in the
interface specification, which this plan follows.

Data passes through the block in four steps.

1. The ingest stage takes eight 16-bit samples a beat and writes them into
   the transposed row banks of the rebin partition.
2. The forward interpolator reads row pairs at per-channel fractional
   offsets, taken from the channel-offset table, and blends them into two
   filtering lines at a time (a line pair).
3. One of four filter lanes transforms the pair as one 2,048-point complex
   sequence (line a real, line b imaginary, zero-padded), multiplies it by the
   ramp kernel and transforms it back. The kernel is real and even, so the two
   filtered lines come back separate without any post-processing.
4. The inverse interpolator rebuilds each detector row from the two filtered
   lines around it, which it finds in a window of eight filtered lines, and
   the output stage sends eight 24-bit samples a beat.

The lane is a memory-based radix-2 transform of the kind described in *A
Configurable Floating-Point Discrete Hilbert Transform Processor for
Accelerating the Calculation of Filter in Katsevich Formula*, which spreads
its points over banks by their address bits, halves its twiddle table by
symmetry and folds work into the passes at both ends of the transform. The
lane uses eight banks per set, a quarter-wave table, and a loader and an
unloader that perform the first forward and the last inverse stage.

2. Levels and memories
======================

2.1 Levels
----------

The design has three levels, named as the sign-off limits name them. The
table lists the units of each level.

============  ==================  ===========================================================
Level         Instances           Units
============  ==================  ===========================================================
row_filter    top                 ingest and output stages, configuration block and register-port crossing, reset synchronizers, configuration pipeline
rebin         u_rebin             ingest buffer, row-bank writer, forward interpolator, pair dispatcher, line writer, filtered-line window, inverse interpolator, offset-table arbiter
filter_lane   u_lane0 to u_lane3  pair loader, address generator, read and write crossbars, butterflies, block-exponent tracker, kernel pass, unloader
============  ==================  ===========================================================

The rebin and the filter lane are hardened partitions, and u_lane2 and
u_lane3 are mirrored copies of the lane's abstract. SRAMs, clock gates and
synchronizers are instantiated only through their wrapper modules.

The lane has the sizing parameter ``BUTTERFLIES``, which the requirements
accept from 2 to 4. The lane is built with 4. At 2 every pass issues 512
cycles and a pair takes about 11,984 cycles, far beyond the limit of 6,700,
so only 4 meets the throughput targets.

The cells of each level are given below against the estimates of the
requirements. Placed counts leave out taps, fillers and decaps.

============  ===========  ============  ===========  ==============================
Level         Estimate     Synthesized   Placed       Run
============  ===========  ============  ===========  ==============================
row_filter    20,000 own   6,577         12,744       12 to 16 (synthesis), 31
rebin         50,000       not recorded  54,773       27
filter_lane   65,000 each  47,010        56,376 each  28 (placed at sign-off)
============  ===========  ============  ===========  ==============================

The whole block holds 294,452 placed cells (run 41, which counted four lanes
at 56,376, the rebin at 56,189 and the top at 12,759),
against the estimate of about 330,000. The block is smaller than estimated
even with ``BUTTERFLIES`` at its largest value, and no logic was added to
reach the estimate.

2.2 Memories
------------

Every memory is a single-port kit macro with one read or one write a cycle
and no write mask. The table lists them by use.

========================  ============  ===============  =====  =============================================
Use                       Level         Macro            Count  Word
========================  ============  ===============  =====  =============================================
Row banks                 rebin         fakeram_256x64   16     four adjacent rows of one channel, 16 bits each
Channel-offset table      rebin         fakeram_256x128  1      four channels, o(c) in the low half of each 32-bit slot
Filtered-line window      rebin         fakeram_256x128  8      one line a macro, four channels of 24 bits a word
Working banks             filter_lane   fakeram_256x64   16     one complex point of 2 x 24 bits, sets A and B of eight banks
Kernel                    filter_lane   fakeram_256x64   1      bins 4w to 4w+3 at 16 bits, bin 1,024 in a register
Twiddles TA and TB        filter_lane   fakeram_256x64   2      quarter-wave table, four entries a word (section 4.2)
========================  ============  ===============  =====  =============================================

The rebin holds 25 macros and each lane 19, which makes 101. The kit gives
these macros a typical-corner view only. Timing through them carries a 10%
derate, and every figure that rests on them is an estimate.

3. Throughput
=============

3.1 Line pair
-------------

A lane runs 23 passes on a pair, and each pass drains before the next
starts. A pass therefore costs its issue cycles plus the pipeline from bank
read to bank write, which is bounded at 9 cycles and planned at 8
(section 4.4). The budget at the bound is given below.

============================  ============  =======  =======
Pass                          Issue         Drain    Cycles
============================  ============  =======  =======
Loader (forward stage 0)      256           9        265
Forward stages 1 to 10        10 x 256      10 x 9   2,650
Kernel pass                   257           9        266
Inverse stages 0 to 9         10 x 256      10 x 9   2,650
Unloader (inverse stage 10)   256           9        265
Pair                          5,889         207      6,096
============================  ============  =======  =======

The budget gives 6,096 cycles against the limit of 6,700, a margin of 604
cycles (9%), and 6,073 with the planned 8-cycle pipeline. PAIRTIME, as the
interface specification defines it in section 3.1, adds the boundary
registers on both sides of the lane. The lane bench measures a pair at
6,097 cycles (run 28), and the workload phase of the top bench reads
PAIRTIME at 6,098, a margin of 602 cycles.

The budget assumes that pair beats come without gaps and that the lane can
unload at once. The forward interpolator has priority over the ingest writer
and the output side (sections 5.1 and 5.4), so it never leaves a gap. The output
drains the window faster than the lanes fill it (two rows, 512 cycles at the
peak rate, for each pair, while a pair arrives about every 1,525 cycles). At
the start of a view the first pairs could still come closer together than
the window frees its macros, which the dispatch spacing of section 5.2
prevents.

3.2 View
--------

A view is 128 pairs. Pair k goes to lane k mod 4, so each lane filters 32
pairs. About 6 cycles pass between two pairs on one lane (the rebin sees the
lane idle, registers it and sends the next pair), which gives a lane period
of 6,102 cycles and 195,264 cycles for the 32 pairs. The shared resources
stay well below that, as the table shows.

==============================  ===================================  =======  ========
Resource                        Users                                Cycles   Share
==============================  ===================================  =======  ========
Row banks                       ingest (a read and a write a beat)   65,536
Row banks                       forward interpolator                 32,768
Row banks                       total, without overlap               98,304   50%
Offset table                    forward interpolator                 32,768
Offset table                    inverse interpolator (2 words)       65,536
Offset table                    total, without overlap               98,304   50%
Output stage                    32,768 beats at one per two cycles   65,536   34%
==============================  ===================================  =======  ========

The time from the first ingest beat of a view to its last output beat adds
fill and drain to the lane time. With nmin and nmax the smallest and largest
whole offset ``n(c)`` of the table, lane 3 gets its first pair once rows 0 to
8 + nmax are written, about (9 + nmax) x 256 cycles of ingest, and the
forward passes of pairs 0 to 2 may hold the ingest off for up to 768 cycles
more. After the last pair, the rows that need line 254 or 255 are still to
be sent, about (2 - nmin) x 256 cycles. Fill and drain are therefore about
(11 + spread) x 256 cycles, where the spread is nmax - nmin.

The table gives the planned counts and the one measured so far, that of the
first of the two back-to-back views of the top bench's workload phase, which
runs at spread 5.

=====================================  ======================  ========================  ============
Case                                   Fill and drain          View (planned)            Measured
=====================================  ======================  ========================  ============
Single view, spread 0                  2,850 to 3,610          198,100 to 198,900        none
Single view, spread 5                  4,130 to 4,890          199,400 to 200,200        201,804
Second of two back-to-back views       see below               about 213,800             none
=====================================  ======================  ========================  ============

In a continuous stream the row banks run up to 16 rows ahead of the oldest
row still to be read. With offsets near zero, the first beat of the next view
is therefore taken while pair 119 of the current view is forwarded, and the
count of the next view includes about three lane periods of the view before
it. The count spans 34 lane periods, one pair and one forward pass, which is
34 x 6,102 + 6,096 + 256 = 213,820 cycles at the 9-cycle bound and about
213,000 at 8 cycles. The count holds while every ``n(c)`` lies within -16
to 16; at larger offsets lines that no row uses and clamped rows and lines
lengthen a view (interface specification, section 5.5). The margin to
215,000 cycles is
under 1%, and every cycle added to a lane period adds about 35 cycles to the
count, so the handshake between pairs must stay at the planned 6 cycles.

The top bench prints two figures from its workload phase, and the limits
hold both. The bench prints no count for the second view, so the
back-to-back estimate is not yet checked by a run.

============================  =========================================================================  ========
Figure                        Meaning                                                                    Measured
============================  =========================================================================  ========
``FIGURE pair_cycles N``      PAIRTIME at the end of the workload phase, the longest pair on any lane    6,098
``FIGURE view_cycles N``      cycles from the first ingest beat to the last output beat, first view      201,804
============================  =========================================================================  ========

4. Filter lane
==============

4.1 Bank mapping
----------------

Point position ``p`` (11 bits) of a set is stored in bank
``{p[2]^p[10], p[1]^p[9], p[0]}`` at address ``p[10:3]``. A pass reads one
set and writes the other, so the mapping is free of conflicts when the eight
reads of each cycle fall in eight different banks of one set and the eight
writes in eight different banks of the other. The table lists the position
sets of cycle t, with j from 0 to 3.

=========================================================  ======================================
Accesses                                                   Positions in cycle t
=========================================================  ======================================
loader writes, forward writes, inverse reads, unloader     8t to 8t+7
forward reads, inverse writes                              4t+j and 1024+4t+j
kernel pass reads and writes                               bitrev(4t+j) and bitrev(2048-4t+j)
=========================================================  ======================================

Each set lands in eight banks, for the following reasons.

- For 8t to 8t+7, bits 10 to 3 are fixed and bits 2 to 0 take all eight
  values. The bank is bits 2 to 0 exclusive-ored with a constant, so all
  eight banks differ.
- For 4t+j and 1024+4t+j, bits 1 and 0 equal j, bit 2 and bit 9 are fixed
  bits of t, and bit 10 is 0 for the first four points and 1 for the others.
  The bank is ``{t[0]^p[10], j[1]^t[7], j[0]}``, which maps the eight
  combinations of j and bit 10 one to one onto the banks.
- For the kernel pass, write ``k = bitrev(p)``. The bank is then
  ``{k[8]^k[0], k[9]^k[1], k[10]}``. The positive group has k below 1,024 and
  the negative group k of 1,024 or more, so they differ in bank bit 0. Within
  a group the four bins differ only in k[1:0], which takes all four values
  while k[9:8] is fixed, so the four banks differ.

4.2 Twiddles
------------

The exponent ``e`` runs from 0 to 1,023, and the table holds ``Q[0]`` to
``Q[512]``, a quarter wave of the cosine (interface specification, section
5.3). The 513 entries are split over two macros.

=======  =====================  ==============
Macro    Word w, slot m         Words
=======  =====================  ==============
TA       ``Q[4w + m]``          0 to 128
TB       ``Q[4w + 1 + m]``      0 to 127
=======  =====================  ==============

In every pass the exponents of one cycle lie in one group ``g = e >> 2`` of
four consecutive values. Stages whose exponent drops two or more low bits use
one exponent a cycle, and the loader, forward stage 1, inverse stage 9 and the
unloader use exponents from 4t to 4t+3, all in group t. With ``j = e & 3`` a cycle
reads one word of each macro.

============  ================================  ===========================
Group         C(e)                              S(e)
============  ================================  ===========================
g <= 127      TA word g, slot j                 TB word 127-g, slot 3-j
g >= 128      minus TB word 255-g, slot 3-j     TA word g-128, slot j
============  ================================  ===========================

The sine column holds because ``4(127 - g) + 1 + (3 - j) = 512 - e``, and the
negative cosine because ``4(255 - g) + 4 - j = 1024 - e``. One read of each
twiddle macro a cycle therefore serves all four butterflies, and both reads
are issued ahead so that the values meet the data. TA word 128 holds
``Q[512]`` but is never read, because TB word 127 slot 3 holds the same
entry. On a load, entry k goes to TA slot k & 3 and, for k of 1 or more, to TB
slot (k - 1) & 3, and a word is written when its last slot arrives.

4.3 Kernel pass
---------------

Kernel word w holds bins 4w to 4w+3, and bin 1,024 sits in a register.
Because the kernel is even, bins k and 2048 - k use the same value. The pass
runs 257 cycles. In cycle t it reads kernel word t (for t up to 255) and
keeps the word of the cycle before.

=============  ======  ===========================  ===================================================================
Cycle          Points  Positive group               Negative group
=============  ======  ===========================  ===================================================================
t = 0          4       bins 0 to 3, word 0          none
t = 1 to 255   8       bins 4t to 4t+3, word t      bins 2048-4t+m, with H[4t-m] from word t for m = 0, else the word before
t = 256        4       none                         bins 1,024 to 1,027, with H[1024] from its register
=============  ======  ===========================  ===================================================================

The pass covers 4 + 255 x 8 + 4 = 2,048 points. Each point is read at
position ``bitrev(k)`` from one set, multiplied and written to the same
position of the other set.

4.4 Pipeline and scaling
------------------------

The path from bank read to bank write is planned at eight register stages:
the address into the macro, the macro output into a register beside the
macro with no logic in between, the read crossbar, the input shift, three
stages of the 24 x 17 signed multiplier (carry-save, then the final add), the
add and round, the write crossbar and the registered write. Each stage holds
about 18 to 20 gate levels at the slow corner with scan flops, clock gates
and the derate.

Every pass records the largest need of the parts it writes, and the next pass
shifts its inputs by that amount as it reads them. The shift is known once the
last write of the previous pass has landed, which the drain between passes
guarantees.

5. Rebin
========

5.1 Row banks
-------------

A row is numbered globally as ``G = 256v + r`` for row r of view v. Channel c
of row G has slot ``s = (G >> 2) & 3`` and is stored in macro
``(c + 4s) mod 16`` at address ``{c[9:4], s}``, in the 16-bit field
``G & 3`` of the word. The 16 macros hold 16 consecutive rows of every
channel.

- An ingest beat carries eight consecutive channels of one row. Its slot is
  fixed and ``c mod 16`` runs through eight consecutive values, so the beat
  touches eight different macros.
- A forward-interpolator cycle serves channels 4t to 4t+3. Each channel needs
  three consecutive rows, which lie in one or two row groups, so it reads the
  words of slots s0 and s0 + 1. These two words lie in macros four apart. The
  macro number mod 4 equals the channel mod 4, which differs between the four
  channels, so the cycle touches eight different macros.

The macros have no write mask, so an ingest beat is a read and a write of its
eight words, one beat every two cycles at the peak. The forward interpolator
has priority on the row banks, and an ingest access that meets it waits with
its data held.

5.2 Dispatch and row release
----------------------------

Three rules govern the row banks and the dispatch, with ``clamp`` limiting a
row index to 0 to 255 within its view.

- Pair k of view v is forwarded once rows up to
  ``clamp(2k + nmax + 2)`` of view v are written.
- Row G of 16 or more is written only when row G - 16 is no longer needed,
  that is when G - 16 is below ``256v' + clamp(2k' + nmin)``, where (v', k')
  is the next pair to be forwarded.
- Pair k goes to lane k mod 4 once that lane is idle and all results of its
  previous pair have arrived.
- Two pairs are dispatched at least 1,088 cycles apart.

Both ends of the clamp matter. Without the lower end a table of large
negative offsets would forward pair 0 before row 0 of its view is written,
and without the upper end a table of large positive offsets would let the
next view overwrite row 255 while pairs still read it. At spread 5 the next
four pairs read at most 14 rows, so the 16 rows of the banks hold all of them.

The spacing rule was added in the RTL. At spread 5 the line window takes the
results of a pair only once the previous pair is collected and two more rows
are sent, about 1,040 cycles with a forward pass between them. The first four
pairs of a view would otherwise leave close together, and their lanes would
wait on ``result_ready`` until the pair time passed 6,700 cycles. At the
lanes' own rate of one pair every 1,525 cycles the spacing never holds a
dispatch.

5.3 Line window
---------------

Each of the eight line macros holds one whole filtered line, tagged with its
view and line number and a complete flag. Row r at channel c needs lines
``clamp(m)`` and ``clamp(m + 1)`` with ``m = r - n - 1``, so the row as a
whole needs lines ``clamp(r - nmax - 1)`` to ``clamp(r - nmin)``, which is
spread + 2 lines. A line is released once the output row has
``clamp(r - nmax - 1)`` above it, or once the output has moved on to a later
view. Results are taken in pair order. The lane holding the oldest
outstanding pair gets ``result_ready`` when two macros are free, and those
two macros take lines 2k and 2k+1. Because a pair enters only free macros,
lane writes and output reads never meet on one macro.

The window cannot deadlock at a spread of 5 or less. Suppose the output waits
at row r for line ``L = clamp(r - nmin)``. Pairs arrive in order with both
their lines, so no line at or above L is held, and the held lines lie in
``clamp(r - nmax - 1)`` to L - 1. That is at most spread + 1 lines, which is
6 at spread 5, and the missing pair finds the 2 macros it needs.

At spread 6 up to 7 lines are held and the pair cannot enter. For example,
take o(c) = 0 for c below 512 and 6.0 above. Row r needs lines r - 7 to r.
Once rows 0 to 7 are sent with lines 0 to 7 in the window, row 8 releases
line 0 and waits for line 8, while lines 1 to 7 stay held. One macro is free,
so pair (8, 9) never enters. The load check of the interface specification,
section 3.2, rejects such a table.

An output beat of eight channels takes two cycles. The first reads offset
word 2q and word 2q of all eight line macros, the second word 2q + 1 of
each. Every channel then selects its two lines by tag, so the line-macro
addresses never depend on the offsets.

5.4 Offset table
----------------

Both interpolators read the offset table. The forward interpolator reads one
word in each of its 256 cycles, and the inverse interpolator reads two words
an output beat. The forward interpolator has priority, so a pair is never
delayed, and the output waits at most one forward pass (256 cycles) a
dispatch. With the opposite priority each dispatch could wait 512 cycles,
which costs 32 x 512 = 16,384 cycles a lane in a view.

6. Run control and resets
=========================

The configuration memories are loaded through the register port as the
interface specification describes in sections 3.2 and 3.3. The following
rules hold.

- Memory loads are taken only while the block is drained, which is the case
  at a view boundary while ``CTRL.hold`` is 1 as seen in the core domain. A
  view that has started runs to its end, so tables never change under a
  view. A write to a memory window at any other time is dropped and sets
  ``load_error``.
- Every core reset clears the valid bits of all three memories, and dispatch
  then waits until all three have been loaded again in full. The SRAM
  contents survive a core reset but are not trusted, because kernel bin
  1,024, the offset limits and the load checks are held in registers that
  the reset clears, while the SRAM may still hold a table that failed its
  check.
- A core reset leaves ``CTRL.hold`` as it was. The host must set it to 1
  before it reloads, because loads need the drained state.

Every register is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Each reset is synchronized in its own domain, and a
domain is in reset while its synchronized reset is asserted. ``in_ready``,
``out_valid`` and ``reg_ack`` are gated with the synchronized reset after
their registers, so no port takes or offers a transfer while the logic
behind it is in reset. The ``clock_gate`` wrapper opens on its enable or on
its level's synchronized reset, so every register behind a gate sees the
reset. ``rst_n`` must stay low for at least 16 cycles of ``clk`` and
``reg_rst_n`` for at least 4 cycles of ``reg_clk`` (interface specification,
section 4). The 16 cycles cover the synchronizer, the registered reset into
the partitions and the opening of every clock gate, with cycles to spare.

7. Clocks, modes and scan
=========================

Two clocks enter the block, as listed below.

=========  ======================  ==========  ===============================================
Clock      Kind                    Period      Reaches
=========  ======================  ==========  ===============================================
clk        core clock              666.667 ps  every partition and the top
reg_clk    register clock, async   4 ns        the register-port side of the configuration block
=========  ======================  ==========  ===============================================

The only crossings are in the configuration block. A register access crosses
to ``clk`` as a level request and returns as a level acknowledge, each
through ``sync_cell``, with address, write data and read data held stable
while they are in flight. After a register-port reset the address and write
data stay until the next request starts; while the ``clk`` period is at most
half the ``reg_clk`` period, the limit under which the register port works
(interface specification, section 4.2), the core has taken them by then.
``CTRL.hold`` crosses to ``clk`` and the core
reset status to ``reg_clk`` through ``sync_cell``. The held buses are
constrained to settle within one core cycle.

The block has two modes.

=======  ===========  ===========  =========  ===============================================
Mode     clk          reg_clk      scan_en    Use
=======  ===========  ===========  =========  ===============================================
func     1.5 GHz      250 MHz      0          operation
shift    100 MHz      100 MHz      1          loading and unloading the scan chains
=======  ===========  ===========  =========  ===============================================

The flow's constraints leave ``scan_en`` free in both modes. With
``scan_en`` held at 1 the timer would pass no clock edge through an ASAP7
clock gate, and the registers behind it would get no hold repair. Only the
sign-off constraints hold ``scan_en`` by case analysis.

Scan covers every flop, and every clock gate takes ``scan_en`` on its test
input. The 23 chains are numbered as in the interface specification,
section 2.1, and no chain holds registers of both clocks.

=========  =================  ========  =====================================
Chains     Level              Clock     Ports at the level
=========  =================  ========  =====================================
0 to 3     u_lane0            clk       scan_in[3:0], scan_out[3:0]
4 to 7     u_lane1            clk       scan_in[3:0], scan_out[3:0]
8 to 11    u_lane2            clk       scan_in[3:0], scan_out[3:0]
12 to 15   u_lane3            clk       scan_in[3:0], scan_out[3:0]
16 to 19   u_rebin            clk       scan_in[3:0], scan_out[3:0]
20, 21     row_filter own     clk       top-level scan_in[21:20], scan_out[21:20]
22         row_filter own     reg_clk   top-level scan_in[22], scan_out[22]
=========  =================  ========  =====================================

The RTL ties the scan outputs to 0 and the flow stitches the chains after
placement, balanced within each level.

8. Floorplan
============

8.1 Area and outline
--------------------

The outlines as built are given below (runs 04, 05 and 16). Starting
utilization counts all instances, macros included, over the core area, with
each scan flop at the area of its plain twin, as the outline was sized
(run 11).

=============  =========================  ======================  ===========  ============
Level          Macros                     Outline                 Utilization  Run
=============  =========================  ======================  ===========  ============
filter_lane    19 x 256x64                192.132 x 172.800 um    62.0%        04, 11
rebin          16 x 256x64, 9 x 256x128   141.966 x 351.540 um    60.0%        05, 11, 45
row_filter     none                       743.040 x 371.520 um    68%          16
=============  =========================  ======================  ===========  ============

The lane's width is set by its four mirrored bank pairs with their 14.04 um
channels, and its height by its synthesized area at 62% (run 03). It was first
estimated as a square of about 190 um. The top's figure is its placed
utilization, partitions included.

The rebin's core can't be narrower than its memory columns with their tap
channels (139.76 um), so its height follows from its area at 60% under that
width, up to the height of the two lanes and the channel between them; it
was first built that tall and started at 58.9% (run 45). Its 25 memories take
three quarters of the core, and its logic stands in narrow strips between
the columns (run 27).

The outline follows from the lane stack and the 2:1 aspect, not from the
total area. Each partition has a 1.08 um inset around its core, and the
rebin over its strip of at least 11 um sets the height (run 09). The die is
743.040 x 371.520 um, against the estimate of about 820 x 410 um, which
assumed a lane 190 um high. The channels are 11.904 um between the lanes and
11.964 and 11.982 um west and east of the rebin, the end regions 95.3 and
95.4 um wide and the strip under the rebin 11.2 um high (run 16), 17.7 um since
the rebin starts at 60% (run 45).

8.2 Placement
-------------

From west to east the outline holds the west region with the ingest stage,
lanes u_lane0 (north) and u_lane1 (south), the rebin, lanes u_lane2 (north)
and u_lane3 (south), and the east region with the output stage. The lanes
and the rebin hang from the north edge of the core, and the configuration
block sits in the strip under the rebin, beside the register-port and clock
pins. The lower-left corners as placed are given below (run 09, the rebin's
from run 45).

==========  =============  ====================  ============  ======================
Instance    Cell           Position (um)         Orientation   Size (um)
==========  =============  ====================  ============  ======================
u_lane0     filter_lane    (96.384, 197.568)     R0            192.132 x 172.800
u_lane1     filter_lane    (96.384, 12.864)      R0            192.132 x 172.800
u_rebin     rebin          (300.480, 18.816)     R0            141.966 x 351.540
u_lane2     filter_lane    (454.428, 197.568)    MY            192.132 x 172.800
u_lane3     filter_lane    (454.428, 12.864)     MY            192.132 x 172.800
==========  =============  ====================  ============  ======================

Every channel between partitions is 12 um wide or less. Three paths set the
placement of the top's own logic.

- Ingest data runs from the west pins through the channel between u_lane0
  and u_lane1 to the west edge of the rebin, with its two pipeline stages in
  that channel.
- Output data runs from the east edge of the rebin through the channel
  between u_lane2 and u_lane3 to the output register, which stands in the
  north-east corner together with the ``out_ready`` fan-out.
- The configuration bus runs from the strip through the channels to the
  partitions, with its two pipeline stages.

The lanes abut the rebin across one channel each, with the bus pins on the
facing edges. The lane-bus paths are registered inside both partitions, so
the top adds no register on them.

8.3 Pins
--------

Pins are placed as groups, on M4 along the west and east edges and on M5
along the north and south edges. The two revisions differ only in the
output group.

========  ====  =======================================================  =================  =================
Group     Pins  Ports                                                    Base revision      ECO revision
========  ====  =======================================================  =================  =================
Ingest    130   in_valid, in_ready, in_data                              west, centre       west, centre
Output    194   out_ready, out_valid, out_data                           east, north end    north, east end
South     134   reg_*, clk, reg_clk, rst_n, reg_rst_n, scan_en, scan_*   south, centre      south, centre
========  ====  =======================================================  =================  =================

The ingest group is centred on the channel between u_lane0 and u_lane1, and
the south group under the rebin.

The ingest and output groups use a pitch of 0.192 um, so the output group
spans about 37 um, and the south group uses 0.576 um, about 77 um. In both
revisions ``out_ready`` and ``out_valid`` are the pins nearest to the
north-east corner, 2 um from it, so the ``out_ready`` net stays under about
20 um and the port buffer is the root of the ready tree. In the ECO revision
the whole output group lies above the east region, well inside the eastern
third of the north edge.

8.4 Inside the partitions
-------------------------

ASAP7 macro pins lie on M4 at the west edge of the macro, so macros are
placed R0 or MY only, flush with an edge or with room for tap cells, with
their pins facing the logic that uses them.

In a lane, bank set A lies in a row along the north edge and set B along the
south edge. Each row is four mirrored pairs (MY on the left, R0 on the
right), whose pin edges face a shared channel and whose backs abut. With a
channel of 14.04 um, wide enough for tap cells, a row needs
4 x (2 x 16.72 + 14.04) = 190 um, which sets the least width of the lane. The kernel and both twiddle macros form a short row of the same kind at
the west end of the band between the rows, away from the port edge. The
butterflies, crossbars and address generator fill the band, about 87 um
high in the built lane, and the lane-bus pins are on the band's east edge,
facing the rebin.

In the rebin, the row banks stand in two columns on the west side near the
ingest entry and the filtered-line window in two columns on the east side
near the output exit. Both columns of a group face the logic between the
groups, and the offset table stands between them at the north end.

The registers of each lane's result bus, its ``result_ready`` and its
``pair_ready`` are held in a band 4 um wide beside the lane's pins, against
the inner memory column that the bus crosses. Placed freely, they were drawn
towards the line writer, which serves all four lanes, and one of them stood
180 um from its pin.

8.5 Layers
----------

Partitions route and carry power on M1 to M6, with their supply pins on M6.
The top routes on M1 to M7, with its supply pins on M7, so M8 and M9 stay
free for the chip. M7 is vertical, so the top crosses a partition only from
north to south, and every east-west route of the top uses a channel.

8.6 RTL freeze
--------------

The RTL is frozen from commit 1da9b94, its last change. A later RTL
change needs a reason from a report, a review or a failing test, given in
its commit message and in runs/. The outline below follows from the
synthesized areas, the specification's starting utilizations and the
channels of at most 12 um, as derived in section 8.1.

The frozen outline is given in the following table.

=====================================  ===============================
Quantity                               Value
=====================================  ===============================
Die width                              743.040 um
Die height                             371.520 um
Die area                               276,054 um2
filter_lane outline, utilization       192.132 x 172.800 um, 62.0%
rebin outline, utilization             141.966 x 351.540 um, 60.0%
Widest channel between partitions      11.982 um
=====================================  ===============================

The rebin first took the height of two lanes and the channel between them
(358.020 um) and started at 58.9%. Its height now follows the specification's
60% under the width that its memory columns set (run 45), and the strip
under it in the top grows from 10.7 to 17.7 um. The die is unchanged.

9. Power
========

9.1 Estimate
------------

SRAM power is counted at 3 mW for each 256x64 and 5 mW for each 256x128,
every macro taken as active. The first estimate for a lane is 150 mW, of
which 57 mW is in its macros, so its logic draws about 1.43 uW a cell. The
rebin and the top are scaled from that figure in the table below, which
holds planned figures. The lane's sign-off measured 168.9 mW with the
activity of the workload phase (run 28), and 170.0 mW at its sign-off of
run 48, where the rebin measured 222.8 mW and the top's own cells 4.6 mW.

============  ===========  ==========  ===========  ==============
Level         Macros       Logic       Total        Density
============  ===========  ==========  ===========  ==============
filter_lane   57 mW        93 mW       150 mW       4.2 W/mm2
rebin         93 mW        72 mW       165 mW       3.2 W/mm2
row_filter    none         29 mW       29 mW
Block         321 mW       473 mW      794 mW       1.13 A at 0.7 V
============  ===========  ==========  ===========  ==============

A 256x64 macro alone draws 4.27 W/mm2 and a 256x128 3.56 W/mm2. The grid is
therefore sized for 4.3 W/mm2 everywhere, which is 6.14 uA/um2 at 0.7 V.

9.2 Drop budget
---------------

Static IR drop is limited to 3% a rail. The drops of the levels add, so the
limit is shared as 1.5% (10.5 mV) inside each partition and 1.5% (10.5 mV)
in the top grid. A strap segment of length L that is fed at both ends and
loaded evenly by a band of width b drops ``J b L^2 R / 8``, with J the current
density and R the strap resistance a micrometre, taken from the platform's
layer resistances. The planned grid gives the drops below.

==========  ============  ===========  ===========  ==============  =======================  =========
Level       Layer         Direction    Width        Pitch a net     Segment between feeds    Drop
==========  ============  ===========  ===========  ==============  =======================  =========
partition   M1, M2 rails  horizontal   0.018 um     0.54 um         5.4 um (M5 straps)       0.34 mV
partition   M5            vertical     0.12 um      5.4 um          10.8 um (M6 straps)      1.87 mV
partition   M6            horizontal   0.288 um     10.8 um         8.64 um (M7 crossings)   0.82 mV
partition   total                                                                            3.0 mV (0.43%)
top         M7            vertical     0.544 um     8.64 um         40 um (M8 crossings)     7.8 mV (1.12%)
==========  ============  ===========  ===========  ==============  =======================  =========

The partition mesh keeps to about a third of its share, which leaves room
for via stacks, macro supply pins and uneven load. The M5 pitch puts three
straps of each net across every macro, onto its M4 supply stripes. The M7
strap is the widest that the kit allows. The feed pitch of 40 um is the
largest, in steps of 2 um, at which the M7 drop stays within 80% of the top's
share (8.4 mV), and the rest covers the vias at the crossings.

Each level is signed off with its supply fed only where the level above
would feed it.

- The top grid is fed at the points where the chip's M8 straps would cross
  its M7 straps, at 40 um a net, and not over every strap.
- Each partition is fed only where the top's M7 straps cross its M6 straps,
  at the actual M7 pitch and offset, and not over the whole M6 strap.

Lanes u_lane2 and u_lane3 are mirrored, so the M7 straps cross them at other
positions of the lane's own frame than lanes u_lane0 and u_lane1 unless the
placement is aligned. With X0 and X2 the x origins of the two lane columns,
W the lane width and a the x position of the first VDD strap, the positions
agree when ``X0 + X2 + W = 2a`` modulo the M7 pitch of 8.64 um. The lanes and
the grid offset are placed to meet this, so that one lane sign-off holds for
all four. Otherwise the lane is signed off in both frames.

The lane's sign-off, fed at the 352 points a net where the top's M7 straps
cross its M6 straps, measured a static drop of 9.9 mV (1.41%) against its
share of 10.5 mV (run 28). The VDD points hold for all four lanes, and the
mirrored lanes meet the VSS straps 64 nm away, which moves no feed point off
its strap. The drop of the rebin and the top is not yet measured, and the
figures of the table above remain planned.

10. Timing
==========

10.1 Corners
------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at both the
slow and the fast corner (FF, 0.77 V, 0 C). Cells and nets carry 5% on-chip
variation, the macros 10% (section 2.2). The setup uncertainty is 20 ps and
the hold uncertainty 10 ps. SLVT cells make up at most 28% of the cells.

Three places are known to be tight. The lane crossbars span eight banks and
four butterflies, and they have a register stage each. In the rebin, every
macro read lands in a register with no logic after the macro, the row
address comes from the registered offset word, and the row select is worked
out ahead and delayed beside the bank read. The ``out_ready`` path is
covered in section 10.3.

10.2 Clock tree
---------------

Core clock skew is at most 120 ps and insertion delay below 650 ps at the
slow corner, both measured flat across the hierarchy. The insertion delay
is budgeted as follows.

===============================  ========
Part                             Delay
===============================  ========
Top tree to the partition pins   240 ps
Partition tree                   300 ps
Sum with 5% late derate          567 ps
Clock-port driver model          34 ps
Insertion delay                  601 ps
===============================  ========

That leaves 49 ps against 650 ps. Two trees of 300 ps each would give 664 ps
and miss. The partition trees are built to the same target, and the top tree
makes up their difference at the partition clock pins. The ``reg_clk`` tree
lies in the top only.

The figures as built are given below. The clock reaches the top's output
clock gates after about 480 ps (run 31), where the plan gives the top tree
240 ps to the partition pins, and the rebin's registers are clocked up to
7 ps beyond the 300 ps planned for a partition tree (run 27). The flat
insertion delay still meets its limit, with 21.7 ps to spare.

=====================================  ===================  ======
Figure                                 Value                Run
=====================================  ===================  ======
Lane latency at the registers, slow    261 ps               28
Lane skew                              22.5 ps              28
Rebin arrivals after the clock port    267 to 307 ps        27
Flat core skew                         75.1 ps              31
Flat insertion delay                   628.3 ps             31
=====================================  ===================  ======

10.3 Top ports
--------------

Port budgets count from the mean clock arrival at the registers. Every input
is driven by BUFx4_ASAP7_75t_R and every output is loaded with 5 fF. The
table gives the share outside the block and what is left inside after the
setup uncertainty.

==================  ===========  ===========  ===========  ===========
Ports               Clock        Share        Outside      Inside
==================  ===========  ===========  ===========  ===========
in_*                clk          40%          266.7 ps     380.0 ps
out_* (base)        clk          55%          366.7 ps     280.0 ps
out_* (ECO)         clk          65%          433.3 ps     213.3 ps
reg_*               reg_clk      50%          2,000 ps     1,980 ps
rst_n, scan_*       clk          40%          266.7 ps     380.0 ps
reg_rst_n, scan 22  reg_clk      40%          1,600 ps     2,380 ps
==================  ===========  ===========  ===========  ===========

The ``out_ready`` path in the ECO revision is the tightest. Of its 213 ps the
driver model takes 34 to 40 ps and the offset of the port register from the
mean clock up to 30 ps. About 143 ps is left for the port buffer, a net under
20 um, about eight clock-gate enables of about 25 flops each and the enable
setup. The output register therefore advances through clock-gate enables in
place of about 200 multiplexer selects, SLVT cells are allowed on the ready
cone, and the base flow reports the ``out_*`` paths against 65% from the
first placement.

The layout stages up to detailed routing aim the output stream at 65%. A
last repair on the routed wires is timed at the base revision's 55%, since
the ready enables need hold delay at the fast corner that 65% has no room
for. On the routed top of run 40 the ready path has 14.8 ps to spare at 55%
and misses 65% by 51.8 ps, and ``out_data`` has 89.4 ps at 55% and 22.7 ps
at 65%. The gates' clock pins sit one gate delay ahead of their registers,
and their branch of the tree scales less between the corners than that of
the register that the port budget counts from, so the window between setup
at 65% and hold at the fast corner is closed on the enables (run 40).

10.4 Partition ports
--------------------

Every partition port is registered on both sides of the boundary. Each side
keeps at most 40% of the period (266.7 ps) for its part of a crossing path,
so the partition constraints count 60% outside, and 246.7 ps is left inside
after the uncertainty. The other 20% (133 ps) covers the top's wire between
the two pins and the clock offset between the two port registers. The flat
timing run checks these paths with the real skew.

11. ECO revision
================

The chip floorplan may move the backprojector north, so both revisions are
built and delivered. The ECO revision moves the output pins to the eastern
third of the north edge, as in section 8.3, and times ``out_*`` at 65%.

The following stays frozen.

- The outline, the other pins and the partitions.
- The clock tree. No clock cell is added, moved or resized, and the output
  clock gates belong to it.
- The registers. No flop is added, and the logic stays equivalent to the
  frozen RTL.

Up to 1,500 top-level cells may be added, resized or moved. The frozen RTL
and scripts stay as they are, so that make rebuilds the frozen database. The
ECO is a script on that database, any RTL or test change is a patch in eco/
that make applies to a copy, and the revision has its own sign-off
configuration with the same limits, a frozen table and its own targets.
Because the clock gates of the output register cannot be resized, the base
revision must already meet the 65% budget on them.

12. Verification
================

12.1 Testbench
--------------

The interface specification and the bit-exact reference model come before
the RTL. The top-level testbench is self-checking, written from the
specification by an author other than the RTL's, and compares every output
beat with the model. Each reset run asserts that no transfer completes while
the synchronized reset is asserted and makes an access in the first cycle
after the reset ends.

The top-level bench has one run, ``+test=workload``, because the design
simulates at about 15,000 cycles a second and every further run would load
the three memories and fill the pipeline again. The run keeps within the
40 s budget of the sign-off bench at about 23 s (run 42). It passes through the phases
below in order, and sign-off takes the power activity from the two sustained
views alone.

================  ==================================================================================
Phase             Case
================  ==================================================================================
registers         register map, reset values, out-of-order and interleaved loads, ``load_error`` and
                  its clearing, a register-port reset during a load with ``reg_req`` held high
spread limit      a table of spread 6 rejected without a hang, then spread 5 taken
workload          two views at full rate on both streams, back to back without a gap, with
                  different data and an offset table of both signs and spread 5, and a kernel whose
                  bin 1,024 differs from its neighbours, printing both figures; a register-port
                  reset in mid-traffic during the second view; two ingest pauses in the second
                  view, after which the beats must be taken back to back while the ingest buffer
                  has room
reload            hold at a view boundary, reload of the offset table and the kernel, a third view
                  with gaps on ``in_valid``, random ``out_ready`` and window writes during traffic
core reset        core reset alone in mid-traffic with ``out_ready`` low, accesses during and just
                  after it, dispatch held until all three memories are loaded again, an illegal
                  table kept through a reset; in the last view an output stall of 8,000 cycles
                  that holds a pair back from the line window, after which PAIRTIME must count the
                  wait and never fall
================  ==================================================================================

The workload run goes on into its second view without a gap, so that the view
boundary, the edge clamps and the release of rows and lines across views are
exercised.

Each partition has a short bench of its own, driven at its ports as the
interface specification defines them in section 6, so that its gate-level
runs stay short. The lane bench runs pairs and resets, the rebin bench
views and resets. Gate-level runs also start from random register contents.

12.2 Scripts and sign-off
-------------------------

The project's own scripts cover the checks that the sign-off command does
not make.

===============================  ====================================================================
Script                           Check
===============================  ====================================================================
scan shift                       a simulation that shifts a pattern through every chain
four-state reset                 a short simulation in which no control output is unknown after reset
flat timing                      timing across the hierarchy, partition ports included
utilization                      placed utilization of each level against section 8
channel widths                   every channel between partitions at 12 um or less
SLVT share                       SLVT cells at 28% or less
skew and insertion delay         flat core skew and insertion delay at the slow corner
floorplan and scan targets       keep-outs, pin sides, macro orientation, chains and routing layers, in CI
===============================  ====================================================================

The sign-off command runs at every level and in the ECO revision. It checks
the bench on RTL and netlists with coverage and mutants, equivalence, clock
crossings, setup and hold in both modes at both corners with extracted
parasitics, port budgets and skew at the port registers, electrical rules,
placement, routing and antennas, the power grid and static IR drop, and DRC
and LVS.
