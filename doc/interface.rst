============================================
Silves-RF Row Filter: Interface and Function
============================================

1. Overview
===========

The row filter receives cone-beam views one detector row after another,
resamples them onto filtering lines that are tangent to the helix, ramp-filters
each line with a 2,048-point transform and maps the filtered lines back onto
detector rows. A view has 256 rows of 1,024 channels. Samples enter as 16-bit
signed integers and leave as 24-bit signed values with 8 fraction bits.

The block has two clocks. ``clk`` (1.5 GHz) runs the data path and the
configuration memories. ``reg_clk`` (250 MHz, asynchronous to ``clk``) runs the
register port. Every register of the block is reset synchronously.

This document defines what is seen at the ports of the top level
``row_filter`` and of its two hardened partitions, ``rebin`` and
``filter_lane``, fully enough for a testbench to check every output value.

2. Top-level ports
==================

2.1 Port list
-------------

The top-level ports are listed below. Directions are seen from the block.

=================  =====  =========  =====================================================
Port               Dir    Clock      Function
=================  =====  =========  =====================================================
clk                in     n/a        core clock, 1.5 GHz
rst_n              in     async      core reset, active low
reg_clk            in     n/a        register clock, 250 MHz
reg_rst_n          in     async      register-port reset, active low
in_valid           in     clk        ingest beat valid
in_ready           out    clk        ingest beat accepted when both are high
in_data[127:0]     in     clk        eight 16-bit samples
out_valid          out    clk        output beat valid
out_ready          in     clk        output beat taken when both are high
out_data[191:0]    out    clk        eight 24-bit samples
reg_req            in     reg_clk    access request (four-phase)
reg_ack            out    reg_clk    access acknowledge (four-phase)
reg_write          in     reg_clk    1 for a write, 0 for a read
reg_addr[15:0]     in     reg_clk    register address (one 32-bit register per address)
reg_wdata[31:0]    in     reg_clk    write data
reg_rdata[31:0]    out    reg_clk    read data, valid while reg_ack is high
scan_en            in     n/a        scan shift enable, 0 in functional mode
scan_in[22:0]      in     n/a        scan chain inputs
scan_out[22:0]     out    n/a        scan chain outputs
=================  =====  =========  =====================================================

Scan chains 0 to 15 run through the four lanes (four each, lane 0 first), chains
16 to 19 through the rebin partition, chains 20 and 21 through the top's own
``clk`` registers and chain 22 through the top's ``reg_clk`` registers. A chain
never holds registers of both clocks. In functional simulation ``scan_en`` and
``scan_in`` are held at 0.

2.2 Ingest stream
-----------------

A beat is transferred on a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_valid`` must not depend on ``in_ready``. A view
is 32,768 beats, sent row by row from row 0 to row 255 and, within a row, in
channel order. ``in_valid`` may fall without a transfer. Beat ``q`` of a row
carries channels ``8q`` to ``8q+7``, with
channel ``8q+j`` in ``in_data[16j+15:16j]``. The block counts beats, so the
first beat after a core reset is row 0, channels 0 to 7, of a new view, and
views follow each other without gaps in the count.

``in_ready`` is low

- while the core domain is in reset,
- when the next beat would start a view and ``CTRL.hold`` is 1 or any of the
  three configuration memories is not valid (``STATUS`` bits 1 to 3),
- when the row banks have no room, which the rebin partition reports.

The row banks have room for as many beats as the rebin's ingest buffer has
free entries (section 6.3), so after a pause that empties the buffer up to
eight beats are taken on consecutive cycles. The ingest peak rate over a row
is one beat every two cycles. The sustained rate follows the filtering rate:
when every ``n(c)`` lies within -16 to 16, about one view every 215,000
cycles (section 5.5).

2.3 Output stream
-----------------

A beat is transferred on a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, with
``out_data`` unchanged, until the beat is taken. The output register advances
in the cycle in which ``out_ready`` arrives, so ``out_ready`` may be held high
permanently or toggled in any pattern. A view leaves as 32,768 beats, row by
row and in channel order, with channel ``8q+j`` of beat ``q`` in
``out_data[24j+23:24j]``. ``out_valid`` is low while the core domain is in
reset. The output peak rate is one beat every two cycles.

2.4 Register port
-----------------

The register port uses a four-phase handshake in the ``reg_clk`` domain.

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may then start the next access.

``reg_ack`` is low while the register domain is in reset. ``reg_rdata`` is 0
while ``reg_ack`` is low, and also for a write. An access to an address that the map does not list
completes normally, a read returns 0 and a write has no effect.

