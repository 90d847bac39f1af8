"""Usage: python3 model/study.py [--snr DB] [--trials N] [--min-changes N]"""

import argparse
from collections import Counter

import numpy as np

import channel
import kokako_model as model

LINKS = {
    "flat": channel.flat,
    "rotated": channel.rotated,
    "dispersive": channel.dispersive,
}

VARIANTS = {
    "specified": {},
    "coarse only": {"fine_timing": False},
    "aligned interpolation": {"aligned_interpolation": True},
    "aligned, coarse only": {"aligned_interpolation": True, "fine_timing": False},
}

PAYLOAD_CYCLES = 200
FIRST_CYCLE = 80


def one_burst(link, phase, seed, snr_db):
    cycles = FIRST_CYCLE + 32 + PAYLOAD_CYCLES + 20
    traffic = channel.Traffic(cycles, seed, snr_db)
    start = 32 * (FIRST_CYCLE // 2) + phase
    burst = traffic.burst(start, PAYLOAD_CYCLES, link, 8)
    samples = traffic.adc()
    return traffic, burst, samples


def equalize(samples, taps, cycles):
    stream = samples.reshape(-1, 2, 2)
    windows = model.all_windows(stream, cycles)
    return model.filter_windows(windows, taps)


def score(y, burst, amp):
    """Errors and eye opening of the payload, at the best whole-sample alignment."""
    cycles = y.shape[0]
    centre = 16 * np.arange(cycles)[:, None] + 2 * np.arange(8)[None, :] - 1
    payload = burst["payload"]
    first = burst["start"] + 512
    best = None
    for shift in range(-3, 4):
        index = centre - burst["channel"].delay + shift - first
        inside = (index >= 0) & (index < payload.shape[1] - 4)
        truth = payload[:, index[inside]]
        values = y[inside]
        true_parts = np.stack([truth.real, truth.imag], axis=-1).transpose(1, 0, 2)
        margin = np.sign(true_parts) * values / amp
        # a zero output has no eye, so it counts as an error
        errors = int(np.sum(margin <= 0))
        if best is None or errors < best[0]:
            best = (errors, float(margin.min()), shift, margin.size)
    return best


def run(snr_db, trials, settings):
    table = {}
    for name, make in LINKS.items():
        link = make()
        for phase in range(32):
            for trial in range(trials):
                seed = 1000 * phase + trial + 100000 * list(LINKS).index(name)
                traffic, burst, samples = one_burst(link, phase, seed, snr_db)
                result = model.simulate_arrays(samples, traffic.flag, traffic.rst_n, settings)
                if not result["estimates"]:
                    table.setdefault((name, "specified"), []).append(None)
                    continue
                found = result["estimates"][0]
                detector_error = 16 * found["t"] + found["s"] - 48 - burst["start"]
                true_delay = (burst["start"] - 16 * found["P"] + link.delay) % 32
                for variant, options in VARIANTS.items():
                    est = model.estimate(found["r_x"], found["r_y"], found["s"],
                                         model.SETTINGS["noise"], **options)
                    y = equalize(samples, est["seed"], traffic.cycles)
                    errors, eye, shift, count = score(y, burst, model.SETTINGS["amp"])
                    delay_error = (est["D"] - true_delay + 16) % 32 - 16
                    table.setdefault((name, variant), []).append(
                        {"phase": phase, "errors": errors, "eye": eye, "symbols": count,
                         "delay_error": delay_error, "detector_error": detector_error,
                         "centre": est["seed"][model.TAPS // 2]})
    return table


def histogram(values):
    counts = Counter(values)
    return " ".join("%+d:%d" % (value, counts[value]) for value in sorted(counts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--snr", type=float, default=20.0)
    parser.add_argument("--trials", type=int, default=8)
    parser.add_argument("--min-changes", type=int, default=model.SETTINGS["min_changes"])
    options = parser.parse_args()
    settings = {"adapt": 0, "min_changes": options.min_changes}
    table = run(options.snr, options.trials, settings)

    print("SNR %.1f dB, %d trials per phase, %d payload cycles, min_changes %d" % (
        options.snr, options.trials, PAYLOAD_CYCLES, options.min_changes))
    print("%-11s %-22s %6s %8s %10s %8s %9s" % ("channel", "variant", "missed", "errors",
                                                 "error rate", "min eye", "bad phases"))
    for (name, variant), rows in table.items():
        missed = sum(row is None for row in rows)
        rows = [row for row in rows if row is not None]
        errors = sum(row["errors"] for row in rows)
        symbols = sum(row["symbols"] for row in rows)
        worst = max(row["errors"] for row in rows)
        eye = min(row["eye"] for row in rows)
        bad = sorted({row["phase"] for row in rows if row["errors"]})
        print("%-11s %-22s %6d %8d %10.2e %8.2f %9d   worst %d per burst" % (
            name, variant, missed, errors, errors / symbols, eye, len(bad), worst))
        if variant == "specified":
            print("    detector error n* - 48 - A0: " + histogram(r["detector_error"] for r in rows))
        print("    D - true delay: " + histogram(r["delay_error"] for r in rows))
        if bad:
            print("    phases with errors: " + " ".join(str(p) for p in bad))


if __name__ == "__main__":
    main()
