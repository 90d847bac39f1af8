Kokako-EQ implementation plan
=============================

Kokako-EQ is the upstream equalizer of one PON port of the OLT chip, built
in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). It takes
dual-polarization QPSK bursts at 9 GBd, sampled at 18 GS/s, and delivers
soft symbols to the FEC decoder. The top level ``kokako_eq`` holds the spine
logic flat and eight copies of one hardened partition, ``eq_slice``. Each
slice equalizes one of the eight symbol positions of a cycle for both
polarizations. The spine detects bursts, seeds the taps from the preamble,
adapts them by decision-directed LMS and carries the long buses between the
pins and the slices. The ports, registers and traffic rules are specified
in :doc:`interface`, and the arithmetic in :doc:`processing`.

Block diagram
-------------

.. code-block:: text

              north band: fec_soft/fec_valid bank, register file (hclk), AHB, strobe, scan
     +-----------+   +-------------------------+   +-----------+
     | u_slice_w3|<->| station 3               |<->| u_slice_e3|
     +-----------+   |                         |   +-----------+
     | u_slice_w2|<->| station 2               |<->| u_slice_e2|
     +-----------+   | LMS (rows 1 and 2)      |   +-----------+
     | u_slice_w1|<->| station 1               |<->| u_slice_e1|
     +-----------+   |                         |   +-----------+
     | u_slice_w0|<->| station 0               |<->| u_slice_e0|
     +-----------+   +-------------------------+   +-----------+
     keep-out | south band: capture, detector, averager, estimator and its SRAM | adc_data, clk

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - place
     - function
   * - ``eq_input``
     - south band
     - capture register for ``adc_data`` and the burst flag, the previous
       cycle's last ``TAPS - 2`` samples, the window field
   * - ``eq_detector``
     - south band
     - sign-bit autocorrelation at lag 32 and sign-change count, rising
       edge of the detection condition
   * - ``eq_burst_control``
     - south band
     - arming, busy rule, seeded-burst state, the timers that qualify LMS
       updates and ``fec_valid``
   * - ``eq_estimator``
     - south band, with ``u_sram``
     - averaging, DFT, channel matrix, fine timing, MMSE inverse, inverse
       DFT at the tap positions, seed; the SRAM holds each bin's
       least-squares values with those of its two neighbours, which the
       interpolation reads once the delay is known
   * - ``eq_station``
     - spine, one per row
     - trunk tap and window cut, tap broadcast register, gradient pair sum,
       symbol collection
   * - ``eq_lms``
     - spine, between rows 1 and 2
     - gradient total, tap accumulators, seed load, epoch, broadcast source
   * - ``eq_output``
     - north band
     - ``fec_soft`` and ``fec_valid`` bank
   * - ``eq_regfile``
     - north band, ``hclk``
     - AHB-Lite slave, settings and status handshakes, reset-state
       synchronizers, counters
   * - ``eq_slice``
     - eight sites
     - window buffer (two SRAMs), 2x2 MIMO FIR, decision, gradient, tap
       register

Pipeline budgets
----------------

Input cycle ``x`` is the cycle whose samples are captured at ``clk`` edge
``x``. The tables give the edge at which each register takes that cycle's
data.

.. list-table:: Sample in to symbol out (limit 272)
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - cycles
     - edge
   * - capture register (south pins)
     - 1
     - ``x``
   * - trunk register, row station register
     - 2
     - ``x + 2``
   * - slice window register
     - 1
     - ``x + 3``
   * - window buffer, window register to multiplier register
     - 256
     - ``x + 259``
   * - product, two adder-tree stages, symbol register
     - 4
     - ``x + 263``
   * - station collection, north chain, ``fec_soft`` register
     - 3
     - ``x + 266``
   * - total, 6 spare
     - 266
     -

.. list-table:: Preamble start to seed in all slices (limit 240)
   :header-rows: 1
   :widths: 60 40

   * - stage
     - edge, from the detected start ``P``
   * - detection decision (capture and four stages)
     - ``P + 7``
   * - averaging of input cycles ``P + 6`` to ``P + 29``, taken one cycle
       after capture
     - ``P + 31``
   * - DFT, fine timing, per-bin LS, MMSE and inverse DFT, seed ready
     - before ``P + 229``
   * - seed into the LMS accumulators
     - ``P + 229``
   * - broadcast register, station, slice tap register
     - ``P + 232``
   * - spare against the limit
     - 8

