#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ber.py   Bit error rate of the bit-true model
# ---------------------------------------------------------------------------

import argparse
import functools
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

SETTLE_BITS = 3000
SEARCH_BITS = 2000


# ---------------------------------------------------------------------------
# Alignment of decided bits with the payload
# ---------------------------------------------------------------------------

# The detector resolves the carrier phase only to a quarter turn and the bit
# parity not at all, so the decided stream equals the payload, its inverse, or
# either with every other bit inverted, at some delay.
def pattern(name, index):
    if name == "same":
        return np.zeros(len(index), dtype=int)
    if name == "inverted":
        return np.ones(len(index), dtype=int)
    if name == "even inverted":
        return (index + 1) & 1
    return index & 1


PATTERNS = ("same", "inverted", "even inverted", "odd inverted")


def count_errors(payload, decided, skip):
    decided = np.asarray(decided, dtype=int)
    index = np.arange(skip, len(decided))
    best = None
    for delay in range(-300, 301):
        source = index[:SEARCH_BITS] - delay
        inside = (source >= 0) & (source < len(payload))
        if not inside.any():
            continue
        for name in PATTERNS:
            flips = pattern(name, index[:SEARCH_BITS][inside])
            errors = np.sum((payload[source[inside]] ^ flips)
                            != decided[index[:SEARCH_BITS][inside]])
            if best is None or errors < best[0]:
                best = (errors, delay, name)
    _, delay, name = best
    source = index - delay
    inside = (source >= 0) & (source < len(payload))
    flips = pattern(name, index[inside])
    errors = int(np.sum((payload[source[inside]] ^ flips) != decided[index[inside]]))
    return errors, int(inside.sum()), delay, name


# ---------------------------------------------------------------------------
# Bit-true model run
# ---------------------------------------------------------------------------

def model_chunk(job):
    states, bits, ebn0, seed, timing_gain, phase_gain = job
    rng = np.random.default_rng(seed)
    payload = soqpsk.random_bits(bits, seed)
    channel = soqpsk.Channel(ebn0_db=ebn0,
                             phase_deg=rng.uniform(-30.0, 30.0),
                             clock_ppm=rng.choice([-200.0, 200.0]),
                             start_bits=rng.uniform(0.0, 1.0),
                             seed=seed)
    samples_i, samples_q, _ = channel.run(payload)
    receiver = cyanite_model.Receiver(num_states=states, timing_gain=timing_gain,
                                      phase_gain=phase_gain)
    decided, _ = receiver.run(samples_i, samples_q)
    return count_errors(payload, decided, SETTLE_BITS)


# ---------------------------------------------------------------------------
# Floating-point references: ideal timing, carrier phase and bit parity
# ---------------------------------------------------------------------------

@functools.lru_cache(maxsize=1)
def reference_pulses():
    return pam.pulse_samples()


def reference_signal(bits, ebn0, seed):
    s0, s1, center, shift, _ = reference_pulses()
    payload = soqpsk.random_bits(bits, seed)
    alpha = soqpsk.precode(payload)
    length = len(s0)
    first = (center - (length - 1) / 4) % 1.0
    times = first + 0.5 * np.arange(2 * (bits - 12))
    rng = np.random.default_rng(seed + 7919)
    sigma = 1.0 / np.sqrt(10.0 ** (ebn0 / 10.0))
    received = soqpsk.modulate(alpha, times)
    received = received + sigma * (rng.standard_normal(len(times))
                                   + 1j * rng.standard_normal(len(times)))

    symbols = np.arange(8, bits - 16)
    start0 = np.round(2 * (symbols + center - (length - 1) / 4 - first)).astype(int)
    start1 = start0 - shift
    y0 = sum(s0[j] * received[start0 + j] for j in range(length))
    y1 = sum(s1[j] * received[start1 + j] for j in range(len(s1)))
    return payload, symbols, y0, y1


def branch(y0, y1, n, bit, last, earlier):
    odd = n % 2
    a = cyanite_model.alpha_of(bit, last, earlier, odd)
    quarter = cyanite_model.QUARTER
    phase0 = cyanite_model.data_phase(bit, last, odd) / quarter
    phase1 = cyanite_model.data_phase(last, earlier, 1 - odd) / quarter
    b0 = np.exp(0.5j * np.pi * phase0)
    b1 = 1j * a * np.exp(0.5j * np.pi * phase1)
    return (y0 * np.conj(b0)).real + (y1 * np.conj(b1)).real


