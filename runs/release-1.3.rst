Release 1.3
===========

Release 1.3 is commit 2c1eb22
(``2c1eb223a283539606fa747f530603af82e34eac``). It mends three faults of
the register file, each found at the top-level ports with the clocks at
their rated periods and every input legal, and lays out both levels again
with the flow of release 1.2 unchanged. Its testbench measures the
throughput as delivered over owed output cycles.

Register file
-------------

A bench of the register file's two halves (``tests/regfile/regfile_tb.sv``,
``make regfile-bench``, part of ``make ci``) joins them as the design does,
except that either synchronizer toward ``hclk`` can resolve one ``hclk``
cycle after the other, which the top level cannot show. Every ``hclk`` edge
is checked against the AHB-Lite ERROR rule. Both resets pass through their
reset synchronizers.

.. list-table:: Cases
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - input
     - rule
   * - 1
     - a write of ``LMS`` that starts a transfer; ``rst_n`` falls 0 to 1
       ``hclk`` cycle after its data phase and stays low for its minimum
       length plus 200 ps; ``STATE`` read in every cycle
     - ``STATE`` bit 1 is set in every read that has bit 0 set, and no read
       is 0 before the setting has reached the ``clk`` logic
   * - 2
     - counters at 1, 2 and 1; ``LMS``, then 1, 2 or 3 writes of 1 to
       ``CLEAR``, back to back; and ``CLEAR`` alone
     - every write of 1 clears the three counters
   * - 3
     - ``hresetn`` falls 0.2 to 0.8 of a period before edge ``f``; a byte
       read of ``ID`` or a word read of offset 0x100 sampled at ``f`` or
       ``f - 1``
     - an ERROR response keeps both its cycles
   * - 4
     - as case 1, with ``rst_n`` falling 3.0 to 5.9 ns after the write, so
       that it lands on or after the acknowledge
     - as case 1

Each case runs with the two halves joined directly, with the ``clk``
reset state one ``hclk`` cycle late, and with the acknowledge one cycle
late. On the frozen RTL every case failed::

   case 1, direct join, 1 write, rst_n 100 ps after the write: STATE reads 2 2 1 3 3 3 3 3 3 2 2 2 0 ...
   case 1, reset state late, 1 write, rst_n 100 ps after the write: STATE reads 2 2 0 1 3 3 3 3 3 2 2 2 0 ...
   case 2, direct join, LMS then 2 CLEAR writes, 0 idle cycles first: counters read 1 2 1 after the burst, not 0 0 0
   case 3, direct join, byte read of 0x000, address phase at f, hresetn 500 ps before f: HREADYOUT HRESP after the address edge 0 1, after the next 1 0
   case 4, direct join, 1 write, rst_n 3044 ps after the write: STATE reads 2 2 2 1 3 3 3 3 3 3 2 2 2 0 ...

The causes and mends, all in ``eq_regfile_hclk`` and ``eq_regfile_clk``:

* The ``clk`` side cleared ``settings_ack`` in its reset, on the edge at
  which ``clk_in_reset`` rose. The two cross through separate
  synchronizers, so the ``hclk`` side took the cleared acknowledge for a
  real one and ended a transfer that the reset had abandoned. With the
  reset state late, ``STATE`` read 0 while the write was still in flight.
  ``settings_ack`` now holds through the reset and is cleared as the
  ``clk`` logic leaves it, while the ``hclk`` side already sees the reset
  (``rst_n`` lasts at least 4 ``hclk`` cycles).
* ``STATE`` bit 1 was ``settings_pending || settings_busy``, and
  ``settings_pending`` is set one cycle after the synchronized reset state
  rises, so the first read that saw the reset read 1 (cases 1 and 4). Bit
  1 now includes the synchronized ``clk`` reset state.
* Each write of 1 to ``CLEAR`` toggled the clear bit at once, and a
  transfer carries the bit's value, so two writes during one transfer
  restored the value that the ``clk`` side held. A write of 1 is now held
  until the next transfer starts, which toggles the bit.
* The reset of the ``hclk`` logic cleared ``error_second``. The access term
  uses the distribution register, which takes the reset one edge late, so
  an access sampled at the first edge with ``hresetn`` low was refused and
  its second ERROR cycle then cut. ``error_second`` now takes
  ``error_first`` in the reset as well.

Each mend was then taken out alone, on the mended RTL, and the bench failed
in the case that it serves (runs failed of each case; 258 runs in all,
32.4 us simulated, about 80 s of wall time):

