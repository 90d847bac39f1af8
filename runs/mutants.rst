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

Second draw
-----------

The run before this record's commit left eight survivors at the top and
seven at the slice level. The top's draw moved once the bench changed, and
brought one more, an inverted bit of the detector's agreement offset. Each
survivor was applied by hand to a copy of the RTL and the whole bench was
run on it in Verilator, built as the sign-off builds it. Four were visible
at the ports and now fail. The others change nothing at the ports in
functional operation, that is with ``test_mode`` low and every ``rst_n``
pulse at least 16 ``clk`` cycles long, as the interface requires.

``quiet_gap`` now runs at LMS step 0. From step 1 up the scaled gradient is
even, so an accumulator whose lowest bit is inverted differs from the true
one in that bit alone, on the same side of both saturation bounds, and the
ten tap bits never see it. At step 0 the gradient can be odd, the
difference drifts upward, and the soft values differ from cycle 618.

``phases`` gains two bursts. The 41st is detected at sample 14 with the
agreement sum exactly at the threshold through sample 15, so a sum one low
in the last four samples of a cycle moves the detection into the next
cycle and the burst a cycle later. The 42nd passes a fractional delay of
0.56239 samples (a windowed sinc), and its fine-timing sum lies within 32
of a sector boundary in its imaginary part, so a start value of 32 instead
of 0 moves the delay by one step. The case generator checks both
properties and stops if a change to the model or the traffic loses them.
The new noise also put the first burst's detection at the threshold on
sample 15, so the detector mutant already fails from cycle 578 and the
fine-timing one from cycle 10503.

Every run now ends at an even clock ratio. Before ``CLEAR`` is tested,
``clk`` moves to exactly half the ``hclk`` period, with its rising edges
937 ps and 2187 ps after each rising ``hclk`` edge. A status request that
toggles on every ``clk`` edge, instead of waiting for its acknowledge, then
reads the same at every ``hclk`` edge, so the snapshot stops and the
cleared counters never arrive. The handshake as designed delivers them
within the 12 ``hclk`` cycles that the check allows. At the nominal clocks
the broken handshake only gives fresher snapshots, which the interface
allows, and every snapshot is whole in zero-delay simulation.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run failed
     - new test or argument
   * - ``eq_lms.sv:121``, bit 0 of ``accumulator[m]`` inverted in
       ``difference``
     - every case ran at step 4 or 8
     - ``quiet_gap`` at step 0
   * - ``eq_detector.sv:148``, bit 0 of ``agree_high_q[1]`` inverted in
       ``agree_offset[3]``
     - no detection had its agreement sum at the threshold late in a cycle
       with the parity that moves it across the cycle
     - burst 41 of ``phases``
   * - ``eq_regfile_clk.sv:50``, status snapshot restarted without its
       acknowledge
     - at 1.125 GHz against 400 MHz the sampled request still changes
       often
     - even clock ratio before ``CLEAR``, in every run
   * - ``eq_est_channel.sv:108``, ``z_im`` cleared to 32
     - no burst lay that close to a sector boundary
     - burst 42 of ``phases``
   * - ``eq_clock_gate.sv:8``, ``test_enable`` of the pack gate of
       ``u_slice_e3`` held low
     - ``test_mode`` is low in functional operation
     - Equivalent. With ``test_mode`` high the open gate only reloads
       ``pack`` and ``unpack`` on odd counts with what they already hold.
       A copy of the bench with ``test_mode`` high printed the same outputs
       in every cycle of all twelve runs with and without the change.
   * - ``eq_lms.sv:147``, accumulators without reset
     - no output depends on it
     - Equivalent. The broadcast of the first edge after the release
       reaches the slices while their own reset, four registers behind,
       still clears the taps. The loads during the reset either meet that
       reset or give soft values that leave the output bank inside its own
       16-cycle reset. After that only a seed, which replaces every bit,
       loads the accumulators.
   * - ``eq_est_idft.sv:81``, ``product_step[1]`` set while idle
     - no output depends on it
     - Equivalent. The count feeds only the lane index, and the ring adds
       a lane product only three cycles after a step with ``product_run``
       high, when the count runs 0 to 4 from ``hold_load`` as designed.
   * - ``eq_burst_control.sv:96``, ``timer_count`` without reset
     - no output depends on it
     - Equivalent, as argued above.
   * - ``eq_slice.sv:52``, tap gate always open (both levels)
     - no output depends on it
     - Equivalent, as argued above. The last load after a reset carries
       the cleared accumulators, so the open gate reloads zero taps.
   * - ``eq_slice_window_buffer.sv:140``, ``window_out`` cleared only by
       ``primed``
     - no output depends on it
     - Equivalent. On the first edge of a reset one more window leaves the
       buffer, but the taps clear on that edge, so its products are zero,
       and the valid bits behind it are still in reset on the next edge.
   * - ``eq_slice_decision.sv:25``, clamp compared against 6
     - equivalent
     - A value of 7 clamps to 7.
   * - ``eq_slice_window_buffer.sv:43``, ``access`` stuck at 1
     - no output depends on it
     - Equivalent. It acts only in reset, where it writes the held word to
       word 0 of the first macro. That word is read at count 251 of the
       first lap, which ``primed`` still blanks, and is written again at
       count 256.
   * - ``eq_slice_window_buffer.sv:61``, first macro written on odd counts
     - no output depends on it
     - Equivalent. The write moves from count 4a to 4a + 1 with the same
       address and data, since ``write_data`` loads only on odd counts.
       That macro is read on counts 4a + 3 only, 251 counts after each
       write.
   * - ``eq_slice_window_buffer.sv:62``, second macro also written on odd
       counts
     - no output depends on it
     - Equivalent. It writes the same word again one count later, and that
       macro is not read on those counts.
   * - ``eq_slice.sv:62``, ``taps_epoch`` without reset
     - no output depends on it
     - Equivalent at the top. The tap gate is open in reset, so the epoch
       loads the station's ``tap_epoch``, which is already 0 when the
       slice's reset begins.

