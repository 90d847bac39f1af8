Release 1.1
===========

Release 1.1 is commit ceae7e9 (``ceae7e955c0c7d3b751ef91bd6504c2fc905b4c7``).
It keeps the layouts of release 1.0 (commit 7034a10) and changes the
hand-off: plain constraints that read with nothing else sourced, timing
views of both modes at SS, TT and FF with the inputs of a gate on one net
timed one by one, and a check that times only the delivered files.

Flow inputs
-----------

No input of the flow, no constraint and no sign-off configuration changed
between 7034a10 and ceae7e9. The command below lists the differences in the
RTL, the constraints, the layout scripts and settings, every file under
``tools/`` except the hand-off's view hook and the tools' README, the
sign-off configuration and the design description, and it printed
nothing::

   git diff --stat 7034a10 ceae7e9 -- rtl constraints flow/common flow/eq_slice \
     flow/kokako_eq tools ':!tools/view_hook.tcl' ':!tools/README.rst' \
     signoff design.json designs netlist.mk models

The Makefile changed only in the rule of ``make picture``. Everything else
that changed is the hand-off (``handoff.mk``, ``flow/handoff/``,
``scripts/handoff/``, ``tools/view_hook.tcl``), the picture script and the
documents. ``make signoff`` was therefore not run again, and the sign-off
of release 1.0 stands: SIGNOFF PASS for ``eq_slice`` (28 checks) and for
``kokako_eq`` (29 checks), ``runs/release-1.0.rst``.

Run
---

A clean clone of ceae7e9, with ``build/`` a new link to an empty folder
under ``/var/cache``, ran the commands below one after the other, all with
``THREADS=8``.

.. list-table:: Run times (UTC, 25 December 2026)
   :header-rows: 1

   * - command
     - start
     - end
     - exit status
   * - ``make gds-slice abstract-slice gds-top``
     - 08:44:38
     - 08:56:00 (with ``make picture``)
     - 0
   * - ``make -j2 handoff``
     - 08:56:00
     - 09:11:37
     - 0
   * - ``make -j2 handoff-check``
     - 09:11:37
     - 09:25:30
     - 0
   * - ``make -j2 handoff-sdc-check``
     - 09:25:30
     - 09:46:54
     - 0
   * - ``make -j2 handoff-crossings``
     - 09:46:54
     - 10:00:03
     - 0

``make picture`` ran on the rebuilt top and drew a PNG equal by checksum to
the committed ``doc/layout.png``, which was then restored so that the
checkout stayed clean. ``make handoff`` wrote 35 files, and the manifest
names commit ceae7e9 with no ``-dirty`` mark.

Rebuilt databases
-----------------

Every netlist, DEF, ODB and SPEF file of both levels equals release 1.0's
(``/var/cache`` folder of that run) by checksum, as do the slice's LEF and
its three functional Liberty views.

.. list-table::
   :header-rows: 1

   * - file
     - MD5, release 1.0 and 1.1
   * - ``eq_slice/final.v``
     - ``1f89656d1d1ff4464c054c120835ef41``
   * - ``eq_slice/final.def``
     - ``748e3a8f128c5f0ce3ccebe487190d41``
   * - ``eq_slice/final.spef``
     - ``2987d98f4d774a69739587c3fe897a90``
   * - ``kokako_eq/final.v``
     - ``2169d31e01fbb29c9810538fe49d4d9d``
   * - ``kokako_eq/final.def``
     - ``15caea411b18d8aef332c4184e2611f4``
   * - ``kokako_eq/final.spef``
     - ``c3d711133d43f2cc83fff2dab8431fb6``

The synthesized netlists and both ODB files are equal too. The GDS files of
both levels differ in scattered bytes, as in release 1.0, and KLayout's
layout comparison (``LayoutDiff``) found both layouts identical to release
1.0's.

Views against flat timing
-------------------------

