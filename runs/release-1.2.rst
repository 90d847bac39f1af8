Release 1.2
===========

Release 1.2 is commit 3aa5088
(``3aa508873c6d95163987b6fa99e520d7a326313a``). It lays out both levels
again with the RTL, the testbench and the function of release 1.1 (commit
ceae7e9): the slice's clock pin at the middle of its spine-facing edge,
clock trees of SLVT buffers at both levels, spare cells and decaps in both
layouts, flat timing that times every register in both modes, and on the
routed top a clock power ECO that turns the clock buffers with time to
spare from SLVT to LVT. How the layout was reached is in
``runs/layout-1.2.rst``.

A first candidate, commit 8967979, went through the same release run on a
clean checkout (25 December 2026, 16:31 to 21:37 UTC) and passed every
step, but its design clock power rose by 0.8% against release 1.1, where
it must not rise. Commit 0cdc7ac added the ECO stage, and 3aa5088 runs the
project's own checks beside the sign-off runs. The first candidate's
figures stand beside this release's in the tables below.

Flow inputs
-----------

The RTL, the testbench and its cases, the constraints and the sign-off
configuration are those of release 1.1. The command below printed
nothing::

   git diff --stat ceae7e9 3aa5088 -- rtl tb tests constraints signoff design.json designs models

