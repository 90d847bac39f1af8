Release 1.0
===========

Release 1.0 is commit 7034a10 (``7034a10011660906367b44ac4f1d66c4aacacad3``).
A clean clone of that commit, with ``build/`` a new link to an empty folder
under ``/var/cache``, ran ``make signoff``, ``make handoff`` and ``make
handoff-check`` once, one after the other, all with ``THREADS=8``. ``make
netlist-figures`` ran beside ``make signoff`` in the same checkout, on the
netlists that the run had just built, at its own 4 threads.

.. list-table:: Run times (UTC, 24 and 25 December 2026)
   :header-rows: 1

   * - command
     - start
     - end
     - exit status
   * - ``make signoff``
     - 21:15:53
     - 02:13:27 (4 h 58 min)
     - 0
   * - ``make handoff``
     - 02:13:27
     - 02:14:52
     - 0
   * - ``make handoff-check``
     - 02:14:52
     - 02:25:09
     - 2 (the top Liberty comparison, below)
   * - ``make netlist-figures``
     - 21:38:08
     - 22:04:39
     - 0

Inside ``make signoff`` both levels were built from synthesis to GDS by
21:26, the slice's sign-off ended at 21:48 and the top's at 00:49, and the
project's own scripts ran from then to 02:13.

Sign-off
--------

::

   signoff 1.6d: eq_slice (block, asap7)
   PASS  size         2 of 2 items passed, 42 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  routing      6 of 6 items passed, 365 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff 1.6d: kokako_eq (block, asap7)
   PASS  size         2 of 2 items passed, 110 s
   PASS  lvs          7 of 7 items passed, 4222 s
   PASS  slack        42 of 42 items passed, 4967 s
   PASS  ir           2 of 2 items passed, 8092 s
   PASS  drc          3 of 3 items passed, 8699 s
   PASS  routing      6 of 6 items passed, 10840 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kokako_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpt shows eight of the checks of each level; every other check
also gave PASS. Both runs wrote their figures with ``--record``, and
``runs/signoff.csv`` came out unchanged. The slice's setup slack is +34.9 ps
at SS and its hold slack +2.9 ps at FF; the top's are +56.3 ps and
+11.1 ps. Static drop is 0.37% on the slice and 1.24% (8.65 mV) at the top.
The top's power on the workload is 261.7 mW, an estimate, since the SRAM
has only a typical timing view and an assumed power.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, slice
     - PASS, 4 chains of 760 flops
   * - scan shift, top with the slices in place
     - PASS, 56 chains, 43,397 scan flops, all on a chain
   * - four-state reset check, RTL and synthesized netlists
     - PASS at both, 629 ``clk`` and 225 ``hclk`` samples, 0 unknown
   * - layout figures, slice
     - PASS, utilization 53.15%, SLVT 7.2%
   * - layout figures, top
     - PASS, SLVT 20.2% of the top's cells and 12.2% of the whole
       design's, channels 2.58 to 2.77 um, keep-out empty; ``clk`` mean
       insertion 423.6 ps at SS and 258.8 ps at FF, skew over the design
       30.6 and 26.9 ps
   * - flat timing, slow corner
     - PASS, func setup +27.6 ps and hold +26.8 ps, shift setup +6.74 ns
       and hold +28.6 ps
   * - flat timing, fast corner
     - PASS, func setup +188.9 ps and hold +11.5 ps, shift setup +7.06 ns
       and hold +11.5 ps
   * - bump sources
     - PASS, the committed file equals the floorplan's
   * - netlist figures
     - PASS, 266, 232 and 8 cycles and 16 symbols a cycle on the netlists,
       as on the RTL, 12,600 cycles with no mismatch

View checks
-----------

``make handoff`` wrote 21 files, and the manifest names commit 7034a10
with no ``-dirty`` mark.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - copies and generated views against the flow's files
     - PASS, 15 copies and 5 generated views
   * - both LEFs and six Liberty files into the placer
     - PASS (896 slice pins, 720 top pins)
   * - six Liberty files into the timer
     - PASS
   * - slice Liberty against its own flat timing, SS and FF
     - PASS, setup and hold within 0.5 ps at 891 ports (tolerance 5 ps)
   * - top Liberty against its own flat timing, SS
     - FAIL: setup -6.2 ps at ``ahb_hrdata[1]`` (1 port over), hold
       -17.1 ps at ``ahb_hwdata[16]`` (16 ports over)
   * - top Liberty against its own flat timing, FF
     - setup PASS (-2.9 ps); hold FAIL, -8.6 ps at ``ahb_hwdata[16]``
       (11 ports over)
   * - assembled GDS read back
     - PASS: 8 ``eq_slice``, 17 ``fakeram7_64x256``, no empty cell, 275
       cells placed
   * - manifest
     - PASS, 21 files with target, commit and checksum

The top Liberty miss is the one of ``runs/closure.rst`` (Hand-off views):
the view reads tighter than flat timing at AHB ports, through AO332x1 gates
with two inputs on one net, which the view's timer and OpenSTA time
differently. The tolerance was not changed.

Repeat of the closing run
-------------------------

The release run rebuilt both levels from nothing. Its synthesized and
final netlists, DEF, ODB and SPEF files of both levels, the slice's LEF and
Liberty views and every hand-off view compared equal, by checksum, to
those of the closing run at commit 88e9bd2. The GDS files of both levels
differ in some hundreds of scattered bytes, and KLayout's layout comparison
(``LayoutDiff``) found the two runs' layouts identical at both levels; the
assembled hand-off GDS compared equal by checksum. The figures in the sign-off reports of both
levels are the same, apart from run times and folder names.

Misses
------

* Top Liberty against flat timing: up to 17.1 ps tighter on hold (SS, 16
  AHB ports) and 6.2 ps on setup (one port), over the 5 ps tolerance.
  ``make handoff-check`` ends with exit status 2 for it.
* The top's views omit the ``clk`` to ``hclk`` crossing exceptions, no
  view covers the shift mode, and the TT views were read but not compared.
* The fine timing's plus or minus 8 samples (3 of 768 bursts at 20 dB in
  the seed study).
* The slice's own FF hold margin of 2.9 ps, thin but above the 2 ps rule.
* The slice clock pin at the north end of its edge, which lengthens every
  slice's internal clock path (``runs/closure.rst``, Clock tree).
* The SDC files call the sign-off command's SDC helper, which a user of
  the hand-off must source.
* The synthesis stamp counts ``THREADS``.

The sign-off command's checks frozen, antenna, rebuilt and faults are not
applicable (nothing configured for them; the kit has no antenna rules), and
levels at the slice, which holds no hardened block.