``make handoff-check`` times each view against its level's delivered
netlists with their parasitics, both under the delivered plain constraints
of the view's mode and corner, in OpenSTA sessions that read the delivered
files, the kit's libraries (the sequential ones as copies without the clock
gate's arc condition) and the check's reporting script, and nothing else.
The figure is the largest difference of the worst slack at a port, view
less netlist, with a tolerance of 5 ps.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - ports
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``eq_slice``
     - func
     - 891
     - -0.6 / -0.4 / -0.3
     - -0.3 / +0.1 / -0.2
   * - ``eq_slice``
     - shift
     - 891
     - -0.6 / -0.4 / -0.3
     - -0.3 / +0.1 / -0.2
   * - ``kokako_eq``
     - func
     - 690
     - -2.7 / -2.6 / -2.6
     - +2.0 / +2.3 / +2.2
   * - ``kokako_eq``
     - shift
     - 690
     - -2.7 / -2.6 / -2.6
     - +2.0 / +2.3 / +2.2

::

   handoff_check: PASS timing: kokako_eq func ss setup at 690 ports, largest difference -2.7 ps at scan_out[1], tolerance 5 ps
   handoff_check: PASS timing: kokako_eq func ss hold at 690 ports, largest difference +2.0 ps at adc_data[383], tolerance 5 ps
   handoff_check: timing: kokako_eq func ss bounded input rst_n: netlist setup 583.3 ps, no arc in the view
   handoff_check: PASS sources: 11 copies and 23 generated files match the flow's files
   handoff_check: PASS manifest: 35 files listed with target, commit ceae7e955c0c7d3b751ef91bd6504c2fc905b4c7 and sha256, none unlisted

The other checks of the target also passed: every LEF and the twelve
Liberty files into the placer and into the timer (896 slice pins, 720 top
pins), and the assembled GDS (8 slices, 17 SRAMs, no empty cell). At
``rst_n`` and ``hresetn`` the netlist meets its bound at every corner and
mode (``rst_n`` by 583.3 ps at SS in the functional mode, ``hresetn`` by
2,362.3 ps) and the view has no arc.

Plain constraints against the project's
---------------------------------------

