Kokako-EQ design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second review of the plan added rows 13 to 17, and a review of the release
1.2 layout plan (slice clock pin, trees, spares, decaps) rows 18 to 21. Each row gives the failing
case, its severity, the fix now in the specification and the test or run
that covers it. No requirement was eased. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - A seed applied as soon as it was ready (cycle 198) reached the
       multipliers while the previous burst's last 29 cycles were still
       there, so those symbols were equalized and adapted with the new
       taps at a 32-cycle gap.
     - The seed is held and loaded at a fixed 232 cycles after the detected
       preamble start. The gap rule is at least 32 cycles.
     - ``min_gap``, first burst's tail compared bit for bit
   * - 2
     - serious
     - A seed load cleared the accumulators that feed the broadcast, so the
       first update broadcast taps near step times gradient and closed the
       eye for the burst.
     - A seed load writes the accumulators' tap bits and clears only their
       fraction bits.
     - every burst of ``workload`` compared bit for bit
   * - 3
     - serious
     - A Y preamble that changed sign every repetition made the Y column a
       negacyclic convolution, about 5 dB of SINR lost on a two-tap
       channel.
     - Both preamble copies are strictly periodic. X uses the even bins
       and Y the odd bins, and each column is interpolated onto the other
       bins.
     - model study (runs/model_study.rst); ``workload`` and ``phases`` on
       rotated and dispersive channels
   * - 4
     - serious
     - A second preamble during the estimate overwrote the averager and the
       bin memory, corrupting both seeds.
     - Preamble starts are at least 240 cycles apart. A preamble detected
       while the estimator is busy is ignored, counted, and not seeded.
     - ``busy``
   * - 5
     - serious
     - A ``clk`` reset alone returned the settings to their defaults while
       the ``hclk`` side saw nothing: stale read-back, no resend, OKAY
       during the reset.
     - Each domain's reset state crosses to the other. The ``hclk`` side
       answers ERROR, abandons the handshake and resends every setting.
     - ``clk_reset``, ``hclk_reset``, ``both_resets``
   * - 6
     - serious
     - With the search gated by the burst window, a window opening in the
       middle of the preamble set the start at the opening.
     - The correlator runs in every cycle and the window gates only the
       decision. A preamble in progress when the window opens is not
       seeded.
     - ``late_window``
   * - 7
     - serious
     - ``fec_valid`` followed the window alone, so a missed preamble or a
       ``clk`` reset in mid-burst gave valid symbols from unseeded taps.
     - ``fec_valid`` and adaptation need a seeded burst, which starts at
       the detected preamble start and ends with the window or a reset.
     - ``missed``, ``clk_reset``
   * - 8
     - serious
     - The spine's registers and multipliers come to 30,000 cells or more
       against an estimate of 20,000.
     - Periodic preamble and a planned size taken from the first
       synthesis. The aligned interpolation later forced two cycles a bin,
       and the spine stays over its planned size (open).
     - cell counts in the runs table
   * - 9
     - minor
     - The seed and update latencies could not be seen at the pins.
     - The ``observe`` setting widens ``fec_valid``. The bench measures with
       the stated 7-cycle depth from the tap register to the pins.
     - ``workload`` FIGURE lines, ``observe_reset``
   * - 10
     - minor
     - 118 x 96 um at 53% left too little area for the slice.
     - First estimate 122 x 102 um, outline fixed at RTL freeze.
     - utilization at the first placement
   * - 11
     - minor
     - Products of the old taps could reach a decision after the seed load
       and update the new seed.
     - Each product carries the tap epoch, and older gradients are dropped.
     - ``min_gap``
   * - 12
     - minor
     - Two windows and flags take 242 bits, and registering only the write
       path put a read and a write on one macro in one cycle.
     - 242 of 256 bits, writes and reads on alternate cycles, both paths
       registered alike.
     - assertion in ``eq_sram_64x256`` in every bench run
   * - 13
     - serious
     - The lag-32 autocorrelation is the same at every phase of the
       preamble, so its rising edge gives the start only to about 3 samples
       rms. Three samples move the main tap of the inverse channel out of
       five taps, yet the burst counts as seeded.
     - The detector gives the coarse start. The phase step of the channel
       estimate between bins two apart gives its delay for a start error
       from 7 samples early to 8 samples late, the coarse start resolves
       the rest, and the inverse DFT is taken at positions shifted by that
       delay.
     - model study with and without fine timing; ``phases``
   * - 14
     - serious
     - From cycle 192 the estimator is idle while the window is still open,
       so payload that crosses the threshold (about 8e-9 per cycle, or every
       cycle for a repeated 16-symbol pattern) restarted the estimate and
       replaced good taps in mid-burst. A ``clk`` reset released in
       mid-preamble looked like a new preamble.
     - The detector is armed by a rising window, only after the window has
       been seen low since reset, and disarmed by its first detection.
     - ``payload_repeat``
   * - 15
     - serious
     - The window opens 20 cycles before the preamble and the stored flag
       only means that it was open, so LMS adapted the fresh seed on 20
       cycles of noise before the first preamble symbol.
     - Adaptation and ``fec_valid`` start at the window of the detected
       preamble start, by a qualifier in the spine that holds two pending
       starts.
     - ``early_window``
   * - 16
     - serious
     - A constant input between bursts (ADC offset above the noise) agrees
       perfectly with itself at lag 32, so it reads as a preamble and the
       real one is lost on every burst.
     - The detection condition also needs a minimum number of sign changes
       within the 32 samples.
     - ``quiet_gap``, with constant gaps of either sign
   * - 17
     - serious
     - The estimator's SRAM was rotated by 90 degrees in the south band,
       which turns its fins and gates, so it could not be made, while
       placement, DRC and LVS of the abstract would all pass.
     - SRAMs are placed only R0, MX, MY or R180, and the floorplan check
       enforces it. The south band is sized for the standing macro (about
       52 um) before the outline is frozen.
     - floorplan check in CI
   * - 18
     - serious
     - Decaps filling the free sites before detailed routing, nearest the
       leaf clock buffers and the multipliers first, would pack those
       areas and leave no room for hold buffers, later changes or the
       spares' new wires. At the top, ten times the clock network's
       capacitance is over 150 pF.
     - Free spans are cut into pieces of about 2 um, a decap takes at most
       the first half of a piece and none narrower than a DECAPx4, and the
       channel beside each SRAM's pins gets none.
     - router violations at both levels (0), sign-off routing and drc
   * - 19
     - serious
     - The block's ``clk`` insertion falls by about 80 ps at SS and by a
       different amount at FF, so a chip tree built to release 1.1's
       figures would clock its registers late and lose the ports' setup
       and hold budgets.
     - The integration document gives the new insertion at each corner and
       the views are written again from the new layouts.
     - sign-off ``clock_arrival``, ``make handoff-check``
   * - 20
     - serious
     - With faster slices the top's registers and the slices' registers
       can drift apart between corners, and the crossings between row
       stations and slices have only 11.5 ps of hold at FF.
     - The top's tree is balanced against the slices' views at both
       corners, and flat timing reads every crossing at SS and FF in both
       modes.
     - ``make flat-timing``, top sign-off hold at FF
   * - 21
     - serious
     - Spare gates have constant outputs and spare flip-flops are
       registers that the synthesized netlist lacks, which the sign-off
       structure and equivalence checks could refuse.
     - Spare outputs are left open and the flip-flops keep a tied data
       input; both levels are checked whole.
     - sign-off structure and equiv at both levels, the placed slice's
       equivalence with the RTL (``make equiv-slice``)
