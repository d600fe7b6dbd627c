#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scurve.py   Timing error detector S-curve of the bit-true model
# ---------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import numpy as np

import cyanite_model
import pam
import soqpsk

SETTLE_BITS = 500


def point(job):
    offset, aligned, ebn0, noise, bits, states, seed = job
    payload = soqpsk.random_bits(bits, seed)
    channel = soqpsk.Channel(ebn0_db=ebn0, phase_deg=20.0, start_bits=aligned + offset,
                             seed=seed, noise=noise)
    samples_i, samples_q, _ = channel.run(payload)
    receiver = cyanite_model.Receiver(num_states=states, open_loop=True)
    records = []
    receiver.run(samples_i, samples_q, records=records)
    errors = np.array([r["ted"] for r in records[SETTLE_BITS:]])
    return offset, errors.mean(), errors.std()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ebn0", type=float, default=6.0)
    parser.add_argument("--bits", type=int, default=4000)
    parser.add_argument("--states", type=int, default=4)
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    # start time that puts the on-time samples on the D0 centre
    _, _, center, _, _ = pam.pulse_samples()
    aligned = (center - (pam.D0_LEN - 1) / 4.0) % 1.0

    offsets = [k / 16.0 for k in range(-8, 9)]
    jobs = [(x, aligned, args.ebn0, True, args.bits, args.states, 3) for x in offsets]
    jobs += [(x, aligned, args.ebn0, False, args.bits, args.states, 3) for x in offsets]
    with multiprocessing.Pool(args.workers) as pool:
        results = pool.map(point, jobs)

    # positive offset: the receiver samples late; ted_error > 0 asks for later sampling
    print(f"Open timing loop, NUM_STATES {args.states}, carrier phase 20 degrees, "
          f"mean of ted_error over {args.bits - SETTLE_BITS} bits")
    print(f"{'offset (bit)':>12s} {'no noise':>9s} {args.ebn0:>5.1f} dB {'std':>7s}")
    half = len(offsets)
    for k, x in enumerate(offsets):
        noisy = results[k]
        clean = results[half + k]
        print(f"{x:12.4f} {clean[1]:9.1f} {noisy[1]:8.1f} {noisy[2]:7.1f}")


if __name__ == "__main__":
    main()