The layout changed in commits ff24f67 (the tree builder's buffer lists),
5feee1b (pin, spares, decaps, flat timing, spare report) and 0cdc7ac (the
top's clock power ECO). Between 5feee1b and 8967979 only the documents,
the pictures, ``runs/spares.csv`` and the rule of ``make picture`` changed;
3aa5088 changed only the order of ``make signoff``.

Run
---

A clean clone of 3aa5088, with ``build/`` a new link to an empty folder
under ``/var/cache``, ran ``make signoff THREADS=8``, which now runs the
project's own checks beside the two sign-off runs. ``make
netlist-figures`` ran beside the sign-off of the slice, once both final
netlists existed. When ``make signoff`` had ended, ``make handoff`` ran,
and then ``make handoff-check``, ``make handoff-sdc-check`` and ``make
handoff-crossings`` together in one ``make -j3 -Otarget`` call, all with
``THREADS=8``.

.. list-table:: Run times (UTC, 25 and 26 December 2026)
   :header-rows: 1

   * - command
     - start
     - end
     - exit status
   * - ``make signoff``
     - 23:11:48
     - 02:24:56
     - 0
   * - ``make netlist-figures``
     - 23:22:48
     - 23:49:20
     - 0
   * - ``make handoff``
     - 02:24:56
     - 02:53:26
     - 0
   * - ``make -j3 -Otarget handoff-check handoff-sdc-check handoff-crossings``
     - 02:53:26
     - 03:36:15
     - 0

Inside ``make signoff`` the layout of both levels took 11 minutes (to
23:22), the slice's sign-off 31 minutes (23:22 to 23:53), the top's
2 hours 31 minutes (23:53 to 02:24) and the own checks, beside them,
1 hour 22 minutes (23:22 to 00:44). The netlists, DEF, ODB and SPEF files of both levels, the
slice's views and the ECO's list equal those of the working build of
0cdc7ac from which ``runs/layout-1.2.rst`` (Clock power ECO) was written,
by checksum, and the slice's equal the first candidate's. The command of ``make picture``, run on this build with another output
file, drew ``doc/layout.png`` with 4 pixels changed against the first
candidate's, and the picture was committed again from this build; that of
``make slice-picture`` drew the slice's picture byte for byte.

Sign-off
--------

::

   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kokako_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     PASS  levels       1 of 1 items passed
     N/A   record       17 figures were written to runs/signoff.csv, not compared
     hold/func/SS 0.008058 ns (at least 0), u_estimator.u_average.waiting[13]$_DFF_P_/QN to u_estimator.u_dft.pair[11]$_DFF_P_/SI
     drop/VDD 1.2277 % (at most 2.1), 8.59 mV at u_slice_e1 (263.358, 243.792)
     total 261.5 mW on the run test=workload, mode func, corner TT

.. list-table:: Sign-off figures (ps unless noted)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - first candidate
     - release 1.2
   * - slice setup, SS
     - +34.9
     - +27.5
     - +27.5
   * - slice hold, worst corner (FF)
     - +2.9
     - +12.6
     - +12.6
   * - top setup, SS
     - +56.3
     - +39.3
     - +36.2
   * - top hold, worst corner
     - +11.1 (FF)
     - +10.5 (FF)
     - +8.1 (SS); +9.6 at FF
   * - slice ``clk`` arrival, SS, TT, FF
     - 185.7, 139.5, 113.2
     - 137.0, 103.2, 85.1
     - 137.0, 103.2, 85.1
   * - top ``clk`` arrival, SS, TT, FF
     - 430.4, 325.2, 265.2
     - 348.9, 273.9, 233.1
     - 360.2, 280.6, 237.0
   * - top ``hclk`` arrival, SS, TT, FF
     - 79.9, 59.1, 47.0
     - 62.3, 46.8, 38.1
     - 62.3, 46.8, 38.1
   * - top port skew, SS
     - 12.8
     - 13.4
     - 12.7
   * - clock slew at the registers, TT, slice and top
     - 29.9 and 36.4
     - 37.6 and 37.1
     - 37.6 and 41.2
   * - static drop, slice, VDD and VSS
     - 0.37% and 0.32%
     - 0.45% and 0.41%
     - 0.45% and 0.41%
   * - static drop, top, VDD and VSS
     - 1.24% and 1.03%
     - 1.23% and 1.03%
     - 1.23% and 1.03%
   * - power on the workload, slice and whole block (est.)
     - 26.35 and 261.7 mW
     - 26.17 and 261.8 mW
     - 26.17 and 261.5 mW
   * - clock power, slice, top and design (eight slices and the top)
     - 1.582, 6.641, 19.297 mW
     - 1.511, 7.358, 19.446 mW
     - 1.511, 7.092, 19.180 mW
   * - cells placed, slice and top
     - 21,989 and 110,052
     - 21,900 and 109,151
     - 21,900 and 109,151
   * - wire length, slice and top
     - 169,170 and 1,360,728 um
     - 159,416 and 1,379,721 um
     - 159,416 and 1,379,721 um

``runs/signoff.csv`` was recorded again by this run (``--record``).

The top's setup at SS lies on the first candidate's path, inside the
estimator's MMSE (``u_estimator.u_mmse.g_numerator[0].product_high[4]`` to
``u_estimator.u_mmse.numerator[31]``), and fell by a further 3.1 ps, 20.1 ps
below release 1.1 in all (``runs/layout-1.2.rst``, Sign-off). The top's
hold is now worst at SS, +8.1 ps against release 1.1's +26.1 ps there: the
path is the estimator's scan hop of the flat SS hold, whose capture clock
the clock power ECO delays more than its launch clock
(``runs/layout-1.2.rst``, Clock power ECO). At FF the top's hold is
+9.6 ps, 1.5 ps below release 1.1. The clock slew at the top's registers
rose from 37.1 to 41.2 ps at TT (limit 60 ps), since the LVT leaves drive
slower edges.

Own checks
----------

``make own-checks`` ran inside ``make signoff``, beside both sign-off
runs. Every one of its checks passed::

   scan_shift_sim: PASS, 4 chains
   scan_shift_sim: PASS, 56 chains
   reset_xcheck: rtl PASS
   reset_xcheck: netlist PASS
   layout_figures: slice PASS
   layout_figures: top PASS
   flat_timing: slow func registers 43736, clock pins without a clock 0, data pins without a check 0
   flat_timing: slow func setup WNS 19.7 ps TNS 0.0 ps
   flat_timing: slow func hold WNS 6.3 ps TNS 0.0 ps
   flat_timing: slow shift setup WNS 6875.0 ps TNS 0.0 ps
   flat_timing: slow shift hold WNS 6.3 ps TNS 0.0 ps
   flat_timing: fast func setup WNS 195.5 ps TNS 0.0 ps
   flat_timing: fast func hold WNS 8.4 ps TNS 0.0 ps
   flat_timing: fast shift setup WNS 7139.2 ps TNS 0.0 ps
   flat_timing: fast shift hold WNS 8.4 ps TNS 0.0 ps
   bump_sources: PASS
   spare_report: eq_slice 228 spare cells in 12 sets, 3040 registers, farthest 18.3 um from a set (u_gradient.gradient\[240\]$_DFF_P_)
   spare_report: kokako_eq 1083 spare cells in 57 sets, 19093 registers, farthest 27.0 um from a set (u_station_1.win_data_west\[7\]$_DFF_P_)

All four flat-timing sessions (SS and FF, func and shift) passed with every
register clocked and checked. The layout figures' lines equal those of the
working build of 0cdc7ac, line for line, and ``make spare-report`` rewrote
``runs/spares.csv`` unchanged. The scan chains hold 43,397 scan
flip-flops, as many as the netlists, and the spare flip-flops are on none
of them.

.. list-table:: Layout figures and flat timing (ps unless noted)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (aim)
     - release 1.1
     - first candidate
     - release 1.2
   * - slice ``clk`` mean insertion, SS (145 ps)
     - 186.3
     - 136.2
     - 136.2
   * - slice ``clk`` skew, SS (22 ps)
     - 21.7
     - 17.5
     - 17.5
   * - ``clk`` mean insertion over every register, SS (380 ps)
     - 423.2
     - 336.0
     - 340.9
   * - ``clk`` skew over every register, SS (31 ps)
     - 30.6
     - 44.6, missed
     - 44.6, missed
   * - ``clk`` skew over every register, FF (27 ps)
     - 26.9
     - 27.2, missed
     - 22.4
   * - levels of the top's ``clk`` tree
     - 13
     - 11
     - 11
   * - flat setup and hold, SS, func
     - +27.6 and +26.8
     - +19.7 and +11.8
     - +19.7 and +6.3
   * - flat setup and hold, SS, shift
     - +6,739.3 and +26.8
     - +6,875.0 and +11.8
     - +6,875.0 and +6.3
   * - flat setup and hold, FF, func
     - +188.9 and +11.5
     - +191.2 and +10.0
     - +195.5 and +8.4
   * - flat setup and hold, FF, shift
     - +7,065.5 and +11.5
     - +7,141.0 and +10.0
     - +7,139.2 and +8.4
   * - SLVT share, slice, top, design (32%)
     - 7.2, 20.2, 12.2%
     - 7.6, 27.3, 15.2%
     - 7.6, 26.6, 14.9%
   * - spare cells, slice and top
     -
     - 228 and 1,083 (12 and 57 sets)
     - the same
   * - decaps, slice and top
     -
     - 23.7 pF (9,324 cells) and 162.4 pF (63,693 cells)
     - the same

The release 1.1 flat figures are those of ``make flat-timing`` as it now
stands, with every register timed, on the release 1.1 databases. The decap
figures come from the route logs (``flow/common/decaps.tcl``). No check of
this project or of the sign-off command measures dynamic drop, so the
decaps are given no figure of their effect.

Netlist figures
---------------

``make netlist-figures`` ran the testbench's workload on the release
run's final netlists of both levels (23:22:48 to 23:49:20 UTC, exit status
0), with the same figures as the RTL::

   netlist FIGURE sample_latency_cycles 266   (RTL 266)
   netlist FIGURE seed_latency_cycles 232   (RTL 232)
   netlist FIGURE update_latency_cycles 8   (RTL 8)
   netlist FIGURE symbols_per_cycle 16   (RTL 16)
   netlist NOTE 12600 cycles compared, 0 mismatches, 9162 valid

