Kokako-EQ interface
===================

Kokako-EQ equalizes the upstream bursts of one coherent-PON port. It takes
16 samples of each polarization per ``clk`` cycle from the ADC and delivers
8 soft QPSK symbols of each polarization per cycle to the FEC decoder. A
32-bit AHB-Lite slave on ``hclk`` holds the settings and the status
counters. This document gives everything that is visible at the ports and
registers. The arithmetic behind each output bit is given in
:doc:`processing`, and the implementation in :doc:`plan`.

The sizing parameter ``TAPS`` (taps per filter, 3 to 5) is fixed at
synthesis. It is readable in the ``ID`` register. Widths below that depend
on it are given for ``TAPS = 5``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - sample clock, 1.125 GHz (888.9 ps)
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk`` logic, active low
   * - ``adc_data[383:0]``
     - in
     - ``clk``
     - 16 samples of each polarization, 6-bit I and Q
   * - ``mac_burst_window``
     - in
     - ``clk``
     - burst window from the MAC, high while a burst may arrive
   * - ``fec_soft[127:0]``
     - out
     - ``clk``
     - 8 soft symbols of each polarization, 4-bit I and Q
   * - ``fec_valid``
     - out
     - ``clk``
     - ``fec_soft`` belongs to a seeded burst
   * - ``hclk``
     - in
     -
     - AHB clock, 400 MHz (2.5 ns), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - reset of the ``hclk`` logic, active low
   * - ``ahb_hsel``
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - ``hclk``
     - byte address, bits 1:0 ignored
   * - ``ahb_htrans[1:0]``
     - in
     - ``hclk``
     - transfer type (NONSEQ and SEQ start a transfer)
   * - ``ahb_hwrite``
     - in
     - ``hclk``
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - ``hclk``
     - transfer size, only 3'b010 (word) is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - ``hclk``
     - bus ready, qualifies the address phase
   * - ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - ``hclk``
     - transfer done
   * - ``ahb_hresp``
     - out
     - ``hclk``
     - ERROR when high
   * - ``test_mode``
     - in
     - static
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``scan_in[55:0]``
     - in
     - shift
     - scan chain inputs
   * - ``scan_out[55:0]``
     - out
     - shift
     - scan chain outputs

``test_mode`` and ``scan_en`` must be low in functional operation. Scan
chains 0 to 31 are the slices' own chains (slice ``u_slice_w0`` first, four
chains each, in the order w0, e0, w1, e1, w2, e2, w3, e3). Chains 32 to 54
hold the spine's ``clk`` registers and chain 55 the ``hclk`` registers.

Data formats
------------

A sample is a 6-bit two's complement I or Q value. Sample ``s`` (0 to 15,
0 first in time) of polarization ``p`` (0 is X, 1 is Y) and component ``c``
(0 is I, 1 is Q) of a cycle occupies ``adc_data[((2s+p)*2+c)*6 +: 6]``.

A soft symbol is a 4-bit two's complement I or Q value. Symbol ``k`` (0 to
7, 0 first in time) of polarization ``p`` and component ``c`` occupies
``fec_soft[((2k+p)*2+c)*4 +: 4]``. Symbol ``k`` of an output cycle is the
equalized value at the input sample ``2k + 2 - TAPS + TAPS/2`` (integer
division) of the corresponding input cycle, which is sample ``2k - 1`` for
``TAPS = 5``. Symbol 0 therefore uses samples of the previous cycle.

Samples, strobe and outputs
---------------------------

``adc_data`` and ``mac_burst_window`` are sampled together on each rising
edge of ``clk``. The strobe sampled with a cycle's samples is that cycle's
burst flag. There is no backpressure and every cycle's samples are used.

The soft symbols computed from the samples of input cycle ``x`` appear on
``fec_soft`` in output cycle ``x + 266``, that is, after the 266th rising
edge that follows the edge which sampled them. ``fec_soft`` carries a value
in every cycle. ``fec_valid`` qualifies it:

* With the ``observe`` setting low (the default), ``fec_valid`` is high in
  output cycle ``x + 266`` when input cycle ``x`` belongs to a seeded burst.
  Input cycle ``x`` belongs to a seeded burst when its burst flag is high,
  a preamble start ``P`` was detected and accepted with ``P <= x``, and the
  burst flag has not fallen (gone from high to low) in any cycle after
  ``P`` up to ``x``.
* With ``observe`` high, ``fec_valid`` follows the burst flag of input cycle
  ``x``, seeded or not, so that the effect of new taps can be seen.

Taps are zero after a reset of the ``clk`` logic, so ``fec_soft`` is zero
until the first seed is loaded.

Burst traffic rules
-------------------

