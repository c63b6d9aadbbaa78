=====================================
Run 03: filter lane, first placement
=====================================

The filter lane was placed at full size for the first time with the
scan_en exception in place. The lane is 192.1 x 172.8 um: its width is set
by the four mirrored bank pairs with 14 um channels, and its height by the
synthesized area at 62% utilization.

The worst path at the slow corner runs inside a butterfly multiplier,
from ``g_butterfly[3].u_butterfly.held_negated[29]`` to
``u_multiply.row_sum[62]``, with 16.7 ps to spare. No endpoint fails
setup, and hold meets with 1.5 ps before any hold repair. A trial global
route exceeds the adjusted capacity on 17 gcell edges, all with free
tracks.

==================  =================  =================
Figure              Run 03             Run 04 (RTL 95fe756)
==================  =================  =================
Setup WNS           +13.1 ps           +16.7 ps
Setup TNS           0                  0
Hold WNS            +4.7 ps            +1.5 ps
Route overflow      not kept           17 tracks
Cells               49,211             50,649
Cell area           7,050 um2          7,412 um2
Utilization         64%                64%
SLVT share          13.4%              9.7%
==================  =================  =================

No change was needed for placement. The clock tree and routing are not yet
run, so hold with a propagated clock and the SLVT share after repair are
unchecked.
