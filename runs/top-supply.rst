Top supply grid and port buffers
================================

The whole top run at commit 00e1351 failed static IR drop (6.35% on VDD,
4.79% on VSS, against the top's share of 2.1%) and found ``adc_data[145]``
driving an AND gate without a buffer. This record covers both fixes and the
whole top run that followed, at commit 4f41fd0.

Mesh and bumps
--------------

Sign-off gives M7, M8 and M9 0.4 ohm a square. The old mesh had one 1.6 um
strap of each rail every 25 um on M8 and M9, about 6% of each layer for a
rail, so a bump's current crossed about 6 ohm a square of effective sheet.
Each bump was also a single 1.6 um source point. The slices draw 26.35 mW
each, 211 of the die's 262 mW.

The deck allows no M8 or M9 strap wider than 2 um. Both layers now carry a
pair of 1.8 um straps every 7.2 um, a quarter of the layer for each rail,
joined by V8 arrays at a 0.456 um cut pitch. The bump array is centred on
the die, 50 um apart for each rail, and each bump's 16 um pad lands on the
M9 straps of its net beneath it. The floorplan writes the pads' strap
segments as top pins and as source points one strap width apart into
``signoff/kokako_eq.bumps.toml``, which the top's configuration includes.
``make bump-sources`` fails when the committed file differs from the
floorplan's.

Comparisons before the whole run used OpenROAD's drop analysis on the
layout's DEF with the instance powers of the last sign-off run, which
reproduced sign-off's 6.34% on the old layout (the layout tool's own
analysis read 3.90% there). The scratch script is not kept.

.. list-table:: VDD drop, same instance powers
   :header-rows: 1

   * - grid
     - layout
     - drop
   * - 1.6 um every 25 um, point bumps
     - 00e1351, routed
     - 6.34%
   * - 1.8 um every 7.2 um, 16 um pads
     - placed
     - 1.70%
   * - the same, array centred on the die
     - placed
     - 1.79%

Centring the array did not lower the drop. The east slices read 11 to
13 mV and the west ones 7 to 8 mV in every variant: the solver hangs each
slice's whole current on one node near its centre, so a slice's drop
follows where that node falls among the M7 straps.

Port buffer
-----------

Timing-driven global placement buffers some ports itself
(``rebuffer10914`` on ``adc_data[145]``), and ``buffer_ports`` then leaves
those ports alone. Setup repair later removed that buffer as redundant.
The place script now marks each net between a port and its single buffer
do-not-touch after port buffering. The routed top has a buffer on every
switching port.

Whole top run at 4f41fd0
------------------------

``make signoff-top THREADS=8``, 2 h 54 min, with the slice of its passing
run at commit 00e1351::

   PASS  lvs          7 of 7 items passed, 3272 s
   FAIL  electrical   13 of 14 items passed, 3847 s
           fail pending/port_buffers: nothing fails under the pending row
           kokako_eq:electrical:port_buffers: remove the row
   PASS  slack        42 of 42 items passed, 3865 s
   PASS  power        4 of 4 items passed, 4372 s
   PASS  drc          3 of 3 items passed, 6557 s
   OPEN  ir           1 of 2 items passed, 9276 s
           fail drop/VSS: 2.1483 % (at most 2.1), 15 mV at
           clkbuf_leaf_267_clk (125.064, 331.56)
   PASS  routing      6 of 6 items passed, 10403 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kokako_eq: run once
           with --record, and commit it
   SIGNOFF FAIL kokako_eq (not signed off): 26 passed; failed:
   electrical, record; open: size, ir

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 00e1351
     - 4f41fd0
   * - drop VDD
     - 6.35%, 44.4 mV
     - 2.03%, 14.2 mV
   * - drop VSS
     - 4.79%, 33.5 mV
     - 2.15%, 15.0 mV
   * - unbuffered switching ports
     - 1
     - 0
   * - setup, SS
     - +35 ps
     - +36.0 ps
   * - hold, FF
     - +8 ps
     - +11.2 ps
   * - power
     - 262 mW
     - 261.5 mW

The electrical failure is only the pending row that the fix made stale;
the row is gone from ``signoff/pending`` since commit 07bc8aa. The
record check fails because ``runs/signoff.csv`` holds no top row yet: a
run with ``--record`` repeats the whole top run, and none has been made.
DRC ran on 350 of the die's 1,749 windows, with 272,488 markers in the 16
rules that stock blocks break too, not judged. Power and drop rest on the
typical-only SRAM view and are estimates.

The remaining VSS drop lies in the spine's west edge beside
``u_slice_w2``, in the row stations' strip. The slices cut the periodic M5
straps, so the strip's cells sit 9 um from the nearest M5 strap and are fed
by the rails from one side only. A trial added one M5 strap pair along each
slice edge of the spine (0.6 um from the slice). It routed clean (setup
+36.0 ps, hold +9.3 ps in the flow), but the same drop analysis at
placement read VSS 1.67% against 1.72% without it, and the worst point
stayed in the strip, next to the new strap. The strap distance is therefore
not the main cause, and the trial was not committed. The strip holds the
row stations' window registers and their clock leaf buffers at the spine's
highest cell density; the current path from M7 down to those rails is the
next thing to examine.
