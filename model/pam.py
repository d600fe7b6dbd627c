# ---------------------------------------------------------------------------
# pam.py   Least-squares PAM pulses of SOQPSK-TG
# ---------------------------------------------------------------------------

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

import soqpsk

FIT_BITS = 4000
FIT_SEED = 20
FIT_RATE = 8                      # fit points per bit
FIT_SPAN = 4                      # bits either side of the symbol time

D0_LEN = 7
D1_LEN = 7
TAP_MAX = 127                     # largest tap magnitude


# ---------------------------------------------------------------------------
# Pseudo-symbols
# ---------------------------------------------------------------------------

# The second pseudo-symbol carries a factor j against the textbook form
# alpha_n exp(j pi/2 sum_{i<n} alpha_i). With real pulses it fits the
# SOQPSK-TG waveform to -28 dB instead of -16 dB, so the model uses it and the
# detector takes the imaginary part of the rotated D1 output.
def pseudo_symbols(alpha, variant="quadrature"):
    alpha = np.asarray(alpha)
    total = np.cumsum(alpha)
    before = total - alpha
    b0 = np.exp(0.5j * np.pi * total)
    if variant == "quadrature":
        b1 = 1j * alpha * np.exp(0.5j * np.pi * before)
    elif variant == "textbook":
        b1 = alpha * np.exp(0.5j * np.pi * before)
    elif variant == "after":
        b1 = alpha * np.exp(0.5j * np.pi * total)
    else:
        raise ValueError(variant)
    return b0, b1


# ---------------------------------------------------------------------------
# Least-squares fit on a fine grid
# ---------------------------------------------------------------------------

def fit(variant="quadrature", bits=FIT_BITS, seed=FIT_SEED):
    data = soqpsk.random_bits(bits, seed)
    alpha = soqpsk.precode(data)
    margin = FIT_SPAN + 8
    k = np.arange(FIT_RATE * margin, FIT_RATE * (bits - margin))
    signal = soqpsk.modulate(alpha, k / FIT_RATE)
    b0, b1 = pseudo_symbols(alpha, variant)

    offsets = np.arange(-FIT_SPAN * FIT_RATE, FIT_SPAN * FIT_RATE + 1)
    columns = []
    for b in (b0, b1):
        for j in offsets:
            scaled = k - j
            aligned = scaled % FIT_RATE == 0
            n = np.where(aligned, scaled // FIT_RATE, 0)
            columns.append(np.where(aligned, b[n], 0.0))
    matrix = np.array(columns).T
    stacked = np.vstack((matrix.real, matrix.imag))
    target = np.concatenate((signal.real, signal.imag))
    solution, *_ = np.linalg.lstsq(stacked, target, rcond=None)
    residual = target - stacked @ solution
    error = np.sum(residual ** 2) / np.sum(target ** 2)
    width = len(offsets)
    return offsets / FIT_RATE, solution[:width], solution[width:], error


# ---------------------------------------------------------------------------
# Matched filter taps at two samples per bit
# ---------------------------------------------------------------------------

def symmetric_center(t, d0, length):
    # Place the half-bit grid so that the sampled D0 is most nearly even.
    best = None
    for center in np.arange(0.0, 1.5, 1.0 / 64):
        grid = center + 0.5 * (np.arange(length) - (length - 1) / 2)
        samples = np.interp(grid, t, d0)
        score = np.sum((samples - samples[::-1]) ** 2)
        if best is None or score < best[0]:
            best = (score, center)
    return best[1]


def energy_center(t, pulse):
    return np.sum(t * pulse ** 2) / np.sum(pulse ** 2)


def pulse_samples():
    t, d0, d1, error = fit()
    center = symmetric_center(t, d0, D0_LEN)

    # D1 sits on the same half-bit grid, shifted by whole half-bits
    shift = int(round(2 * (center - energy_center(t, d1))))
    grid0 = center + 0.5 * (np.arange(D0_LEN) - (D0_LEN - 1) / 2)
    grid1 = center - 0.5 * shift + 0.5 * (np.arange(D1_LEN) - (D1_LEN - 1) / 2)
    return (np.interp(grid0, t, d0), np.interp(grid1, t, d1), center,
            shift, error)


def matched_taps():
    s0, s1, center, shift, error = pulse_samples()
    scale = TAP_MAX / np.max(np.abs(s0))
    # time reversal: tap k multiplies the sample k half-bits before the newest
    taps0 = np.round(scale * s0[::-1]).astype(int)
    taps1 = np.round(scale * s1[::-1]).astype(int)
    delay = shift + (D0_LEN - D1_LEN) // 2
    return [int(v) for v in taps0], [int(v) for v in taps1], delay, scale


if __name__ == "__main__":
    for variant in ("textbook", "quadrature", "after"):
        t, d0, d1, error = fit(variant)
        print(f"{variant:10s} residual {10 * np.log10(error):7.2f} dB")
    t, d0, d1, error = fit()
    print(f"energy D1/D0 {np.sum(d1 ** 2) / np.sum(d0 ** 2):.4f}")
    s0, s1, center, shift, _ = pulse_samples()
    print(f"grid center {center:.4f} bit")
    print("D0", np.round(s0, 4))
    print("D1", np.round(s1, 4))
    taps0, taps1, delay, scale = matched_taps()
    print("D0_TAPS", taps0, "D1_TAPS", taps1, "D1 offset (half-bits)", delay)
    kept0 = np.sum(s0 ** 2) / (np.sum(d0 ** 2) / FIT_RATE * 2)
    kept1 = np.sum(s1 ** 2) / (np.sum(d1 ** 2) / FIT_RATE * 2)
    print(f"energy kept D0 {kept0:.4f} D1 {kept1:.4f}")
