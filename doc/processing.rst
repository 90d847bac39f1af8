Kokako-EQ signal processing
===========================

This document defines every output bit of Kokako-EQ as integer arithmetic,
so that the reference model (``model/kokako_model.py``) and the RTL agree
bit for bit. Cycle timing at the ports is given in :doc:`interface`.

Notation
--------

All values are integers. ``asr(v, s)`` is ``floor(v / 2^s)``.
``rnd(v, s)`` is ``asr(v + 2^(s-1), s)`` for ``s >= 1``, ``v`` for ``s = 0``
and ``v * 2^(-s)`` for ``s < 0``. ``sat_b(v)`` clamps ``v`` to the range of a
``b``-bit two's complement number. A complex value has I and Q parts that
are processed alike. ``conj`` negates Q. ``rot(v, q)`` multiplies ``v`` by
``j^q``, so ``rot(v, 1)`` maps ``(I, Q)`` to ``(-Q, I)``. Indices of 32-point
sequences are taken modulo 32.

The sample stream
-----------------

``x_p[n]`` is the complex sample ``n`` of polarization ``p`` at the ports,
numbered from the start of operation, so that sample ``s`` of input cycle
``t`` is ``n = 16t + s``. Samples of ignored cycles (reset) are zero, and
their burst flag is low.

Equalizer
---------

Window
^^^^^^

The slice for symbol ``k`` (0 to 7) of input cycle ``t`` reads the window
of ``TAPS`` samples of each polarization that ends at sample
``e = 16t + 2k + 1``. Window sample ``j`` (0 to ``TAPS - 1``) is
``x_q[e - TAPS + 1 + j]``. ``win_data`` packs sample ``j`` of polarization
``q`` and component ``c`` at bits ``[((2j+q)*2+c)*6 +: 6]``.

Taps
^^^^

There are four filters, one for each output polarization ``p`` and input
polarization ``q``, with filter index ``f = 2p + q``. Tap ``j`` of filter
``f`` is a complex value ``w_f[j]`` with 10-bit I and Q, in units of 1/256.
``tap_data`` and the tap register hold it at bits
``[(f*TAPS + j)*20 +: 10]`` (I) and ``[(f*TAPS + j)*20 + 10 +: 10]`` (Q).

Filter
^^^^^^

The slice computes, exactly and without rounding,

``y_p = sum over q in {0, 1} and j of w_(2p+q)[j] * x_q,j``

with complex products ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``. Each
of ``y_pI`` and ``y_pQ`` fits in 21 bits.

Decision
^^^^^^^^

For each of the four components ``v`` of ``y_0`` and ``y_1``:

* the soft value is ``sat_4(asr(v, soft_shift))``,
* the hard decision is ``d = +amp`` if ``v >= 0`` and ``d = -amp`` otherwise,
* the error sign is ``-1`` if ``v < d`` and ``+1`` otherwise.

``sym_data`` holds the soft values of the slice's symbol, polarization
``p`` component ``c`` at ``[(2p+c)*4 +: 4]``, as ``fec_soft`` does.

Gradient
^^^^^^^^

With ``epsilon_p = eI + j eQ`` the error signs of output ``p`` and
``x_q,j`` the window sample that the decision was made from, the gradient
of tap ``j`` of filter ``f = 2p + q`` is ``epsilon_p * conj(x_q,j)``:

``gI = eI * xI + eQ * xQ`` and ``gQ = eQ * xI - eI * xQ``

Each lies within -64 to 64 and is sent as 8 bits. ``grad_data`` holds it
at ``[(f*TAPS + j)*16 +: 8]`` (I) and ``[(f*TAPS + j)*16 + 8 +: 8]`` (Q).

LMS update
^^^^^^^^^^

The spine sums the gradients of all eight slices for one input cycle into
``G_f[j]`` (11 bits per component). Each tap component has a 24-bit
accumulator ``A`` whose upper 10 bits are the tap. An update is

``A <- sat_24(A - G * 2^step)``

for every component of every tap at once. A seed load sets ``A`` to the
seed tap times ``2^14``. The taps broadcast to the slices are ``asr(A, 14)``.
Reset sets every accumulator to zero.

An update is made from the decisions of input cycle ``x`` when ``adapt`` is
high, ``x`` belongs to a seeded burst (:doc:`interface`), and the taps that
those decisions were made with were loaded after the latest seed load (the
tap epoch matches).

