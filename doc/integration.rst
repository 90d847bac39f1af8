Kokako-EQ integration
=====================

Kokako-EQ is delivered to the chip as one hard block, ``kokako_eq``, which
holds the spine logic flat and eight copies of the hardened slice
``eq_slice``. The block needs two clocks, two resets, one supply pair fed
from bumps above it and a few static test controls. Its ports, registers
and function are specified in :doc:`interface`, and the chip's MAC must keep
the burst traffic rules given there. This document gives what the chip must
provide around the block.

Every figure comes from the release 1.3 run at commit 2c1eb22 (``make
signoff`` on a clean checkout, ``runs/release-1.3.rst``), in which both
levels were built from synthesis to GDS and gave SIGNOFF PASS, unless the
figure names another run. Figures that the later layouts left as they were
(outline, bumps, keep-out, budgets) name the closing run at commit 88e9bd2,
which first gave them. Release 1.3 mends the register file (the clear bit,
the entry into the ``hclk`` reset and ``STATE``, see :doc:`interface`) and
lays out the top again with the flow of release 1.2, so the chip sees new
views, new pin positions (see `Pin sides`_), a slightly shorter ``clk``
insertion (see `Clocks`_) and a scan chain 55 one flop longer whose output
is now inverted (see `Scan`_). The slice is release 1.2's. Releases 1.2
(commit 3aa5088) and 1.1 (commit ceae7e9) stay buildable from their
commits.

Outline and placement
---------------------

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 35 25

   * - item
     - value
     - run
   * - outline (die)
     - 325.188 x 520.290 um
     - 88e9bd2
   * - area
     - 169,192 um\ :sup:`2`
     - 88e9bd2
   * - core, inset from every edge
     - 1.08 um
     - 88e9bd2
   * - signal routing
     - M2 to M7
     - 88e9bd2
   * - supply
     - M1 to M7 inside, M8 and M9 mesh over the whole outline, bump pads on M9
     - 88e9bd2
   * - slices
     - 8 x 121.50 x 102.06 um, two columns of four
     - 88e9bd2

Every figure and view of the block is given for orientation R0, with the ADC
bus on the south edge and the keep-out at the south-west corner. The block
may be mirrored but never turned by 90 degrees, because that would turn the
fins and gates of every cell and of the SRAMs, which ASAP7 does not allow.
The M8 and M9 mesh covers the whole outline, so the chip routes over the
block only above M9.

Inside the outline the slices stand in two columns along the east and west
edges, the spine runs between them, and two bands cross the full width. The
south band (87.75 um tall) holds the capture, detector and estimator with
its SRAM at the east end. The north band (14.04 um) holds the output bank
and the register file. The arrangement is derived in :doc:`plan`.

Pin sides
^^^^^^^^^

Every signal pin is on M5, on the south or the north edge. The east and west
edges have no pins. The positions are pin centres, measured from the
south-west corner of the outline. The pin placer places the pins again for
every new top netlist within the edge ranges of the floorplan, so the spans
below move between releases, and the chip must take each pin's place from
the release's LEF.

.. list-table:: Pin sides (release 1.3 run at commit 2c1eb22)
   :header-rows: 1
   :widths: 14 46 40

   * - edge
     - ports
     - span along the edge
   * - south
     - ``adc_data[383:0]``
     - x = 125.68 to 194.51 um
   * - south
     - ``clk``
     - x = 164.36 um
   * - north
     - ``fec_soft[127:0]``, ``fec_valid``
     - x = 123.66 to 206.60 um
   * - north
     - ``mac_burst_window``, ``hclk``, ``hresetn``, ``rst_n``
     - x = 187.21 to 194.22 um
   * - north
     - AHB inputs
     - x = 4.33 to 323.15 um
   * - north
     - AHB outputs
     - x = 183.66 to 228.20 um
   * - north
     - ``scan_en``, ``test_mode``
     - x = 162.64 and 179.15 um
   * - north
     - ``scan_in[55:0]``
     - x = 2.03 to 204.01 um
   * - north
     - ``scan_out[55:0]``
     - x = 120.59 to 228.11 um