``make handoff-sdc-check`` times the delivered netlists and parasitics of
each level, mode and corner twice, once under the project's constraints
(which source the sign-off command's SDC helper) and once under the plain
constraints alone, and compares the worst setup and hold slack at every
port, with a tolerance of 0.5 ps. All 24 comparisons (two levels, two
modes, SS, TT and FF, setup and hold) passed, each with a largest
difference under 0.05 ps (printed as +0.0), at 891 ports of the slice and
at 692 ports with a setup check and 690 with a hold check on the top.

::

   handoff_check: PASS timing: kokako_eq func ss constraints setup at 692 ports, largest difference +0.0 ps at adc_data[0], tolerance 0.5 ps
   handoff_check: PASS timing: kokako_eq func ss constraints hold at 690 ports, largest difference +0.0 ps at adc_data[0], tolerance 0.5 ps

The two ports with a setup check but no hold check are the resets, whose
hold relation the constraints cut.

Clock crossings
---------------

``make handoff-crossings`` lists, for every port of the top, the clocks of
the registers that its paths reach, on the delivered netlists under the
plain constraints at SS, and fails on a port whose budget clock differs
from a clock it reaches.

.. list-table:: Top ports by budget clock and the clocks their paths reach
   :header-rows: 1

   * - ports
     - func
     - shift
   * - inputs on ``clk``, reaching ``clk`` registers only
     - 440
     - 441
   * - inputs on ``hclk``, reaching ``hclk`` registers only
     - 38
     - 39
   * - outputs on ``clk``, reached from ``clk`` registers only
     - 184
     - 184
   * - outputs on ``hclk``, reached from ``hclk`` registers only
     - 28
     - 28
   * - ``rst_n`` and ``hresetn``, bound only, reaching ``clk`` and ``hclk``
       registers (their synchronizers)
     - 2
     - (counted above)
   * - no path (``test_mode``, ``scan_en``, unused AHB inputs, constant
       ``ahb_hrdata`` bits)
     - 24
     - 24

No port reaches registers of a clock other than its budget's, in either
mode. In the functional mode the two resets have no input delay and so no
budget clock, and the report's summary line counts them as ports "with
registers of another clock"; the make target, which judges only ports with
a budget clock, passed. In the shift mode the resets have a budget on their
own clock. The crossings between ``clk`` and ``hclk`` therefore lie inside
the block, and the views hold no arc across them.

Top view: cause and fix of the release 1.0 miss
-----------------------------------------------

Release 1.0's top view read hold up to 17.1 ps tighter than flat timing at
16 AHB ports at SS (8.6 ps at FF) and setup 6.2 ps tighter at
``ahb_hrdata[1]``. The arc tables of the AO332x1 that these paths pass
(``_152827_``, with B2 and B3 on one net) were the same in both timers. The
router's timer then took B2 and B3 as switching together, which shortened
the B2 to Y arc (17.7 ps against OpenSTA's 33.9 ps at the same slew and
load), while OpenSTA and a chip's timer take them one by one. The views are
now written with such inputs one by one (``tools/view_hook.tcl``). No
netlist changed, so no ECO stage was needed.

.. list-table:: Top view, SS, largest difference against flat timing (ps)
   :header-rows: 1

   * - view
     - setup
     - hold
   * - release 1.0, inputs on one net switching together
     - -6.2 (``ahb_hrdata[1]``)
     - -17.1 (``ahb_hwdata[16]``), 16 ports over 5 ps
   * - release 1.1, one by one
     - -2.7 (``scan_out[1]``)
     - +2.0 (``adc_data[383]``)

The release 1.0 figures count the budgets from the clock edge at the port
and leave out every exception, as the check of that release did. The
release 1.1 figures come from the new check, with the plain constraints as
they are.

Bad inputs
----------

Each check was seen to fail once on a bad input, in the development build,
which holds the same databases, on scratch copies or on a swapped file that
was put back afterwards.

* The slice's FF view copied over its SS view: ``handoff-check-sources``
  failed (the file differs from the flow's), the SS timing check failed
  (setup +172.0 ps at ``sym_valid``, 654 ports over; hold -142.8 ps at
  ``scan_out[0]``, 890 ports over) and the manifest check failed on the
  checksum. ``make`` ended with exit status 2.
* One input budget of the slice's SS functional constraints raised by
  20 ps (533.3 to 553.3 ps): the manifest check failed on the checksum, and
  the constraints check failed (setup -20.0 ps at ``cfg_amp[6]``, 548
  ports over 0.5 ps). The view check passed, as it must, since both of its
  sessions read the same constraints, so the manifest is what catches an
  edited constraint file.
* The Liberty copy refuses a library without ICG cells, the crossing report
  fails on a port that reaches registers of another clock, and the layout
  picture fails on a DEF without components, on a missing unit and on a
  missing file.

Misses
------

* The top's views hold no arc at ``rst_n`` and ``hresetn``, whose bound
  leaves the clock latency out; the chip constrains them itself
  (``doc/integration.rst``, Clock crossings).
* With the kit's sequential libraries as they are, OpenSTA passes no clock
  through a clock gate whose test enable is held at 1, so the shift mode
  loses every gated register without a warning. The hand-off check reads
  copies without that arc condition. The project's own flat timing
  (``make flat-timing``) still reads the kit's libraries as they are, so
  its shift-mode figures leave those registers out; sign-off times them.
* The slice's functional views are the flow's, written with the inputs of
  a gate on one net switching together. They agree with flat timing within
  0.6 ps.
* The fine timing's plus or minus 8 samples, the slice's FF hold margin of
  2.9 ps, the slice clock pin at the north end of its edge and the
  synthesis stamp's count of ``THREADS`` stand as in release 1.0.
* The sign-off command's checks frozen, antenna, rebuilt and faults are
  not applicable, as in release 1.0, and ``make signoff`` was not run
  again.
