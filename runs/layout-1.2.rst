Layout for release 1.2
======================

Both levels were laid out again with the RTL and function of release 1.1
(commit ceae7e9). The slice's clock pin moved to the middle of its
spine-facing edge, both clock trees are built from SLVT buffers, and both
levels carry spare cells and decaps. The layout is commit 5feee1b (flow)
with ff24f67 (the tree builder's buffer lists under ``tools/``). Every
figure below comes from the working build of that commit (``build/``,
rebuilt stage by stage as the commit took shape, each stage redone when its
inputs changed), not from a clean checkout, unless it names another run.
The last section, Clock power ECO, adds a stage to the top at commit
0cdc7ac, and its figures come from the working build of that commit.

Flat timing of every register
-----------------------------

OpenSTA, reading the kit's sequential Liberty as it is, passes only the
falling edge of the clock through an ICG whose test enable is held at 1.
Every register behind a clock gate then has no check in the ``shift``
mode, without a message. ``make flat-timing`` now reads the clock-gate
copies of the sequential libraries that the hand-off check reads
(``scripts/handoff/icg_liberty.py``), and each session counts the register
clock pins without a clock and the register data pins without a timing
check (OpenSTA's ``check_setup -no_clock -unconstrained_endpoints``,
spare flip-flops aside, whose data input is tied). It fails unless both
counts are 0.

On the release 1.1 databases (the clean rebuild of ceae7e9), slow corner,
``shift`` mode:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - libraries
     - register data pins without a check
     - result
   * - kit's, as they are
     - 34,023 of 43,430 registers
     - FAIL (exit 1)
   * - clock-gate copies
     - 0
     - PASS

Flat timing of the release 1.1 databases with every register timed
(``make flat-timing`` as it now stands, ps):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - corner, mode
     - setup
     - hold
     - hold as recorded in release 1.1
   * - SS, func
     - +27.6
     - +26.8
     - +26.8
   * - SS, shift
     - +6,739.3
     - +26.8
     - +28.6
   * - FF, func
     - +188.9
     - +11.5
     - +11.5
   * - FF, shift
     - +7,065.5
     - +11.5
     - +11.5

No shift path of release 1.1 fails once the gated registers are timed. The
SS shift hold was 1.8 ps lower than recorded, the rest unchanged. A data
pin counts as without a check when its register gets no rising clock edge
or no data path reaches it with a clocked start, so the 34,023 pins of the
failing run are more than the registers behind clock gates; those were not
counted on their own.


Slice clock pin and tree
------------------------

``clk`` and ``rst_n`` stand in a 1 um region at the middle of the west edge
(51.03 um from the south corner). The ``tap_*`` group, which spans the
middle, is split around them in bit order, and the other groups keep the
row station's order. The outline is unchanged, and the west column of
slices is the same block mirrored. The floorplan check fails if either pin
lies more than 0.5 um from the middle.

.. list-table:: Slice tree, mean register arrival at SS (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - layout
     - tree stage
     - final, layout figures
   * - release 1.1 (pin at the north end, LVT buffers)
     - 204.4
     - 186.3
   * - pin at the middle, LVT buffers
     - 172.2
     -
   * - pin at the middle, SLVT buffers
     - 150.0
     -
   * - as above, BUFx16f added to the buffer list
     - 148.9
     -
   * - as above, maximum clock slew 40 ps for 50
     - 152.8
     -
   * - kept: pin at the middle, SLVT buffers, spares
     - 147.8
     - 136.2

Layout figures of the kept slice (``make layout-figures``):

.. list-table:: Slice ``clk`` (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - release 1.1, SS
     - kept, SS
     - release 1.1, FF
     - kept, FF
   * - mean register insertion (limit 145 at SS)
     - 186.3
     - 136.2
     - 113.3
     - 84.6
   * - skew (limit 22 at SS)
     - 21.7
     - 17.5
     - 11.3
     - 13.5
   * - SRAMs, mean
     - 177.9
     - 104.6
     - 107.5
     - 66.5
   * - levels
     - 6
     - 5
     -
     -
   * - port to the first branch
     - 2 buffers, 100 um, 71.5 ps
     - 1 buffer, 34 um, 40.5 ps
     -
     -

The pin alone took 32 ps off at the tree stage and the SLVT buffers 22 ps
more. A bigger root buffer or a tighter slew did not help. The SRAMs now
take their clock 32 ps before the registers at SS (8 ps in release 1.1),
because their buffer still taps the tree two levels above the nearest leaf
and the tree is shallower. That moves 32 ps of setup from the writes into
the SRAMs to the reads out of them. Tapping one level above the leaf was
not run, since it would load a branch net with the long wire to the SRAM. The slice's SLVT share is 7.6% and its utilization
53.12%.


Top clock tree
--------------

The top's tree was built three times on the same placement (the slices of
the kept layout, before the spare pitch of the top changed from 55 to
40 um), and judged flat with every slice in place (``make
layout-figures``; the first and third from the final layouts, the second
at the tree stage).

.. list-table:: Top ``clk`` at SS, read flat (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tree
     - top's registers, mean
     - slices' registers, mean
     - design skew
     - top setup, router
   * - release 1.1
     - 423.6
     - 422.9
     - 30.6
     - 51.8
   * - 1: SLVT buffers, slices with the pin at the middle
     - 347.9
     - 341.2
     - 47.9
     - 47.7
   * - 2: as 1, ``-max_skew`` 10 ps for 20
     - tree identical to 1
     -
     -
     -
   * - 3: as 1, a delay buffer ahead of each slice clock pin, by the
       flow's estimate
     - 344.2
     - 361.5
     - 45.3
     - 10.4
   * - kept: as 1, spare sets every 40 um
     - 339.5
     - 333.2
     - 44.6
     - 33.2

The second tree came out the same, cell for cell, because the tree
builder's own estimate already held the registers within 13.7 ps, under
either bound. The third put one BUFx4 (SLVT) ahead of every slice clock
pin, since each slice read 12 to 23 ps early at the tree stage. Flat, the
slices then arrived 17 ps after the top's registers instead of 7 ps before
them: the tree stage reads the top's registers 26 ps later than the
extracted layout does and the slices' pins only about 11 ps later, so the
estimate cannot place the slices to a few ps. It also cost the top 37 ps
of setup on the paths from the slices' gradients into the LMS. The kept
tree is the first, with no delay buffer at the slices.

What limits the skew is where the registers stand, not the spares. Read
flat at SS, the LMS (mean 350.8 ps) and the row stations of rows 1 and 2
(352.6 and 354.0 ps) in the middle of the spine arrive about 20 ps after
the south band (estimator 333.2 ps, capture 330.8 ps), which the tree stage
held within 1.2 ps of each other (bank means 370.2, 370.6 and 371.4 ps).
The slices of row 1 arrive 13 ps after those of row 3 in the same way.
Without the spare flip-flops the top's registers still spread over 41.8 ps
and the whole design over 44.6 ps. The middle of the spine is where its
routing is densest, so longer clock wires there are the likely cause; that
is an inference from the placement and was not traced net by net. Closing
the gap would take a skew repair on the routed tree (delay on the early
leaves of the south band, by ECO), which was not tried. The skew target is
a listed miss with its best figure, 44.6 ps at SS (45.3 ps with the third
tree, which was not kept), and 27.2 ps at FF.


.. list-table:: Kept top tree against release 1.1
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1
     - kept
   * - levels of ``clk``
     - 13
     - 11
   * - trunk from the port to the first branch, SS
     - 3 buffers, 226 um, 113.3 ps
     - 3 buffers, 214 um, 96.2 ps
   * - slice clock pins (first buffer inside), SS
     - 240.3
     - 215.4
   * - the top's registers at levels
     - 11 to 13
     - 9 to 11
   * - clock buffers of the top, all / single fanout
     - 820 / 36
     - 1,042 / 22
   * - mean insertion over every register, SS (limit 380)
     - 423.2
     - 336.0
   * - skew over every register, SS (limit 31)
     - 30.6
     - 44.6 (miss)
   * - skew over every register, FF (limit 27)
     - 26.9
     - 27.2 (miss by 0.2)

The top has more clock buffers than before (820 to 1,042). The 114 spare
flip-flops stand alone at tile centres and the tree reaches them with
buffers of their own, which is an inference from where the added buffers
sit (levels 8 and 9) and was not counted separately. The slices have 64
clock buffers each, against 117, so the design as a whole has 1,554 clock
buffers against 1,756 (buffers named by the tree builder, counted in the
final netlists).

What sets the depth now is the trunk to the middle of the die and the
fan-out to the top's 19,000 registers. The slices' registers arrive 6 ps
before the top's at SS and 1.7 ps after them at FF, so the top's registers
are no longer delayed to the slices.


Spares and decaps
-----------------

.. list-table:: Spares and decaps (kept layout)
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - slice
     - top
   * - spare sets, grid pitch
     - 12, 30 um
     - 57, 40 um
   * - spare cells (ties included)
     - 228 (180 + 48)
     - 1,083 (855 + 228)
   * - farthest register from a set (limit 40 um)
     - 18.3 um
     - 27.0 um
   * - clock network capacitance
     - 2.37 pF
     - 16.2 pF
   * - decaps
     - 9,324 cells, 23.7 pF
     - 63,693 cells, 162.4 pF
   * - router violations after detailed routing
     - 0
     - 0

``make spare-report`` wrote ``runs/spares.csv`` from the kept layouts and
passed. It was seen to fail on the release 1.1 slice (no spare cells) and
on the kept slice with a distance limit of 10 um. The sign-off structure
and equivalence checks of the top passed with the spares in place, and the
placed slice, spares included, is equal to the RTL by the project's
equivalence check. No check here measures dynamic drop, so no figure is
claimed for the decaps' effect on it.


Timing of gates with two inputs on one net
------------------------------------------

The router's timer takes the inputs of a gate that share one net as
switching together; OpenSTA and the sign-off timer take them one by one,
and the hand-off views are written that way (``tools/view_hook.tcl``). The
final databases of both levels were timed in the router with the extracted
parasitics, once as the flow does and once with the inputs one by one:

.. list-table:: Worst slack of ``clk`` in the router (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level, check
     - SS, together
     - SS, one by one
     - FF, together
     - FF, one by one
   * - slice, setup
     - 31.68
     - 31.76
     - 192.1
     - 192.1
   * - slice, hold
     - 18.19
     - 18.19
     - 6.8
     - 6.8
   * - top, setup
     - 47.69
     - 51.80
     - 207.28
     - 207.28
   * - top, hold
     - 27.34
     - 27.34
     - 11.35
     - 11.35

These were read on the build of the first top tree (before the spare pitch
changed), with the slice views of that build. Timing the inputs together
is the same on hold and up to 4.1 ps pessimistic on setup, so the repair
stages keep the router's default. The 17 ps that the top's view once read
tighter than flat timing sat at AHB ports through an AO332x1, which the
views now write one by one.

Margins
-------

Flat timing of the kept layout (``make flat-timing``, every register
timed), against release 1.1's databases read the same way:

.. list-table:: Flat timing (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner, mode
     - setup, 1.1
     - setup, kept
     - hold, 1.1
     - hold, kept
   * - SS, func
     - +27.6
     - +19.7
     - +26.8
     - +11.8
   * - SS, shift
     - +6,739.3
     - +6,875.0
     - +26.8
     - +11.8
   * - FF, func
     - +188.9
     - +191.2
     - +11.5
     - +10.0
   * - FF, shift
     - +7,065.5
     - +7,141.0
     - +11.5
     - +10.0

The SS hold fell by 15 ps. Its worst path is a scan hop in the estimator,
from ``u_estimator.u_average.waiting[13]`` to the scan input of
``u_estimator.u_dft.pair[11]``, between two clock-gated branches: the
averager's gate clocks the launch at 306.7 ps and the estimate's gate the
capture at 356.9 ps. The tree builder balances gated branches against each
other only coarsely, and with the shallower SLVT tree the 50 ps between
these two is no longer covered by the hop's wire and the flip-flop's
clock-to-output. The path holds by 11.8 ps and was left.

In the router's final reports, setup fell from +51.8 to +33.2 ps at the
top and from +27.4 to +14.4 ps in the slice. The slice's worst setup path
ends at the FIR's product register ``u_fir.product_i[3][4][14]``. At the
tree stage of the first slice tree the same kind of path started at a tap
register behind the tap clock gate, which the tree reaches one level after
the free branches, so the taps launch late. The final path was not traced
further, and sign-off's figure is the one that counts.

Crossings between the row stations and the slices, kept layout, ``func``
mode, read flat (``make flat-timing``'s session with each register's data
pins' worst slack read out; the slices' input registers are the ones that
take their ports, every slice port being registered at its edge, and the
stations' registers take the slices' outputs and the spine's own paths):

.. list-table:: Crossings (ps)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - into
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - the slices' input registers, release 1.1
     - +246.0
     - +35.5
     - +560.9
     - +15.5
   * - the slices' input registers, kept
     - +248.6
     - +41.6
     - +549.1
     - +16.0
   * - the stations' registers, release 1.1
     - +123.8
     - +36.3
     - +366.4
     - +13.9
   * - the stations' registers, kept
     - +112.4
     - +27.4
     - +382.6
     - +12.4

The worst hold of both kinds is a scan input, in both layouts. Every
crossing figure moved by less than 12 ps, and hold at FF by at most 1.5 ps.
The stations' SS hold fell by 8.9 ps, inside the 10 ps that needs a path.


Sign-off
--------

Both levels of the working build were run through the sign-off command,
the top first (``make signoff-top``, 12:00 to 14:53 UTC) and the slice
after it (``make signoff-slice``, 14:53 to 15:24 UTC), without ``--record``.
``make signoff`` runs them the other way round, and the order matters: the
top's ``levels`` check and its power and drop read the slice's own run.

::

   SIGNOFF FAIL eq_slice (not signed off): 28 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, faults
     fail wire_length_um: 1.5942e+05, recorded as 1.6917e+05 (within 3.38e+03)
   SIGNOFF FAIL kokako_eq (not signed off): 28 passed; failed: levels, record;
     not applicable: frozen, antenna, rebuilt, faults
     fail eq_slice: no run of its own has judged this GDS
     fail power_mw: 52.401, recorded as 261.72 (within 5.23)

Every check of the layout, timing, DRC, LVS, equivalence, structure,
crossings and drop passed at both levels. The slice's ``record`` fails
because the wire length moved with the new layout, which the release run
records again. The top's ``levels`` failed because the slice had not been
judged when the top ran; run again afterwards (``--only levels``) it fails
on the slice's verdict, which is FAIL by its ``record`` alone. The top's
power (52.4 mW) and static drop (0.59% VDD, 0.64% VSS) leave out the
slices' share for the same reason, since the slices had no power of their
own on record when the top ran, and are not valid figures. These wait for
the release run.

.. list-table:: Sign-off figures (ps unless noted)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (release 1.0 run)
     - working build of 5feee1b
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
     - 349.0, 274.0, 233.0
   * - top ``hclk`` arrival, SS, TT, FF
     - 79.9, 59.1, 47.0
     - 62.0, 47.0, 38.0
   * - clock slew at the registers, TT, slice and top
     - 29.9 and 36.4
     - 37.6 and 37.1
   * - slice static drop, VDD and VSS
     - 0.37% and 0.32%
     - 0.45% and 0.41%

The top's setup fell by 17 ps. Its worst path lies inside the estimator's
MMSE, from ``u_estimator.u_mmse.g_numerator[0].product_high[4]`` to
``u_estimator.u_mmse.numerator[31]``, both behind the estimate's clock
gate, the same logic as release 1.1's worst path. With the early and late
derates applied, the capture leaf reads 49 ps before the launch leaf on
that path; how much of that is the routed tree's skew and how much the
derates was not separated. The slice's setup fell by 7.4 ps and its FF
hold rose by 9.7 ps.

Hand-off on the working build
-----------------------------

``make -j2 handoff THREADS=8`` and ``make -j2 handoff-check THREADS=8`` ran
on the working build at commit 0803ab0 (14:28 to 14:58 UTC), both with exit
status 0: 35 files in the manifest, 55 items passed and none failed. The
slice's views agree with flat timing of its netlist within 0.9 ps and the
top's within 3.3 ps at every port, mode and corner (tolerance 5 ps). No
spare cell was taken as a reference pin of the plain constraints.
``make handoff-sdc-check`` and ``make handoff-crossings`` were not run on
this build.

Scan shift
----------

``make scan-shift THREADS=8`` ran on the final netlists of the working
build (15:26 to 16:07 UTC, exit status 0): every chain of the slice (4) and
of the top (56) shifts its pattern through, with 43,397 scan flip-flops on
the chains and 43,397 in the netlist. The spare flip-flops are plain flops
and on no chain. ``make reset-xcheck`` was not run again, since it reads
the synthesized top, which did not change.

Clock power
-----------

The figures are the sign-off command's ``clock_power_mw`` on the workload at
TT, the clock buffers and clock gates of each level. Release 1.1's come
from the release 1.0 run's reports, whose databases are equal. The top's
figure counts the top's own cells only, so it is valid in the run above
although the slices' power was missing there.

.. list-table:: Clock power (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - release 1.1
     - working build
     - change
   * - slice, one copy
     - 1.582
     - 1.511
     - -0.071
   * - top
     - 6.641
     - 7.358
     - +0.717
   * - design, eight slices and the top
     - 19.297
     - 19.446
     - +0.149 (+0.8%)

The design's clock power rose by 0.8%, which misses the aim that it must
not rise. The slices' trees shrank from 117 clock buffers to 64 (levels of
1, 1, 9, 15, 71 and 25 tree cells, now 1, 3, 11, 43 and 11) and lost
0.07 mW each. The top's tree grew from 820 buffers to 1,042 (per level 1,
1, 1, 2, 4, 12, 12, 16, 23, 84, 465, 142 and 49, now 1, 1, 1, 2, 4, 12, 21,
34, 195, 669 and 100) and gained 0.72 mW, most of it at levels 8 to 10.
The tree reports give no capacitance by level; the clock networks hold
2.37 pF in a slice and 16.2 pF at the top (route-stage estimate). The
spare flip-flops' clock pins are counted as sequential power (0.15 mW at
the top, 0.03 mW in a slice), not clock power. A next layout would take
the top's leaf buffers back to LVT or widen their fan-out; neither was
tried.

The slice's total on the workload is 26.17 mW (26.35 mW in release 1.1).


Clock power ECO
---------------

The design's clock power of the layout above rose by 0.8% against release
1.1. Two changes tried before did not lower it dependably
(``runs/release-1.2.rst``, Clock power). The third, kept, is an ECO on the
routed top: commit 0cdc7ac adds the stage ``make eco-top``
(``flow/kokako_eq/eco.tcl`` with ``flow/common/clock_vt.tcl``), whose list
the finish stage applies before the fillers. Its figures come from the
working build of 0cdc7ac, whose stages up to routing are those of 5feee1b
unchanged (same stamps).

The cause it works on is read from the sign-off command's per-instance
power of the first release run and from the kit's Liberty. At TT an SLVT
buffer takes 20 to 26% more internal energy per transition than its LVT
twin at the same slew and load: BUFx4 1.23 against 0.99 fJ, BUFx8 2.36
against 1.89 fJ and BUFx12f 3.86 against 3.07 fJ (rise and fall summed, at
40 ps and 5.76 fF), and the top's tree holds 1,043 of them, 2.54 mW of its
7.36 mW being internal power. The LVT twin has the same footprint, pins
and obstructions; the two LEF macros differ only in the threshold implant
layers (``LVTN`` and ``LVTP`` for ``SLVTN`` and ``SLVTP``). A swap therefore
moves no cell and no wire, and the routed database and its parasitics stay
valid. At SS the LVT buffer is 8 to 14 ps slower.

The rule: a clock buffer of ``clk`` turns LVT where every clock pin below
it, 14 ps later, still arrives at SS no later than the top's latest
register did before the change (365.1 ps). The leaves go first, then their
parents, one height at a time, timed again on extracted parasitics after
each height; a buffer whose pins then land after 365.1 ps is put back. No
buffer above a slice clock pin changes, so the top's balance against the
slices' views stays. The early registers therefore move towards the late
ones, and the latest does not move.

::

   clock_vt: before slow mean register clock arrival 339.6 ps, worst setup 33.2 ps, hold 12.0 ps
   clock_vt: before fast mean register clock arrival 223.2 ps, worst setup 198.1 ps, hold 10.1 ps
   clock_vt: clk height 1, 671 cells to LVT
   clock_vt: clk height 2, 60 cells to LVT
   clock_vt: clk height 3, 10 cells to LVT
   clock_vt: clk height 4, 1 cells to LVT
   clock_vt: clk 1040 tree cells, 19021 registers, latest register before 365.1 ps at SS
   clock_vt: clk 742 buffers to LVT (742 chosen, 0 put back), latest clock pin now 365.1 ps
   clock_vt: after slow mean register clock arrival 351.0 ps, worst setup 29.9 ps, hold 6.5 ps
   clock_vt: after fast mean register clock arrival 227.2 ps, worst setup 198.2 ps, hold 8.5 ps

The 742 buffers are 503 BUFx4, 144 BUFx8 and 95 BUFx12f; 301 tree buffers
stay SLVT (162 BUFx4, 63 BUFx8, 76 BUFx12f), with the SRAM's clock buffer.
The slack figures of these lines are the flow's, under its port budgets,
not the sign-off's.

The same rule, run on the slice's routed database, found one buffer: the
slice's registers lie within 17.5 ps of each other, so almost no leaf has
14 ps to spare below the latest. It was not applied, since any change to
the slice rewrites its views, and the top's tree stage, which reads them,
would then build another tree.

.. list-table:: Top before and after the ECO, working builds
   :header-rows: 1
   :widths: 46 27 27

   * - figure (aim)
     - 5feee1b
     - 0cdc7ac
   * - top clock power, sign-off, TT (mW)
     - 7.358
     - 7.092
   * - of which internal, switching, leakage (mW)
     - 2.539, 4.793, 0.027
     - 2.295, 4.787, 0.009
   * - design clock power, eight slices and the top (not to rise above 19.297 mW)
     - 19.446
     - 19.180
   * - top registers' ``clk`` arrival at SS: least, mean, most
     - 322.0, 339.5, 365.0
     - 337.4, 350.9, 365.0
   * - top registers' ``clk`` skew, SS
     - 43.0
     - 27.6
   * - ``clk`` mean insertion over every register, SS (380 ps)
     - 336.0
     - 340.9
   * - ``clk`` skew over every register, SS (31 ps)
     - 44.6
     - 44.6, missed
   * - ``clk`` skew over every register, FF (27 ps)
     - 27.2
     - 22.4
   * - SLVT share, top and design
     - 27.3 and 15.2%
     - 26.6 and 14.9%
   * - flat setup and hold, SS, func
     - +19.7 and +11.8
     - +19.7 and +6.3
   * - flat setup and hold, SS, shift
     - +6,875.0 and +11.8
     - +6,875.0 and +6.3
   * - flat setup and hold, FF, func
     - +191.2 and +10.0
     - +195.5 and +8.4
   * - flat setup and hold, FF, shift
     - +7,141.0 and +10.0
     - +7,139.2 and +8.4

The clock power figures are the sign-off command's ``clock_power_mw`` on
the workload at TT: for 0cdc7ac from ``signoff run signoff/kokako_eq.toml
--only power`` with an output folder of its own on the working build, for
5feee1b from the first release run. The slices did not change, so the
design's figure adds eight times the slice's 1.511 mW. The layout and flat
figures come from ``make layout-figures`` and ``make flat-timing`` on each
working build.

The design's clock power falls to 19.180 mW, 0.117 mW (0.6%) below release
1.1's 19.297 mW, so it no longer rises. The design's skew at SS stays at
44.6 ps, set by the earliest slice register (``u_slice_w3``, FIR, 320.4 ps)
and the latest top register (``u_station_2``, 365.0 ps), which the rule
leaves where they are. At FF the top's registers now sit closer to the
slices' and the design's skew falls to 22.4 ps, within the 27 ps aim.

Hold fell where the ECO delays a capture register and not its launch. The
flat hold at SS fell from +11.8 to +6.3 ps, 20.5 ps below release 1.1's
+26.8 ps. Its worst path is a scan hop inside the estimator, from
``u_estimator.u_average.waiting[13]`` (QN) straight to
``u_estimator.u_dft.pair[11]`` (SI), two registers behind different clock
gates, with 63.4 ps of data delay: the capture clock arrives 54.8 ps after
the launch clock at SS under the early and late derates, 19.5 ps of which
comes back as reconvergence pessimism. The ECO changes no cell or wire of
a data path, so the fall comes from the clock arrivals alone. The flat
hold at FF fell from +10.0 to +8.4 ps, and the flow's top hold at FF from
+10.1 to +8.5 ps. Setup at SS did not fall.


The crossings between the spine and the slices were read again on both
working builds, flat, in the functional mode: the worst path through any
input pin of the eight slices (into their edge registers) and through any
output pin (into the spine's registers), from a session of ``make
flat-timing``'s script with these paths reported after its checks.

.. list-table:: Crossings through the slices' pins, flat, func (ps)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - into the slices, 5feee1b
     - +113.0
     - +85.0
     - +341.4
     - +25.9
   * - into the slices, 0cdc7ac
     - +108.0
     - +90.0
     - +339.6
     - +27.6
   * - out of the slices, 5feee1b
     - +112.4
     - +68.9
     - +348.7
     - +28.4
   * - out of the slices, 0cdc7ac
     - +112.4
     - +67.3
     - +350.5
     - +28.4

Every crossing figure moved by at most 5 ps. These are paths through the
slices' pins, which the Margins table above read another way (by register),
so the two tables' figures are not to be compared with each other.
