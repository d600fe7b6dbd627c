# ---------------------------------------------------------------------------
# cyanite_model.py   Bit-true receiver model of one channel
# ---------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coeff_taps
import formats as f

COS_TABLE, SIN_TABLE = f.sincos_table()
QUARTER = 1 << (f.PHASE_BITS - 2)
PHASE_MASK = (1 << f.PHASE_BITS) - 1
METRIC_MASK = (1 << f.METRIC_BITS) - 1
METRIC_HALF = 1 << (f.METRIC_BITS - 1)


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def metric_greater(a, b):
    # modular compare: true when a is ahead of b
    difference = (a - b) & METRIC_MASK
    return 0 < difference < METRIC_HALF


def select_greater(a, b):
    # The compare-select takes the sign of a - b - 1, which saves a zero test
    # in the ring. It differs from metric_greater only at a lead of exactly
    # half the range, which the metrics never reach.
    return ((a - b - 1) & METRIC_MASK) < METRIC_HALF


def sincos(phase):
    index = phase >> (f.PHASE_BITS - f.SINCOS_INDEX_BITS)
    return COS_TABLE[index], SIN_TABLE[index]


# ---------------------------------------------------------------------------
# Trellis
# ---------------------------------------------------------------------------

def alpha_of(bit, last, earlier, odd):
    # IRIG 106 precoder on bits (1 means +1), odd is n mod 2
    if bit == earlier:
        return 0
    value = 1 if bit == last else -1
    return value if odd else -value


class Trellis:
    def __init__(self, num_states):
        self.num_states = num_states
        self.order = num_states.bit_length() - 1
        k = self.order
        self.predecessors = []
        for new in range(num_states):
            pair = []
            for d in (0, 1):
                if k == 1:
                    previous = d
                else:
                    previous = ((new & ((1 << (k - 1)) - 1)) << 1) | d
                pair.append(previous)
            self.predecessors.append(pair)

    def bits(self, new, previous, extra):
        k = self.order
        bit = new >> (k - 1)
        last = previous >> (k - 1)
        earlier = extra if k == 1 else (previous >> (k - 2)) & 1
        return bit, last, earlier

    def start_phases(self):
        # Each state starts on the absolute data phase of its own bits, so a
        # state and its complement never share a phase and their metrics never
        # tie. With four or more states, odd states add a quarter turn: the two
        # predecessors of every state then differ by 90 degrees, so one of them
        # is within 45 degrees of a stable carrier phase whatever the parity.
        # Two states already start 90 degrees apart.
        phases = []
        k = self.order
        for state in range(self.num_states):
            last = state >> (k - 1)
            if k == 1:
                start = data_phase(last, 0, 1)
            else:
                earlier = (state >> (k - 2)) & 1
                start = data_phase(last, earlier, 1) + (state & 1) * QUARTER
            phases.append(start & PHASE_MASK)
        return phases


def data_phase(last, earlier, odd):
    # quarter turns of exp(j pi/2 sum alpha) after a step with parity odd
    a = 2 * last - 1
    b = 2 * earlier - 1
    if odd:
        point = complex(b, a)
    else:
        point = complex(a, b)
    table = {complex(1, 1): 0, complex(-1, 1): 1, complex(-1, -1): 2,
             complex(1, -1): 3}
    return (table[point] * QUARTER) & PHASE_MASK


# ---------------------------------------------------------------------------
# Front end: NCO, interpolator, matched filters
# ---------------------------------------------------------------------------

class FrontEnd:
    def __init__(self, rate):
        self.rate = rate
        self.restart(0)

    def restart(self, start_sample):
        self.position = start_sample << 16
        self.previous_base = None
        length = max(len(coeff_taps.D0_TAPS) + 1,
                     len(coeff_taps.D1_TAPS) + coeff_taps.D1_DELAY)
        self.history = [(0, 0)] * length

    def needs(self):
        return (self.position >> 16) + 3

    def step(self, correction, samples_i, samples_q, record):
        base = self.position >> 16
        mu = (self.position >> 8) & 0xFF
        if self.previous_base is None:
            base_step = 0
        else:
            base_step = (base - self.previous_base) & 0xFF
        increment = clamp(self.rate + correction, 0x10000, 0x2FFFF)
        self.position += increment
        self.previous_base = base

        window_i = [int(samples_i[base + j]) for j in range(4)]
        window_q = [int(samples_q[base + j]) for j in range(4)]
        if base_step == 0:
            before_i = 0
            before_q = 0
        else:
            before_i = int(samples_i[base - 1])
            before_q = int(samples_q[base - 1])

        half = (interpolate(before_i, *window_i[:3], mu),
                interpolate(before_q, *window_q[:3], mu))
        on = (interpolate(*window_i, mu), interpolate(*window_q, mu))

        # newest interpolant first
        self.history = [on, half] + self.history[:-2]
        y0 = fir(coeff_taps.D0_TAPS, self.history, 0)
        y1 = fir(coeff_taps.D1_TAPS, self.history, coeff_taps.D1_DELAY)
        ym = fir(coeff_taps.D0_TAPS, self.history, 1)

        if record is not None:
            record.update(base=base & 0xFF, mu=mu, base_step=base_step,
                          window_i=window_i, window_q=window_q,
                          z_half=half, z_on=on, y0=y0, y1=y1, ym=ym)
        return y0, y1, ym


