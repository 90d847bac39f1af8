Release 1.2
===========

Release 1.2 is commit 8967979
(``89679794975bc0b95aee9cadb9595ef61bc7644b``). It lays out both levels
again with the RTL, the testbench and the function of release 1.1 (commit
ceae7e9): the slice's clock pin at the middle of its spine-facing edge,
clock trees of SLVT buffers at both levels, spare cells and decaps in both
layouts, and flat timing that times every register in both modes. How the
layout was reached is in ``runs/layout-1.2.rst``.

Flow inputs
-----------

The RTL, the testbench and its cases, the constraints and the sign-off
configuration are those of release 1.1. The command below printed
nothing::

   git diff --stat ceae7e9 8967979 -- rtl tb tests constraints signoff design.json designs models

The layout changed in commits ff24f67 (the tree builder's buffer lists) and
5feee1b (pin, spares, decaps, flat timing, spare report). Between 5feee1b
and 8967979 only the documents, the pictures, ``runs/spares.csv`` and the rule
of ``make picture`` changed.

Run
---

A clean clone of 8967979, with ``build/`` a new link to an empty folder under
``/var/cache``, ran ``make signoff THREADS=8``. Once both levels' sign-off
verdicts were in, the hand-off commands ran one after the other beside the
project's own checks, on cores of their own (``taskset``), all with
``THREADS=8``. ``make netlist-figures`` ran beside the sign-off of the
slice, once both final netlists existed.

.. list-table:: Run times (UTC, 25 December 2026)
   :header-rows: 1

   * - command
     - start
     - end
     - exit status
   * - ``make signoff``
     - 16:31:18
     - 21:37:03
     - 0
   * - ``make netlist-figures``
     - 16:44:55
     - 17:10:43
     - 0
   * - ``make -j2 handoff``
     - 20:12:10
     - 20:29:33
     - 0
   * - ``make -j2 handoff-check``
     - 20:29:33
     - 20:45:54
     - 0
   * - ``make -j2 handoff-sdc-check``
     - 20:45:54
     - 21:13:38
     - 0
   * - ``make -j2 handoff-crossings``
     - 21:13:38
     - 21:30:54
     - 0

Inside ``make signoff`` the layout of both levels took 12 minutes (to
16:43), the slice's sign-off 31 minutes (16:43 to 17:14), the top's 2 hours
57 minutes (17:14 to 20:11) and the own checks 1 hour 26 minutes (20:11 to
21:37). The netlists, DEF, ODB and SPEF files of both levels and the
slice's views equal those of the working build from which
``runs/layout-1.2.rst`` was written, by checksum, so the figures of that
record hold for this release. The GDS files differ in scattered bytes, as
in earlier releases; they were not compared shape by shape this time, and
the sign-off's DRC and LVS passed on the release run's own. The commands of ``make picture`` and ``make
slice-picture``, run on this build with other output files, drew both
committed pictures again byte for byte.

Sign-off
--------

::

   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kokako_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     PASS  levels       1 of 1 items passed
     N/A   record       17 figures were written to runs/signoff.csv, not compared
     drop/VDD 1.2277 % (at most 2.1), 8.59 mV at u_slice_e1 (263.358, 243.792)
     total 261.8 mW on the run test=workload, mode func, corner TT

.. list-table:: Sign-off figures against release 1.1 (ps unless noted)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - release 1.2
   * - slice setup, SS
     - +34.9
     - +27.5
   * - slice hold, worst corner (FF)
     - +2.9
     - +12.6
   * - top setup, SS
     - +56.3
     - +39.3
   * - top hold, worst corner (FF)
     - +11.1
     - +10.5
   * - slice ``clk`` arrival, SS, TT, FF
     - 185.7, 139.5, 113.2
     - 137.0, 103.2, 85.1
   * - top ``clk`` arrival, SS, TT, FF
     - 430.4, 325.2, 265.2
     - 348.9, 273.9, 233.1
   * - top ``hclk`` arrival, SS, TT, FF
     - 79.9, 59.1, 47.0
     - 62.3, 46.8, 38.1
   * - top port skew, SS
     - 12.8
     - 13.4
   * - clock slew at the registers, TT, slice and top
     - 29.9 and 36.4
     - 37.6 and 37.1
   * - static drop, slice, VDD and VSS
     - 0.37% and 0.32%
     - 0.45% and 0.41%
   * - static drop, top, VDD and VSS
     - 1.24% and 1.03%
     - 1.23% and 1.03%
   * - power on the workload, slice and whole block (est.)
     - 26.35 and 261.7 mW
     - 26.17 and 261.8 mW
   * - clock power, slice, top and design (eight slices and the top)
     - 1.582, 6.641, 19.297 mW
     - 1.511, 7.358, 19.446 mW
   * - cells placed, slice and top
     - 21,989 and 110,052
     - 21,900 and 109,151
   * - wire length, slice and top
     - 169,170 and 1,360,728 um
     - 159,416 and 1,379,721 um

``runs/signoff.csv`` was recorded again by this run (``--record``).

Own checks
----------

``make own-checks`` ran inside ``make signoff`` after both sign-off runs.
Every one of its checks passed::

   scan_shift_sim: PASS, 4 chains
   scan_shift_sim: PASS, 56 chains
   reset_xcheck: rtl PASS
   reset_xcheck: netlist PASS
   layout_figures: slice PASS
   layout_figures: top PASS
   flat_timing: slow func registers 43736, clock pins without a clock 0, data pins without a check 0
   flat_timing: slow shift setup WNS 6875.0 ps TNS 0.0 ps
   flat_timing: slow shift hold WNS 11.8 ps TNS 0.0 ps
   flat_timing: fast shift hold WNS 10.0 ps TNS 0.0 ps
   bump_sources: PASS
   spare_report: eq_slice 228 spare cells in 12 sets, 3040 registers, farthest 18.3 um from a set (u_gradient.gradient\[240\]$_DFF_P_)
   spare_report: kokako_eq 1083 spare cells in 57 sets, 19093 registers, farthest 27.0 um from a set (u_station_1.win_data_west\[7\]$_DFF_P_)

All four flat-timing sessions (SS and FF, func and shift) passed with every
register clocked and checked. The layout figures' lines equal those of the
working build, line for line, and ``make spare-report`` rewrote
``runs/spares.csv`` unchanged.
The scan chains hold 43,397 scan flip-flops, as many as the netlists, and
the spare flip-flops are on none of them.

.. list-table:: Layout figures and flat timing against release 1.1
   :header-rows: 1
   :widths: 46 27 27

   * - figure (aim)
     - release 1.1
     - release 1.2
   * - slice ``clk`` mean insertion, SS (145 ps)
     - 186.3
     - 136.2
   * - slice ``clk`` skew, SS (22 ps)
     - 21.7
     - 17.5
   * - ``clk`` mean insertion over every register, SS (380 ps)
     - 423.2
     - 336.0
   * - ``clk`` skew over every register, SS (31 ps)
     - 30.6
     - 44.6, missed
   * - ``clk`` skew over every register, FF (27 ps)
     - 26.9
     - 27.2, missed
   * - levels of the top's ``clk`` tree
     - 13
     - 11
   * - flat setup and hold, SS, func
     - +27.6 and +26.8
     - +19.7 and +11.8
   * - flat setup and hold, SS, shift
     - +6,739.3 and +26.8
     - +6,875.0 and +11.8
   * - flat setup and hold, FF, func
     - +188.9 and +11.5
     - +191.2 and +10.0
   * - flat setup and hold, FF, shift
     - +7,065.5 and +11.5
     - +7,141.0 and +10.0
   * - SLVT share, slice, top, design (32%)
     - 7.2, 20.2, 12.2%
     - 7.6, 27.3, 15.2%
   * - spare cells, slice and top
     -
     - 228 and 1,083 (12 and 57 sets)
   * - decaps, slice and top
     -
     - 23.7 pF (9,324 cells) and 162.4 pF (63,693 cells)

The release 1.1 flat figures are those of ``make flat-timing`` as it now
stands, with every register timed, on the release 1.1 databases. The decap
figures come from the route logs (``flow/common/decaps.tcl``). No check of
this project or of the sign-off command measures dynamic drop, so the
decaps are given no figure of their effect.

Netlist figures
---------------

``make netlist-figures`` ran the testbench's workload on the release
run's final netlists of both levels (16:44:55 to 17:10:43 UTC, exit status
0), with the same figures as the RTL::

   netlist FIGURE sample_latency_cycles 266   (RTL 266)
   netlist FIGURE seed_latency_cycles 232   (RTL 232)
   netlist FIGURE update_latency_cycles 8   (RTL 8)
   netlist FIGURE symbols_per_cycle 16   (RTL 16)
   netlist NOTE 12600 cycles compared, 0 mismatches, 9162 valid

