import math

import numpy as np

TAPS = 5

SETTINGS = {
    "soft_shift": 9,
    "amp": 2048,
    "step": 4,
    "adapt": 1,
    "observe": 0,
    "noise": 256,
    "threshold": 96,
    "min_changes": 48,
}

# clock offsets, in edges after the edge that samples input cycle x or the
# detected preamble start P
OUTPUT_DELAY = 266
TAP_USE_DELAY = 259
UPDATE_DELAY = 268
SEED_ACCUMULATOR_DELAY = 229
SEED_SLICE_DELAY = 232
BROADCAST_DELAY = 3
BUSY_CYCLES = 226
DETECT_TO_START = 3

ACC_BITS = 24
ACC_FRAC = 14

# the interpolated channel column removes the delay's phase step between the
# two neighbours first; False gives the plain sum that the study compares
ALIGNED_INTERPOLATION = True


def asr(value, shift):
    return value >> shift


def rnd(value, shift):
    if shift >= 1:
        return (value + (1 << (shift - 1))) >> shift
    if shift == 0:
        return value
    return value << -shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def rot(a, quarter):
    quarter %= 4
    for _ in range(quarter):
        a = (-a[1], a[0])
    return a


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle():
    table = []
    for m in range(32):
        angle = 2 * math.pi * m / 32
        table.append((round_half_away(256 * math.cos(angle)),
                      round_half_away(256 * math.sin(angle))))
    return table


def preamble_phases():
    phases = []
    for k in range(32):
        m = k // 2
        a, b = divmod(m, 4)
        phases.append((a * b) % 4 if k % 2 == 0 else (3 * a * b) % 4)
    return phases


def preamble_sequences():
    phases = preamble_phases()
    spectra = np.zeros((2, 32), dtype=complex)
    for k in range(32):
        spectra[k % 2, k] = 112 * 1j ** phases[k]
    x_sequence, y_sequence = np.fft.ifft(spectra, axis=1)
    return list(x_sequence), list(y_sequence)


def average(samples_by_cycle, P):
    """samples_by_cycle[t][s][p][c] is component c of sample s, polarization p, of cycle t."""
    sums = [[(0, 0)] * 32 for _ in range(2)]
    for u in range(12):
        for i in range(32):
            n = 16 * (P + 6) + 32 * u + i
            t, s = divmod(n, 16)
            for p in range(2):
                sample = samples_by_cycle[t][s][p]
                sums[p][i] = cadd(sums[p][i], (int(sample[0]), int(sample[1])))
    return sums[0], sums[1]


def fine_delay(Z, s_star):
    ax, ay = abs(Z[0]), abs(Z[1])
    v = ((4096 * ay >= 815 * ax) + (4096 * ay >= 2737 * ax)
         + (2737 * ay >= 4096 * ax) + (815 * ay >= 4096 * ax))
    if Z[0] >= 0 and Z[1] >= 0:
        u = v
    elif Z[0] < 0 and Z[1] >= 0:
        u = 8 - v
    elif Z[0] < 0 and Z[1] < 0:
        u = 8 + v
    else:
        u = 16 - v
    u %= 16
    df = (16 - u) % 16
    D = (s_star + ((df - s_star + 8) % 16) - 8) % 32
    return v, u, df, D


