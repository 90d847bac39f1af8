Project's own checks
====================

``make own-checks`` runs five checks after the sign-off command, on the
final layouts of both levels. Each was run once on a bad input and failed
there.

.. list-table:: Bad inputs
   :header-rows: 1

   * - script
     - bad input
     - result
   * - ``scripts/scan_shift_sim``
     - the slice's final netlist with the scan inputs of two flops swapped
     - FAIL, 245 scan flops on no chain
   * - ``scripts/reset_xcheck``
     - the top's synthesized netlist with the driver of ``fec_valid`` cut
     - FAIL, ``fec_valid`` unknown in all 629 ``clk`` samples after reset
   * - ``scripts/layout_figures``
     - the placed slice's DEF, before the tree and hold buffers
     - FAIL, utilization 51.87%, more than 0.5 points from 53%
   * - ``scripts/flat_timing.tcl``
     - the routed top with the shift constraints before commit bdc40a9
     - FAIL, shift hold -59.6 ps at the slow corner and -33.5 ps at the
       fast one (``rst_n`` into its synchronizer)
   * - ``make bump-sources``
     - ``signoff/kokako_eq.bumps.toml`` with one source point moved by
       1 nm, and once before the file existed
     - FAIL both times, the file differs from the floorplan's

A script that cannot run fails as well: each stops with FAIL on a missing
netlist, DEF, SPEF or constraint file, a simulator that exits with an
error or times out, or a log without its passing summary.

Results on the final layouts
----------------------------

``make -k own-checks THREADS=4`` on the layouts of commit 4f41fd0 (the
slice of commit 00e1351, the top with the new supply mesh and port
buffers):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift, slice
     - PASS, 4 chains of 760 flops, 3,040 scan flops, all on a chain
   * - scan shift, top with the slices in place
     - PASS, 56 chains, 43,411 scan flops, all on a chain
   * - four-state reset check, RTL and synthesized top with the slice
       netlist
     - PASS at both
   * - layout figures, slice
     - PASS, utilization 53.15%, SLVT 7.2%
   * - layout figures, top
     - PASS, SLVT 25.6% of the top's cells and 14.3% of the whole
       design's, channels 2.58 to 2.77 um, keep-out empty
   * - flat timing, slow corner
     - PASS, func setup +27.6 ps and hold +25.1 ps, shift setup +6.71 ns
       and hold +31.7 ps
   * - flat timing, fast corner
     - PASS, func setup +197.6 ps and hold +11.4 ps, shift setup +7.05 ns
       and hold +11.4 ps
   * - bump sources
     - PASS, the committed file equals the floorplan's

Flat timing links both final netlists and reads the top's SPEF and each
slice instance's SPEF at its path, with one set of RC rules for both
corners. 1,017 drivers without parasitics all drive nothing. The
constraints set no clock-path slew limit, so the clock slew at the tree's
pins is not measured by these scripts.