Keep-out
^^^^^^^^

The 20 x 20 um square at the south-west corner of the outline, from (0, 0)
to (20, 20) um, is reserved for the chip's process and temperature monitor
beside the ADC. It holds nothing of the block on any layer: no rows, cells,
wires, vias or supply straps, and no bump pad comes within 5 um of it. The
layout figures of the release 1.3 run found it empty. The block's own
wiring surrounds it on its north and east sides, so the monitor's
connections must reach it across the south or west edge of the outline.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's nominal
0.7 V. Both are fed only from bumps above the block. Each bump's 16 um
square pad lands on the M9 straps of its own net beneath it, and each strap
segment under a pad is a pin of that net in the block's layout. The mesh
below the pads carries a pair of 1.8 um straps of each rail every 7.2 um on
both M8 and M9 (a quarter of each layer for each rail). M7 straps of
0.544 um every 10.8 um cross the whole outline and feed the slices' M6
supply pins, and one more M7 pair runs over the centre line of the east
slices.

.. list-table:: Bump array (commit 88e9bd2)
   :header-rows: 1
   :widths: 16 14 22 48

   * - rail
     - bumps
     - array
     - centres (um)
   * - ``VDD``
     - 60
     - 6 columns x 10 rows
     - x = 37.59 + 50 i, y = 35.15 + 50 j
   * - ``VSS``
     - 69
     - 7 columns x 10 rows, less the one over the keep-out
     - x = 12.59 + 50 i, y = 10.15 + 50 j

The array is centred on the outline, 50 um apart for each rail, and the two
rails are offset from each other by half a pitch in both directions.

Drop shares
^^^^^^^^^^^

The static IR-drop limit is 3% of the supply per rail, counted from the
bump to the worst cell. Because the drops of the levels add, the block
takes 2.1% for the top and 0.8% within a slice, 2.9% in all. The analysis
holds every bump pad at the nominal supply.

.. list-table:: Static drop per rail
   :header-rows: 1
   :widths: 30 16 30 24

   * - part
     - share
     - measured
     - run
   * - within a slice, from its M6 pins
     - 0.8%
     - ``VDD`` 0.45% (3.1 mV), ``VSS`` 0.41% (2.9 mV)
     - slice sign-off
   * - top, from the bumps to the slice pins and the spine's cells
     - 2.1%
     - ``VDD`` 1.23% (8.6 mV), ``VSS`` 1.03% (7.2 mV)
     - top sign-off
   * - chip, up to the bumps
     - 0.1%
     -
     -

The chip must therefore hold every bump within 0.1% (0.7 mV) of the nominal
supply at the block's workload current, which is about 372 mA on each rail
(260.3 mW at 0.7 V, see `Power estimate`_). The block's measured drops
(1.7% on ``VDD`` and 1.4% on ``VSS``, slice and top added) leave the chip
more than its 0.1% in practice, but the shares above are what the block
was closed to.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 24 22 42

   * - clock
     - functional period
     - shift period
     - pin
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns (100 MHz)
     - south edge, beside the ADC bus
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns (100 MHz)
     - north edge

``clk`` and ``hclk`` are asynchronous to each other, and the chip need not
relate their phases. Inside the block only held words behind toggle
synchronizers and the reset states cross between them. The constraints
carry a clock uncertainty of 27 ps for setup and 8 ps for hold on ``clk``,
and of 75 ps and 8 ps on ``hclk``, and the chip's clock jitter must fit
within them.

Each clock has its own balanced tree inside the block. The ``clk`` tree
reaches the south capture bank, the spine, the north output bank and the
slices' internal registers at the same mean time, counting each slice's
own insertion delay. After routing, the top's clock buffers that have time
to spare turn LVT, which delays the top's earlier registers towards its
latest and leaves the slices' clock pins as they were. In the shift mode every clock gate is open and the
trees are unchanged, so the insertion delays below hold in both modes.