Hand-off
--------

``make handoff`` wrote 35 files, and the manifest names commit 3aa5088
with no ``-dirty`` mark. The sign-off's ``--record`` had rewritten
``runs/signoff.csv`` in the clone, so that file was copied aside and
restored before ``make handoff`` started (``git status`` then printed
nothing). The copy is the ``runs/signoff.csv`` of the release.

``make handoff-check`` passed all 55 items. Each view against flat timing
of its level's delivered netlists, largest difference at a port, view less
netlist (ps, tolerance 5 ps), the same as in the first candidate:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - ports
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``eq_slice``
     - func and shift
     - 891
     - -0.9 / -0.7 / -0.8
     - -0.5 / +0.5 / -0.6
   * - ``kokako_eq``
     - func and shift
     - 690
     - -3.3 / -1.7 / -1.7
     - +1.6 / +1.6 / +1.4

::

   handoff_check: timing: kokako_eq func ss bounded input rst_n: netlist setup 675.4 ps, no arc in the view
   handoff_check: PASS timing: kokako_eq func ss setup at 690 ports, largest difference -3.3 ps at scan_out[8], tolerance 5 ps
   handoff_check: PASS gds: build/handoff/kokako_eq/kokako_eq.gds: 8 placements of eq_slice
   handoff_check: PASS manifest: 35 files listed with target, commit 3aa508873c6d95163987b6fa99e520d7a326313a and sha256, none unlisted