3. Registers
============

3.1 Register map
----------------

Addresses count 32-bit registers. The table gives the map.

=============  ========  ======  ========  =============================================
Address        Name      Access  Domain    Contents
=============  ========  ======  ========  =============================================
0x0000         ID        RO      reg_clk   0x53524601
0x0001         CTRL      RW      reg_clk   bit 0 ``hold``, reset value 1
0x0002         STATUS    RO/W1C  clk       status bits, below
0x0003         VIEWS     RO      clk       bits 15:0, views fully sent since core reset
0x0004         PAIRTIME  RO      clk       bits 15:0, longest pair time since core reset
0x1000-0x11FF  OFFSET    WO      clk       channel-offset table, two channels a register
0x2000-0x2200  KERNEL    WO      clk       ramp kernel, two bins a register
0x3000-0x3100  TWIDDLE   WO      clk       quarter-wave table, two entries a register
=============  ========  ======  ========  =============================================

The STATUS bits are listed below.

===  ==============  ==============================================================
Bit  Name            Meaning
===  ==============  ==============================================================
0    drained         no view is in progress and ``CTRL.hold`` is 1 in the core domain
1    offset_valid    the channel-offset table is complete and legal
2    kernel_valid    the kernel is complete
3    twiddle_valid   the twiddle table is complete
4    spread_error    the last complete offset table exceeded the spread limit
5    load_error      a write to a memory window was dropped under section 3.2; write 1 to clear
===  ==============  ==============================================================

PAIRTIME is the largest number of ``clk`` cycles, over all pairs finished since
the core reset, from the cycle in which the rebin partition sent the first beat
of a pair to a lane to the cycle in which it took the last result beat of that
pair. It saturates at 65,535 and is 0 until a pair has finished. It also
counts the cycles in which a finished pair waits for room in the window, so
it can exceed the lane's own time with a slow output stream or offsets
outside -16 to 16 (section 5.5). It includes
the boundary registers on both sides of the lane, so it bounds the lane's own
pair time from above.

The bits of STATUS and CTRL that are not listed, and bits 31:16 of VIEWS and
PAIRTIME, read 0. Reads
of the three memory windows return 0.

3.2 Memory windows
------------------

Register ``base + i`` of a window carries entry ``2i`` in bits 15:0 and entry
``2i+1`` in bits 31:16. The windows and their entries are as follows.

=========  ===============  ========  ==========================================
Window     Entries          Format    Entry
=========  ===============  ========  ==========================================
OFFSET     0 to 1,023       Q8.8      signed row offset ``o(c)`` of channel ``c``
KERNEL     0 to 1,024       Q1.15     signed kernel bin ``H[k]``
TWIDDLE    0 to 512         U1.15     unsigned ``Q[k]``, nominally cos(pi k / 1024)
=========  ===============  ========  ==========================================

The last register of KERNEL (0x2200) and of TWIDDLE (0x3100) carries one entry
in bits 15:0, and its bits 31:16 are ignored. In U1.15 the value 1.0 is 0x8000.

A memory is loaded whole and in order. A write to register 0 of a window starts
a new load of that memory and clears its valid bit (for OFFSET, also
``spread_error``). A write to register ``i > 0`` is taken only if it follows
register ``i-1`` of the same load. Accesses to other addresses in between do
not affect the load. When the last register of a window is
written, the memory's valid bit is set. For OFFSET the load check applies
first. With ``n(c) = floor(o(c))``, the spread is
``max n(c) - min n(c)`` over all 1,024 channels. A table whose spread exceeds
5 sets ``spread_error`` and stays invalid.

A write to a window is dropped, and sets ``load_error``, when ``STATUS.drained``
is 0 or when it is out of order. An out-of-order write also ends the load in
progress, and the memory stays invalid until a new load from register 0 is
complete. An out-of-order write while no load of that memory is in progress
leaves a valid memory valid. A write dropped only because ``STATUS.drained`` is
0 does not end a load in progress. Other memories are not affected. The
access itself completes normally in every case.

3.3 Run control
---------------

``CTRL.hold`` resets to 1. While it is 1 no new view starts, and a view that has
started runs to its end. A view is in progress from its first accepted ingest
beat to its last output beat. STATUS and VIEWS show a view's first accepted
ingest beat and its last output beat within 4 ``clk`` cycles. A CTRL write acts
in the core domain within 5 ``clk`` cycles after ``reg_ack`` rises, and so before
any later register access reaches it. Memory loads are taken only while
``STATUS.drained`` is 1, so tables never change under a view. Filtering of a
view also needs all three memories valid, and ``in_ready`` stays low at a view
boundary until they are.