.. list-table:: Clock arrival at the block's registers (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay, mean arrival at the top's registers
     - 351.6
     - 274.7
     - 233.2
   * - ``clk`` skew over every register of the design, slices included
     - 45.8
     -
     - 28.4
   * - ``clk`` port skew, port registers against the mean (limit 44.4)
     - 10.8
     -
     -
   * - ``hclk`` insertion delay, mean arrival at the 187 registers
     - 62.2
     - 46.9
     - 38.3
   * - ``hclk`` skew
     - 1.5
     -
     - 1.5

The insertion delays are the sign-off report's ``clock_arrival`` figures,
and the port skew is its ``port_skew_ns`` at SS. The skews are the layout
figures' (``make layout-figures``), read flat with the slices in place,
which also give the mean arrival at the slices' own registers (327.9 ps at
SS, 222.1 ps at FF), 16.7 and 3.5 ps before the top's (344.6 and
225.6 ps). The layout figures measure the mean of early and late arrival,
sign-off the late one with its derate, which accounts for the 7 ps between
them at SS. The clock slew at the registers is at most 44.6 ps at TT. The tree and the
cause of its depth are described in :doc:`plan` (Clocks and resets).

Against release 1.2 the ``clk`` insertion is 8.6 ps shorter at SS, 5.9 ps
at TT and 3.8 ps at FF (sign-off figures), and ``hclk``'s is within 0.2 ps
of release 1.2's. The chip's tree must therefore reach the block that much
sooner. The spread of the ``clk`` insertion between SS and FF falls from
123 to 118 ps. The skew over every register rose from 44.6 to 45.8 ps at
SS and from 22.4 to 28.4 ps at FF, from the earliest register of
``u_slice_e2`` to a spare flip-flop of the top. It is closed inside the
block, and the port skew, which the budgets depend on, is 10.8 ps.

Balancing the chip's tree
^^^^^^^^^^^^^^^^^^^^^^^^^

The port budgets below are counted from the mean arrival of each clock at
the block's registers, so the chip's registers that launch into the block
or capture from it must be clocked at that same time. The chip's tree must
therefore reach those registers with the block's insertion delay at every
corner: 351.6 ps at SS, 274.7 ps at TT and 233.2 ps at FF on ``clk``, and
62.2, 46.9 and 38.3 ps on ``hclk``, each counted from the point where the
chip's tree meets the block's clock pin. A chip register clocked later than
the mean arrival loses the difference from an input's setup budget and from
an output's hold margin. One clocked earlier loses it from an output's
setup budget, and its input paths must then be slower by the difference,
since the inputs' minimum delay is 0. The ``clk`` insertion delay varies by
118 ps between SS and FF, so a chip tree of fixed delay will meet it at one
corner only, and the mismatch at the others comes out of the budgets.

Resets
------

``rst_n`` resets the ``clk`` logic and ``hresetn`` the ``hclk`` logic. Both
are asynchronous and active low, and each enters its own two-stage reset
synchronizer, so they may be asserted and released at any time. The effect
of each reset and the cycles that follow its release are given in the
section Resets of :doc:`interface`.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 36 50

   * - reset
     - minimum length, low
     - timing from the pin
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles
     - bounded inside the block at 888.9 ps to its synchronizer, no hold
       relation to either clock
   * - ``hresetn``
     - 4 ``hclk`` cycles and 8 ``clk`` cycles
     - bounded inside the block at 2.5 ns to its synchronizer, no hold
       relation to either clock

With ``test_mode`` high both synchronizers are bypassed, and the reset pins
drive the synchronous resets directly. They are then timed as ordinary
inputs of the shift mode (see `Port budgets`_).

Port budgets
------------

An input delay is the time after the clock edge, at the block's mean
register arrival, by which the chip delivers the signal at the pin. An
output delay is the time before the next such edge at which the chip needs
the signal at the pin. The minimum delays are 0, so the chip holds each
input until that edge and captures each output no earlier than it.