``make handoff-sdc-check`` passed all 24 comparisons (two levels, two
modes, SS, TT and FF, setup and hold): the plain constraints and the
project's give the same worst slack at every port within 0.05 ps (printed
as +0.0), at 891 ports of the slice and at 692 ports with a setup check and
690 with a hold check on the top.

``make handoff-crossings`` found no top port whose paths reach registers of
a clock other than its budget's, in either mode::

   handoff_check: crossings kokako_eq func ss: 718 ports written to build/handoff_run/crossings/kokako_eq_func_ss, 2 with registers of another clock
   handoff_check: crossings kokako_eq shift ss: 718 ports written to build/handoff_run/crossings/kokako_eq_shift_ss, 0 with registers of another clock

The two ports of the functional mode are ``rst_n`` and ``hresetn``, which
have no input delay there and so no budget clock, as in release 1.1.

Crossings between spine and slices
----------------------------------

The paths through the slices' pins, read flat at SS and FF in
``runs/layout-1.2.rst`` (Clock power ECO) on the same databases, moved by
at most 5 ps against the first candidate and keep positive setup and hold:
into the slices +108.0 and +90.0 ps at SS and +339.6 and +27.6 ps at FF,
out of the slices +112.4 and +67.3 ps at SS and +350.5 and +28.4 ps at FF
(setup and hold).

Clock power
-----------

The design's clock power is 19.180 mW, against 19.297 mW in release
1.1 (-0.117 mW, -0.6%), so it does not rise. The slices did not change
(1.511 mW each, 0.071 mW below release 1.1); the top's clock cells take
7.092 mW, against 6.641 mW in release 1.1 and 7.358 mW in the first
candidate. Three changes were tried against the first candidate's rise of
0.8%; the third is in this release.

.. list-table:: Top clock cells on the workload at TT (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - release 1.1
     - first candidate
     - release 1.2
   * - buffers, the SRAM's clock buffer included
     - 821 LVT
     - 1,043 SLVT
     - 1,043: 742 LVT, 301 SLVT
   * - internal
     - 2.091
     - 2.539
     - 2.295
   * - switching
     - 4.547
     - 4.793
     - 4.787
   * - leakage
     - 0.003
     - 0.027
     - 0.009

The first candidate's record read its rise as the count of buffers and
the wire they drive, not their threshold voltage; the third change below
found that the threshold voltage counts too. The first two changes were
tried in scratch runs outside the release, with the clock power read by
the layout tool's power report at the slow corner (clock nets toggling
every cycle), which ranks trees but is not the sign-off figure.

First, the top's tree was built again on the placed top of the first
candidate with other settings. Only leaving the spare flip-flops' clock pins off the
tree lowered it.