Hand-off
--------

``make handoff`` wrote 35 files, and the manifest names commit 8967979
with no ``-dirty`` mark. The sign-off's ``--record`` had rewritten
``runs/signoff.csv`` in the clone, so that file was copied aside and
restored before ``make handoff`` started (``git status`` then printed
nothing). The copy is the ``runs/signoff.csv`` of the release.

``make handoff-check`` passed all 55 items. Each view against flat timing
of its level's delivered netlists, largest difference at a port, view less
netlist (ps, tolerance 5 ps):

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

   handoff_check: PASS timing: kokako_eq func ss setup at 690 ports, largest difference -3.3 ps at scan_out[8], tolerance 5 ps
   handoff_check: timing: kokako_eq func ss bounded input rst_n: netlist setup 675.4 ps, no arc in the view
   handoff_check: PASS gds: build/handoff/kokako_eq/kokako_eq.gds: 8 placements of eq_slice
   handoff_check: PASS manifest: 35 files listed with target, commit 89679794975bc0b95aee9cadb9595ef61bc7644b and sha256, none unlisted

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

The paths between the row stations and the slices, read flat at SS and FF
in ``runs/layout-1.2.rst`` (Margins) on the same databases, moved by less
than 12 ps against release 1.1 and keep positive setup and hold.