def interpolate(xm1, x0, x1, x2, mu):
    a2 = xm1 - x0 - x1 + x2
    a1 = -xm1 - x0 + 3 * x1 - x2
    q = ((a2 * mu) >> 8) + a1
    return saturate(((q * mu) >> 8) + 2 * x0, f.Z_BITS)


def fir(taps, history, delay):
    re = 0
    im = 0
    for k, tap in enumerate(taps):
        u = history[delay + k]
        re += tap * u[0]
        im += tap * u[1]
    return (saturate(re >> f.MF_SHIFT, f.Y_BITS),
            saturate(im >> f.MF_SHIFT, f.Y_BITS))


# ---------------------------------------------------------------------------
# Detector ring
# ---------------------------------------------------------------------------

def scale_input(value):
    return saturate(value >> f.DET_SHIFT, f.DET_BITS)


class Detector:
    def __init__(self, num_states, phase_shift, lock_level):
        self.trellis = Trellis(num_states)
        self.num_states = num_states
        self.phase_shift = phase_shift
        self.timing_level = lock_level & 0xFFFF
        self.phase_level = (lock_level >> 16) & 0xFFFF
        self.restart()

    def restart(self):
        n = self.num_states
        self.phase = self.trellis.start_phases()
        self.metric = [0] * n
        self.extra = [0] * n
        self.held = (0, 0)
        self.odd = 0
        self.best = 0
        self.timing_average = 0
        self.phase_average = 0
        self.timing_lock = 0
        self.phase_lock = 0

    def step(self, y0, y1, ym, record):
        n = self.num_states
        trellis = self.trellis

        # input scaling, with the early y1 held for the next step
        y0r = scale_input(y0[0])
        y0i = scale_input(y0[1])
        early = (saturate(y1[0] >> f.DET_SHIFT, f.HOLD_BITS),
                 saturate(y1[1] >> f.DET_SHIFT, f.HOLD_BITS))
        vr = saturate(y0r + self.held[0], f.DET_BITS)
        vi = saturate(y0i + self.held[1], f.DET_BITS)
        ymr = scale_input(ym[0])
        ymi = scale_input(ym[1])

        # per-state rotation
        real0 = []
        imag01 = []
        for s in range(n):
            c, si = sincos(self.phase[s])
            real0.append((y0r * c + y0i * si) >> f.ROT_SHIFT)
            imag01.append((vi * c - vr * si) >> f.ROT_SHIFT)

        # branch metrics and add-compare-select
        odd = self.odd
        candidates = [[0, 0] for _ in range(n)]
        alphas = [[0, 0] for _ in range(n)]
        for new in range(n):
            for d in (0, 1):
                previous = trellis.predecessors[new][d]
                bit, last, earlier = trellis.bits(new, previous, self.extra[previous])
                a = alpha_of(bit, last, earlier, odd)
                if a == 0:
                    branch = real0[previous]
                elif a > 0:
                    branch = imag01[previous]
                else:
                    branch = -imag01[previous]
                candidates[new][d] = (self.metric[previous] + branch) & METRIC_MASK
                alphas[new][d] = a

        look = self.look_ahead(early, alphas)

        new_metric = [0] * n
        new_phase = [0] * n
        new_extra = [0] * n
        survivors = 0
        for new in range(n):
            biased = [(candidates[new][d] + (look[new][d] << f.LOOK_DROP)) & METRIC_MASK
                      for d in (0, 1)]
            d = 1 if select_greater(biased[1], biased[0]) else 0
            previous = trellis.predecessors[new][d]
            a = alphas[new][d]
            if a == 0:
                error = imag01[previous]
            else:
                error = -a * real0[previous]
            rounding = (1 << self.phase_shift) >> 1
            step = a * QUARTER + ((error + rounding) >> self.phase_shift)
            new_phase[new] = (self.phase[previous] + step) & PHASE_MASK
            new_metric[new] = candidates[new][d]
            new_extra[new] = previous >> (trellis.order - 1)
            survivors |= d << new

        # decision of the previous best state along its preferred branch
        best_before = self.best
        k = trellis.order
        if k == 1:
            into = [0, 1]
            low = best_before
        else:
            into = [(b << (k - 1)) | (best_before >> 1) for b in (0, 1)]
            low = best_before & 1
        pick = 1 if metric_greater(candidates[into[1]][low], candidates[into[0]][low]) else 0
        a_hat = alphas[into[pick]][low]
        if a_hat == 0:
            along = real0[best_before]
            across = imag01[best_before]
        else:
            along = a_hat * imag01[best_before]
            across = real0[best_before]

        # timing error
        if a_hat == 0:
            ted = 0
        else:
            # The D0 filter also sees the D1 part of the signal, which biases the
            # midpoint on every transition. Adding 21/64 of the decided on-time
            # amplitude puts the zero near the best BER and leaves the S-curve
            # without a mean while the timing slips, so the integrator does not
            # run away during acquisition.
            c, si = sincos(self.phase[best_before])
            real_weight = c + a_hat * si
            imag_weight = si - a_hat * c
            raw = (ymr * real_weight + ymi * imag_weight
                   + ((f.TED_KAPPA * along) << (f.ROT_SHIFT - 6)))
            ted = saturate(raw >> f.TED_SHIFT, f.TED_BITS)

        # lock detectors
        timing_sample = along
        phase_sample = along - abs(across)
        self.timing_average += timing_sample - (self.timing_average >> f.LOCK_SHIFT)
        self.phase_average += phase_sample - (self.phase_average >> f.LOCK_SHIFT)
        drop = f.LOCK_AVG_BITS - 16
        self.timing_lock = int((self.timing_average >> drop) >= to_signed16(self.timing_level))
        self.phase_lock = int((self.phase_average >> drop) >= to_signed16(self.phase_level))

        # best state after this step
        best = best_state(new_metric)

        self.metric = new_metric
        self.phase = new_phase
        self.extra = new_extra
        self.held = early
        self.odd ^= 1
        self.best = best

        if record is not None:
            record.update(ted=ted, survivors=survivors, best=best,
                          timing_lock=self.timing_lock, phase_lock=self.phase_lock,
                          timing_average=self.timing_average,
                          phase_average=self.phase_average)
        return ted, survivors, best

    def look_ahead(self, early, alphas):
        # With two states the survivors into a state differ in b(n-1), and the
        # D1 term of the next step, where b(n+1) may leave b(n-1), would come
        # only after the choice. The early y1 holds that term now. Each
        # candidate gets the larger of 0 and its value for b(n+1) = not b(n-1),
        # in the compare only and never in the metric.
        n = self.num_states
        look = [[0, 0] for _ in range(n)]
        if self.trellis.order != 1:
            return look
        best = self.best
        look_real, look_imag = look_rotate(early, self.phase[best])
        odd = self.odd
        for previous in (0, 1):
            offset = 0
            if previous != best:
                offset = quarter_offset(self.phase[previous], self.phase[best])
            for new in (0, 1):
                a = alphas[new][previous]
                turn = (offset + a) & 3
                value = look_imag if turn % 2 == 0 else look_real
                flip = turn in (1, 2)
                if alpha_of(1 - previous, new, previous, 1 - odd) < 0:
                    flip = not flip
                if flip:
                    value = ~value
                look[new][previous] = max(0, value)
        return look