Offsets at the extremes of the legal range can leave some filtered lines of a
view unused by any row. The view's output can then end while the pairs that
make those lines are still being filtered. Their results are discarded, and a
load taken at that time affects no output.

The normal start is: wait until a read of STATUS shows ``drained``, which shows
that the core domain is out of reset, load OFFSET, KERNEL and TWIDDLE, check that STATUS bits 1
to 3 are set, then write ``CTRL.hold = 0``. To reload a table between views,
write ``CTRL.hold = 1``, wait for ``STATUS.drained``, load, and clear ``hold``.

4. Resets
=========

4.1 Core reset
--------------

``rst_n`` is synchronized in the ``clk`` domain. The core domain is in reset
while its synchronized reset is asserted, which begins at most three rising
edges of ``clk`` after ``rst_n`` falls and ends at most three after it rises. ``rst_n`` must stay low for at least
16 cycles of ``clk``, with ``clk`` running. A core reset alone has these
effects.

- Every view in progress is abandoned, and the ingest beat count restarts at
  row 0 of a new view. Data in the row banks, the lanes and the line window is
  lost.
- The valid bits of all three memories, ``spread_error``, ``load_error``,
  ``VIEWS`` and ``PAIRTIME`` are cleared. The SRAM contents survive but are not used: filtering
  waits until every memory has been loaded again. The register ``CTRL`` is not
  affected.
- ``in_ready`` and ``out_valid`` are low while the core domain is in reset, so
  no beat is taken or offered by logic in reset.
- A register access that needs the core domain (STATUS, VIEWS, PAIRTIME or a
  memory window) and that the core domain served before its reset took
  effect completes with its normal result. One that arrives while the core
  domain is in reset, or before the core domain has seen ``reg_req`` low after
  its reset, completes with read data 0, and a write is dropped without
  setting ``load_error``. Because every memory must be loaded again after a
  core reset, either outcome of a write leaves the block consistent. The two clocks are asynchronous, so an access
  whose ``reg_req`` rises from one ``reg_clk`` cycle before ``rst_n`` rises to two
  ``reg_clk`` cycles after it can fall on either side of that boundary, and may
  end with either outcome.

If ``CTRL.hold`` is 0 when a core reset ends, no view can start and no load is
taken. The host recovers as at power-up: write ``CTRL.hold = 1``, wait for
``STATUS.drained``, write 1 to STATUS bit 5, load all three memories, and clear
``hold``.

4.2 Register-port reset
-----------------------

``reg_rst_n`` is synchronized in the ``reg_clk`` domain by two stages and must
stay low for at least 4 cycles of ``reg_clk``. The register port works while
the ``clk`` period is at most half the ``reg_clk`` period; its timing is closed
for ``reg_clk`` up to 250 MHz. Either clock may stop outside its reset; the
other domain then waits, and an access that needs the core domain completes
once ``clk`` runs. A register-port reset alone has these effects.

- ``CTRL.hold`` returns to 1. The view in progress finishes and no new view
  starts until the host clears ``hold``.
- ``reg_ack`` is low while the register domain is in reset. An access in
  progress is abandoned. A write that it carried has been performed at most
  once, and whether it was performed is not defined. The host lowers
  ``reg_req`` and may start a new access in the first ``reg_clk`` cycle after
  ``reg_rst_n`` rises. An access whose ``reg_req`` stays high through the
  reset is not acknowledged until ``reg_req`` has been low.
- The core domain is not affected. Memory contents and valid bits stay.

5. Processing
=============

5.1 Notation
------------

All values are two's complement integers. ``x >>> k`` is an arithmetic shift
right. ``round(x, k)`` is ``(x + 2^(k-1)) >>> k`` for ``k > 0``. ``wrap24(x)``
keeps the low 24 bits as a signed value, and ``sat24(x)`` clamps ``x`` to
``[-2^23, 2^23 - 1]``. ``clamp(r)`` clamps a row or line index to 0 to 255 within
its own view. ``bitrev(p)`` reverses the 11 bits of ``p``.

5.2 Forward interpolation
-------------------------

For channel ``c`` the table gives ``o(c)``, a Q8.8 value. Let ``n = o >>> 8``
and ``f = o & 255``. Line ``l`` (0 to 255) of a view at channel ``c`` is::

    a = R[clamp(l + n)][c]
    b = R[clamp(l + n + 1)][c]
    L_in[l][c] = ((256 - f) * a + f * b + 128) >>> 8

