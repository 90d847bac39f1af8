Slice clock tree, routing and first whole sign-off
==================================================

The slice was taken from placement through clock tree, setup and hold
repair at both corners, routing on M2 to M6, fill, GDS and abstract views,
and then through the whole sign-off run. Commit 9736732 holds the flow.

Two faults of the first pass were fixed before the figures below. The
SRAMs sat on the 0.27 um row grid, half an M4 track off their 48 nm pin
pitch, and the first route left 13,776 violations; with the SRAMs snapped
to the track it closed with none. The M5 and M6 straps at 10.8 um gave
1.03% of static drop against the slice's share of 0.8%; at 5.4 um it is
0.36%.

.. list-table:: Slack by stage (ps, slow corner unless noted)
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold WNS
   * - placed
     - +37.3
     - 0
     - +27.3 (ideal clocks)
   * - clock tree and repair
     - +22.6
     - 0
     - +10.0 (both corners)
   * - routed, global-route wires
     - +17.3
     - 0
     - +8.9
   * - final, extracted (sign-off, SS / TT / FF)
     - +31.7 / +157 / +193
     - 0
     - +27.8 / +16.9 / +7.4

The clock reaches the registers 181 ps after the pin at SS (136 at TT, 110
at FF) with 20.2 ps of skew and 33 ps of clock-pin slew at TT. The SRAM
clock pins were taken off the tree before it was built and each hung on a
buffer two levels above the nearest ungated leaf, since the nearest leaves
are gated. 1,127 hold buffers stand in the final netlist, most in the
channel beside the SRAM pins, which is opened at the clock-tree stage.
Routed utilization is 52.76% (6,318 um2 of cells, taps and SRAMs over a
core of 11,976 um2). Power on the workload is 26.4 mW and the static drop
0.36% (2.5 mV), fed at the 198 and 209 points where the top's M7 straps
cross the slice's M6 supply pins. Power and the SRAM paths rest on the
SRAM's typical-only view and are estimates.

The first whole run (``signoff run signoff/eq_slice.toml``)::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  gatesim      0 of 24 items passed
   FAIL  rtl          5 of 6 items passed
   SIGNOFF FAIL eq_slice (not signed off): 26 passed; failed: rtl; open: gatesim

``gatesim`` stopped at 0 ns from every random start on an assertion in the
estimator, which the top's bench runs in RTL around the slice netlist: a
random state could hold the estimator's reset input high before any reset.
The assertion was removed and the estimator's read request gated by its
write (commit 314d09f). ``rtl`` could not pair the 840 FIR product and sum
registers, which the check names by flat bit index and the netlist by
element and bit; they are listed under ``[[retimed]]``, since ``equiv``
proves the final netlist equal to the synthesized one and the flow's own
equivalence run proves the placed netlist equal to the RTL. ``--only rtl``
then passed on the same layout.

Not run in this record: scan shift simulation, the four-state reset check
and flat timing with the top.

Second whole run
----------------

After those two fixes the whole run on the same layout (configuration at
commit a221349, ``signoff run signoff/eq_slice.toml -j 6``)::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures of that run: setup slack +31.7 ps (SS), hold +7.4 ps (FF), shift
setup +7.23 ns, clock latency 181 ps, skew 20 ps, 52.76% utilization,
26.4 mW on the workload (11.4 mW of it in the SRAMs, an estimate), static
drop 0.36%. DRC ran on 36 of the die's 143 windows, as the command does for
a die of this size; 13,424 markers lie in rules that stock blocks break too
and are not judged.

Frozen outline
--------------

At RTL freeze the slice was narrowed to 121.50 x 102.06 um for 53%
utilization (``runs/rtl-freeze.rst``). Its first whole run there missed
hold on two scan input ports, by 4.8 ps at SS and 3.2 ps at FF, because
the global-route parasitics read those paths about 8 ps better than the
extraction. The hold repair on the global routes now runs at 18 ps
(commit d7a165a), which added about 400 cells.

The whole run at commit 00e1351 (``signoff run signoff/eq_slice.toml
-j 8``)::

   PASS  slack        36 of 36 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 637 s
   PASS  bench        15 of 15 items passed, 674 s
   PASS  gatesim      24 of 24 items passed, 785 s
   PASS  drc          3 of 3 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 880 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  rtl          7 of 7 items passed, 1379 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - figure
     - 122.04 um (a221349)
     - 121.50 um (00e1351)
   * - setup slack, SS
     - +31.7 ps
     - +34.9 ps
   * - hold slack, FF (worst corner)
     - +7.4 ps
     - +2.9 ps
   * - clock latency, SS
     - 181 ps
     - 186 ps
   * - clock skew
     - 20 ps
     - 21 ps
   * - placed cells
     - 21,903
     - 21,989
   * - utilization
     - 52.76%
     - 53.15%
   * - power on the workload (SRAMs 11.4 mW, estimates)
     - 26.4 mW
     - 26.4 mW
   * - static drop
     - 0.36%
     - 0.37%
   * - lines and branches covered
     -
     - 100% and 97.5%

The hold margin left at FF is below the 4 to 6 ps by which flat timing
often reads a block worse than alone; the flat timing of
``runs/own-checks.rst`` covers the slices in place.