def look_rotate(early, phase):
    c, s = sincos(phase)
    shift = f.SINCOS_BITS - f.LOOK_SINCOS_BITS
    c >>= shift
    s >>= shift
    e_i = saturate(early[0] >> f.LOOK_SHIFT, f.LOOK_BITS)
    e_q = saturate(early[1] >> f.LOOK_SHIFT, f.LOOK_BITS)
    return (e_i * c + e_q * s) >> f.LOOK_DROP, (e_q * c - e_i * s) >> f.LOOK_DROP


def quarter_offset(phase, reference):
    # nearest whole number of quarter turns, modulo four, from the top bits
    drop = f.PHASE_BITS - f.OFFSET_BITS
    top = (phase >> drop) - (reference >> drop) + (1 << (f.OFFSET_BITS - 3))
    return (top >> (f.OFFSET_BITS - 2)) & 3


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def best_state(metrics):
    index = list(range(len(metrics)))
    while len(index) > 1:
        winners = []
        for j in range(0, len(index), 2):
            a = index[j]
            b = index[j + 1]
            winners.append(b if metric_greater(metrics[b], metrics[a]) else a)
        index = winners
    return index[0]


# ---------------------------------------------------------------------------
# Timing loop filter
# ---------------------------------------------------------------------------

class LoopFilter:
    def __init__(self, kp_shift, ki_shift):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.restart()

    def restart(self):
        self.integrator = 0
        self.pending = [0, 0]

    def pop(self):
        return self.pending.pop(0)

    def push(self, error):
        scaled = error << 8
        self.integrator = saturate(self.integrator + (scaled >> self.ki_shift), 24)
        correction = clamp((scaled >> self.kp_shift) + self.integrator, -0x8000, 0x8000)
        self.pending.append(correction)
        return correction