.. list-table:: Top tree at the tree stage, on the placed top of the first candidate
   :header-rows: 1
   :widths: 46 18 18 18

   * - tree
     - clock buffers
     - clock power, SS (mW)
     - mean arrival, SS (ps)
   * - as built (BUFx4, x8 and x12f, SLVT)
     - 1,043
     - 9.89
     - 360.7
   * - spare flip-flops' clock pins off the tree
     - 961
     - 9.47
     - 379.5
   * - LVT buffers
     - 1,084
     - 10.40
     - 407.8
   * - BUFx8 and x12f only
     - 694
     - 10.20
     - 360.7
   * - clusters of 30 sinks within 60 um
     - 870
     - 10.70
     - 365.2

Second, both levels were laid out again from synthesis with the spare
flip-flops' clock and data pins tied low (and the flow's check of
unclocked registers relaxed for them, which a real change would also need,
along with an answer for the sign-off command's clock checks). On the
routed layouts the gain nearly vanished.

.. list-table:: Routed layouts, clock power at SS from the same report (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - release 1.2
     - spare clocks tied low
     - change
   * - slice, one copy
     - 1.26
     - 1.27
     - +0.01
   * - top
     - 9.96
     - 9.87
     - -0.09
   * - design, eight slices and the top
     - 20.04
     - 20.03
     - -0.01

A new placement moves the tree builder's buffer count by several percent
either way (the top's clock-net buffers went from 1,042 to 1,129 in the
second run, the slice's from 64 to 119), which is as large as the 0.8% to
be recovered. The spare flip-flops are therefore not the cause, and no
setting of the tree builder was found that lowers the clock power
dependably.

The third change is the clock power ECO on the routed top
(``runs/layout-1.2.rst``, Clock power ECO). An SLVT buffer of the kit takes
20 to 26% more internal energy per transition at TT than its LVT twin,
which has the same footprint and pins, so the ECO turns LVT every clock
buffer of ``clk`` whose clock pins, 14 ps later, still arrive at SS no
later than the top's latest register: 742 of 1,043, none above a slice.
Nothing moves, and the top's latest register arrival stays at 365.0 ps.
The tree that the first change built from LVT buffers was another tree,
with 41 more buffers and 47 ps deeper, and it read higher at the tree
stage; why it did, with cheaper buffers, was not traced. The ECO keeps the
tree and changes only the threshold of the buffers with time to spare. The
internal power of the top's clock cells fell by 0.244 mW, which is
nearly the whole of the gain. The tree keeps the first candidate's 1,043
buffers, so the top's clock cells still take 0.451 mW more than in
release 1.1; the eight slices' 0.568 mW more than offsets that.

Misses
------

* ``clk`` skew over every register is 44.6 ps at SS, against 31 ps, after
  three trees (``runs/layout-1.2.rst``, Top clock tree). It runs from the
  earliest slice register to the latest top register, which the clock
  power ECO leaves where they are. At FF it is now 22.4 ps, within 27 ps.
* Against release 1.1 the top's sign-off setup fell by 20.1 ps, its SS
  hold by 18.0 ps and the flat SS hold by 20.5 ps; the paths and their
  causes are above and in ``runs/layout-1.2.rst`` (Sign-off, Margins,
  Clock power ECO). Every timing figure stays positive.
* The slice's SRAMs take their clock 32 ps before its registers at SS,
  which moves setup margin from the SRAM writes to the reads.
* The top's views hold no arc at ``rst_n`` and ``hresetn``; the chip
  constrains them itself (``doc/integration.rst``, Clock crossings).
* The sign-off command's checks frozen, antenna, rebuilt and faults are not
  applicable, as in release 1.0.
* No figure of dynamic drop is claimed for the decaps.
* The clock power figures rest on the sign-off command's workload at TT;
  the gain of the ECO at SS, read by the layout tool, is larger (9.96 to
  9.17 mW at the top), and no other workload was run.