Each burst opens with a preamble of 16 repetitions of a known 32-sample
sequence on each polarization (512 samples, 32 cycles). The sequences are
given in :doc:`processing`. The preamble may start at any sample of a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - rule
     - when it is broken
   * - The burst window opens at least 4 cycles before the first preamble
       sample and stays open to the burst's last sample.
     - A preamble whose detection condition has already risen when the
       window opens (about 3 cycles after its start) is not detected, and
       its burst is not seeded. One that the window catches earlier is
       detected.
   * - The window falls between bursts (one preamble per window).
     - Only the first preamble of a window is detected.
   * - The gap from one burst's last sample to the next preamble is at least
       32 cycles.
     - The first burst's last symbols may be equalized with the new taps.
   * - Preamble starts are at least 240 cycles apart.
     - A preamble detected while the estimator is busy is ignored, counted
       in ``COUNT_BUSY``, and its burst is not seeded.
   * - A burst lasts at least 40 cycles after its preamble.
     - None for the block; shorter bursts leave no payload.

Detection
^^^^^^^^^

The detector compares the sign bits of every sample with those of the sample
32 positions earlier. It runs in every cycle, and the burst window gates
only its decision. It is armed when the burst flag rises, that is, in a
cycle with the flag high after a cycle with the flag low. After a reset of
the ``clk`` logic the flag must be seen low before it can rise, in a
processed cycle (input cycle ``e + 3`` or later); the ignored cycles do not
count. The first detection in a window disarms the detector until the flag
falls and rises again, so payload that resembles a preamble cannot restart
the estimate.

A detection needs a rising edge of the detection condition while the
detector is armed and the flag is high. The condition requires both a
correlation at or above ``threshold`` and at least ``min_changes`` sign
changes within the same 32 samples, so a constant input between bursts
(an ADC offset above its noise) never reads as a preamble. The exact rule
is given in :doc:`processing`.

A detection is accepted when the estimator is idle. The estimator is busy
from an accepted detection in input cycle ``t1`` until its seed is loaded
into the LMS accumulators, so a detection in input cycle ``t`` with
``1 <= t - t1 <= 226`` finds it busy. Such a detection increments
``COUNT_BUSY``, disarms the detector and is otherwise ignored. Each accepted detection increments ``COUNT_DETECT``,
and each seed load ``COUNT_SEED``.

Seeding and adaptation
^^^^^^^^^^^^^^^^^^^^^^

The detected preamble start ``P`` is a cycle index derived from the
detection (see :doc:`processing`). The seed taps are in every slice's tap
register from the rising edge that samples input cycle ``P + 232``. The
first soft symbols computed with them are those of output cycle
``P + 239``, which is 7 cycles later: 4 cycles from the tap register to the
slice's symbol register and 3 more to ``fec_soft``.

A seed load writes the tap bits of the LMS accumulators and clears their
fraction bits. Decision-directed LMS then adapts the taps once per cycle,
on the decisions of input cycles that belong to a seeded burst (as for
``fec_valid`` with ``observe`` low) when the ``adapt`` setting is high. Windows
that arrived before the detected preamble start are never used, although
their burst flag may be high. A decision made with taps from before the
latest seed load is dropped. The taps updated from the decisions of input
cycle ``x`` are in every slice's tap register from output cycle
``x + 271``, so they first change the symbols of output cycle ``x + 278``.
A decision and the first symbol that its update changes are 12 cycles apart
at ``fec_soft``.

Register file
-------------