The chip reads the hand-off's plain constraints, one file for each mode and
corner (``kokako_eq_func_ss.sdc`` to ``kokako_eq_shift_ff.sdc``, see
`Hand-off views`_). Each names the register whose clock pin is nearest the
mean arrival at its corner and counts the budgets from it with
``-reference_pin``, and it reads in a timer with nothing else sourced. The
project's own constraints, ``constraints/kokako_eq/func.sdc`` and
``constraints/kokako_eq/shift.sdc``, find that register through the
sign-off command's SDC helper and serve the flow and sign-off only.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 42 10 10 19 19

   * - ports
     - clock
     - dir
     - max delay (ps)
     - min delay (ps)
   * - ``adc_data[383:0]``
     - ``clk``
     - in
     - 400
     - 0
   * - ``mac_burst_window``
     - ``clk``
     - in
     - 480
     - 0
   * - ``fec_soft[127:0]``, ``fec_valid``
     - ``clk``
     - out
     - 355
     - 0
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - ``hclk``
     - in
     - 1,000
     - 0
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - out
     - 1,000
     - 0
   * - ``scan_in[54:0]``
     - ``clk``
     - in
     - 200
     - 0
   * - ``scan_out[54:0]``
     - ``clk``
     - out
     - 200
     - 0
   * - ``scan_in[55]``, ``scan_out[55]``
     - ``hclk``
     - in, out
     - 200
     - 0

The scan budgets of the functional mode only keep those ports timed, since
they carry no data there. ``test_mode`` and ``scan_en`` are held low by the
functional constraints and are not timed.

In the shift mode both clocks run at 10 ns, and every input and output has
a budget of 2.5 ns with a minimum of 0. ``scan_in[55]``, ``scan_out[55]``,
``hresetn`` and the AHB ports count from ``hclk``, and all others from
``clk``.

Every input is characterized as driven by a ``BUFx2_ASAP7_75t_L`` and every
output as loaded by 4 fF. A chip driver that is weaker, or a longer wire,
must be paid for within the budget above.

Slice port budgets
^^^^^^^^^^^^^^^^^^

The slices are internal to the block, and their budgets concern the chip
only as a statement of how the block was closed. Every slice port is
registered at the slice edge and the row station registers stand 2 to 4 um
from the slice pins, so one set of budgets holds at all eight sites. They
are counted from the mean arrival of ``clk`` at the slice's own registers
(185.7 ps at SS, 139.5 ps at TT and 113.2 ps at FF after the slice's clock
pin). The project's constraints are ``constraints/eq_slice/func.sdc`` and
``constraints/eq_slice/shift.sdc``, and the hand-off carries their plain
form for each mode and corner.

.. list-table:: Slice budgets, functional mode
   :header-rows: 1
   :widths: 46 10 22 22

   * - ports
     - dir
     - max delay (ps)
     - min delay (ps)
   * - ``win_data[119:0]``, ``win_valid``, ``tap_data[399:0]``,
       ``tap_load``, ``tap_epoch``, ``cfg_amp[15:0]``,
       ``cfg_soft_shift[3:0]``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``
     - in
     - 533.3
     - 0
   * - ``grad_data[319:0]``, ``grad_valid``, ``grad_epoch``,
       ``sym_data[15:0]``, ``sym_valid``, ``scan_out[3:0]``
     - out
     - 533.3
     - 0

This gives the top 533.3 ps for each crossing between a station register
and a slice pin, and the slice 355.6 ps from its pin to its register. In
the shift mode every slice port has 2.5 ns at a 10 ns clock.

Scan
----

The block has 56 scan chains. Every register except the synchronizer stages
is a scan flip-flop, and a chain holds registers of one clock only.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 34 10 16 18

   * - chains
     - registers
     - clock
     - flops per chain
     - ``scan_out``
   * - 0 to 31
     - the slices, four chains each in the order ``u_slice_w0``,
       ``u_slice_e0``, ``u_slice_w1``, ``u_slice_e1``, ``u_slice_w2``,
       ``u_slice_e2``, ``u_slice_w3``, ``u_slice_e3``
     - ``clk``
     - 760
     - as shifted in
   * - 32 to 53
     - spine, ``clk``
     - ``clk``
     - 822
     - as shifted in
   * - 54
     - spine, ``clk``
     - ``clk``
     - 815
     - inverted
   * - 55
     - register file, ``hclk``
     - ``hclk``
     - 179
     - inverted

