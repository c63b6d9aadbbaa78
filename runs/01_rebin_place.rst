=====================================
Run 01: rebin, first placement
=====================================

The first placement of the rebin at full size, on its RTL of that time,
missed the clock by 157 ps with a total of -691 ns at the slow corner.

::

  register                       start     slack   logic  buffer  wire  distance
  g_pair[0].pair_held            scan_en   -156.9    0.0   259.0  85.2    355 um
  u_line_window.g_line[7]...     scan_en   -150.2    0.0   229.0  88.4    364 um
  u_inverse_interp...channel.low delta     -128.8  586.5     0.0  66.1      7 um
  u_forward_interp...channel.low_a fraction -102.2 617.8     0.0  43.6     22 um
  result_ready0                  line_writer -102.0  48.9  153.5  87.7    229 um

Almost all of the total came from scan_en. The flow leaves scan_en free,
so that the scan inputs and the clock gates' test inputs stay timed and
shift paths get hold repair, and it reaches 9,700 scan flops across the
whole 355 um of the partition from one pin. Its 60% outside budget and a
tree of 260 ps cannot fit in one core clock. scan_en changes only at the
shift rate, so its paths now get two cycles for setup, with hold on the
launch edge (a multicycle path with its reason in the constraints).

The interpolator paths had 570 to 620 ps of logic in one stage, so they
were reported against the RTL; the next RTL revision pipelined the blends.
result_ready0 was placed by the line window and drove the west pin across
the partition. With scan_en no longer the worst path, timing-driven
placement pulled the port registers to their pins.

==================  ============  ============
Figure              Run 01        Run 02
==================  ============  ============
Setup WNS           -156.9 ps     +22.1 ps
Setup TNS           -691,064 ps   0
Hold WNS            +9.5 ps       +6.3 ps
Route overflow      464 tracks    207 tracks
Cell area           6,490 um2     6,462 um2
Utilization         62%           62%
==================  ============  ============

Run 02 also had the pipelined interpolators of the later RTL, so its gain
is not due to the constraint alone. The overflow is over the adjusted
capacity of the global router, with free tracks left on every edge.
