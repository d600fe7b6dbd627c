#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# levels.py   Saturation, lock margins and BER over the input level
# ---------------------------------------------------------------------------

import argparse
import os
import sys
from multiprocessing import Pool

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import numpy as np

import ber
import cyanite_model
import formats as f
import soqpsk

DEFAULT_LOCK_LEVEL = f.lock_level_default()
TIMING_GAIN = f.timing_gain_default()


# The register settings of the specification for a level
def settings(level, scaled):
    if not scaled:
        return f.PHASE_SHIFT_DEFAULT, DEFAULT_LOCK_LEVEL
    phase_shift = 0 if level < 425 else 1
    if level >= 660:
        return phase_shift, DEFAULT_LOCK_LEVEL
    return phase_shift, (int(2.4 * level) << 16) | int(4.4 * level)


# ---------------------------------------------------------------------------
# Noiseless peaks
# ---------------------------------------------------------------------------

def peaks(level):
    payload = soqpsk.random_bits(6000, 3)
    channel = soqpsk.Channel(ebn0_db=99.0, phase_deg=17.0, clock_ppm=100.0, start_bits=0.3,
                             amplitude=level, seed=3, noise=False)
    samples_i, samples_q, _ = channel.run(payload)
    records = []
    cyanite_model.Receiver(num_states=2).run(samples_i, samples_q, records=records)
    records = records[500:]
    y0 = np.array([r["y0"] for r in records])
    y1 = np.array([r["y1"] for r in records])
    ym = np.array([r["ym"] for r in records])
    z = np.array([r["z_on"] + r["z_half"] for r in records])
    held = np.clip(y1 >> f.DET_SHIFT, -128, 127)
    detector = np.clip(y0 >> f.DET_SHIFT, -256, 255)
    values = [
        ("z_half, z_on", np.abs(z).max(), (1 << (f.Z_BITS - 1)) - 1),
        ("y0, ym", max(np.abs(y0).max(), np.abs(ym).max()), (1 << (f.Y_BITS - 1)) - 1),
        ("y1 held", np.abs(held).max(), (1 << (f.HOLD_BITS - 1)) - 1),
        ("y0d, ymd", np.abs(detector).max(), (1 << (f.DET_BITS - 1)) - 1),
        ("vd", np.abs(detector[1:] + held[:-1]).max(), (1 << (f.DET_BITS - 1)) - 1),
    ]
    for name, peak, top in values:
        print(f"peak {name:14s} {peak / level:7.3f} A   saturates from A = {top * level / peak:6.0f}")


# ---------------------------------------------------------------------------
# One noisy run
# ---------------------------------------------------------------------------

def run(job):
    level, scaled, seed, bits, ebn0 = job
    phase_shift, lock_level = settings(level, scaled)
    rng = np.random.default_rng(seed)
    payload = soqpsk.random_bits(bits, seed)
    channel = soqpsk.Channel(ebn0_db=ebn0, phase_deg=rng.uniform(-30.0, 30.0),
                             clock_ppm=rng.choice([-200.0, 200.0]),
                             start_bits=rng.uniform(0.0, 1.0), amplitude=level, seed=seed)
    samples_i, samples_q, _ = channel.run(payload)
    clipped = np.mean((np.abs(samples_i) >= 2047) | (np.abs(samples_q) >= 2047))
    receiver = cyanite_model.Receiver(num_states=2, timing_gain=TIMING_GAIN,
                                      phase_gain=phase_shift, lock_level=lock_level)
    records = []
    decided, locks = receiver.run(samples_i, samples_q, records=records)

    y0 = np.array([r["y0"] for r in records]) >> f.DET_SHIFT
    y1 = np.array([r["y1"] for r in records]) >> f.DET_SHIFT
    held = np.clip(y1, -128, 127)
    detector = np.abs(np.clip(y0[1:], -256, 255) + held[:-1])
    saturated = np.mean(detector >= 255)

    locks = np.array(locks)
    quarter = len(records) // 4
    timing = np.array([r["timing_average"] >> 2 for r in records])[quarter:]
    phase = np.array([r["phase_average"] >> 2 for r in records])[quarter:]
    both = locks[:, 0] & locks[:, 1]
    first = int(np.argmax(both)) if both.any() else -1
    errors, checked, _, _ = ber.count_errors(payload, decided, 1500)
    return dict(clipped=clipped, saturated=saturated, errors=errors, checked=checked,
                timing_mean=timing.mean(), timing_low=timing.min(),
                phase_mean=phase.mean(), phase_low=phase.min(),
                timing_lock=locks[quarter:, 0].mean(), phase_lock=locks[quarter:, 1].mean(),
                first=first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="300,425,600,660,819,1000,1100")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--bits", type=int, default=6000)
    parser.add_argument("--ebn0", type=float, default=6.0)
    parser.add_argument("--defaults", action="store_true", help="register defaults at every level")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    levels = [float(text) for text in args.levels.split(",")]

    peaks(600.0)

    jobs = [(level, not args.defaults, seed + 11, args.bits, args.ebn0)
            for level in levels for seed in range(args.seeds)]
    with Pool(args.jobs) as pool:
        results = pool.map(run, jobs)

    print("level  clipped  vd sat  timing avg  low    phase avg  low    t lock  p lock  first  BER")
    for level in levels:
        runs = [result for job, result in zip(jobs, results) if job[0] == level]
        mean = lambda key: np.mean([result[key] for result in runs])
        errors = sum(result["errors"] for result in runs)
        checked = sum(result["checked"] for result in runs)
        timing = mean("timing_mean")
        phase = mean("phase_mean")
        print(f"{level:5.0f}  {mean('clipped'):7.4f}  {mean('saturated'):6.4f}  "
              f"{timing:5.0f} {timing / level:4.2f}A  "
              f"{min(r['timing_low'] for r in runs) / timing:5.3f}  "
              f"{phase:5.0f} {phase / level:4.2f}A  "
              f"{min(r['phase_low'] for r in runs) / phase:5.3f}  "
              f"{mean('timing_lock'):6.4f}  {mean('phase_lock'):6.4f}  "
              f"{max(r['first'] for r in runs):5d}  {errors / checked:.2e}")


if __name__ == "__main__":
    main()
