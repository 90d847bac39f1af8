Top static drop
===============

The whole top run at commit 4f41fd0 read 2.15% of static drop on VSS and
2.03% on VDD, against the top's share of 2.1%. Both worst points were the
same cell, ``clkbuf_leaf_267_clk`` at (125.06, 331.56) um, at the west end
of a row in the row stations' strip beside ``u_slice_w2``.

Diagnosis
---------

Sign-off's voltage file lists each instance's supply terminal, and its
current file each resistor of the grid. The drop falls from 15.0 mV at the
spine's west edge to about 10.7 mV 6 um further east, and to 4 to 5 mV in
the middle of the spine (x = 155 to 165 um). Following the largest current
from the worst cell to the bumps gives the path and its parts:

.. list-table:: VSS path from ``clkbuf_leaf_267_clk``, commit 4f41fd0
   :header-rows: 1

   * - part
     - what it carries
     - share of the drop
   * - M1 and M2 rails, 7.2 um to the first M5 strap
     - 11 to 27 uA
     - about 4.3 mV (read from the voltage file)
   * - V2 to V4, one cut each, at the strap
     - 70 uA
     - about 3 mV
   * - M5 strap, 7 um to the first M6 strap, and its two V5 bars
     - up to 490 uA
     - about 4 mV
   * - M6, V6, M7 and the mesh above
     - 0.1 to 0.4 mA
     - about 3 mV

The rows start at x = 124.69 um, but the M5 straps, 10.8 um apart from the
core origin, stand at 121.08 (inside the slice's halo, so cut) and
131.88 um. The rows on the spine's west edge therefore ran 7.2 um of
18 nm rail to their first stack, against 3.8 um on the east edge, and each
M5 strap collected about half a milliampere through a single crossing with
M6. The strip is the spine's densest, with window registers, repeaters and
clock leaf buffers at about 2 W/mm\ :sup:`2`. The M5 strap pair along the
slice edges tried earlier shortened the rail but left the M5 to M6 path, and
the placement it was judged at had no clock tree, which is why it showed
only 0.05 points.

A second cause stood behind the first. The drop analysis hangs each slice's
whole current (26.35 mW, 37.6 mA) on the slice's M6 supply pins at the
slice's centre line. The regular M7 straps pass 0.3 um from the west
column's line (x = 61.83 um) but 7.4 um from the east column's
(x = 263.36 um), so the east slices read 12.3 to 12.7 mV on VDD and the
west ones 7.3 to 7.8 mV in the same run. With the spine mended, the east
slices would have set the top's figure at 1.79%.

Fix
---

* M5 and M6 straps in the spine and bands every 5.4 um instead of 10.8 um
  (``strap_pitch`` in ``flow/kokako_eq/settings.tcl``). No row runs more
  than 1.8 um of rail on the west edge to a stack, twice as many stacks
  share the current, and an M5 strap meets M6 every 5.4 um.
* One extra M7 pair straddling the east slices' centre line.

A first version shifted all M7 straps so that the regular grid met both
lines. It put a VDD strap on the spine's east edge (x = 202.77 um), whose
vias pulled the spine's M6 straps into the slices' pin area, and the router
left 186 violations (93 M6 shorts at x = 202.5 um). The regular straps went
back to their old places, with only the extra pair added.

Ideas were judged with OpenROAD's drop analysis on the routed DEF, with
the instance powers of the 4f41fd0 sign-off run (instances that synthesis
renamed took their cell's mean power). On the 4f41fd0 layout it read
2.14% for sign-off's 2.15%. The scratch script is not kept.

.. list-table:: Drop analysis, same instance powers, routed top
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst point
   * - 4f41fd0
     - 2.03% (sign-off)
     - 2.15% (sign-off)
     - spine's west edge
   * - M5 and M6 every 5.4 um
     - 1.79%
     - 1.29%
     - east slices' centre line; spine and bands at most 0.55% VDD,
       0.66% VSS
   * - and the extra M7 pair
     - 1.21%
     - 1.02%
     - east slices' line on VDD (8.5 mV), west on VSS (7.1 mV);
       spine and bands at most 0.55% VDD, 0.61% VSS

Closing run
-----------

The whole top run of the closing run (commit 88e9bd2, ``make signoff``)
passed the drop check on both rails::

   PASS  ir           2 of 2 items passed, 10345 s
   drop/VDD  1.2359 % (at most 2.1), 8.65 mV at u_slice_e1 (263.358, 243.792)
   drop/VSS  1.0334 % (at most 2.1), 7.23 mV at u_slice_w3 (61.83, 455.58)

.. list-table:: Static drop, sign-off
   :header-rows: 1

   * - run
     - top VDD
     - top VSS
     - worst in the spine and bands
     - slice VDD
     - slice VSS
   * - 4f41fd0
     - 2.03%
     - 2.15%
     - 15.0 mV, west edge of the spine
     - 0.37%
     -
   * - 88e9bd2, closing run
     - 1.24%
     - 1.03%
     - 4.36 mV VDD, 5.13 mV VSS
     - 0.37%
     - 0.32%

Both rails now sit 0.86 points or more under the top's share. The worst
points are the slices' lumped nodes (east column on VDD, west on VSS), so a
change of routing inside the spine does not move the figure.

.. image:: top-vss-drop.png
   :width: 300
   :alt: VSS drop map of the top

VSS drop of the closing run (``make drop-map``, from sign-off's voltage
file): 1 um a pixel, the worst drop in each, dark blue at 0 and red at
14.7 mV (2.1%). The squares are the slices' lumped nodes. ``top-vdd-drop.png``
is the same for VDD.
