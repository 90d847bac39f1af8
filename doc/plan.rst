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
``grad_*``, ``sym_*``, ``cfg_*``, then test). ``clk`` and ``rst_n`` stand
in a 1 um region at the middle of that edge, 51.03 um from the south
corner, and the ``tap_*`` group, which spans the middle, is split around
them in bit order. The slice routes on M1 to M6, and its supply straps end
on M6 as pins.

.. figure:: slice-layout.png
   :width: 400
   :alt: routed slice, logic west of the two SRAMs, clock pin at mid-edge

   The routed slice of the release 1.2 layout, drawn by ``make
   slice-picture`` at commit 621b513 from the working build of 5feee1b,
   with every layer above M3 hidden: units shaded, SRAMs filled, decaps
   pale yellow, clock buffers red, spare sets cyan, and the ``clk`` pin
   marked by the arrow on the west edge. Unnamed logic is shaded by the
   unit that reaches it over the fewest nets, an inference.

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

.. list-table:: Clock trees (ps, release 1.3 run at commit 2c1eb22)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS mean
     - SS least to most
     - FF mean
     - FF least to most
   * - slice ``clk``, its 3,064 registers (24 of them spares)
     - 136.2
     - 129.0 to 146.5
     - 84.6
     - 79.1 to 92.6
   * - slice ``clk``, its two SRAMs
     - 104.6
     - 102.4 to 106.9
     - 66.5
     - 64.1 to 69.0
   * - top ``clk``, the top's 19,021 registers (114 of them spares)
     - 344.6
     - 330.1 to 357.9
     - 225.6
     - 214.9 to 238.0
   * - top ``clk``, the estimator SRAM
     - 333.1
     -
     - 217.7
     -
   * - top ``clk``, the eight slice clock pins (first buffer inside)
     - 210.1
     - 201.3 to 213.9
     - 146.7
     - 139.6 to 152.1
   * - top ``clk``, the slices' 24,512 registers, read flat
     - 327.9
     - 312.1 to 342.0
     - 222.1
     - 209.6 to 235.5
   * - top ``clk``, the slices' 16 SRAMs, read flat
     - 296.3
     - 285.5 to 302.4
     - 204.0
     - 194.7 to 211.9
   * - top ``hclk``, its 187 registers
     - 62.8
     - 61.9 to 63.4
     - 38.6
     - 37.7 to 39.2

.. list-table:: Clock skew (ps, release 1.3 run at commit 2c1eb22)
   :header-rows: 1
   :widths: 60 20 20

   * - registers
     - SS
     - FF
   * - slice ``clk``
     - 17.5
     - 13.5
   * - top ``clk``, the top's registers
     - 27.8
     - 23.1
   * - top ``clk``, the slices' registers, read flat
     - 29.9
     - 25.8
   * - top ``clk``, every register of the design
     - 45.8
     - 28.4
   * - top ``hclk``
     - 1.5
     - 1.5

The slice's ``clk`` pin stands at the middle of its spine-facing edge, and
one buffer carries the clock 34 um from it to the first branch (40.5 ps at
SS), against a chain of two over 100 um (71.5 ps) from the north end in
release 1.1. Its tree has five levels, of SLVT buffers, with the registers
at levels 4 and 5 (behind a clock gate). Each slice thus adds about 118 ps
inside at SS, against 183 ps before.

The ``clk`` tree of the top has 12 levels and 879 cells (13 levels in
release 1.1). Three single-fanout buffers carry the clock 211 um from the
port at the south edge to the first branch near the middle of the die
(96.3 ps at SS), and three more levels reach the slices' clock pins at
210 ps. The top's own registers sit at levels 9 to 12. The tree builder
balances the slices' clock pins, with the insertion that the slice views
give, against the top's registers. By its own estimate at the tree stage
the slices' registers arrive 16 ps before the top's at SS (342.3 against
358.5 ps) and 5 ps before them at FF. The depth is set by the trunk to the
middle of the die and the levels of fan-out that spread the clock over the
19,000 registers of the spine and both bands. The trunk is wire repeated
about every 70 um, which a balanced tree fed from the south edge needs, and
a wider wire on it was not tried.

The tree builder builds both trees from SLVT buffers. On the routed top,
a clock power ECO (``flow/common/clock_vt.tcl``, the stage ``make
eco-top``) then turns LVT every clock buffer of ``clk`` whose clock pins,
14 ps later, still arrive at SS no later than the top's latest register:
686 of the top's 879 tree cells, none of them above a slice clock pin.
The LVT buffer has the SLVT one's footprint and pins, so nothing moves; it
takes about a fifth less internal energy per transition at TT. The top's
early registers thus arrive later, towards its latest, which does not move:
the mean at SS rose from 335.7 to 344.6 ps. The slice keeps its SLVT tree,
since the same rule finds one buffer there.

