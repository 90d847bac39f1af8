Seed quality over preamble phases
=================================

The seed must open the eye on its own, for every preamble phase, before
decision-directed LMS can take over. This run checks that in the reference
model for the periodic preamble of the design review (finding 3), with the X
sequence on the even bins, the Y sequence on the odd bins, each channel
column interpolated onto the other bins, and the fine timing from the phase
step between measured bins. It also measures how far the detector's start
estimate ``n* - 48`` lies from the true preamble start ``A0``, which the
fine timing must absorb.

Each burst has the preamble at sample ``A0 = 640 + phase`` and 200 cycles of
QPSK payload, on one of three channels: flat, a polarization rotation (0.6 rad
with a 0.9 rad differential phase) and a dispersive channel (four T/2 taps
with cross-talk on each, main tap at delay 1, then a rotation). Every phase
from 0 to 31 is run with 8 noise seeds, 256 bursts per channel. The window
opens 8 cycles before the preamble. The model detects and estimates, and
the payload is equalized with the seed alone (``adapt`` low). A symbol
component counts as an error when ``y`` has the wrong sign or is zero, and
the eye is the smallest correct-sign margin ``y / amp`` over all payload
symbols. Each burst is scored at its best whole-sample alignment, so that a
delay error of one sample, which only moves the symbol boundary, is not
counted. SNR is the symbol energy over the noise, per polarization.

Four estimator variants are compared on the same bursts. The specified one
follows Kokako-EQ signal processing exactly. The coarse-only variant takes
``D = s*`` without the fine timing. The aligned variant removes the delay's
phase step before interpolating,
``H2_p,1-q(k)[k] = rnd(L_p[k-1] * conj(T[D]) + L_p[k+1] * T[D], 8)``, with
``Z`` and ``D`` taken from the measured columns first, which they already
use alone.

Results
-------

.. list-table:: Phases with decision errors (of 32), symbol error rate and smallest eye, 20 dB, ``min_changes`` 16
   :header-rows: 1

   * - channel
     - specified
     - coarse only
     - aligned
     - aligned, coarse only
   * - flat
     - 21, 1.9e-1, -2.16
     - 31, 3.1e-1, -2.27
     - 3, 5.8e-3, -1.43
     - 31, 1.7e-1, -1.49
   * - rotated
     - 26, 2.6e-1, -2.37
     - 32, 3.4e-1, -2.22
     - 1, 1.9e-3, -1.37
     - 31, 1.4e-1, -1.09
   * - dispersive
     - 24, 2.7e-1, -3.42
     - 32, 2.9e-1, -4.52
     - 0, 0, 0.27
     - 28, 7.7e-2, -0.64

The specified interpolation adds the two neighbouring bins as they are. A
delay of ``D`` samples turns the neighbours by ``+-2 pi D / 32``, so the
interpolated column comes out scaled by ``cos(2 pi D / 32)``. Because ``D``
includes the preamble phase within a cycle (0 to 15) and the channel delay,
the interpolated column is halved at ``D`` = 8, changes sign above it and
cancels the seed at ``D`` = 16. Against a floating-point MMSE inverse of
the true channel, the flat centre tap is off by 0.7 at ``D`` = 0, 20 at
``D`` = 3 and 145 at ``D`` = 6 (units of 1/256). With the aligned form the
error stays at 0.7 (flat), 0.2 (rotated) and 1.7 (dispersive) for every
delay, and a flat unit channel gives a centre tap of 194 (196 with
``noise`` 0).

Without the fine timing, ``D`` is off by the detector's error, and almost
every phase fails with either interpolation. The fine timing found the
true delay in every burst whose true delay lay within its capture range,
-8 to +7 samples from ``s*``.

.. list-table:: Detector error ``n* - 48 - A0`` in samples, 256 bursts per row
   :header-rows: 1

   * - channel
     - 20 dB, ``min_changes`` 16
     - 30 dB, ``min_changes`` 48
   * - flat
     - mean +1.3, sd 2.6, -8 to +9, one at -140
     - mean -2.8, sd 1.6, -7 to +1
   * - rotated
     - mean -0.4, sd 2.5, -8 to +6
     - mean -3.3, sd 1.4, -7 to +1, two at -27 and -26
   * - dispersive
     - mean 0.0, sd 1.9, -6 to +5, one at -163
     - mean -0.6, sd 0.9, -3 to +2

The remaining failures of the aligned variant at 20 dB are the tails of this
distribution: two flat bursts and one rotated burst with an error of +9 or
-8 got ``D`` off by 16, and the flat burst at -140 was a detection in the
noise before the preamble. Errors of a whole period (32 samples) do no harm,
because the preamble is periodic.

With quiet noise the detector fails outright. At 30 dB the noise is 0.32 LSB
per component, most codes are zero and read as positive sign bits, so the
input looks almost constant. ``C`` averages 114 and ``T`` 14, and the
condition holds in 39% of the noise samples at 0.32 and 0.5 LSB (0.5% at
0.7 LSB). With ``min_changes`` 16 every one of the 768 bursts was detected
39 to 191 samples before its preamble, and the aligned variant failed on
every phase. The preamble itself gives ``T`` of 58 (dispersive) to 64. With
``min_changes`` 48 every detection fell within -7 to +2 samples (apart from
the two whole-period errors above) and the aligned variant made no error on
any phase or channel, with a smallest eye of 0.75 (flat), 0.72 (rotated)
and 0.60 (dispersive). At 20 dB ``min_changes`` 48 removes the two noise
detections and changes nothing else. The same setting also fixes the
constant-gap bursts of the test cases, which are detected 43 and 45 samples
early with ``min_changes`` 16 and 0 and 3 samples late with 48.

Command
-------

::

   python3 model/study.py --snr 20
   python3 model/study.py --snr 20 --min-changes 48
   python3 model/study.py --snr 30
   python3 model/study.py --snr 30 --min-changes 48

Each run takes about a minute and repeats exactly.

Not checked
-----------

Adaptation after the seed, carrier frequency offset and phase noise, ADC
clipping, SNR below 20 dB, other settings of ``noise``, and ``TAPS`` of 3
and 4 were not part of this run. The dispersive channel is one fixed
response. The capture range of the fine timing against the detector's
tails was measured but no remedy for it was tried.