The accumulators take an update from input cycle ``x`` at the edge that
samples input cycle ``x + 268``, and the seed of preamble start ``P`` at
edge ``P + 229``. The slices' tap registers follow three edges later. The
symbols of input cycle ``x`` are computed with the taps that the tap
registers hold after edge ``x + 259``. An update from input cycle ``x`` is
dropped when a seed load into the accumulators falls on one of the edges
``x + 257`` to ``x + 268``, because its decisions were made with taps of the
previous epoch, or the seed load falls on the same edge and wins.

Preamble
--------

The preamble is 32-periodic on both polarizations. Its spectrum is flat on
half of the 32 bins: the X sequence occupies the even bins and the Y
sequence the odd bins, so the Y sequence changes sign every 16 samples. For
``m = 4a + b`` (``a``, ``b`` from 0 to 3):

``S_X[2m] = 112 * j^(a*b mod 4)`` and ``S_Y[2m+1] = 112 * j^(3*a*b mod 4)``

and all other bins are zero. The transmitted sequences are the inverse DFT,
``s_p[n] = (1/32) * sum over k of S_p[k] * exp(+j 2 pi k n / 32)``, whose
magnitude is 14 at every sample. The receiver needs only the phases
``phi(k)``, the exponent of ``j`` at bin ``k``. The first preamble sample
is ``n = 0`` of the sequence.

Detector
--------

Sign bits
^^^^^^^^^

``b[n]`` is the four sign bits (MSBs) of ``x_XI, x_XQ, x_YI, x_YQ`` at sample
``n``. The agreement ``a[n]`` is the number of equal bits between ``b[n]``
and ``b[n-32]`` (0 to 4), and the change count ``h[n]`` the number of
different bits between ``b[n]`` and ``b[n-1]``. Over the 32 samples that
end at ``n``:

``C[n] = sum of a[n-i]`` and ``T[n] = sum of h[n-i]`` for ``i = 0 .. 31``

Both lie within 0 to 128. After a reset the history reads as zero samples.
The preamble gives ``T`` of 58 to 64. Quiet noise of under one LSB around
zero reads mostly as positive signs with a few changes, so ``min_changes``
must stay well above the 16 that such noise can reach.

Decision
^^^^^^^^

The condition is ``cond[n] = (C[n] >= threshold) and (T[n] >= min_changes)``.
A detection occurs at the first sample ``n*`` of an input cycle ``t*`` with
``cond[n*]`` true and ``cond[n* - 1]`` false, when the detector is armed in
cycle ``t*`` and the burst flag of ``t*`` is high. The arming rule is in
:doc:`interface`. With 128 sign pairs, an agreement of about 50% before the
preamble and near 100% within it, ``C`` crosses 96 about 48 samples after
the preamble starts. The detected preamble start sample is therefore
``n* - 48``, and the detected preamble start cycle is
``P = t* - 3``. The sample offset ``s* = n* - 16 t*`` (0 to 15) is kept for
the fine timing.

Estimator
---------

Averaging
^^^^^^^^^

After an accepted detection, the sums of 12 preamble periods are

``r_p[i] = sum over u = 0 .. 11 of x_p[16(P + 6) + 32u + i]`` for
``i = 0 .. 31``

which cover input cycles ``P + 6`` to ``P + 29``. Each part fits in 10 bits.

DFT
^^^

With the twiddle table ``T[m] = (round(256 cos(2 pi m/32)), round(256 sin(2 pi m/32)))``
(each within -256 to 256, rounding half away from zero):

``R_p[k] = rnd(sum over i of r_p[i] * conj(T[k*i mod 32]), 8)``

for every bin ``k``, computed exactly before the single rounding. ``R``
fits in 16 bits.

Channel matrix
^^^^^^^^^^^^^^

Bin ``k`` measures column ``q(k) = k mod 2`` of the 2x2 channel matrix. The
least-squares value is ``L_p[k] = rot(R_p[k], -phi(k))``. The measured
column is doubled, ``H2_p,q(k)[k] = 2 * L_p[k]``, and each part is quantized
to ``Hq = sat_10(rnd(H2, 4))``. Row ``p`` is the receive polarization and
column ``q`` the transmit polarization. The other column is interpolated
once the delay ``D`` is known (below).

Fine timing
^^^^^^^^^^^

