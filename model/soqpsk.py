# ---------------------------------------------------------------------------
# soqpsk.py   SOQPSK-TG transmitter and channel
# ---------------------------------------------------------------------------

import numpy as np

# ---------------------------------------------------------------------------
# Frequency pulse
# ---------------------------------------------------------------------------

RHO = 0.7
BANDWIDTH = 1.25
T1 = 1.5
T2 = 0.5
PULSE_HALF = 2.0 * (T1 + T2)      # bits either side of the symbol time
GRID = 512                        # pulse table points per bit


def frequency_pulse(t):
    x = np.asarray(t, dtype=float) / 2.0
    u = RHO * BANDWIDTH * x
    denominator = 1.0 - 4.0 * u * u
    near = np.abs(denominator) < 1e-9
    shaping = np.where(near, np.pi / 4.0,
                       np.cos(np.pi * u) / np.where(near, 1.0, denominator))
    sinc = np.sinc(BANDWIDTH * x)
    ax = np.abs(x)
    window = np.where(ax <= T1, 1.0,
                      np.where(ax <= T1 + T2,
                               0.5 + 0.5 * np.cos(np.pi / T2 * (ax - T1)), 0.0))
    return shaping * sinc * window


def phase_pulse_table():
    t = np.arange(-PULSE_HALF * GRID, PULSE_HALF * GRID + 1) / GRID
    g = frequency_pulse(t)
    q = np.concatenate(([0.0], np.cumsum(0.5 * (g[1:] + g[:-1])) / GRID))
    return t, 0.5 * q / q[-1]


_PULSE_T, _PULSE_Q = phase_pulse_table()


def phase_pulse(t):
    return np.interp(t, _PULSE_T, _PULSE_Q, left=0.0, right=0.5)


# ---------------------------------------------------------------------------
# Precoder
# ---------------------------------------------------------------------------

def precode(bits):
    a = 2 * np.asarray(bits, dtype=int) - 1
    previous = np.concatenate(([1], a[:-1]))
    before = np.concatenate(([1, 1], a[:-2]))
    n = np.arange(len(a))
    sign = np.where(n % 2 == 1, 1, -1)
    return sign * previous * (a - before) // 2


# ---------------------------------------------------------------------------
# Modulator at arbitrary sample times (in bits)
# ---------------------------------------------------------------------------

def cpm_phase(alpha, times):
    alpha = np.asarray(alpha, dtype=float)
    times = np.asarray(times, dtype=float)
    cumulative = np.concatenate(([0.0], np.cumsum(alpha)))
    span = int(np.ceil(PULSE_HALF))
    first = np.floor(times).astype(int) - span
    phase = np.zeros(len(times))
    settled = np.clip(first, 0, len(alpha))
    phase += 0.5 * np.pi * cumulative[settled]
    for offset in range(0, 2 * span + 2):
        i = first + offset
        inside = (i >= 0) & (i < len(alpha))
        index = np.clip(i, 0, len(alpha) - 1)
        contribution = np.pi * alpha[index] * phase_pulse(times - i)
        phase += np.where(inside, contribution, 0.0)
    return phase


def modulate(alpha, times):
    return np.exp(1j * cpm_phase(alpha, times))


# ---------------------------------------------------------------------------
# Channel
# ---------------------------------------------------------------------------

class Channel:
    def __init__(self, ebn0_db=6.0, phase_deg=0.0, clock_ppm=0.0,
                 start_bits=0.0, amplitude=600.0, seed=1, noise=True):
        self.ebn0_db = ebn0_db
        self.phase_deg = phase_deg
        self.clock_ppm = clock_ppm
        self.start_bits = start_bits
        self.amplitude = amplitude
        self.seed = seed
        self.noise = noise

    def sample_times(self, count):
        spacing = 0.5 * (1.0 + 1e-6 * self.clock_ppm)
        return self.start_bits + spacing * np.arange(count)

    def run(self, bits):
        alpha = precode(bits)
        spacing = 0.5 * (1.0 + 1e-6 * self.clock_ppm)
        count = int((len(bits) - self.start_bits - 2 * PULSE_HALF) / spacing)
        times = self.sample_times(count)
        s = modulate(alpha, times) * np.exp(1j * np.deg2rad(self.phase_deg))
        s *= self.amplitude
        if self.noise:
            rng = np.random.default_rng(self.seed + 7919)
            sigma = self.amplitude / np.sqrt(10.0 ** (self.ebn0_db / 10.0))
            s = s + sigma * (rng.standard_normal(count)
                             + 1j * rng.standard_normal(count))
        i = np.clip(np.round(s.real), -2048, 2047).astype(np.int64)
        q = np.clip(np.round(s.imag), -2048, 2047).astype(np.int64)
        return i, q, times


def random_bits(count, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 2, count)