The chains hold 43,398 scan flip-flops in all, which the scan shift check of
the release 1.3 run found, every one on a chain. The spare flip-flops are
plain flip-flops on no chain. The lengths and polarities are traced through
the final netlists of both levels, and a pattern therefore needs 822 shift
cycles.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 16 16 68

   * - port
     - functional value
     - in test
   * - ``test_mode``
     - 0
     - 1 opens every clock gate and bypasses both reset synchronizers, so
       that ``rst_n`` and ``hresetn`` act as synchronous resets
   * - ``scan_en``
     - 0
     - 1 selects the scan input of every scan flip-flop, 0 captures
   * - ``scan_in[55:0]``
     - any
     - chain inputs, sampled on the chain's clock
   * - ``scan_out[55:0]``
     - ignored
     - chain outputs, launched on the chain's clock

Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en``
high. Neither mode times a change of ``test_mode`` or ``scan_en``, because
each mode holds them constant, so the chip must change them only while both
clocks are stopped. ``scan_en`` is buffered as a tree inside the block.

Spare cells
-----------

Both levels carry spare sets for a metal-only change: 12 sets of 19 cells
in each slice and 57 sets at the top, 228 and 1,083 cells, about 1% of each
level's cells. A set holds inverters, buffers, NAND2, NOR2, AOI and OAI
gates, an AO22 that serves as a 2-input mux, two flip-flops and tie cells,
all RVT, and no register of either level is more than 27 um from one.
Each spare is named ``spare_<set>_<kind>_<index>`` (for example
``spare_14_nand2_4``), so that ``spare_*`` selects them all, and
``runs/spares.csv`` gives every spare's level, name, kind, cell and place.
The gate inputs are tied low and the gates and ties are fixed against
repair. The flip-flops' data inputs are tied and their clocks hang on the
``clk`` tree; their outputs are open. A change in a slice changes all
eight copies. :doc:`plan` (Spare cells) describes the sets and how a
metal-only change reaches them.

Hand-off views
--------------

``make handoff`` writes the files below from the final databases into
``build/handoff/``, with a manifest that gives each file's make target,
commit and checksum, and ``make handoff-check`` checks them. The chip reads
the top's folder. The slice's folder describes the hardened slice and
serves a user of the slice alone.

.. list-table:: Files the chip reads (``build/handoff/kokako_eq/``)
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``kokako_eq.lef``
     - abstract: outline, signal pins on M5, bump pads as supply pins,
       obstructions on M1 to M9, the keep-out left open
   * - ``kokako_eq_{ss,tt,ff}.lib``
     - timing views of the functional mode, one corner each
   * - ``kokako_eq_shift_{ss,tt,ff}.lib``
     - timing views of the shift mode, one corner each
   * - ``kokako_eq_{func,shift}_{ss,tt,ff}.sdc``
     - plain constraints of the block, one mode and corner each
   * - ``kokako_eq.v``, ``eq_slice.v``, ``kokako_eq.f``
     - final netlists of both levels, with scan, and their reading order
   * - ``kokako_eq.spef``, ``eq_slice.spef``
     - parasitics of the top's nets, and of a slice at each of its eight
       instance paths
   * - ``kokako_eq.gds``
     - assembled layout under one top cell, the SRAMs drawn from their LEF

Timing views
^^^^^^^^^^^^

Each view is written from the final layout with its own corner alone
loaded, under the project's constraints of its mode without their
``set_driving_cell`` lines, so that the arcs start at the pin. The top's
views take the slices' views of the same mode and corner. The router's
timer times the inputs of a gate that share one net as switching together
unless told otherwise, and the views are written with such inputs timed one
by one, as OpenSTA times them. The slice's functional views are the ones
from which the top was built, written with the router's default. The two asynchronous resets have no arc in
the top's views (see `Clock crossings`_).