# ---------------------------------------------------------------------------
# Traceback
# ---------------------------------------------------------------------------

class Traceback:
    BLOCK = 32
    DEPTH = 64

    def __init__(self, num_states):
        self.trellis = Trellis(num_states)
        self.steps = []

    def restart(self):
        self.steps = []

    def push(self, survivors, best):
        self.steps.append((survivors, best))
        count = len(self.steps)
        span = self.BLOCK + self.DEPTH
        if count >= span and (count - span) % self.BLOCK == 0:
            block = (count - span) // self.BLOCK
            return self.trace(block)
        return None

    def trace(self, block):
        k = self.trellis.order
        last = self.BLOCK * block + self.BLOCK + self.DEPTH - 1
        state = self.steps[last][1]
        bits = []
        for j in range(last, self.BLOCK * block - 1, -1):
            if j < self.BLOCK * block + self.BLOCK:
                bits.append(state >> (k - 1))
            d = (self.steps[j][0] >> state) & 1
            state = self.trellis.predecessors[state][d]
        bits.reverse()
        return bits


# ---------------------------------------------------------------------------
# One channel
# ---------------------------------------------------------------------------

class Receiver:
    def __init__(self, num_states=4, rate=0x20000,
                 timing_gain=None, phase_gain=None, lock_level=None, open_loop=False,
                 invert=False):
        if timing_gain is None:
            timing_gain = f.timing_gain_default()
        if phase_gain is None:
            phase_gain = f.PHASE_SHIFT_DEFAULT
        if lock_level is None:
            lock_level = f.lock_level_default()
        self.front = FrontEnd(rate)
        self.detector = Detector(num_states, phase_gain & 0xF, lock_level)
        self.loop = LoopFilter(timing_gain & 0xF, (timing_gain >> 8) & 0xF)
        self.traceback = Traceback(num_states)
        self.open_loop = open_loop
        # POLARITY's INVERT bit of this channel: every data bit of a word is
        # inverted as the word is closed (the block applies it at the output
        # FIFO's write). It may be changed between calls of run(), or between
        # words through set_invert(), and does not restart the channel.
        self.invert = bool(invert)

    def set_invert(self, invert):
        self.invert = bool(invert)

    def restart(self, start_sample=1):
        self.front.restart(start_sample)
        self.detector.restart()
        self.loop.restart()
        self.traceback.restart()

    def run(self, samples_i, samples_q, start_sample=1, records=None, limit=None):
        self.restart(start_sample)
        decided = []
        locks = []
        count = len(samples_i)
        bit = 0
        while self.front.needs() < count and (limit is None or bit < limit):
            record = {} if records is not None else None
            correction = self.loop.pop()
            y0, y1, ym = self.front.step(correction, samples_i, samples_q, record)
            ted, survivors, best = self.detector.step(y0, y1, ym, record)
            self.loop.push(0 if self.open_loop else ted)
            word = self.traceback.push(survivors, best)
            if word is not None and self.invert:
                word = [b ^ 1 for b in word]
            if word is not None:
                decided.extend(word)
            locks.append((self.detector.timing_lock, self.detector.phase_lock))
            if record is not None:
                record["correction"] = correction
                record["integrator"] = self.loop.integrator
                if word is not None:
                    record["word"] = word
                records.append(record)
            bit += 1
        return decided, locks