.. list-table:: Register file bench
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - RTL
     - case 1 (78)
     - case 2 (54)
     - case 3 (48)
     - case 4 (78)
   * - frozen (commit b07989e)
     - 26
     - 9
     - 24
     - 36
   * - mended (commit 2c1eb22)
     - 0
     - 0
     - 0
     - 0
   * - mended, ``settings_ack`` cleared in the reset
     - 13
     - 0
     - 0
     - 5
   * - mended, ``STATE`` bit 1 without the reset state
     - 0
     - 0
     - 0
     - 42
   * - mended, clear bit toggled at each write
     - 0
     - 9
     - 0
     - 0
   * - mended, ``error_second`` cleared in the reset
     - 0
     - 0
     - 24
     - 0

Without the acknowledge mend but with the ``STATE`` one, case 1 still
reads ``2 2 0 3 3 ...`` with the reset state late, so the wider ``STATE``
bit alone does not mend the read of 0.

``settings_ack`` now has no reset value. After power-up it is unknown until
the ``clk`` logic first leaves reset, and the ``hclk`` side reads it only
through ``settings_busy``, whose effect the synchronized reset state masks
in that time: ``STATE`` bit 1 is set and no transfer starts. The four-state
reset check (``make reset-xcheck``) passed at both levels on this RTL, but
it watches only ``fec_valid``, ``ahb_hreadyout`` and ``ahb_hresp``.

The bench leaves out the 6 ``hclk`` plus 8 ``clk`` bound on a setting's
arrival, the rule that ``STATE`` bit 1 stays 0 until the next write, the
ERROR of crossing registers at ``e + 3`` and ``e + 4``, and a clear that
meets an increment. The top-level bench checks the second and the third;
the first and the last are checked by neither. Its phases are swept in
fixed steps, and only the two synchronizers toward ``hclk`` are made
late.

The top-level bench, coverage and mutants passed on the mended RTL before
the layout (``signoff run signoff/kokako_eq.toml --only
lock,design,bench,coverage,mutants`` with an output folder of its own).

Throughput
----------

The locked testbench now counts, for each burst window whose output lies in
the run, the output cycles owed, from the window's first valid output cycle
to the one that carries its last input cycle (found with the measured
sample latency), and the valid cycles among them. The figure is 16 symbols
times delivered over owed. On the frozen RTL (commit 7f71849, ``signoff run
--only lock,bench``) the workload gave::

   NOTE throughput over 9162 owed output cycles, 9162 delivered
   figures: bench_symbols_per_cycle=16 bench_sample_latency_cycles=266 bench_seed_latency_cycles=232 bench_update_latency_cycles=8

``make netlist-figures`` now reads that line on the RTL and the netlists,
prints both counts and fails when the line is missing, repeated or
different.

Flow inputs
-----------

Against release 1.2 only the register file's RTL, the testbench (the
locked copy above), the register file bench and the documents changed. The
layout scripts, the constraints and the sign-off configuration are those of
release 1.2; the command below printed the two register file sources, the
testbench, the register file bench and ``tools/README.rst``::

   git diff --stat 3aa5088 2c1eb22 -- rtl tb tests constraints signoff design.json designs models flow tools

The slice's RTL did not change, and its layout came out the same: the
slice's sign-off figures equal release 1.2's. The top's netlist did change,
and the top was placed, clocked and routed again from it.

Run
---

A clean clone of 2c1eb22, with ``build/`` a new link to an empty folder
under ``/var/cache``, ran ``make signoff THREADS=8``, which runs the
project's own checks beside the two sign-off runs. ``make netlist-figures``
ran beside the sign-off of the slice, once both levels were built. When
``make signoff`` had ended, ``make handoff`` ran, and then ``make
handoff-check``, ``make handoff-sdc-check`` and ``make handoff-crossings``
together in one ``make -j3 -Otarget`` call, all with ``THREADS=8``.

A working build of the same commit, made beside it in the main checkout,
gave netlists, DEF, SPEF and the ECO's list equal to the release run's by
checksum. ``doc/layout.png`` (also drawn from the release run's GDS and DEF,
byte for byte the same), the layout figures' tree report, the crossings
below and the final ``make netlist-figures`` (after commit e12fdd2 taught
it the throughput counts) come from that build. ``runs/signoff.csv`` and
``runs/spares.csv`` are the release run's, and the latter equals the
working build's.

.. list-table:: Run times (UTC, 26 December 2026)
   :header-rows: 1

   * - command
     - start
     - end
     - exit status
   * - ``make signoff``
     - 12:50:05
     - 15:07:41
     - 0
   * - ``make netlist-figures``
     - 12:56:05
     - 13:14:45 (log)
     - PASS (log)
   * - ``make handoff``
     - 15:07:41
     - 15:26:38
     - 0
   * - ``make -j3 -Otarget handoff-check handoff-sdc-check handoff-crossings``
     - 15:26:38
     - 15:51:17
     - 0

