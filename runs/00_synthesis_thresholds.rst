=================================================
Run 00: threshold mix of the partition synthesis
=================================================

Synthesis reads the slow libraries of LVT, RVT and SLVT, and the
specification holds SLVT to 28% of the cells. A first synthesis of a lane
stand-in with the real 19 memories and ports (24,000 cells, not committed)
took 60% of its cells in SLVT at the default price of leakage, with the
clock met by the estimate.

The synthesis script now sets a leakage price of 1.0. The same stand-in
then took 14% SLVT for 1.6% more area and the same estimated slack, which
leaves room for the threshold swaps of timing repair. The table gives both
builds.

=================  ============  ============
Figure             Default       Price 1.0
=================  ============  ============
Cells              24,197        25,813
Area (um2)         16,384        16,652
SLVT share         59.7%         13.9%
Estimated slack    -1 ps         +1 ps
=================  ============  ============

The first placements of the real partitions kept SLVT at 10% to 15% of the
cells. The share after the clock tree and routing is not yet measured.
