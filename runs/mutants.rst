Mutants on the RTL
==================

The sign-off mutation check draws 30 mutants over all modules and 20 more
in control logic, and the benches must catch 26 and 14 of them. The first
run, on the bench as first written, caught 13 of the 20 in control logic.

Three survivors were visible at the ports and got better tests:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run failed
     - new test
   * - fill counter of the window buffer resets to 4
     - no case loaded a seed before the buffer's forced-zero window ended,
       so the leaked windows met zero taps
     - ``clk_reset`` seeds a burst whose preamble starts 8 cycles after a
       reset that followed a burst, so its seed is in the slices while the
       buffers still hold that burst
   * - a settings transfer starts while one is in flight
     - in zero-delay simulation the last value still lands
     - back-to-back writes at the end of every run, and the ``STATE``
       pending bit must not rise again once it has cleared
   * - the ``hclk`` side's synchronized ``clk`` reset state resets to 0
     - the bench read only ``ID`` in the first two transfers after
       ``hresetn``
     - a crossing register accessed at ``e + 3`` and ``e + 4`` must answer
       ERROR

The ``phases`` case also gained eight bursts so that every delay sector
0 to 15 and both signs of the ambiguity correction occur.

After the change (commit bb2f1d2, ``signoff run signoff/kokako_eq.toml
--only bench,mutants``)::

   PASS  bench        16 of 16 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 582 s

26 of 30 over all modules and 16 of 20 in control logic are caught. The
survivors were reasoned through and cannot be seen at the ports:

* The LMS accumulators without their reset. After a reset the first write
  to them is a seed, which replaces every bit, and an update needs a seeded
  burst. The taps broadcast during and just after the reset reach each
  slice while the slice is still in its own reset, which travels with the
  samples and ends later. Applied together with the next one, it fails.
* The slice's tap clock gate always open. The station's tap data changes
  only on the edges where it also raises ``tap_load``, so the tap register
  would load the same value.
* The status snapshot restarting without waiting for its acknowledge. In
  zero-delay simulation the ``hclk`` side captures the whole word on one
  edge and only gets a fresher snapshot. The hazard is a bus changing while
  another clock samples it, which belongs to the crossing check, not to a
  port-level test.
* The burst control's timer count without reset. It is read only with its
  active bit, which resets, and a start loads both on one edge.

LMS and estimator internals that survived (a fraction bit of one
accumulator, a clock gate's test enable, two estimator enables) were not
analysed further.

The slice level draws its own mutants over the slice's RTL, tested in place
by the top's bench (commit bb2f1d2, ``--only mutants``, 217 s): both bars
pass. Of its survivors, the soft-value clamp compared against 6 instead of
7 is equivalent (a value of 7 clamps to 7). The others (a window register
without reset, the SRAM access enable held high, two write-enable parities
and the tap epoch without reset) were not analysed further. Note that the
mutation check simulates without assertions, so the SRAM wrapper's clash
assertion does not count there.