Inside ``make signoff`` the layout of both levels took 6 minutes (to
12:56), the slice's sign-off about 30 minutes (12:56 to about 13:25), the
top's about 1 hour 42 minutes (to 15:07) and the own checks, beside them,
about an hour (from 12:56, all done by 14:02). The script that drove the run stopped waiting on
``make netlist-figures`` when it was changed to restore two files before
the hand-off (below), so that step's end and status come from its log,
which ends in ``netlist_figures: PASS``.

Sign-off
--------

::

   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kokako_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup/func/SS 0.05798 ns (at least 0), mac_burst_window to u_input.flag$_SDFF_PP0_/D
     hold/func/SS 0.026904 ns (at least 0), u_station_1.pair_data[171]$_DFF_P_/QN to u_station_1.pair_data[309]$_DFF_P_/SI
     hold/func/FF 0.006694 ns (at least 0), u_lms.half_low[3]$_DFF_P_/QN to u_lms.broadcast_taps[236]$_DFF_P_/SI
     drop/VDD 1.2277 % (at most 2.1), 8.59 mV at u_slice_e1 (263.358, 243.792)
     drop/VSS 1.0264 % (at most 2.1), 7.19 mV at u_slice_w3 (61.83, 455.58)
     total 260.3 mW on the run test=workload, mode func, corner TT

.. list-table:: Sign-off figures (ps unless noted)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2
     - release 1.3
   * - slice setup, SS, and hold, FF
     - +27.5 and +12.6
     - +27.5 and +12.6
   * - top setup, SS
     - +36.2
     - +58.0
   * - top hold at SS and FF
     - +8.1 and +9.6
     - +26.9 and +6.7
   * - top ``clk`` arrival, SS, TT, FF
     - 360.2, 280.6, 237.0
     - 351.6, 274.7, 233.2
   * - top ``hclk`` arrival, SS, TT, FF
     - 62.3, 46.8, 38.1
     - 62.2, 46.9, 38.3
   * - top port skew, SS
     - 12.7
     - 10.8
   * - clock slew at the top's registers, TT
     - 41.2
     - 44.6
   * - static drop, top, VDD and VSS
     - 1.23% and 1.03%
     - 1.23% and 1.03%
   * - power on the workload, whole block (est.)
     - 261.5 mW
     - 260.3 mW
   * - clock power, top and design (eight slices and the top)
     - 7.092 and 19.180 mW
     - 6.807 and 18.892 mW
   * - spine cells at synthesis, buffers and ties aside
     - 91,271
     - 91,699
   * - cells placed, top
     - 109,151
     - 109,261
   * - wire length, top
     - 1,379,721 um
     - 1,354,283 um

The slice's figures and its recorded rows of ``runs/signoff.csv`` equal
release 1.2's. The top's setup at SS now lies on the ``mac_burst_window``
port path, 21.8 ps above release 1.2's worst, which lay inside the
estimator's MMSE. The top's hold fell by 1.4 ps to +6.7 ps, now at FF on a
scan hop inside the LMS, and rose at SS by 18.8 ps. The design's clock
power fell by 0.288 mW (1.5%) to 18.892 mW, 2.1% below release 1.1's
19.297 mW: the top's tree has 879 cells against 1,040, and 686 of them are
LVT after the ECO.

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
   flat_timing: slow func registers 43737, clock pins without a clock 0, data pins without a check 0
   flat_timing: slow func setup WNS 19.7 ps TNS 0.0 ps
   flat_timing: slow func hold WNS 26.0 ps TNS 0.0 ps
   flat_timing: slow shift setup WNS 6838.1 ps TNS 0.0 ps
   flat_timing: slow shift hold WNS 26.0 ps TNS 0.0 ps
   flat_timing: fast func setup WNS 178.8 ps TNS 0.0 ps
   flat_timing: fast func hold WNS 10.6 ps TNS 0.0 ps
   flat_timing: fast shift setup WNS 7095.6 ps TNS 0.0 ps
   flat_timing: fast shift hold WNS 10.6 ps TNS 0.0 ps
   bump_sources: PASS
   spare_report: eq_slice 228 spare cells in 12 sets, 3040 registers, farthest 18.3 um from a set (u_gradient.gradient\[240\]$_DFF_P_)
   spare_report: kokako_eq 1083 spare cells in 57 sets, 19094 registers, farthest 27.2 um from a set (u_station_1.win_data_west\[34\]$_DFF_P_)

