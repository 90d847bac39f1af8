Top routing
===========

The top did not route on the placement of ``runs/top-placement.rst``. A
global route of that placement (commit a221349, before the clock tree) asked
up to 327% of the tracks at the spine's east edge beside row 2, with an
overflow of 113,985 tracks, nearly all vertical and in the spine between
rows 1 and 2.

Cause
-----

A map of cell area over the die showed the spine packed at the placement
density of 0.70 from the south band up to row 1, and the wings of the south
band empty. The estimator's registers lay between 41 and 389 um up the
die, so it filled the spine that the trunks and the tap broadcast need.
In the middle, only the LMS registers were held in their box, and the
placer keeps other cells out of a box, so the LMS's own adders and shifters
lay just above and below it. At the box's edges 5,160 nets crossed one
horizontal line of the spine, four times the 1,300 long wires that the
plan counts there.

Fix
---

The placement guidance now moves whole units. The input, detector and
estimator keep to the south band with every cell in their registers'
input cones, the output bank and register file to the north band likewise,
and the LMS box holds the LMS's cone as well. The boxes guide the first
placement only and are removed before repair, so that repair and clock
buffers legalize in place. The placement density fell from 0.70 to 0.55.

.. list-table:: Global routing before the clock tree (overflow in tracks)
   :header-rows: 1

   * - placement
     - overflow
     - worst gcell
     - WNS (ps)
   * - commit a221349, density 0.70
     - 113,985
     - 327%
     - +7.0
   * - bands with their cones, LMS registers only, density 0.70
     - 25,550
     - 147%
     - +9.6
   * - the same at density 0.55
     - 25,952
     - 140%
     - +15.8
   * - the same at density 0.45
     - 34,114
     - 156%
     - +6.4
   * - bands and LMS with their cones, density 0.55 (adopted)
     - 5
     - 109%
     - +15.9
   * - as adopted, LMS box 100 um tall
     - 29
     - 106%
     - +13.1
   * - as adopted, station cones in their strips too
     - 7
     - 108%
     - +6.2

The remaining congestion lies at the LMS box's corners. With the
station strips holding their cones the stations' gradient adders were
squeezed into 8 um and setup fell to +6.2 ps, so they stay free.

Routed top
----------

With the slice at its frozen outline (121.50 x 102.06 um) and the die at
325.19 x 520.29 um, ``make gds-top`` at commit 9b7fbb3 runs the whole top
layout in under ten minutes on eight threads. The clock tree meets the
three banks at the same mean time at the slow corner, with each slice
counted at its clock pin plus its view's insertion delay:

.. list-table:: Clock tree, mean arrival at the slow corner (ps)
   :header-rows: 1

   * - bank
     - sinks
     - mean
     - spread
   * - south band
     - 10,289
     - 552.5
     - 549.5 to 559.0
   * - spine
     - 8,206
     - 554.3
     - 550.0 to 557.5
   * - north band
     - 427
     - 555.0
     - 551.9 to 557.4
   * - slices (pin plus view)
     - 8
     - 541.2
     - 539.3 to 544.4

The slices' registers are clocked 13 ps ahead of the top's, within the
30 ps that the port budgets allow. The tree is deep: the slice pins are
reached 350 ps after ``clk``, and each view adds 188 to 191 ps. On the
first routed run (slice at 122.04 um, views of 178 ps) the banks met at
445 to 449 ps.

.. list-table:: Slack by stage (ps), flow's own timer
   :header-rows: 1

   * - stage
     - WNS (SS)
     - hold WNS (both corners)
   * - placed, ideal clocks
     - +17.6
     - +26.9
   * - clock tree and repair
     - +12.9
     - +9.3
   * - global routes, after hold repair at 15 ps
     - +12.6
     - +15.0
   * - final, extracted
     - +17.8
     - +8.2

The router ends with no violations. Without the hold repair on the global
routes the extracted top missed hold by 0.7 ps at the fast corner, on one
scan path in the spine. The first routed run, with the slice at
122.04 um, went through the whole sign-off run until the machine ran out
of memory beside a scan shift compile of the flat top, and the run was
lost before timing, IR drop and DRC had reported. Bench, coverage,
equivalence, placement, gate simulation, mutants, the RTL check, LVS, power
and the grid had passed, and the crossing check failed on an entry for the
``hclk`` chain's last flop that matched nothing once ``scan_out[55]`` was
timed on ``hclk``. Flat timing on that layout found the shift constraints
still naming chain 47 as the ``hclk`` chain and a hold check from ``rst_n``
into its synchronizer (-59.6 ps at the slow corner). Commit bdc40a9 fixes
all three.

Whole sign-off run
------------------

``signoff run signoff/kokako_eq.toml -j 8`` at commit 00e1351, after the
slice's passing run on the same slice GDS::

   PASS  bench        16 of 16 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  rtl          7 of 7 items passed, 1836 s
   PASS  lvs          7 of 7 items passed, 3904 s
   PASS  crossings    8 of 8 items passed, 5445 s
   FAIL  electrical   12 of 13 items passed, 6016 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: adc_data[145]
   PASS  slack        42 of 42 items passed, 6026 s
   PASS  drc          3 of 3 items passed, 7137 s
   FAIL  ir           0 of 2 items passed, 8078 s
           fail drop/VDD: 6.3463 % (at most 2.1), 44.4 mV at u_slice_e2 (263.358, 348.432)
           fail drop/VSS: 4.7877 % (at most 2.1), 33.5 mV at u_slice_w1 (61.83, 246.108)
   PASS  macros       11 of 11 items passed, 8171 s

The size check is open as listed. Slack passes every item at every mode
and corner; flat timing of ``runs/own-checks.rst`` reads setup +24.1 ps at
SS and hold +8.2 ps at FF with the slices in place. DRC ran on 350 of the die's 1,749 windows; 173,295 markers
lie in rules that stock blocks break too and are not judged. Both misses
stand in ``signoff/pending``. The IR drop is worst inside slices, whose
own run reads 0.37% from the M7 straps, so the top's M8 and M9 mesh and
its vias down to M7 over the slices carry the loss; that is the next
attempt. The run's remaining checks (record, levels and the others after
the macros) had not reported when this record was written.