Clock power
-----------

The design's clock power rose from 19.297 to 19.446 mW (+0.149 mW, +0.8%),
which misses the aim that it must not rise. Each slice lost 0.071 mW and
the top gained 0.717 mW. The sign-off command's per-instance power report
splits the top's clock cells as below.

.. list-table:: Top clock cells on the workload at TT (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - release 1.1
     - release 1.2
     - change
   * - buffers, the SRAM's clock buffer included
     - 821 LVT
     - 1,043 SLVT
     - +222
   * - internal
     - 2.091
     - 2.539
     - +0.448
   * - switching
     - 4.547
     - 4.793
     - +0.246
   * - leakage
     - 0.003
     - 0.027
     - +0.024

The rise is the count of buffers and the wire they drive, not their
threshold voltage. Two changes were tried in scratch runs outside the
release, with the clock power read by the layout tool's power report at
the slow corner (clock nets toggling every cycle), which ranks trees but is
not the sign-off figure.

First, the top's tree was built again on the placed top of this layout
with other settings. Only leaving the spare flip-flops' clock pins off the
tree lowered it.

.. list-table:: Top tree at the tree stage, on the placed top of release 1.2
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
setting was found that lowers the clock power dependably. The miss stands
with its figure.

Misses
------

* The design's clock power rose by 0.8% (above), after two changes that
  did not lower it dependably.
* ``clk`` skew over every register is 44.6 ps at SS and 27.2 ps at FF,
  against 31 and 27 ps, after three trees (``runs/layout-1.2.rst``, Top
  clock tree). The middle of the spine arrives about 20 ps after the south
  band on the routed tree, which the tree stage does not see.
* The top's sign-off setup fell by 17 ps and the flat SS hold by 15 ps
  against release 1.1; both paths and their causes are in
  ``runs/layout-1.2.rst`` (Sign-off, Margins). Every timing figure stays
  positive.
* The slice's SRAMs take their clock 32 ps before its registers at SS,
  which moves setup margin from the SRAM writes to the reads.
* The top's views hold no arc at ``rst_n`` and ``hresetn``; the chip
  constrains them itself (``doc/integration.rst``, Clock crossings).
* The sign-off command's checks frozen, antenna, rebuilt and faults are not
  applicable, as in release 1.0.
* No figure of dynamic drop is claimed for the decaps.