The phase step between measured bins two apart gives the delay of the
estimated channel. It uses only the measured entries of ``Hq``:

``Z = sum over k and p of Hq_p,q(k)[k+2] * conj(Hq_p,q(k)[k])``

With ``ax = |Re Z|``, ``ay = |Im Z|``,

``v = [4096 ay >= 815 ax] + [4096 ay >= 2737 ax] + [2737 ay >= 4096 ax] + [815 ay >= 4096 ax]``

(each bracket 1 when true). The sector ``u`` (units of 22.5 degrees) is
``v`` when ``Re Z >= 0`` and ``Im Z >= 0``, ``8 - v`` when ``Re Z < 0`` and
``Im Z >= 0``, ``8 + v`` when both are negative and ``16 - v`` otherwise, all
modulo 16. The delay modulo 16 is ``df = (16 - u) mod 16``. The detector
resolves the remaining ambiguity, and the total delay is

``D = (s* + ((df - s* + 8) mod 16) - 8) mod 32``

Interpolation
^^^^^^^^^^^^^

The unmeasured column of bin ``k`` is interpolated from its two neighbours,
which belong to that column, after removing the phase step of the delay
``D`` between them:

``H2_p,1-q(k)[k] = rnd(L_p[k-1] * conj(T[D]) + L_p[k+1] * T[D], 8)``

with the complex products exact before the single rounding, and quantized to
``Hq`` as above. A plain sum of the neighbours would scale the interpolated
column by ``cos(2 pi D/32)``, which is zero at ``D = 8`` and negative beyond,
and D always includes the preamble's sample phase.
MMSE inverse
^^^^^^^^^^^^

For each bin, with ``Hq`` the 2x2 matrix and ``noise`` the setting:

* ``A11 = |Hq00|^2 + |Hq10|^2 + noise``, ``A22 = |Hq01|^2 + |Hq11|^2 + noise``
* ``A12 = conj(Hq00) Hq01 + conj(Hq10) Hq11``
* ``det = A11 A22 - |A12|^2``
* ``N00 = A22 conj(Hq00) - A12 conj(Hq01)``,
  ``N01 = A22 conj(Hq10) - A12 conj(Hq11)``
* ``N10 = A11 conj(Hq01) - conj(A12) conj(Hq00)``,
  ``N11 = A11 conj(Hq11) - conj(A12) conj(Hq10)``

``N`` is the adjugate of ``Hq^H Hq + noise I`` times ``Hq^H``, so that
``N / det`` is the MMSE equalizer. Row ``p`` of ``N`` is output
polarization ``p`` and column ``q`` input polarization ``q``. ``noise``
is taken once per estimate, when its detection is accepted.

The reciprocal uses ``e``, the position of the leading one of ``det``, the
9-bit mantissa ``mt = asr(det, e - 8)`` for ``e >= 8`` and
``det * 2^(8 - e)`` otherwise (256 to 511), and the table
``RT[mt] = floor(2^17 / mt + 1/2)``. Then

``W_pq = sat_16(rnd(N_pq * RT[mt], e - 11))``

for each part, and ``W = 0`` when ``det = 0``.

Inverse DFT and seed
^^^^^^^^^^^^^^^^^^^^

Tap ``j`` of filter ``f = 2p + q`` is the inverse DFT at position
``m_j = (TAPS/2 - j - D) mod 32`` (integer division):

``w_f[j] = sat_10(rnd(sum over k of W_pq[k] * T[k * m_j mod 32], 18))``

with the complex product taken without conjugate, exactly before the single
rounding. The 4 x ``TAPS`` taps form the seed. For a flat unit channel
with the nominal preamble the centre tap is about 195.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - setting
     - reset
     - use
   * - ``soft_shift``
     - 9
     - right shift of the filter output for the soft value
   * - ``amp``
     - 2048
     - decision amplitude, in filter output units
   * - ``step``
     - 4
     - LMS step, a left shift of the gradient total
   * - ``adapt``
     - 1
     - LMS updates enabled
   * - ``observe``
     - 0
     - ``fec_valid`` follows the burst flag
   * - ``noise``
     - 256
     - MMSE noise term, in ``Hq`` squared units
   * - ``threshold``
     - 96
     - correlation threshold, out of 128
   * - ``min_changes``
     - 48
     - sign changes needed in 32 samples, out of 128