Every hand-applied equivalent passed all twelve runs. The four new tests
fail their own runs (``quiet_gap``, ``phases``) or, for the snapshot
handshake, eleven of twelve, since ``both_resets`` reaches ``CLEAR`` with
zero counters. No survivor of these draws is left unanalysed, and the
eleven equivalents above remain without a test because no port shows them.
The accumulators without reset are equivalent only for legal resets. A
one-cycle ``rst_n`` pulse lets them change the outputs, but such a pulse is
outside the interface, and the model does not describe it either (the
unmutated RTL already differs from it after one).

After the change (this record's commit, ``signoff run ... --only
lock,design,bench,mutants -j 4`` for each level)::

   kokako_eq  PASS  bench        16 of 16 items passed, 44 s
   kokako_eq  PASS  mutants      2 of 2 items passed, 1011 s
   eq_slice   PASS  bench        15 of 15 items passed, 65 s
   eq_slice   PASS  mutants      2 of 2 items passed, 186 s

At the top 29 of 30 over all modules and 16 of 20 in control logic are
caught. The survivors are the pack gate's test enable, the accumulators
and the timer count without reset, the idle step count of the inverse DFT
and the open slice tap gate, all in the table above. The slice level
catches 28 of 30 and 15 of 20, and its seven survivors are the seven slice
rows of the table. The lock check had nothing to compare outside the
project's own tree, and coverage and the gate-level runs were not repeated
here.

Product valid out of reset
--------------------------

A product valid register of the FIR that leaves reset high
(``eq_slice_fir.sv`` line 65, ``product_valid <= 1'b1`` in reset) passed
every run of both benches at commit 24a1bb0. In each slice it gives one
extra valid cycle after every reset, which reaches the output bank with the
symbols of an ignored cycle 12 ``clk`` edges after ``rst_n`` rises at edge
``e``. The interface requires ``fec_valid`` low through edge ``e + 268``.
Every case ran with ``observe`` low, so the extra cycle was never
seeded and never shown. With ``observe`` high it shows only if the
setting, which the ``clk`` reset returned to 0, is in force again by edge
``e + 11``. The resend is loaded at edges ``e + 11`` to ``e + 14``,
depending on the phase of ``hclk``, so only some resets can show it.

The new case ``observe_reset`` sets ``observe`` and applies 15 ``clk``
resets of the minimum length, 318 cycles apart. At the bench's 889 ps clock
that is 113 ``hclk`` cycles and 202 ps, so the releases step through a
whole ``hclk`` period, and the generator stops if two neighbouring phases
are more than 250 ps apart. After each reset a window without a preamble
shows ``observe`` at work, and seeded bursts come before the first reset
and after the last. The twelve runs of the top bench are the most that a
bench may have, so both sign-off configurations run the case as a second
bench, which the coverage and mutant checks of ``make ci`` use.
``make case-bench`` runs it in the simulator, also in ``make ci``, and a
``[[fault]]`` entry in each configuration plants the fault and expects that
target to fail.

.. list-table::
   :header-rows: 1

   * - run (commit 7b6df0a and its fault)
     - RTL as designed
     - with the fault
   * - simulator, ``+seed=1`` to ``24`` (every ``hclk`` offset different)
     - 24 of 24 pass
     - 24 of 24 fail, at 1 to 3 of the 15 resets
   * - ``signoff run --only coverage``, top and slice
     - PASS
     - ERROR, the ``observe_reset`` run does not pass
   * - ``signoff run --only faults``, top and slice
     - PASS, the command exited with 2 and printed the fault's line
     - (planted by the check)

A probe added to a scratch copy of the bench, not kept, printed the edge at
which ``cfg_observe`` returned after each reset of the ``+seed=1`` run:
``e + 11`` at two resets, which are the two that fail with the fault, and
``e + 12`` to ``e + 14`` at the others::

   MISMATCH cycle 4348 expected 000000000000000000000000000000000 got 100000000000000000000000000000000
   MISMATCH cycle 4666 expected 000000000000000000000000000000000 got 100000000000000000000000000000000
   FAIL 2 output cycles differ from the reference

The mutant draws with the second bench (``signoff run ... --only mutants``)
catch 29 of 30 and 17 of 20 at the top and 29 of 30 and 15 of 20 at the
slice level, with the survivors already in the table above. The second bench
does not count at a release, where the design's own bench alone binds
(96.7% and 85% at the top, 96.7% and 75% at the slice, as with it).
The case was not run on the netlists, and whether the gate-level check of a
whole sign-off run includes a second bench was not tried.
