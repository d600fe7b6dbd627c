#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# dump_vectors.py   Per-stage vectors of one channel for unit tests
# ---------------------------------------------------------------------------

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import cyanite_model
import formats
import soqpsk


def signed_hex(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("# " + " ".join(header) + "\n")
        for row in rows:
            handle.write(" ".join(str(v) for v in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, default=4)
    parser.add_argument("--bits", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ebn0", type=float, default=6.0)
    parser.add_argument("--phase", type=float, default=20.0)
    parser.add_argument("--ppm", type=float, default=200.0)
    parser.add_argument("--start", type=float, default=0.4)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(HERE), "build", "model", "vectors"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    payload = soqpsk.random_bits(args.bits + 64, args.seed)
    channel = soqpsk.Channel(ebn0_db=args.ebn0, phase_deg=args.phase,
                             clock_ppm=args.ppm, start_bits=args.start, seed=args.seed)
    samples_i, samples_q, _ = channel.run(payload)
    receiver = cyanite_model.Receiver(num_states=args.states)
    records = []
    receiver.run(samples_i, samples_q, records=records, limit=args.bits)

    write_table(os.path.join(args.out, "samples.txt"), ["index", "i", "q"],
                [(k, int(i), int(q)) for k, (i, q) in enumerate(zip(samples_i, samples_q))])

    write_table(os.path.join(args.out, "frontend_in.txt"),
                ["bit", "base", "mu", "base_step", "i0", "i1", "i2", "i3", "q0", "q1", "q2", "q3",
                 "correction"],
                [(n, r["base"], r["mu"], r["base_step"], *r["window_i"], *r["window_q"],
                  r["correction"]) for n, r in enumerate(records)])

    write_table(os.path.join(args.out, "interpolator_out.txt"),
                ["bit", "z_half_i", "z_half_q", "z_on_i", "z_on_q"],
                [(n, *r["z_half"], *r["z_on"]) for n, r in enumerate(records)])

    write_table(os.path.join(args.out, "filters_out.txt"),
                ["bit", "y0_i", "y0_q", "y1_i", "y1_q", "ym_i", "ym_q"],
                [(n, *r["y0"], *r["y1"], *r["ym"]) for n, r in enumerate(records)])

    write_table(os.path.join(args.out, "detector_out.txt"),
                ["bit", "ted_error", "sv_bits", "sv_best", "lock_timing", "lock_phase"],
                [(n, r["ted"], r["survivors"], r["best"], r["timing_lock"], r["phase_lock"])
                 for n, r in enumerate(records)])

    words = []
    for n, r in enumerate(records):
        if "word" in r:
            value = 0
            for bit in r["word"]:
                value = (value << 1) | bit
            words.append((n, f"{value:08x}"))
    write_table(os.path.join(args.out, "words.txt"), ["last_step", "word"], words)

    # packed hex lines for $readmemh: y0, y1, ym in, ted, survivors, best and locks out
    bits = formats.Y_BITS
    with open(os.path.join(args.out, "detector_in.hex"), "w") as handle:
        for r in records:
            fields = [r["ym"][1], r["ym"][0], r["y1"][1], r["y1"][0], r["y0"][1], r["y0"][0]]
            handle.write("".join(signed_hex(v, bits) for v in fields) + "\n")
    with open(os.path.join(args.out, "detector_out.hex"), "w") as handle:
        for r in records:
            handle.write(f"{r['phase_lock']:x}{r['timing_lock']:x}{r['best']:02x}"
                         f"{r['survivors']:02x}{signed_hex(r['ted'], formats.TED_BITS)}\n")

    with open(os.path.join(args.out, "config.txt"), "w") as handle:
        handle.write(f"NUM_STATES {args.states}\nbits {len(records)}\nseed {args.seed}\n"
                     f"ebn0_db {args.ebn0}\nphase_deg {args.phase}\nclock_ppm {args.ppm}\n"
                     f"start_bits {args.start}\nstart_sample 1\nrate 0x20000\n"
                     f"timing_gain 0x{formats.timing_gain_default():08x}\n"
                     f"phase_gain 0x{formats.PHASE_SHIFT_DEFAULT:08x}\n"
                     f"lock_level 0x{formats.lock_level_default():08x}\n")


if __name__ == "__main__":
    main()
