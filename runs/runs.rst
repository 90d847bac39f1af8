Runs
====

One row per run that decided something. Slack in ps at the slow corner
unless noted; area is cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - seed study
     - 5450efc
     - model
     - model
     -
     -
     -
     -
     -
     -
     - model_study.rst
   * - first synthesis
     - d8795f5
     - eq_slice
     - synthesis
     - +8 (est.)
     -
     -
     -
     -
     - 5,754
     - first-synthesis.rst
   * - first synthesis
     - d8795f5
     - kokako_eq
     - synthesis
     - -9 (est.)
     -
     -
     -
     -
     - 16,766
     - first-synthesis.rst
   * - slice placement
     - d8795f5
     - eq_slice
     - detailed placement
     - +34.3
     - 0
     - +25.2 (ideal)
     -
     -
     - 6,213
     - slice-placement.rst
   * - estimator area
     - 0ccd4bf
     - eq_estimator
     - synthesis
     - 0 (est.)
     -
     -
     -
     -
     - 9,319
     - estimator-area.rst
   * - mutants
     - bb2f1d2
     - kokako_eq
     - RTL
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - slice back end
     - 9736732
     - eq_slice
     - GDS, sign-off
     - +31.7
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 6,318
     - slice-backend.rst
   * - top placement
     - a221349
     - kokako_eq
     - detailed placement
     - +7.0
     - 0
     - +23.1 (ideal)
     -
     -
     - 117,726 (design area)
     - top-placement.rst
   * - slice sign-off
     - a221349
     - eq_slice
     - SIGNOFF PASS
     - +31.7
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 3,168 (cells)
     - slice-backend.rst
   * - top clock tree and route
     - 7fa67f1
     - kokako_eq
     - detailed route, stopped
     - -197 (global route)
     - -6,865
     - -15.4
     - 62,045
     - 96,748
     - 117,551 (design area)
     - top-placement.rst
   * - top placement and routing, bands and LMS box with their logic
     - 0830189
     - kokako_eq
     - GDS
     - +28.4 (flow)
     - 0
     - +2.3 (flow)
     - 5
     - 0
     - 117,776 (design area)
     - top-route.rst
   * - first whole top sign-off, slice at 122.04 um
     - 0830189
     - kokako_eq
     - sign-off, stopped by memory
     -
     -
     -
     - 5
     - 0
     - 91,966 (cells)
     - top-route.rst
   * - mutants, second draw
     - ac252da
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - slice at the frozen outline
     - 00e1351
     - eq_slice
     - SIGNOFF PASS
     - +34.9
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 3,187 (cells)
     - slice-backend.rst, rtl-freeze.rst
   * - whole top sign-off
     - 00e1351
     - kokako_eq
     - FAIL (IR drop, one port buffer)
     - +24.1 (flat)
     - 0
     - +8.2 (FF, flat)
     - 5
     - 0 judged
     - 91,966 (cells)
     - top-route.rst
   * - top supply grid and port buffers
     - 4f41fd0
     - kokako_eq
     - FAIL (VSS drop 2.15%, record); size open
     - +27.6 (flat)
     - 0
     - +11.4 (FF, flat)
     - 0
     - 0 judged
     - 91,966 (cells)
     - top-supply.rst
   * - top supply straps, drop analysis
     - 00fa1c1
     - kokako_eq
     - routed (flow)
     - +51.8 (flow)
     - 0
     - +11.5 (flow)
     - 0
     - 0
     -
     - top-drop.rst
   * - closing run, slice
     - 88e9bd2
     - eq_slice
     - SIGNOFF PASS
     - +34.9
     - 0
     - +2.9 (FF)
     - 0
     - 0 judged
     - 3,187 (cells)
     - closure.rst
   * - closing run, top
     - 88e9bd2
     - kokako_eq
     - SIGNOFF PASS
     - +56.3
     - 0
     - +11.1 (FF)
     - 0
     - 0 judged
     - 16,692 (cells)
     - closure.rst, top-drop.rst
   * - release 1.0, slice
     - 7034a10
     - eq_slice
     - SIGNOFF PASS
     - +34.9
     - 0
     - +2.9 (FF)
     - 0
     - 0 judged
     - 3,187 (cells)
     - release-1.0.rst
   * - release 1.0, top
     - 7034a10
     - kokako_eq
     - SIGNOFF PASS
     - +56.3
     - 0
     - +11.1 (FF)
     - 0
     - 0 judged
     - 16,692 (cells)
     - release-1.0.rst
   * - release 1.1
     - ceae7e9
     - both
     - GDS and hand-off; databases equal to release 1.0's, sign-off not rerun
     -
     -
     -
     -
     -
     -
     - release-1.1.rst
   * - release 1.2 layout, slice
     - 5feee1b
     - eq_slice
     - working build, sign-off without ``--record``: all passed but record
     - +27.5
     - 0
     - +12.6 (FF)
     - 0
     - 0 judged
     - 3,183 (cells)
     - layout-1.2.rst
   * - release 1.2 layout, top
     - 5feee1b
     - kokako_eq
     - working build, sign-off without ``--record``, run before the slice:
       all passed but levels and record
     - +39.3
     - 0
     - +10.5 (FF)
     - 0
     - 0 judged
     - 16,783 (cells)
     - layout-1.2.rst
   * - release 1.2 first candidate, slice
     - 8967979
     - eq_slice
     - SIGNOFF PASS
     - +27.5
     - 0
     - +12.6 (FF)
     - 0
     - 0 judged
     - 3,183 (cells)
     - release-1.2.rst
   * - release 1.2 first candidate, top
     - 8967979
     - kokako_eq
     - SIGNOFF PASS
     - +39.3
     - 0
     - +10.5 (FF)
     - 0
     - 0 judged
     - 16,783 (cells)
     - release-1.2.rst
   * - top clock power ECO
     - 0cdc7ac
     - kokako_eq
     - working build: flat timing, layout figures, sign-off ``--only
       power`` (clock power 7.092 mW)
     - +19.7 (flat)
     - 0
     - +6.3 (flat, SS)
     - 0
     -
     - 16,783 (cells)
     - layout-1.2.rst
   * - release 1.2, slice
     - 3aa5088
     - eq_slice
     - SIGNOFF PASS
     - +27.5
     - 0
     - +12.6 (FF)
     - 0
     - 0 judged
     - 3,183 (cells)
     - release-1.2.rst
   * - release 1.2, top
     - 3aa5088
     - kokako_eq
     - SIGNOFF PASS
     - +36.2
     - 0
     - +8.1 (SS)
     - 0
     - 0 judged
     - 16,783 (cells)
     - release-1.2.rst
   * - register file bench
     - b07989e, 2c1eb22
     - register file
     - simulation
     -
     -
     -
     -
     -
     -
     - release-1.3.rst
   * - release 1.3, slice
     - 2c1eb22
     - eq_slice
     - SIGNOFF PASS
     - +27.5
     - 0
     - +12.6 (FF)
     - 0
     - 0 judged
     - 3,183 (cells)
     - release-1.3.rst
   * - release 1.3, top
     - 2c1eb22
     - kokako_eq
     - SIGNOFF PASS
     - +58.0
     - 0
     - +6.7 (FF)
     - 0
     - 0 judged
     - 16,744 (cells)
     - release-1.3.rst