The chains hold 43,398 scan flip-flops, one more than release 1.2 (the
register file's held clear request). Chain 55, of the ``hclk`` registers,
now holds 179 flip-flops with 179 inversions, so its ``scan_out`` is the
inverse of what was shifted in, where release 1.2's 178 gave it true. The
spare report rewrote ``runs/spares.csv``, since the top's spares were
legalized to other sites. The worst flat paths, from a session of the flat
timing script on the same build with the worst path of each check
reported: setup at SS inside ``u_slice_e2`` (the window buffer to the FIR,
as in release 1.2), hold at SS on a scan hop inside the LMS
(``u_lms.accumulator[21][13]`` to ``u_lms.half_low[305]``/SI) and hold at FF
on a scan hop inside the estimator (``u_estimator.u_idft.ring[336]`` to
``u_estimator.g_lane[0].u_cmul.sin_im[7]``/SI).

Hand-off
--------

The sign-off's ``--record`` had rewritten ``runs/signoff.csv`` in the clone
and the spare report ``runs/spares.csv``, so both were copied aside and
restored before ``make handoff`` started (``git status`` then printed
nothing), and put back after the checks. The copies are the files of this
release. ``make handoff`` wrote 35 files, and the manifest names commit
2c1eb22 with no ``-dirty`` mark.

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
     - func
     - 690
     - -3.1 / -3.0 / -3.1
     - +2.6 / +1.5 / +1.7
   * - ``kokako_eq``
     - shift
     - 690
     - -3.1 / -3.1 / -3.1
     - +2.6 / +1.5 / +1.7

::

   handoff_check: timing: kokako_eq func ss bounded input rst_n: netlist setup 590.9 ps, no arc in the view
   handoff_check: PASS timing: kokako_eq func ss setup at 690 ports, largest difference -3.1 ps at scan_out[13], tolerance 5 ps
   handoff_check: PASS gds: build/handoff/kokako_eq/kokako_eq.gds: 8 placements of eq_slice
   handoff_check: PASS manifest: 35 files listed with target, commit 2c1eb223a283539606fa747f530603af82e34eac and sha256, none unlisted

``make handoff-sdc-check`` passed all 24 comparisons (two levels, two
modes, SS, TT and FF, setup and hold): the plain constraints and the
project's give the same worst slack at every port within 0.05 ps (printed
as +0.0), at 891 ports of the slice and at 692 ports with a setup check and
690 with a hold check on the top. ``make handoff-crossings`` found, as in
release 1.2, no top port whose paths reach registers of a clock other than
its budget's; the two ports of the functional mode that it lists are
``rst_n`` and ``hresetn``, which have no budget clock::

   handoff_check: crossings kokako_eq func ss: 718 ports written to build/handoff_run/crossings/kokako_eq_func_ss, 2 with registers of another clock
   handoff_check: crossings kokako_eq shift ss: 718 ports written to build/handoff_run/crossings/kokako_eq_shift_ss, 0 with registers of another clock

Netlist figures
---------------

``make netlist-figures`` ran in the release run with the script of
2c1eb22, which did not yet print the throughput counts; the bench's own
lines in its two logs read ``NOTE throughput over 9162 owed output cycles,
9162 delivered`` on the RTL and on the netlists. Run again on the working
build, whose netlists equal the release run's by checksum, with the
script of e12fdd2 (14:01 to 14:19 UTC, exit status 0)::

   netlist FIGURE sample_latency_cycles 266   (RTL 266)
   netlist FIGURE seed_latency_cycles 232   (RTL 232)
   netlist FIGURE update_latency_cycles 8   (RTL 8)
   netlist FIGURE symbols_per_cycle 16   (RTL 16)
   netlist FIGURE throughput_counts 9162 owed, 9162 delivered   (RTL 9162 owed, 9162 delivered)
   netlist NOTE 12600 cycles compared, 0 mismatches, 9162 valid
   netlist_figures: PASS, workload on the netlist in 1073 s

Clock tree
----------

The top's tree was built by the same stage on the new placement and came
out another tree: 12 levels and 879 cells, against 11 and 1,040. The slices'
clock pins sit at level 6, as before. By the tree stage's own estimate the
slices' registers arrive 16.2 ps before the top's at SS (342.3 against
358.5 ps) and 4.6 ps before them at FF (240.9 against 245.5 ps); in
release 1.2 it read 6 ps before at SS and 1.7 ps after at FF. The ECO then
turned 686 buffers LVT (742 in release 1.2), which moves the top's early
registers towards its latest and leaves the slices' pins alone. So the
slices stay early against the top's latest register, and the skew over
every register grows at both corners.

