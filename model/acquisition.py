#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# acquisition.py   Lock time of the bit-true model from arbitrary starts
# ---------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import numpy as np

import ber
import cyanite_model
import soqpsk

RUN_BITS = 5000
WINDOW = 200
LIMIT = 1500                      # bits allowed for acquisition


def trial(job):
    states, ebn0, clock_ppm, seed, timing_gain, phase_gain = job
    rng = np.random.default_rng(seed)
    payload = soqpsk.random_bits(RUN_BITS, seed)
    channel = soqpsk.Channel(ebn0_db=ebn0,
                             phase_deg=rng.uniform(-180.0, 180.0),
                             clock_ppm=clock_ppm,
                             start_bits=rng.uniform(0.0, 1.0),
                             seed=seed)
    samples_i, samples_q, _ = channel.run(payload)
    receiver = cyanite_model.Receiver(num_states=states, timing_gain=timing_gain,
                                      phase_gain=phase_gain)
    decided, locks = receiver.run(samples_i, samples_q)

    # flags: first step with both set, and how often both are set afterwards
    both = np.array([t and p for t, p in locks], dtype=bool)
    set_steps = np.nonzero(both)[0]
    if len(set_steps) == 0:
        flag_step = None
        held = 0.0
    else:
        flag_step = int(set_steps[0])
        held = float(both[flag_step:].mean())

    # bits: first window after which no window of WINDOW bits has 10% errors
    _, _, delay, name = ber.count_errors(payload, decided, len(decided) - 2 * ber.SEARCH_BITS)
    index = np.arange(len(decided))
    source = index - delay
    inside = (source >= 0) & (source < len(payload))
    wrong = np.ones(len(decided), dtype=bool)
    flips = ber.pattern(name, index[inside])
    wrong[inside] = (payload[source[inside]] ^ flips) != np.asarray(decided)[inside]
    counts = [int(wrong[k:k + WINDOW].sum()) for k in range(0, len(decided), WINDOW)]
    bit_step = None
    for k in range(len(counts)):
        if all(c < WINDOW // 10 for c in counts[k:]):
            bit_step = k * WINDOW
            break
    return clock_ppm, flag_step, bit_step, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, default=4)
    parser.add_argument("--ebn0", type=float, default=6.0)
    parser.add_argument("--trials", type=int, default=25)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--timing-gain", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--phase-gain", type=lambda text: int(text, 0), default=None)
    args = parser.parse_args()

    offsets = (200.0, -200.0, 20000.0, -20000.0)
    jobs = [(args.states, args.ebn0, ppm, 7000 + 100 * j + k,
             args.timing_gain, args.phase_gain)
            for j, ppm in enumerate(offsets) for k in range(args.trials)]
    with multiprocessing.Pool(args.workers) as pool:
        results = pool.map(trial, jobs)

    # Decided bits lag the detector by the traceback (block 32, depth 64).
    print(f"NUM_STATES {args.states}, Eb/N0 {args.ebn0:.1f} dB, random carrier phase and "
          f"start, {args.trials} trials per clock offset, {RUN_BITS} bits each")
    print(f"{'clock offset':>14s} {'flags p50':>10s} {'p90':>6s} {'max':>6s} "
          f"{'bits p50':>9s} {'p90':>6s} {'max':>6s} {'never':>6s} {'late':>6s} {'held':>6s}")
    for ppm in offsets:
        flags = [r[1] for r in results if r[0] == ppm]
        bits = [r[2] for r in results if r[0] == ppm]
        never = sum(1 for f, b in zip(flags, bits) if f is None or b is None)
        late = sum(1 for f, b in zip(flags, bits)
                   if f is None or b is None or f > LIMIT or b > LIMIT)
        held = np.mean([r[3] for r in results if r[0] == ppm])
        flags = np.array([f for f in flags if f is not None])
        bits = np.array([b for b in bits if b is not None])
        print(f"{ppm:11.0f} ppm {np.median(flags):10.0f} {np.percentile(flags, 90):6.0f} "
              f"{flags.max():6d} {np.median(bits):9.0f} {np.percentile(bits, 90):6.0f} "
              f"{bits.max():6d} {never:6d} {late:6d} {held:6.3f}")


if __name__ == "__main__":
    main()
