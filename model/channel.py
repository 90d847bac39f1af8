import numpy as np

from kokako_model import preamble_sequences

PAYLOAD_LEVEL = 10
SYMBOL_POWER = 2 * PAYLOAD_LEVEL ** 2


class Channel:
    """A 2x2 FIR at T/2: taps[m][p][q] from transmit polarization q to receive p."""

    def __init__(self, name, taps, delay):
        self.name = name
        self.taps = np.asarray(taps, dtype=complex)
        self.delay = delay

    def apply(self, transmitted):
        length = transmitted.shape[1] + len(self.taps) - 1
        received = np.zeros((2, length), dtype=complex)
        for m, matrix in enumerate(self.taps):
            received[:, m:m + transmitted.shape[1]] += matrix @ transmitted
        return received


def flat():
    return Channel("flat", [np.eye(2)], 0)


def jones(angle, phase):
    return np.array([[np.cos(angle) * np.exp(1j * phase), -np.sin(angle)],
                     [np.sin(angle), np.cos(angle) * np.exp(-1j * phase)]])


def rotated(angle=0.6, phase=0.9):
    return Channel("rotated", [jones(angle, phase)], 0)


def dispersive(angle=0.35, phase=-0.5):
    # precursor, main and two postcursors, with cross-talk on each
    taps = [
        [[0.12 + 0.05j, 0.04], [-0.03j, 0.10 - 0.06j]],
        [[0.95, 0.18 - 0.08j], [-0.15 + 0.06j, 0.92 + 0.10j]],
        [[0.25 - 0.10j, -0.06], [0.05 + 0.04j, 0.22 + 0.12j]],
        [[-0.08, 0.02j], [0.03, -0.07 + 0.03j]],
    ]
    rotation = jones(angle, phase)
    return Channel("dispersive", [rotation @ np.array(matrix) for matrix in taps], 1)


def preamble_block():
    x_sequence, y_sequence = preamble_sequences()
    return np.tile(np.array([x_sequence, y_sequence]), 16)


class Traffic:
    """Sample stream of a test case, built burst by burst, then noise and the ADC."""

    def __init__(self, cycles, seed, snr_db):
        self.cycles = cycles
        self.rng = np.random.default_rng(seed)
        self.signal = np.zeros((2, 16 * cycles), dtype=complex)
        self.flag = np.zeros(cycles, dtype=bool)
        self.rst_n = np.ones(cycles, dtype=bool)
        self.constant = np.full(cycles, None, dtype=object)
        self.noise_power = SYMBOL_POWER / 10 ** (snr_db / 10)
        self.bursts = []

    def symbols(self, count, pattern=None):
        if pattern is None:
            values = self.rng.choice([-PAYLOAD_LEVEL, PAYLOAD_LEVEL], size=(2, 2, count))
        else:
            values = np.tile(pattern, (1, 1, -(-count // pattern.shape[2])))[:, :, :count]
        return values[:, 0] + 1j * values[:, 1]

    def burst(self, start, payload_cycles, channel, opens_before, preamble=True, pattern=None):
        """A burst whose preamble (or payload, without one) starts at sample start."""
        payload = np.repeat(self.symbols(8 * payload_cycles, pattern), 2, axis=1)
        transmitted = np.concatenate([preamble_block(), payload], axis=1) if preamble else payload
        received = channel.apply(transmitted)
        end = min(start + received.shape[1], self.signal.shape[1])
        self.signal[:, start:end] += received[:, :end - start]
        last = start + transmitted.shape[1] - 1
        first_cycle = start // 16 - opens_before
        fall = last // 16 + 1
        self.flag[first_cycle:fall] = True
        info = {"start": start, "P_true": start // 16, "window": first_cycle, "fall": fall,
                "last": last, "channel": channel, "preamble": preamble, "payload": payload}
        self.bursts.append(info)
        return info

    def hold_constant(self, first_cycle, end_cycle, code):
        """Every component of every sample of these cycles reads code."""
        for cycle in range(first_cycle, end_cycle):
            self.constant[cycle] = code

    def reset(self, first_edge, length):
        self.rst_n[first_edge:first_edge + length] = False

    def adc(self):
        sigma = np.sqrt(self.noise_power / 2)
        noise = self.rng.normal(0, sigma, self.signal.shape) + 1j * self.rng.normal(0, sigma, self.signal.shape)
        received = self.signal + noise
        parts = np.stack([received.real, received.imag], axis=-1)
        codes = np.clip(np.floor(parts + 0.5), -32, 31).astype(np.int64)
        samples = codes.reshape(2, self.cycles, 16, 2).transpose(1, 2, 0, 3).copy()
        for cycle in range(self.cycles):
            if self.constant[cycle] is not None:
                samples[cycle] = self.constant[cycle]
        return samples
