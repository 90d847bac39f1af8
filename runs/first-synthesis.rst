First synthesis and the choice of TAPS
======================================

Both levels were synthesized at full size with ``TAPS = 5`` at the slow
corner (SS, 0.63 V, 100 C) against the 888.9 ps clock, with registers kept
as written so that the RTL and the netlist can be compared register by
register. Run at commit d8795f5 (``make synth-slice synth-top``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - estimated slack
   * - ``eq_slice``
     - 19,008
     - 3,040
     - 5,754
     - +8 ps
   * - ``kokako_eq`` (slices as black boxes)
     - 107,078
     - 20,509
     - 16,766
     - -9 ps

The slice is 27% under the estimate of 26,000 cells. ``TAPS`` is already
at its largest allowed value, so 5 is the setting nearest the estimate and
stays. The slice's planned size is corrected to its measured count, and no
logic was added to reach the estimate.

The spine is more than five times its estimate of 20,000. The estimator
alone takes about 67,000 cells: the aligned interpolation of the channel
matrix needs the fine-timing delay, and so the whole DFT, before any
per-bin work, which leaves about 110 cycles of the 222 for interpolation,
MMSE and inverse DFT at two cycles a bin. The LMS unit (40 accumulators
with a shift, subtraction and saturation each) takes about 14,000. The
locked planned size of the top is 40,000 cells, so the sign-off size check
(at most 1.5 times) fails until the estimator is reduced.

Excerpt of the slice's synthesis log::

   cells 19008
   registers 3040
   area 5754.298

Not checked at this stage: timing with placement, scan and OCV (see
slice-placement.rst), and ``TAPS`` of 3 and 4 in synthesis (the slice RTL
was simulated at 3 and 4 by its unit test only).