where ``R`` holds the 16-bit input samples of the same view. ``L_in`` is a
16-bit value. Lines are filtered in pairs ``(2k, 2k+1)``, k = 0 to 127.

5.3 Line-pair transform
-----------------------

A pair's lines ``a = L_in[2k]`` and ``b = L_in[2k+1]`` are filtered together as
one complex sequence of 2,048 points with 24-bit real and imaginary parts. The
steps are exactly as follows, and every intermediate value is an integer.

*Twiddles.* For exponent ``e`` (0 to 1,023) the cosine and sine come from the
quarter-wave table ``Q``::

    e < 512:   C(e) =  Q[e],          S(e) = Q[512 - e]
    e >= 512:  C(e) = -Q[1024 - e],   S(e) = Q[e - 512]

The forward twiddle is ``(C, -S)`` and the inverse twiddle ``(C, +S)``. ``Q`` is
unsigned, so twiddle parts are 17-bit signed values from -65,535 to 65,535. A complex
product with twiddle ``(wr, wi)`` is::

    cmul(x, w).re = round(x.re * wr - x.im * wi, 15)
    cmul(x, w).im = round(x.re * wi + x.im * wr, 15)

*Block scaling.* Each pass below reads its 2,048 input points with a shift
``sh`` (0, 1 or 2) applied to every part: ``v' = v`` for ``sh = 0``, else
``round(v, sh)``. The shift of a pass is set by the values that the previous
pass wrote. For a stored part ``v``, its need is 0 if ``-2^21 <= v < 2^21``, 1
if ``-2^22 <= v < 2^22``, and 2 otherwise. ``sh`` is the largest need over all
parts that the previous pass wrote. The block exponent ``E`` is the sum of the
shifts of all passes of the pair.

*Load (forward stage 0).* The load has no input shift. For ``n = 0`` to 1,023,
``x[n] = (a[n] * 32, b[n] * 32)``. The stored points are::

    X0[2n]     = x[n]
    X0[2n + 1] = wrap24(cmul(x[n], (C(n), -S(n))))

*Forward stages s = 1 to 10.* With ``sh`` as above, for ``i = 0`` to 1,023::

    p = X[i]'          q = X[i + 1024]'      e = (i >>> s) << s
    Y[2i]     = wrap24(p + q)
    Y[2i + 1] = wrap24(cmul(p - q, (C(e), -S(e))))

where ``p - q`` is formed exactly, before the product. After stage 10 the point
at position ``P`` holds frequency bin ``bitrev(P)``.

*Kernel pass.* For every position ``P``, with ``k = bitrev(P)`` and kernel index
``h = k`` if ``k <= 1024``, else ``2048 - k``, and each part ``v`` of ``X[P]'``::

    Y[P].part = wrap24(round(v * H[h], 15))

*Inverse stages s = 0 to 9.* For ``i = 0`` to 1,023, with ``e = (i >>> (10 - s)) << (10 - s)``::

    p = X[2i]'         t = cmul(X[2i + 1]', (C(e), +S(e)))
    Y[i]        = wrap24(p + t)
    Y[i + 1024] = wrap24(p - t)

*Inverse stage 10 and output.* For ``i = 0`` to 1,023, with ``e = i``,
``u = p + t`` formed exactly as in the stages above, and ``E`` now including
the shift of this stage::

    u = X[2i]' + cmul(X[2i + 1]', (C(i), +S(i)))
    L_out[2k][i]     = scale(u.re)
    L_out[2k + 1][i] = scale(u.im)
    scale(v) = sat24(v << (E - 8))        if E >= 8
             = sat24(round(v, 8 - E))     if E < 8

``scale`` acts on the exact value of ``u``, so a left shift saturates rather
than wraps. With the nominal table ``Q[k] = round(32768 cos(pi k / 1024))`` and ``H`` a ramp
kernel, ``L_out`` approximates 256 times the circular convolution of each input
line with the kernel's impulse response, over the first 1,024 points of the
zero-padded sequence.

5.4 Inverse interpolation
-------------------------

Row ``r`` (0 to 255) of a view at channel ``c``, with ``n`` and ``f`` from the
same table as in 5.2 and ``m = r - n - 1``, is::

    out[r][c] = (f * L_out[clamp(m)][c] + (256 - f) * L_out[clamp(m + 1)][c] + 128) >>> 8

which is the 24-bit value sent on ``out_data``.

5.5 Throughput
--------------

