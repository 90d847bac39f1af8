RTL freeze
==========

The RTL was frozen at its state of commit 9f335bf. Both levels were then
taken through GDS on it, the slice's whole sign-off run passed, and the runs
after the freeze called for layout and constraint changes only. From then
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

One change has come since. Commit 2c1eb22 mends the register file, whose
own bench (``make regfile-bench``) failed in every case on the frozen RTL:
``STATE`` could read the ``clk`` logic in reset with no transfer pending, or
idle with a write still in flight, two writes of 1 to ``CLEAR`` during one
transfer cleared nothing, and an ERROR sampled at the first edge with
``hresetn`` low lost its second cycle (``runs/release-1.3.rst``, Register
file). It is the last change to ``rtl/``, and release 1.3 lays out both
levels on it. The slice's RTL is unchanged.

Coverage now runs in CI at both levels, through the sign-off's coverage
check, which asks for 90% of the RTL's lines and branches. The uncovered
points left are saturation bounds that no case reaches, register map
defaults and the test-mode reset bypass.

Outlines
--------

The slice outline follows from the routed slice's area at 53% utilization,
counting standard cells with buffers, tree and taps, plus the two SRAMs,
over the core (the die less a 1.08 um inset on every side):

.. list-table::
   :header-rows: 1

   * - item
     - at 122.04 um
     - at 121.50 um (frozen)
   * - standard cells, um2
     - 3,168.2
     - 3,186.9
   * - taps, um2
     - 38.1
     - 38.1
   * - SRAMs, um2
     - 3,112.2
     - 3,112.2
   * - core, um2
     - 11,976.0
     - 11,922.1
   * - utilization
     - 52.76%
     - 53.15%

At 121.50 um the hold repair on the global routes runs at 18 ps, which
added about 400 cells, and the slice routes at 53.15%, within the 0.5 points
that the layout figures allow. The frozen outline is 121.50 x 102.06 um. The
die follows from it with the spine of 80.03 um, four rows of slices, three
channels of 2.7 um, the north band of 14.04 um and a south band of 87.75 um
that holds the ratio:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice
     - 121.50 x 102.06 um
   * - die width
     - 1.08 + 121.50 + 80.03 + 121.50 + 1.08 = 325.19 um
   * - die height
     - 1.08 + 87.75 + 408.24 + 8.1 + 14.04 + 1.08 = 520.29 um
   * - ratio
     - 1.600