The register file is an AHB-Lite slave on ``hclk``. Only word transfers
(``ahb_hsize`` = 3'b010) are accepted. Accesses complete with zero wait
states and an OKAY response, except as listed under ERROR responses.
Addresses are byte addresses. Reserved bits read as zero and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - register
     - access
     - fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - [31:8] 0x4B4551 ("KEQ"), [7:4] 0, [3:0] ``TAPS``
   * - 0x04
     - ``CTRL``
     - RW, crosses
     - [0] ``adapt`` (1), [1] ``observe`` (0)
   * - 0x08
     - ``DECISION``
     - RW, crosses
     - [15:0] ``amp``, unsigned (2048), [19:16] ``soft_shift`` (9)
   * - 0x0C
     - ``LMS``
     - RW, crosses
     - [3:0] ``step`` (4)
   * - 0x10
     - ``ESTIMATOR``
     - RW, crosses
     - [15:0] ``noise`` (256)
   * - 0x14
     - ``DETECTOR``
     - RW, crosses
     - [7:0] ``threshold`` (96), [15:8] ``min_changes`` (48)
   * - 0x18
     - ``STATE``
     - RO
     - [0] ``clk`` logic in reset, [1] settings transfer pending
   * - 0x1C
     - ``COUNT_DETECT``
     - RO, crosses
     - [15:0] accepted detections (0)
   * - 0x20
     - ``COUNT_BUSY``
     - RO, crosses
     - [15:0] detections while busy (0)
   * - 0x24
     - ``COUNT_SEED``
     - RO, crosses
     - [15:0] seed loads (0)
   * - 0x28
     - ``CLEAR``
     - WO, crosses
     - [0] write 1 to clear the three counters; reads as zero

The counters wrap at 2\ :sup:`16`. Each of ``threshold`` and
``min_changes`` counts sign bits out of 128; the other settings are
defined in :doc:`processing`.

Settings and status crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A write to a setting takes effect in the ``hclk`` register at once and is
read back from there. The ``hclk`` side sends the whole settings word,
together with a clear bit, to the ``clk`` logic by a toggle handshake. Every
write to a setting starts a transfer, even of the value that it holds; a
write of 0 to ``CLEAR`` starts none. A write of 1 to ``CLEAR`` is held until
the next transfer starts, and that transfer toggles the clear bit, so every
such write clears the counters. Writes of 1 that are held together give one
clear. The ``clk`` logic takes all settings of a word in one cycle, so it
never sees a mix of two words. A write while a transfer is in flight is
carried by the next transfer, which starts when the one in flight is
acknowledged. Intermediate values of a setting that is written several times
during one transfer may never reach the ``clk`` logic. The last value
written always does. A setting reaches the ``clk`` logic at most 6 ``hclk``
cycles and 8 ``clk`` cycles after its write's data phase, or after the
release of a reset that came between. The first input cycle that it applies
to is not specified. Once ``STATE`` bit 1 reads 0 it stays 0 until the next
write to a setting or to ``CLEAR``, or a reset.

The status counters cross back the same way, as one snapshot of all three,
sent again as soon as the previous snapshot is acknowledged. A read returns
the last snapshot received, which lags the counters by at most 8 ``hclk``
cycles and 4 ``clk`` cycles. After ``hresetn`` the counters read zero until
the first snapshot arrives, at most 10 ``hclk`` cycles later.

A clear request that reaches the ``clk`` logic in the same cycle as an
increment clears the counter first, so the counter then reads 1.

Resets
^^^^^^

``rst_n`` and ``hresetn`` are asynchronous. Each has its own reset
synchronizer, and a reset of one domain leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles
     - Clears every ``clk`` register: taps, accumulators, detector,
       estimator, counters, and the settings, which return to their reset
       values until the register file sends them again. Samples are
       ignored and ``fec_valid`` is low.
   * - ``hresetn``
     - 4 ``hclk`` cycles and 8 ``clk`` cycles
     - Clears every ``hclk`` register. The ``clk`` logic keeps running with
       its current settings until the register file sends the reset values.
   * - both
     - the longer of the two
     - as both above

With ``rst_n`` low at the ``clk`` edges ``f`` to ``e - 1`` and high from
edge ``e``, the samples and burst flags of input cycles ``f + 1`` to
``e + 2`` are ignored. They read as zero samples with the flag low, and the
symbols of earlier input cycles are zero. The detector must then see the
flag low before it can arm. Samples from input cycle ``e + 3`` on are
processed. The outputs after the edges ``f + 1`` to ``e + 268`` are zero,
``fec_valid`` included, because they belong to ignored cycles or to cycles
whose symbols were in flight during the reset. A detection whose seed had
not been loaded is cancelled.

With ``hresetn`` low at the ``hclk`` edges ``f`` to ``e - 1`` and high from
edge ``e``, the ``hclk`` logic is in reset at the edges ``f + 1`` to
``e + 2``. An address phase sampled at edge ``f`` gets its full response,
and an ERROR response then in progress completes, but a write there changes
no register, since every register takes its reset value at edge ``f + 1``.
Address phases at the edges ``f + 1`` to ``e + 2`` are ignored, and the
first that is accepted is the one sampled at edge ``e + 3``. Apart from
completing an ERROR, the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low from edge ``f + 1`` until then.

Each domain's reset state crosses to the other through a two-stage
synchronizer. When the ``hclk`` side sees the ``clk`` logic leave reset it
sends all settings again, and after ``hresetn`` it sends the reset values.
A transfer that is in flight when either side enters reset is abandoned.

ERROR responses
^^^^^^^^^^^^^^^

An access ends in a two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high) when:

* its size is not a word,
* its address is not in the table above, or
* it reads or writes a register marked "crosses" while the ``hclk`` side
  sees the ``clk`` logic in reset. It does so from the first ``hclk`` edge at
  which the synchronized ``clk`` reset state is high, and for address phases
  at the edges ``e + 3`` and ``e + 4`` after ``hresetn`` rises at edge ``e``,
  until the state has been sampled.

A ``STATE`` read with its address phase at ``e + 3`` reads bit 0 as 1; from
``e + 4`` it reads the sampled state. An ERROR access changes no register.
``ID`` and ``STATE`` answer OKAY whenever the ``hclk`` logic is out of
reset. Writes to the read-only registers answer OKAY and change nothing, and
IDLE and BUSY transfers get a zero-wait OKAY. ``STATE`` bit 1 is also set
while the ``clk`` logic is in reset and after ``hresetn`` until the reset
values have been sent.

Test
----

``test_mode`` opens every clock gate and bypasses both reset synchronizers,
so that the reset ports drive the synchronous resets directly. ``scan_en``
selects the scan path of every scan flip-flop. Every register except the
synchronizer stages is on a scan chain. A chain holds registers of one
clock domain only, and at most 1,000 of them.