.. list-table:: Decision to updated taps in every slice (limit 12 at the pins)
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - cycles
     - edge
   * - slice symbol register (the decision)
     -
     - ``x + 263``
   * - slice gradient register
     - 1
     - ``x + 264``
   * - station pair sum, half-column sum, total at the LMS
     - 3
     - ``x + 267``
   * - accumulator update
     - 1
     - ``x + 268``
   * - broadcast register, station, slice tap register
     - 3
     - ``x + 271``
   * - total, decision register to tap register
     - 8
     -

The tap register is 4 cycles from the slice symbol register and 7 from
``fec_soft``, so a decision and the first symbol that its update changes are
12 cycles apart at the pins. The testbench measures the three latencies at
the pins with this stated depth.

Every slice loads new taps at the same edge, and the gradients of all rows
for one input cycle are summed together, because every row sees the same
number of stages and the near rows are delayed to match.

Floorplan
---------

The outline is rectangular, about 1.6 times as tall as it is wide, with the
spine running north to south in the middle and the slices in two columns of
four. The east column is placed R0 and the west column is mirrored (MY), so
that every slice has its pins on the spine-facing edge and every site is an
exact mirrored pair of another.

Slice
^^^^^

The two window-buffer SRAMs (``fakeram7_64x256``, 33.25 x 46.8 um, all pins
on the left edge on M4) are stacked on the slice's outer edge, R0 in the
slice's own frame, so their pins face the spine. A channel of about 5 um is
kept free beside the SRAM pins for hold buffers. The logic lies between the
SRAMs and the spine-facing edge, which holds all the pins, grouped by
interface in the order of the row station (``win_*``, ``tap_*``,
``grad_*``, ``sym_*``, ``cfg_*``, clock, reset and test). The slice routes on
M1 to M6, and its supply straps end on M6 as pins.

.. list-table:: Slice sizes (first estimate, ``TAPS = 5``)
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - SRAM area, two macros
     - 3,112 um\ :sup:`2`
   * - standard cells, 26,000 at about 0.12 um\ :sup:`2`
     - about 3,100 um\ :sup:`2`
   * - outline at 53% utilization
     - about 122 x 102 um (12,400 um\ :sup:`2`)
   * - minimum height, two stacked SRAMs and margins
     - 96 um
   * - signal pins on the spine-facing edge
     - about 560 inputs, 345 outputs
   * - pin tracks on that edge, M4 and M6 at 48 and 64 nm pitch
     - about 3,700, so pins use one track in four

The outline is fixed at RTL freeze at 121.50 x 102.06 um. Routed there,
the slice at ``TAPS = 5`` holds about 21,600 placed cells (3,156 um\ :sup:`2`
with hold buffers and the tree, 38 um\ :sup:`2` of taps) and the two SRAMs,
52.9% of its core. The die follows at a ratio of 1.6.

Top
^^^

.. list-table:: Top regions
   :header-rows: 1
   :widths: 20 25 55

   * - region
     - size
     - content
   * - west column
     - 4 slices, MY
     - pins on the east edge
   * - east column
     - 4 slices, R0
     - pins on the west edge
   * - channels
     - about 2.7 um between slices (on track), 12 um at most
     - no logic
   * - spine
     - 80 um wide, full height
     - trunks, row stations, LMS at the middle
   * - south band
     - 87.75 um tall, full width
     - capture, detector, averager, estimator and its SRAM (R0), the
       20 x 20 um keep-out at its west end
   * - north band
     - about 14 um tall
     - output bank, register file, AHB, strobe and scan pins

The wires that cross the middle of the spine set its least width: the
sample trunk to rows 2 and 3 (264 bits), the gradient chain (two halves of
400 bits), the tap broadcast (400 bits north and south) and the symbols
(64 bits from the south rows), about 1,300 vertical wires. M3, M5 and M7
give about 64 tracks per um together, so at half use they need about
40 um. The spine's own logic sets more. The row stations and the LMS
hold about 5,400 um\ :sup:`2` of cells, and their local wiring shares the
same vertical tracks. At 57 um the placed spine overflowed global routing by
213,785 tracks, against 395 at 80 um. The south band must hold the whole
estimator, with its logic, and the LMS box its own logic. Where the
estimator spilled into the spine and the LMS logic lay outside its box,
5,160 nets crossed the spine beside the LMS and global routing overflowed
by 113,985 tracks even at 80 um (``runs/top-route.rst``).

