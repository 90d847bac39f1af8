Slice placement at full size
============================

The slice was taken through floorplan, scan swap, global placement, chain
stitching by location, repair and detailed placement on the provisional
outline of 122.04 x 102.06 um, with both SRAMs stacked on the east edge and
the pins on the west edge. Timing is at the slow corner with ideal clocks,
scan flops, 5% OCV derates and 27 ps of setup uncertainty. Run at commit
d8795f5 (``make place-slice``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - +34.3 ps, 0
   * - hold WNS (ideal clocks)
     - +25.2 ps
   * - utilization, cells and SRAMs over the core
     - 51.9% of 11,976 um2
   * - SLVT share after repair
     - 7.6%
   * - scan chains
     - 4 of 760 flops, all on ``clk``

The worst paths run from the tap register through the 6 x 10 multiplier to
the product register, a full-adder tree of about 20 stages::

   Startpoint: taps[250]$_SDFF_PP0_
   Endpoint: u_fir.product_i[2][2][15]$_DFF_P_
      785.343   data arrival time
      819.617   data required time
       34.273   slack (MET)

The first run of the floorplan check caught standard cells placed in the
5 um channel beside the SRAM pins, which is kept for hold buffers. The
channel is now a hard placement blockage during placement, to be opened for
hold repair after the clock tree.

The placed netlist, with its chains stitched, was proved equal to the RTL
with scan held off.

Not checked: clock tree, hold at the fast corner, routing. The SRAM paths
(486 ps of slack on read data, 585 ps on write data) rest on the SRAM's
typical-only view and are estimates. The utilization will rise with the
tree and repair, so the outline is fixed only at RTL freeze.