``make handoff-check`` times every view against its own level's netlists
with their parasitics, in OpenSTA, under the plain constraints of the same
mode and corner, and compares the worst setup and hold slack at every port.
Both sessions read only delivered files and the kit's libraries, the
sequential ones as the copies described below. A view
holds no register, so its session counts each budget from the clock edge
with the reference register's early or late arrival in the netlist added,
which is what the reference pin means there. The tolerance is 5 ps.

.. list-table:: Views against flat timing in the release 1.3 run, largest difference at a port, view less netlist (ps)
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - level
     - mode
     - ports
     - setup, SS
     - setup, TT and FF
     - hold, SS
     - hold, TT and FF
   * - ``eq_slice``
     - func
     - 891
     - -0.9
     - -0.7, -0.8
     - -0.5
     - +0.5, -0.6
   * - ``eq_slice``
     - shift
     - 891
     - -0.9
     - -0.7, -0.8
     - -0.5
     - +0.5, -0.6
   * - ``kokako_eq``
     - func
     - 690
     - -3.1
     - -3.0, -3.1
     - +2.6
     - +1.5, +1.7
   * - ``kokako_eq``
     - shift
     - 690
     - -3.1
     - -3.1, -3.1
     - +2.6
     - +1.5, +1.7

The top's largest differences lie at ``scan_out[13]`` and ``scan_in[4]``
(setup) and at ``scan_in[4]`` (hold). At the two resets the netlist meets
its bound with 590.9 ps to spare for ``rst_n`` and 2,360.3 ps for
``hresetn`` at SS, and the view has no arc. Release 1.0's top views, written with the inputs on one
net switching together, read hold up to 17.1 ps tighter than flat timing at
SS.

OpenSTA passes no rising edge through the kit's ICG cells once ENA or SE is
held at 1, because one falling arc from CLK to GCLK carries the condition
``ENA + !ENA * SE``. In the shift mode ``test_mode`` holds SE at 1, and
every register behind a clock gate then loses its clock, without a warning.
The check's sessions therefore read copies of the kit's sequential libraries
with that one condition taken off the GCLK arcs
(``scripts/handoff/icg_liberty.py``), and a chip that times the shift mode in
OpenSTA must read them so too.

Plain constraints
^^^^^^^^^^^^^^^^^

The plain constraints are written by ``flow/handoff/plain_sdc.tcl`` from the
project's constraints, in a session on the final netlists and parasitics at
each corner. The register nearest the mean clock arrival is resolved to its
clock pin, lists built with the timer's own commands are resolved to port
names, and the clocks are declared propagated. The netlists are read flat,
so the top's register may lie inside a slice. The register differs between
corners, so each mode and corner has its own file.

``make handoff-sdc-check`` times the delivered netlists and parasitics
twice for each level, mode and corner, once under the project's
constraints and once under the plain ones, each session with nothing else
sourced, and compares the worst setup and hold slack at every port. In the
release 1.3 run, at every port of both levels (891 on the slice, 692 with
a setup check and 690 with a hold check on the top), in both modes and at
SS, TT and FF, the two differ by less than 0.05 ps, against a tolerance of
0.5 ps.

Clock crossings
^^^^^^^^^^^^^^^

No port of the top has a path to or from a register of the other clock
(``scripts/handoff/port_crossings.tcl`` on the final netlists at SS, both
modes). Every AHB port, ``hresetn`` and chain 55 reach ``hclk`` registers
only, and every other timed port ``clk`` registers only. The crossings
between ``clk`` and ``hclk`` lie inside the block, behind its toggle
synchronizers, where the block's constraints bound them and its sign-off
closed them, so the views hold no arc across them.

``rst_n`` and ``hresetn`` are bounded inside the block by a delay from the
pin to the synchronizer with the clock latency left out. A view can only
hold an arc against its clock pin, which would time a reset as a
synchronous input, so the two pins have no arc. With the views, the chip
adds one line:

.. code-block:: tcl

   # each reset enters its own synchronizer inside kokako_eq, which bounds
   # and closes the path from the pin
   set_false_path -to [get_pins {u_kokako_eq/rst_n u_kokako_eq/hresetn}]