The estimator's SRAM stands unrotated (R0) in the south band. A rotation by
90 degrees would turn its fins and gates, which ASAP7, a FinFET process,
does not allow, although the abstract would pass placement, DRC and LVS.
Standing, the macro is 46.8 um tall, so the south band must be at least
52 um rather than the 36 um that a rotated macro would need. It is
87.75 um, because the estimator (about 56,000 cells) needs the room and the
die keeps its ratio of 1.6 as the spine widens. The 20 x 20 um
keep-out for the chip's process and temperature monitor holds nothing of
this block on any layer, and it lies within the south band, so all eight
slice sites stay exact mirrored pairs.

.. list-table:: Die
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - width: edge, slice, spine, slice, edge
     - 1.08 + 121.50 + 80.03 + 121.50 + 1.08 = 325.19 um
   * - height: edge, south band, 4 slices, 3 channels, north band, edge
     - 1.08 + 87.75 + 408.24 + 8.1 + 14.04 + 1.08 = 520.29 um
   * - ratio
     - 1.600

The sample trunk narrows as it passes the rows (456, 360, 264 and 168 bits
for ``TAPS = 5``). The tap broadcast (400 bits) runs from the middle to both
ends. The gradient chain grows from 360 bits at a row to 400 for a half
column and 440 at the middle. The symbols collect to 128 bits at the north.
The seed crosses once per burst from the south band to the middle.

The top routes signals on M1 to M7. Its own straps run on M5 to M7 in the
spine and bands, and M8 and M9 form the mesh that the bumps feed.

Planned sizes
^^^^^^^^^^^^^

The requirements' cell counts (26,000 for a slice, 20,000 for the spine,
about 228,000 in all) were estimates made before the units were designed.
The planned sizes follow the design as built at ``TAPS = 5``, the largest
that the requirements allow, counted at synthesis with buffers and ties
aside (commit e5f4093).

.. list-table:: Planned sizes
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - cells
     - basis
   * - slice
     - 19,008
     - slice synthesis, 3,040 registers
   * - estimator (DFT, fine timing, interpolation, MMSE, inverse DFT)
     - about 56,000
     - unit synthesis (``runs/estimator-area.rst``)
   * - rest of the spine (capture, detector, averaging, bus and row
       stations, LMS, output bank, register file, AHB)
     - about 35,700
     - top synthesis less the estimator
   * - spine
     - 91,713
     - 19,093 registers
   * - whole design, eight slices and the spine
     - 243,777
     - about 7% over the requirements' total

The slice comes under its estimate and the spine over it, because the
aligned interpolation needs the whole DFT and the fine timing ahead of any
per-bin work, and the bus stations carry the trunks' registers. The planned
sizes are therefore 19,000 cells for the slice and 92,000 for the spine.
The size limits of the sign-off configuration are twice these (38,000 and
184,000), and the sign-off size check allows 1.5 times the limit.

Clocks and resets
-----------------

``clk`` enters at the south edge beside the ADC bus, and its tree is a
balanced trunk up the spine with a tap at each row. It reaches the south
capture bank, the north output bank and the slices' internal registers at
the same mean time, allowing for the insertion delay that the slice views
give. ``hclk`` enters at the north and serves only the register file. In the
``shift`` mode both clocks run at 100 MHz.

The trees as built are measured by the layout figures (``make
layout-figures``) on the final layouts, the top read flat with every slice
in place. Insertion delay is the mean of the early and late arrival at a
register's clock pin, from the clock port, in ps. Skew is the latest less
the earliest register arrival.

.. list-table:: Clock trees (ps, closing run at commit 88e9bd2)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS mean
     - SS least to most
     - FF mean
     - FF least to most
   * - slice ``clk``, its 3,040 registers
     - 186.3
     - 180.9 to 202.6
     - 113.3
     - 110.0 to 121.3
   * - slice ``clk``, its two SRAMs
     - 177.9
     - 177.7 to 178.1
     - 107.5
     - 107.3 to 107.7
   * - top ``clk``, the top's 18,907 registers
     - 423.6
     - 411.7 to 441.7
     - 258.8
     - 250.1 to 269.6
   * - top ``clk``, the estimator SRAM
     - 420.4
     -
     - 255.3
     -
   * - top ``clk``, the eight slice clock pins (first buffer inside)
     - 240.3
     - 236.3 to 244.1
     - 154.1
     - 151.3 to 158.2
   * - top ``clk``, the slices' 24,320 registers, read flat
     - 422.9
     - 412.9 to 442.3
     - 265.1
     - 258.8 to 277.1
   * - top ``clk``, the slices' 16 SRAMs, read flat
     - 414.4
     - 409.7 to 417.8
     - 259.4
     - 256.1 to 263.5
   * - top ``hclk``, its 186 registers
     - 80.6
     - 80.0 to 80.9
     - 47.3
     - 46.7 to 47.8