The skew over every register misses the 31 ps aimed for at SS (45.8 ps)
and the 27 ps at FF (28.4 ps). It runs from the earliest slice register (in
``u_slice_e2``, 312.1 ps at SS and 209.6 ps at FF) to the latest top
register (the spare flip-flop ``spare_6_dff_13``, 357.9 and 238.0 ps), and
the ECO moves neither. ``runs/layout-1.2.rst`` gives the attempts on the
tree of release 1.2 and what limits them, and ``runs/release-1.3.rst`` the
change against it.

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

Spare cells
-----------

Each level carries spare sets for a metal-only change. A set stands at the
centre of each tile of a grid laid over the logic, right after global
placement and scan stitching, and is legalized with the rest. The tiles are
at most 30 um on a side in the slice (12 sets over the logic west of the
SRAM channel) and 40 um at the top (57 sets over the spine and both
bands), so that no register lies more than about 40 um from a set. A set
centre that falls on a macro moves 8 um west of it.

.. list-table:: Spare set
   :header-rows: 1
   :widths: 30 20 50

   * - cell
     - count
     - use
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - inversion, buffering, with ``AO22x1`` a 2-input mux
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any 2-input function
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
     - complex gates; the kit has no mux cell
   * - ``DFFHQNx1``
     - 2
     - registers, off the scan chains
   * - ``TIELOx1``
     - 1 for 8 inputs
     - input ties

All cells are RVT. Every gate input is tied low and the gates, ties and tie
nets are fixed against repair (dont_touch). The flip-flops have their data
input tied but their clock on the ``clk`` net before the tree is built, so
that the tree builder clocks them with the other registers, and they are not
fixed, since a fixed flip-flop stops the tree builder. Their outputs are
left open. A slice holds 228 spare cells (about 1% of its cells) and the top
1,083 (1.0% of its 109,261 cells). ``make spare-report`` lists every spare's
name, kind, cell and place on the final layouts in ``runs/spares.csv``, and
fails when a spare is unplaced, has an open input or lost its dont_touch, or
when a register is more than 40 um from the nearest set.

Cells are named ``spare_<set>_<kind>_<index>`` and ties
``spare_<set>_tie_<index>``, so ``spare_*`` selects the whole stock in a
sign-off ``[frozen]`` ``except`` list. A metal-only change connects a spare
by new wires on the routing layers only: the tie net is cut at the spare's
inputs, the inputs are joined to the new drivers, and its output to the new
loads. The base layers (``base_layers``) and the placement stay as they are.

Decoupling capacitance
----------------------

Decaps go in after the route stage's repair and before detailed routing,
since cells placed between routed wires can break their spacing. Each level
gets ten times the capacitance of its clock network (wire and pin
capacitance of every clock net, from the global-route estimate), the
common rule for the charge that one clock edge draws locally. The
capacitance of each cell is taken from the kit's netlists: DECAPx10 has
60 gate fins, and an INVx1 input (6 fins) is 0.62 fF, so about 0.103 fF a
fin and 6.2 fF for a DECAPx10.

The free sites are cut into pieces of about 2 um, and the pieces nearest
the anchors are filled first, largest cell first: the leaf clock buffers of
each level and, in the slice, the cells in the input cones of the FIR's
product registers (the multipliers). A decap takes at most the first half
of a piece, and a half narrower than a DECAPx4 stays free, so that hold
buffers and later changes still find room. The channel beside each SRAM's
pins gets none.

.. list-table:: Decaps (release 1.3 run at commit 2c1eb22)
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - clock network
     - decap
   * - slice
     - 2.37 pF over 70 nets
     - 23.7 pF in 9,324 cells, 8,515 of them within 10 um of an anchor
   * - top
     - 16.1 pF over 894 nets
     - 160.8 pF in 62,929 cells, all within 10 um of a leaf buffer

No check in this flow measures dynamic drop, so the decaps' effect on it is
not given.

Test
----

Every register except the synchronizer stages is a scan flip-flop. The
flops are swapped for scan flops after the floorplan and the chains are
stitched by location after global placement. A chain holds registers of one
clock domain only, at most 1,000 of them: four chains in each slice, 23 ``clk``
chains and one ``hclk`` chain in the spine, which holds about 20,300
``clk`` flops. ``scan_en`` is
buffered as a tree.