A lane takes at most 6,700 cycles from the first sample of a pair to the last
result of that pair. When every ``n(c)`` lies within -16 to 16, a view takes
about 215,000 cycles from its first ingest beat to its last output beat when
both streams run at full rate, and PAIRTIME stays within 6,700. Lines that no
row uses are still filtered and clamped rows and lines hold the row banks and
the window, so a view takes up to about 272,000 cycles, one every 253,000,
with PAIRTIME up to 36,900, at ``n(c)`` = 127, and about 241,000 cycles, one
every 227,000, at ``n(c)`` = -128. The
window of eight filtered lines holds every line that a row needs when the
offset spread is at most 5, which is why the load check sets that limit.

6. Partition interfaces
=======================

6.1 Common signals
------------------

Every partition port is registered on both sides of the boundary. Both
partitions have the ports below.

====================  =====  =====================================================
Port                  Dir    Function
====================  =====  =====================================================
clk                   in     core clock
rst_n                 in     synchronous reset, active low, from the top's synchronizer
scan_en               in     scan shift enable
scan_in[3:0]          in     scan chain inputs
scan_out[3:0]         out    scan chain outputs
cfg_valid             in     one configuration entry this cycle
cfg_target[1:0]       in     1 offset table, 2 kernel, 3 twiddle table, 0 none
cfg_index[10:0]       in     entry index, as in 3.2
cfg_data[15:0]        in     entry value
====================  =====  =====================================================

The top sends configuration entries one at a time, in order from entry 0 and
only while the block is drained, so a partition writes an SRAM word when the
last entry of that word arrives and needs no checks of its own. Entries may
come in consecutive cycles. A partition takes no entry, beat or
credit until two cycles after its ``rst_n`` has risen, because it registers its
reset at the port, and the top sends none before then. An entry with target 0,
or with a target that the partition does not hold, writes nothing. Loads of
different memories may interleave, so each memory has its own staging
register.

6.2 filter_lane
---------------

A lane filters one line pair at a time. Transfers are whole pairs.

=====================  =====  =====================================================
Port                   Dir    Function
=====================  =====  =====================================================
pair_valid             in     one beat of the pair being loaded
pair_data[127:0]       in     line a in bits 63:0, line b in bits 127:64
pair_ready             out    the lane is idle and takes the next 256 beats as one pair
result_valid           out    one beat of the pair being unloaded
result_data[191:0]     out    line a in bits 95:0, line b in bits 191:96
result_ready           in     the rebin has room for one whole pair from this lane
=====================  =====  =====================================================

Beat ``t`` of a pair carries channels ``4t`` to ``4t+3``, with channel ``4t+j``
of line a in ``pair_data[16j+15:16j]`` and of line b in ``pair_data[64+16j+15:64+16j]``.
Results are laid out alike at 24 bits (line b from bit 96). Pair beats may come
with gaps, and the lane takes every beat for which ``pair_valid`` is high while
it is loading. The lane starts to unload only while ``result_ready`` is high,
and then sends its 256 result beats without waiting, one a cycle.
``pair_ready`` is high exactly while the lane is idle.

6.3 rebin
---------

The rebin partition holds the row banks, the offset table, both interpolators
and the window of filtered lines. It has one pair bus and one result bus to
each lane (suffix 0 to 3) and credit-based streams to the top.

=====================  =====  =====================================================
Port                   Dir    Function
=====================  =====  =====================================================
ingest_valid           in     one ingest beat, as on ``in_data``
ingest_data[127:0]     in     eight samples
ingest_credit          out    one ingest buffer entry freed this cycle
output_valid           out    one output beat, as on ``out_data``
output_data[191:0]     out    eight results
output_credit          in     one output buffer entry freed this cycle
run                    in     all three memories are valid
offset_min[7:0]        in     ``min n(c)`` of the valid table, signed
offset_max[7:0]        in     ``max n(c)`` of the valid table, signed
pair_cycles[15:0]      out    PAIRTIME as defined in 3.1, held in a register
pair_valid0..3         out    as at the lane
pair_data0..3          out    as at the lane
pair_ready0..3         in     as at the lane
result_valid0..3       in     as at the lane
result_data0..3        in     as at the lane
result_ready0..3       out    as at the lane
=====================  =====  =====================================================

The rebin's ingest buffer has 8 entries, so the top starts with 8 ingest
credits. The top's output buffer has 8 entries, so the rebin starts with 8
output credits. A credit returns one cycle after its entry is freed. Pair ``k`` of a view goes to
lane ``k mod 4``, and results are taken in pair order.