.. list-table:: Clock skew (ps, closing run at commit 88e9bd2)
   :header-rows: 1
   :widths: 60 20 20

   * - registers
     - SS
     - FF
   * - slice ``clk``
     - 21.7
     - 11.3
   * - top ``clk``, the top's registers
     - 30.1
     - 19.5
   * - top ``clk``, the slices' registers, read flat
     - 29.4
     - 18.3
   * - top ``clk``, every register of the design
     - 30.6
     - 26.9
   * - top ``hclk``
     - 0.9
     - 1.2

The ``clk`` tree of the top has 13 levels. Three single-fanout buffers carry
the clock 226 um from the port at the south edge to the first branch
near the middle of the die (113 ps at SS), and three more levels reach
the slices' clock pins at 240 ps. Each slice adds about 183 ps inside
(six levels, two of them a chain from its clock pin at the north end of
its spine-facing edge to the middle of its logic). The tree builder then
delays the top's own registers, at levels 11 to 13, to the slices'
internal arrival, which keeps the skew across the whole design at 30.6 ps
at SS. The depth is therefore set by the slices' internal delay on top of
the trunk to the middle of the die. The trunk is the serial chain ahead of
the first branch, but it is wire repeated every 75 um, which any balanced
tree fed from the south edge needs to reach the middle of the slices' span.
The registers of the south band, next to the port,
could be clocked earlier only by unbalancing them against the slices,
which would take the difference from the setup or hold margin of every
crossing between the spine and a slice. The one part that could go is the
slice's own chain (71.5 ps at SS from its clock pin, 100 um away at the
north end of its edge, to its first branch). A clock pin in the middle of
that edge would shorten it, but it moves a pin of the frozen slice outline
and needs both levels closed again, so it was not done.

Clock gates (``eq_clock_gate`` on the ASAP7 ICG cell, test enable from
``test_mode``) cover the estimator, the averager, the window buffer's pack
and unpack registers and the tap registers.

``rst_n`` and ``hresetn`` each pass a two-stage reset synchronizer
(``eq_reset_sync``) and one distribution register, and every register
behind them resets synchronously. The ``clk`` reset reaches each slice with
the windows through the trunk and row stations, so a slice's reset and
window of one input cycle arrive together.

Port budgets
------------

The top's I/O budgets are the specification's: ``adc_data`` input delay
400 ps, ``mac_burst_window`` 480 ps, ``fec_soft`` and ``fec_valid`` output
delay 355 ps, AHB 1.0 ns each way, all counted from the mean clock arrival
at the registers. Every slice input and output is registered at the slice
boundary, and the row station registers sit 2 to 4 um from the slice pins,
so one set of slice budgets holds at all eight sites. The slice budgets are
given in the slice constraints with their reasons.

Power
-----

The static IR-drop limit of 3% is shared as 0.8% within the slice and 2.1%
at the top, because the drops of the two levels add. Each SRAM is assumed
to draw 2.5 mW; figures that rest on it, or on the typical-only SRAM
timing view, are estimates.

The bumps stand in an array centred on the die, 50 um apart for each rail,
with the VDD array offset from the VSS array by half a pitch in both
directions and no bump over the keep-out (60 for VDD, 69 for VSS). Each
bump's 16 um pad lands on the M9 straps of its own net beneath it. M8 and
M9 have 0.4 ohm a square and no strap may be wider than 2 um, so each layer
holds a pair of 1.8 um straps every 7.2 um, a quarter of the layer for each
rail. The M7 straps (0.544 um every 10.8 um) cross the whole die, and the
slices' M6 supply pins join them.

Test
----

Every register except the synchronizer stages is a scan flip-flop. The
flops are swapped for scan flops after the floorplan and the chains are
stitched by location after global placement. A chain holds registers of one
clock domain only, at most 1,000 of them: four chains in each slice, 23 ``clk``
chains and one ``hclk`` chain in the spine, which holds about 20,300
``clk`` flops. ``scan_en`` is
buffered as a tree.
