Estimator area
==============

The first estimator met its 222-cycle budget and was bit exact, but took
73,737 cells at the slow corner with the project's synthesis settings
(registers kept), 120 general multipliers and 11,251 flops. The aligned
interpolation needs the fine-timing delay, and so the whole DFT, before any
per-bin work, which left about 110 cycles for interpolation, MMSE and the
inverse DFT, at two cycles a bin.

The rework kept the arithmetic and the schedule's end points and removed
work that the schedule did not need: five shared complex lanes in place of
eight (four for the DFT and then the inverse DFT, one for the fine-timing
sum and then the interpolation), the DFT folded on inputs that share a
twiddle, the interpolation reading straight from the SRAM output, constant
compares for the delay sector, and a three-multiply complex product in the
MMSE numerator. Run at commit 0ccd4bf, unit synthesis of
``eq_estimator`` at 888.9 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 73,737
     - 56,042
   * - flops
     - 11,251
     - 8,437
   * - cell area (um2)
     - 11,799
     - 9,319
   * - general multipliers
     - 120
     - 63
   * - synthesis at 800 ps
     - met, 76,755 cells
     - met, 59,157 cells

Both versions were checked bit for bit against the reference model on
2,160 estimates (every ``s*``, noise 0, 256, 65535 and random, flat,
rotated, dispersive and random channels, saturated ``Hq``, ``det`` = 0,
``e`` < 11, saturated ``W``, reset in mid-estimate), and the top's bench
passes.

A size near the plan needs a different schedule, not more trimming: three
cycles a bin in the MMSE would remove about a third of its 43 multipliers
but needs about 12 more cycles, which only a faster DFT could free, and a
DFT four bins at a time needs a new channel memory layout. Neither was
tried. A variant with shifter-free weight saturation missed the clock by
36 to 46 ps and was dropped. The spine therefore stays over its planned
size, which is open in the sign-off size check.