def reference_chunk(job):
    bits, ebn0, seed = job
    payload, symbols, y0, y1 = reference_signal(bits, ebn0, seed)
    metric = np.full(4, -1e18)
    metric[(payload[symbols[0] - 1] << 1) | payload[symbols[0] - 2]] = 0.0
    choice = np.zeros((len(symbols), 4), dtype=int)
    for step, n in enumerate(symbols):
        new_metric = np.full(4, -1e18)
        for state in range(4):
            last = state >> 1
            earlier = state & 1
            for bit in (0, 1):
                value = metric[state] + branch(y0[step], y1[step], n, bit, last, earlier)
                new = (bit << 1) | last
                if value > new_metric[new]:
                    new_metric[new] = value
                    choice[step, new] = state
        metric = new_metric
    state = int(np.argmax(metric))
    decided = []
    for step in range(len(symbols) - 1, -1, -1):
        decided.append(state >> 1)
        state = choice[step, state]
    decided = np.array(decided[::-1])
    errors = int(np.sum(decided[100:] != payload[symbols][100:]))
    return errors, len(decided) - 100


# Two states keep b(n-2) per survivor. With look-ahead, the compare also sees
# the best D1 term of the next step, as the bit-true detector does.
def two_state_chunk(job):
    bits, ebn0, seed, look = job
    payload, symbols, y0, y1 = reference_signal(bits, ebn0, seed)
    steps = len(symbols) - 1
    metric = np.full(2, -1e18)
    metric[payload[symbols[0] - 1]] = 0.0
    extra = [payload[symbols[0] - 2]] * 2
    choice = np.zeros((steps, 2), dtype=int)
    for step in range(steps):
        n = symbols[step]
        new_metric = np.full(2, -1e18)
        ahead = np.full(2, -1e18)
        for bit in (0, 1):
            for last in (0, 1):
                value = metric[last] + branch(y0[step], y1[step], n, bit, last, extra[last])
                bonus = 0.0
                if look:
                    bonus = max(branch(0.0, y1[step + 1], n + 1, following, bit, last)
                                for following in (0, 1))
                if value + bonus > ahead[bit]:
                    ahead[bit] = value + bonus
                    new_metric[bit] = value
                    choice[step, bit] = last
        metric = new_metric
        extra = [choice[step, 0], choice[step, 1]]
    state = int(np.argmax(metric))
    decided = []
    for step in range(steps - 1, -1, -1):
        decided.append(state)
        state = choice[step, state]
    decided = np.array(decided[::-1])
    errors = int(np.sum(decided[100:] != payload[symbols[:steps]][100:]))
    return errors, len(decided) - 100


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, nargs="+", default=[2, 4, 8])
    parser.add_argument("--bits", type=int, default=200000)
    parser.add_argument("--chunk", type=int, default=25000)
    parser.add_argument("--ebn0", type=float, default=6.0)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--reference", action="store_true")
    parser.add_argument("--timing-gain", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--phase-gain", type=lambda text: int(text, 0), default=None)
    args = parser.parse_args()

    chunks = max(1, args.bits // args.chunk)
    print(f"Eb/N0 {args.ebn0:.1f} dB, {chunks} runs of {args.chunk} bits, "
          f"first {SETTLE_BITS} decided bits of each run skipped")
    print(f"{'detector':34s} {'bits':>8s} {'errors':>7s} {'BER':>10s}")
    with multiprocessing.Pool(args.workers) as pool:
        for states in args.states:
            jobs = [(states, args.chunk, args.ebn0, 1000 * states + k,
                     args.timing_gain, args.phase_gain) for k in range(chunks)]
            results = pool.map(model_chunk, jobs)
            errors = sum(r[0] for r in results)
            counted = sum(r[1] for r in results)
            print(f"{'bit-true, NUM_STATES ' + str(states):34s} {counted:8d} {errors:7d} "
                  f"{errors / counted:10.2e}", flush=True)
        if args.reference:
            references = [("float, 4 states, ideal sync", reference_chunk, ()),
                          ("float, 2 states, ideal sync", two_state_chunk, (False,)),
                          ("float, 2 states, look-ahead", two_state_chunk, (True,))]
            for name, chunk, extra in references:
                jobs = [(args.chunk, args.ebn0, 5000 + k, *extra) for k in range(chunks)]
                results = pool.map(chunk, jobs)
                errors = sum(r[0] for r in results)
                counted = sum(r[1] for r in results)
                print(f"{name:34s} {counted:8d} {errors:7d} {errors / counted:10.2e}", flush=True)


if __name__ == "__main__":
    main()
