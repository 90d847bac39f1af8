Top placement
=============

The top was floorplanned with the eight slices as hardened blocks from their
abstract views, the estimator's SRAM standing in the south band and the
keep-out empty on every layer, then placed with scan swapped and stitched.
Timing is at the slow corner with ideal clocks, scan flops, 5% OCV and
27 ps of setup uncertainty, with the slice's timing views.

Spine width. A first outline close to the plan (a 56.7 um spine over a
51.84 um south band, 302.94 x 484.38 um) placed with WNS -19.7 ps, but global
routing overflowed by 213,785, almost all vertical and in the spine. At
80 um (die 326.27 x 521.91 um, ratio 1.600) the overflow fell to 395 and the
placement met setup with +16.5 ps, on an earlier netlist and the slice's
placed views.

Scan. The spine holds about 19,100 clk flops, so 15 chains held over
1,300 each and the floorplan check failed. The top now has 56 scan chains:
32 slice chains, 23 clk chains of at most 823 flops and one hclk
chain of 178.

Long paths. With the reworked estimator and the routed slice's views the
placed top missed the clock, and the paths were fixed in the RTL:

.. list-table::
   :header-rows: 1

   * - netlist
     - worst path
     - WNS (ps)
     - TNS (ps)
   * - estimator rework (commit 0ccd4bf)
     - fine-timing constant product and compare in one cycle
     - -86.5
     - -2,064
   * - fine timing split (fc5ddbd), detector in four stages (aac2116)
     - LMS accumulator loop with the step's barrel shift; seven-operand
       detector offset
     - -92.2
     - -4,709
   * - shift ahead of the total, detector base in the last stage (this
       record's commit, a221349)
     - estimator and detector paths near the limit
     - +7.0
     - 0

Run at commit a221349 (``make synth-top place-top check-floorplan-top`` with
the routed slice's views)::

   Design area 117726 um^2 70% utilization.
   worst slack max 7.039
   tns max 0.000
   worst slack min 23.117
   cells by flavour: R 69708 L 25522 SL 12117, SLVT 11.3%
   scan: 19091 scan flops on 24 chains
   check_floorplan_top: PASS

The top's synthesis gives 92,431 cells (19,107 registers) against the
locked planned size of 40,000, so the size check is open.

Not checked at this stage: global-route congestion on this netlist, the
clock tree, hold at the fast corner, IR drop. The register file landed in
the spine's upper rows rather than in the north band, and the south band's
wings are partly empty.

Clock tree and routing
----------------------

On the placement of commit 0ccd4bf (before the last path fixes) the clock
tree was built with the slices as sinks that carry their views' insertion
delay (177 to 187 ps at SS). Mean register arrivals at SS: south bank
533.8 ps, north bank 537.5, slices 519.8 counting their internal latency,
spine 542.7; slices w1 and e1 arrive about 50 ps after the other six.
Setup at the clock tree read +15.9 ps on ``clk`` (the one worse endpoint,
-68.6 ps on ``scan_in[55]``, came from that port being timed on ``clk``
while it feeds the ``hclk`` chain, which the constraints now correct), and
hold +10.0 ps at the fast corner.

Global routing of that placement asked up to 240% of the tracks in the
middle of the spine, where the LMS meets the stations of rows 1 and 2
(overflow 62,045 over 13,927 gcell edges; 68,317 after the tree). Detailed
routing was stopped at its 30-minute limit with 96,748 violations (36,124
shorts), 85% of them in that region, and extraction refused the layout.
The top therefore has no routed database, GDS or sign-off run yet. The
next step is to spread the LMS and station logic over the spine's height,
or to widen the spine at the middle, and route the placement of this
record.