.. list-table:: Layout figures of the ``clk`` tree (ps)
   :header-rows: 1
   :widths: 46 27 27

   * - figure (aim)
     - release 1.2
     - release 1.3
   * - slice clock pins, SS: least, mean, most
     - 210.3, 215.4, 223.2
     - 201.3, 210.1, 213.9
   * - top registers, SS: least, mean, most
     - 337.4, 350.9, 365.0
     - 330.1, 344.6, 357.9
   * - slices' registers read flat, SS: least, mean, most
     - 320.4, 333.2, 351.2
     - 312.1, 327.9, 342.0
   * - top registers, FF: least, mean, most
     - 218.7, 227.2, 239.7
     - 214.9, 225.6, 238.0
   * - slices' registers read flat, FF: least, mean, most
     - 217.3, 224.9, 234.7
     - 209.6, 222.1, 235.5
   * - ``clk`` mean insertion over every register, SS (380)
     - 340.9
     - 335.2
   * - ``clk`` skew over every register, SS (31)
     - 44.6, missed
     - 45.8, missed
   * - ``clk`` skew over every register, FF (27)
     - 22.4
     - 28.4, missed
   * - levels of the top's tree
     - 11
     - 12

At SS the skew runs from a FIR register of ``u_slice_e2`` (312.1 ps) to
the spare flip-flop ``spare_6_dff_13`` (357.9 ps); at FF from a window
buffer register of the same slice (209.6 ps) to the same spare flip-flop
(238.0 ps). At FF the earliest slice register came 7.7 ps earlier while
the latest top register moved by 1.7 ps. No attempt was made on this tree:
the layout scripts are release 1.2's, and a change to them would be another
layout. What would close the gap is a later arrival at the slices' pins,
which the ECO's rule leaves untouched so that the top keeps its balance
against the slices' views.

Crossings between spine and slices
----------------------------------

``make slice-crossings`` (commit b12262f) reads the paths through the
slices' pins flat in the functional mode, in a session of the flat timing
script: the worst path through any input pin of the eight slices and
through any output pin, over every pin but ``clk``, ``scan_en`` and
``test_mode``, and again over the data pins alone. It ran on the working
build, whose databases equal the release run's. Release 1.2's figures come
from a session of the same kind whose script was not kept, so the two rows
may not select quite the same paths.

.. list-table:: Crossings through the slices' pins, flat, func (ps)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - into the slices, release 1.2
     - +108.0
     - +90.0
     - +339.6
     - +27.6
   * - into the slices, release 1.3
     - +114.8
     - +80.9
     - +352.8
     - +23.5
   * - out of the slices, release 1.2
     - +112.4
     - +67.3
     - +350.5
     - +28.4
   * - out of the slices, release 1.3
     - +104.0
     - +63.3
     - +381.2
     - +26.7

The worst paths into the slices start at the ``scan_in`` ports, and the
worst setup path out of them at FF ends at a ``scan_out`` port. Over the
data pins alone, between the row stations and the slices, they read
+245.6 and +166.3 ps into the slices and +104.0 and +63.3 ps out of them
at SS, and +562.2, +58.7, +473.3 and +26.7 ps at FF. Every crossing keeps
positive setup and hold; the hold into the slices at FF fell by 4.1 ps.

Misses
------

* ``clk`` skew over every register is 45.8 ps at SS, against 31 ps (44.6 ps
  in release 1.2, where three trees were tried), and 28.4 ps at FF, against
  27 ps (22.4 ps in release 1.2). The top's new tree leaves the slices
  earlier against its latest register (Clock tree, above). No new attempt
  was made.
* The top's sign-off hold fell to +6.7 ps at FF, 1.4 ps below release
  1.2's worst, on a scan hop inside the LMS; flat timing reads +10.6 ps at
  FF. Every timing figure stays positive.
* ``settings_ack`` has no reset value, and the four-state reset check does
  not look at ``STATE``; the register file bench is swept in fixed phase
  steps and leaves out the rules listed under Register file.
* The slice's SRAMs take their clock 32 ps before its registers at SS, as
  in release 1.2.
* The top's views hold no arc at ``rst_n`` and ``hresetn``; the chip
  constrains them itself (``doc/integration.rst``, Clock crossings).
* The sign-off command's checks frozen, antenna, rebuilt and faults are not
  applicable, as in release 1.2.
* No figure of dynamic drop is claimed for the decaps.
* The clock power figures rest on the sign-off command's workload at TT.