A chip that times the block's netlists inside its own carries the block's
exceptions instead, with its own names for the clocks that feed ``clk``
(here ``sample_clk``) and ``hclk`` (``fabric_clk``). The delays are those
of the functional mode; the shift mode uses 10,000 ps throughout.

.. code-block:: tcl

   # settings and status cross as held words behind toggle synchronizers,
   # so only their delay is bounded, by the sample clock's period
   set_max_delay 888.9 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
   set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
   set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
   set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
   # asynchronous resets, each into its reset synchronizer
   set_max_delay 888.9 -ignore_clock_latency -through [get_pins u_kokako_eq/rst_n]
   set_max_delay 2500 -ignore_clock_latency -through [get_pins u_kokako_eq/hresetn]
   set_false_path -hold -through [get_pins {u_kokako_eq/rst_n u_kokako_eq/hresetn}]

These lines also bound the chip's own paths between the two clocks. Where
those need another relation, the first four lines must be limited to the
block's registers. A clock group between the two clocks must never stand in
for them, because it would drop the bounds.

Throughput
----------

Once a burst is seeded the block delivers 16 soft symbols, 8 of each
polarization, in every output cycle up to the one that carries the burst's
last input cycle. The testbench
measures this on its ``workload`` test. For each burst window whose output
lies in the run, it counts the output cycles owed, from the window's first
valid output cycle to the one that carries its last input cycle (found with
the measured sample latency of 266 cycles), and the cycles among them with
``fec_valid`` high. The throughput is 16 symbols times delivered over owed.
In the release 1.3 run the workload owes 9,162 output cycles and delivers
all of them, so the throughput is 16 symbols a cycle, on the RTL and on the
final netlists (``make netlist-figures``).

Power estimate
--------------

Power is computed on the testbench's ``workload`` test, in the functional
mode at TT, with ``clk`` at 888.9 ps and ``hclk`` at 2.5 ns. The test runs
12,600 ``clk`` cycles (11.83 us) with eight bursts on flat, rotated and
dispersive channels at 20 dB SNR, seeded and then adapted, with ``fec_valid``
high in 9,162 cycles. Every figure below is an estimate, because the SRAMs
have only a typical view, and their power comes only from that view and
from the 2.5 mW assumed for each SRAM.

.. list-table:: Power on the workload (estimates)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - run
   * - whole block
     - 260.3 mW
     - top sign-off
   * - energy over the test
     - 3,079 nJ
     - top sign-off
   * - one slice, with its two SRAMs
     - 26.17 mW
     - slice sign-off
   * - of which the two SRAMs
     - 11.36 mW
     - slice sign-off
   * - eight slices
     - 209.4 mW
     - top sign-off
   * - the top's clock tree
     - 6.8 mW
     - top sign-off
   * - the top's leakage
     - 0.47 mW
     - top sign-off

The activity comes from a simulation without cell delays, so glitch power is
left out. Each slice is counted with the power of its own run.

Known limits
------------

Both levels passed their whole sign-off runs in the release 1.3 run, and
the sign-off pending list is empty. The items below are the project's own.

.. list-table:: Known limits
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - reset pins in the views
     - ``rst_n`` and ``hresetn`` have no arc in the top's views, and the
       chip constrains them itself (see `Clock crossings`_).
   * - shift timing in OpenSTA
     - With the kit's sequential libraries as they are, OpenSTA leaves every
       register behind a clock gate untimed in the shift mode (see
       `Timing views`_).
   * - slice functional views
     - They are the flow's, written with the inputs of a gate on one net
       switching together. They agree with flat timing within 0.9 ps.

The estimator's fine timing absorbs errors of the detector's start estimate
from 7 samples early to 8 samples late. A burst whose error falls outside
that range gets a delay off by 16 samples, and its seed then leaves decision
errors in the payload. In the seed study at commit 5450efc, 3 of the 768
bursts at 20 dB SNR (two on the flat channel and one rotated, with
``min_changes`` at 16 or 48) fell outside it. An error of a whole preamble
period (32 samples) does no harm, because the preamble is periodic. At 30 dB
with ``min_changes`` at 48, every detection fell within -7 to +2 samples.
