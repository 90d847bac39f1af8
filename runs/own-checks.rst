Project's own checks
====================

``make own-checks`` runs five checks after the sign-off command, on the
final layouts of both levels, and ``make netlist-figures``, ``make
drop-map`` and ``make handoff-check`` run beside them. Each was run once on a bad input and failed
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
   * - ``scripts/clock_tree.tcl`` (layout figures)
     - the slice folder without its SPEF; a SPEF with half its nets
       removed; a constraint file without ``create_clock``
     - FAIL each time (missing file, drivers without parasitics, clock
       not found)
   * - ``scripts/netlist_figures``
     - the top's netlist with the driver of ``fec_valid`` renamed
     - FAIL, figures not measurable, 9,162 mismatching cycles
   * - ``scripts/drop_map.py``
     - a voltage file without its heading
     - FAIL, no voltage heading
   * - ``make handoff-check``
     - a slice Liberty with ``grad_valid`` removed, a truncated Liberty, an
       SS view labelled FF, a missing SPEF, the SRAM cell emptied in the
       GDS, one slice instance deleted, a changed view with an extra file
     - FAIL each time, with the missing pin, the parse error, 648 ports
       over, the missing file, the empty cell, 7 of 8 slices, and the
       checksum and unlisted file

A script that cannot run fails as well: each stops with FAIL on a missing
netlist, DEF, SPEF or constraint file, a simulator that exits with an
error or times out, or a log without its passing summary.

Results on the final layouts
----------------------------

The results on the closing run's layouts (commit 88e9bd2) are listed in
``runs/closure.rst``. The layout figures give the clock tree figures of
``doc/plan.rst`` (Clocks and resets) from commit f482c1c on.

Flat timing links both final netlists and reads the top's SPEF and each
slice instance's SPEF at its path, with one set of RC rules for both
corners. 1,643 drivers without parasitics all drive nothing. The
constraints set no clock-path slew limit, so the clock slew at the tree's
pins is not measured by these scripts. Sign-off's clocks check reads it
(36.4 ps at most in the closing run).