def reciprocal_table():
    return {mt: (2 ** 18 + mt) // (2 * mt) for mt in range(256, 512)}


RT = reciprocal_table()


def estimate(r_x, r_y, s_star, noise, taps=TAPS, fine_timing=True, aligned_interpolation=None):
    if aligned_interpolation is None:
        aligned_interpolation = ALIGNED_INTERPOLATION
    T = twiddle()
    phases = preamble_phases()
    averaged = [r_x, r_y]

    # dft
    R = [[None] * 32 for _ in range(2)]
    for p in range(2):
        for k in range(32):
            total = (0, 0)
            for i in range(32):
                total = cadd(total, cmul(averaged[p][i], conj(T[(k * i) % 32])))
            R[p][k] = (rnd(total[0], 8), rnd(total[1], 8))

    # least squares, measured column
    L = [[rot(R[p][k], -phases[k]) for k in range(32)] for p in range(2)]
    Hq = [[[None, None], [None, None]] for _ in range(32)]
    for k in range(32):
        for p in range(2):
            Hq[k][p][k % 2] = (sat(rnd(2 * L[p][k][0], 4), 10), sat(rnd(2 * L[p][k][1], 4), 10))

    # fine timing
    Z = (0, 0)
    for k in range(32):
        q = k % 2
        for p in range(2):
            Z = cadd(Z, cmul(Hq[(k + 2) % 32][p][q], conj(Hq[k][p][q])))
    v, u, df, D = fine_delay(Z, s_star)
    if not fine_timing:
        D = s_star % 32

    # interpolated column
    for k in range(32):
        for p in range(2):
            before = L[p][(k - 1) % 32]
            after = L[p][(k + 1) % 32]
            if aligned_interpolation:
                # remove the delay's phase step across the two neighbours first
                h = cadd(cmul(before, conj(T[D])), cmul(after, T[D]))
                h = (rnd(h[0], 8), rnd(h[1], 8))
            else:
                h = cadd(before, after)
            Hq[k][p][1 - k % 2] = (sat(rnd(h[0], 4), 10), sat(rnd(h[1], 4), 10))

    # mmse inverse per bin
    A11, A22, A12, det, exps, mts, rts, Ns, W = [], [], [], [], [], [], [], [], []
    for k in range(32):
        h00, h01 = Hq[k][0]
        h10, h11 = Hq[k][1]
        a11 = h00[0] ** 2 + h00[1] ** 2 + h10[0] ** 2 + h10[1] ** 2 + noise
        a22 = h01[0] ** 2 + h01[1] ** 2 + h11[0] ** 2 + h11[1] ** 2 + noise
        a12 = cadd(cmul(conj(h00), h01), cmul(conj(h10), h11))
        d = a11 * a22 - (a12[0] ** 2 + a12[1] ** 2)
        n00 = csub((a22 * h00[0], -a22 * h00[1]), cmul(a12, conj(h01)))
        n01 = csub((a22 * h10[0], -a22 * h10[1]), cmul(a12, conj(h11)))
        n10 = csub((a11 * h01[0], -a11 * h01[1]), cmul(conj(a12), conj(h00)))
        n11 = csub((a11 * h11[0], -a11 * h11[1]), cmul(conj(a12), conj(h10)))
        N = [[n00, n01], [n10, n11]]
        if d > 0:
            e = d.bit_length() - 1
            mt = asr(d, e - 8) if e >= 8 else d << (8 - e)
            rt = RT[mt]
            w = [[tuple(sat(rnd(part * rt, e - 11), 16) for part in N[p][q])
                  for q in range(2)] for p in range(2)]
        else:
            e, mt, rt = 0, 0, 0
            w = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        A11.append(a11)
        A22.append(a22)
        A12.append(a12)
        det.append(d)
        exps.append(e)
        mts.append(mt)
        rts.append(rt)
        Ns.append(N)
        W.append(w)

    # inverse dft at the tap positions
    seed = []
    for f in range(4):
        p, q = divmod(f, 2)
        for j in range(taps):
            m = (taps // 2 - j - D) % 32
            total = (0, 0)
            for k in range(32):
                total = cadd(total, cmul(W[k][p][q], T[(k * m) % 32]))
            seed.append((sat(rnd(total[0], 18), 10), sat(rnd(total[1], 18), 10)))

    return {
        "R": R, "L": L, "Hq": Hq, "Z": Z, "v": v, "u": u, "df": df, "D": D,
        "A11": A11, "A22": A22, "A12": A12, "det": det, "e": exps, "mt": mts,
        "RT": rts, "N": Ns, "W": W, "seed": seed, "seed_bits": pack_taps(seed),
    }


def pack_taps(taps):
    word = 0
    for index, (i_part, q_part) in enumerate(taps):
        word |= (i_part & 0x3FF) << (20 * index)
        word |= (q_part & 0x3FF) << (20 * index + 10)
    return word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_taps(word, taps=TAPS):
    return [(signed(word >> (20 * index), 10), signed(word >> (20 * index + 10), 10))
            for index in range(4 * taps)]


def unpack_adc(word):
    samples = np.zeros((16, 2, 2), dtype=np.int64)
    for s in range(16):
        for p in range(2):
            for c in range(2):
                samples[s, p, c] = signed(word >> (((2 * s + p) * 2 + c) * 6), 6)
    return samples


def pack_adc(samples):
    word = 0
    for s in range(16):
        for p in range(2):
            for c in range(2):
                word |= (int(samples[s, p, c]) & 0x3F) << (((2 * s + p) * 2 + c) * 6)
    return word


def pack_soft(soft):
    word = 0
    for k in range(8):
        for p in range(2):
            for c in range(2):
                word |= (int(soft[k, p, c]) & 0xF) << (((2 * k + p) * 2 + c) * 4)
    return word


def detector_condition(stream, threshold, min_changes):
    """stream is (samples, 2, 2); returns cond for every sample, with zero history before it."""
    signs = (stream < 0).reshape(len(stream), 4).astype(np.int64)
    padded = np.concatenate([np.zeros((64, 4), dtype=np.int64), signs])
    agree = 4 - np.sum(padded[32:] != padded[:-32], axis=1)
    change = np.sum(padded[1:] != padded[:-1], axis=1)
    agree_sum = np.cumsum(np.concatenate([[0], agree]))
    change_sum = np.cumsum(np.concatenate([[0], change]))
    # agree[i] is sample i - 32, change[i] is sample i - 63
    n = np.arange(len(stream))
    C = agree_sum[n + 33] - agree_sum[n + 1]
    T = change_sum[n + 64] - change_sum[n + 32]
    return (C >= threshold) & (T >= min_changes), C, T


def all_windows(stream, cycles, taps=TAPS):
    padded = np.concatenate([np.zeros((taps, 2, 2), dtype=np.int64), stream])
    index = (16 * np.arange(cycles)[:, None, None] + 2 * np.arange(8)[None, :, None] + 1
             - taps + 1 + np.arange(taps)[None, None, :] + taps)
    return padded[index]


def filter_windows(windows, tap_values):
    """windows (..., 8, TAPS, q, c) and tap_values (4 * TAPS, 2); returns y (..., 8, p, c)."""
    taps = len(tap_values) // 4
    w = np.asarray(tap_values, dtype=np.int64).reshape(2, 2, taps, 2)
    x_i = windows[..., 0]
    x_q = windows[..., 1]
    y_i = (np.einsum("pqj,...kjq->...kp", w[..., 0], x_i)
           - np.einsum("pqj,...kjq->...kp", w[..., 1], x_q))
    y_q = (np.einsum("pqj,...kjq->...kp", w[..., 0], x_q)
           + np.einsum("pqj,...kjq->...kp", w[..., 1], x_i))
    return np.stack([y_i, y_q], axis=-1)


def decide(y, settings):
    soft = np.clip(y >> settings["soft_shift"], -8, 7)
    amp = settings["amp"]
    decision = np.where(y >= 0, amp, -amp)
    error = np.where(y < decision, -1, 1)
    return soft, error


def gradient_total(error, windows):
    """error (8, p, c) and windows (8, TAPS, q, c); returns G (4 * TAPS, 2), filter-major."""
    e_i = error[..., 0]
    e_q = error[..., 1]
    x_i = windows[..., 0]
    x_q = windows[..., 1]
    g_i = np.einsum("kp,kjq->pqj", e_i, x_i) + np.einsum("kp,kjq->pqj", e_q, x_q)
    g_q = np.einsum("kp,kjq->pqj", e_q, x_i) - np.einsum("kp,kjq->pqj", e_i, x_q)
    return np.stack([g_i, g_q], axis=-1).reshape(-1, 2)


def reset_edges(rst_n):
    """Registers reset at the three edges that follow each edge with rst_n low."""
    low = ~np.asarray(rst_n, dtype=bool)
    reset = np.zeros(len(low), dtype=bool)
    for delay in (1, 2, 3):
        reset[delay:] |= low[:-delay]
    return reset


def simulate_arrays(samples, flag, rst_n, settings=None, taps=TAPS, adapt_from_window=False):
    """samples (cycles, 16, p, c), flag and rst_n per clk edge."""
    settings = dict(SETTINGS, **(settings or {}))
    cycles = len(samples)
    reset = reset_edges(rst_n)
    reset_count = np.concatenate([[0], np.cumsum(reset)])

    def reset_between(first, last):
        first = max(first, 0)
        last = min(last, cycles - 1)
        return first <= last and reset_count[last + 1] > reset_count[first]

    # ignored cycles read as zero samples with the flag low
    samples = np.where(reset[:, None, None, None], 0, np.asarray(samples, dtype=np.int64))
    flag = np.asarray(flag, dtype=bool) & ~reset
    stream = samples.reshape(cycles * 16, 2, 2)

    # detector
    cond, _, _ = detector_condition(stream, settings["threshold"], settings["min_changes"])
    rising = cond & ~np.concatenate([[False], cond[:-1]])
    rising = rising.reshape(cycles, 16)

    events = []
    estimates = []
    seed_loads = {}
    accepted = []
    armed = False
    previous_flag = True
    last_accepted = None
    for t in range(cycles):
        if reset[t]:
            armed = False
            previous_flag = True
            last_accepted = None
            continue
        if flag[t] and not previous_flag:
            armed = True
        previous_flag = flag[t]
        if not (armed and flag[t] and rising[t].any()):
            continue
        armed = False
        s_star = int(np.argmax(rising[t]))
        if last_accepted is not None and 1 <= t - last_accepted <= BUSY_CYCLES:
            events.append({"event": "busy", "t": t, "s": s_star})
            continue
        last_accepted = t
        P = t - DETECT_TO_START
        events.append({"event": "detect", "t": t, "s": s_star, "P": P})
        load_edge = P + SEED_ACCUMULATOR_DELAY
        if load_edge >= cycles:
            continue
        if reset_between(t + 1, load_edge):
            events.append({"event": "cancel", "t": t, "P": P})
            continue
        accepted.append((t, P))
        r_x, r_y = average(samples, P)
        result = estimate(r_x, r_y, s_star, settings["noise"], taps)
        estimates.append({"t": t, "s": s_star, "P": P, "r_x": r_x, "r_y": r_y, **result})
        seed_loads[load_edge] = (P, result["seed"])

    # seeded bursts
    seeded = np.zeros(cycles, dtype=bool)
    for t, P in accepted:
        start = P
        if adapt_from_window:
            while start > 0 and flag[start - 1] and not reset[start - 1]:
                start -= 1
        for x in range(max(start, 0), cycles):
            if reset[x] or (x > P and flag[x - 1] and not flag[x]):
                break
            seeded[x] = flag[x]

    seed_edges = np.zeros(cycles + UPDATE_DELAY + 1, dtype=bool)
    for edge in seed_loads:
        seed_edges[edge] = True
    seed_count = np.concatenate([[0], np.cumsum(seed_edges)])

    # accumulators, slice taps and outputs, edge by edge
    windows = all_windows(stream, cycles, taps)
    accumulator = np.zeros((4 * taps, 2), dtype=np.int64)
    history = np.zeros((cycles, 4 * taps, 2), dtype=np.int64)
    gradients = {}
    soft_by_input = np.zeros((cycles, 8, 2, 2), dtype=np.int64)
    low = -(1 << (ACC_BITS - 1))
    high = (1 << (ACC_BITS - 1)) - 1
    for edge in range(cycles):
        if reset[edge]:
            accumulator[:] = 0
        elif edge in seed_loads:
            P, seed = seed_loads[edge]
            accumulator = np.array(seed, dtype=np.int64) << ACC_FRAC
            events.append({"event": "seed", "edge": edge, "P": P,
                           "slice_edge": P + SEED_SLICE_DELAY})
        else:
            x = edge - UPDATE_DELAY
            if x >= 0 and settings["adapt"] and seeded[x] and not reset_between(x, edge):
                if seed_count[x + UPDATE_DELAY + 1] > seed_count[x + TAP_USE_DELAY - BROADCAST_DELAY + 1]:
                    events.append({"event": "epoch_drop", "edge": edge, "x": x})
                else:
                    step = gradients.pop(x) << settings["step"]
                    accumulator = np.clip(accumulator - step, low, high)
                    events.append({"event": "update", "edge": edge, "x": x})
        history[edge] = accumulator

        x = edge - TAP_USE_DELAY
        if x < 0:
            continue
        if edge < BROADCAST_DELAY or reset_between(edge - BROADCAST_DELAY, edge):
            tap_values = np.zeros((4 * taps, 2), dtype=np.int64)
        else:
            tap_values = history[edge - BROADCAST_DELAY] >> ACC_FRAC
        y = filter_windows(windows[x], tap_values)
        soft, error = decide(y, settings)
        soft_by_input[x] = soft
        if seeded[x]:
            gradients[x] = gradient_total(error, windows[x])

    outputs = []
    for line in range(cycles):
        x = line - OUTPUT_DELAY
        if x < 0 or reset_between(x, line):
            outputs.append((0, 0))
            continue
        valid = bool(flag[x]) if settings["observe"] else bool(seeded[x])
        outputs.append((int(valid), pack_soft(soft_by_input[x])))

    last_reset = int(np.nonzero(reset)[0][-1]) if reset.any() else -1
    counts = {
        "detect": sum(1 for e in events if e["event"] == "detect" and e["t"] > last_reset),
        "busy": sum(1 for e in events if e["event"] == "busy" and e["t"] > last_reset),
        "seed": sum(1 for e in events if e["event"] == "seed" and e["edge"] > last_reset),
    }
    events.sort(key=lambda e: e.get("edge", e.get("t")))
    return {"outputs": outputs, "events": events, "estimates": estimates, "counts": counts,
            "seeded": seeded, "flag": flag, "reset": reset}


def simulate(stim, settings=None, taps=TAPS):
    """stim is one (rst_n, strobe, adc_data) per clk edge."""
    rst_n = np.array([entry[0] for entry in stim], dtype=bool)
    flag = np.array([entry[1] for entry in stim], dtype=bool)
    samples = np.array([unpack_adc(entry[2]) for entry in stim], dtype=np.int64)
    return simulate_arrays(samples, flag, rst_n, settings, taps)
