# ---------------------------------------------------------------------------
# formats.py   Fixed-point formats of the model and the RTL
# ---------------------------------------------------------------------------

import numpy as np

# ---------------------------------------------------------------------------
# Front end
# ---------------------------------------------------------------------------

SAMPLE_BITS = 12
Z_BITS = 14                       # interpolant, half input LSB
Y_BITS = 16                       # matched filter outputs
TAP_BITS = 8
MF_SHIFT = 6
NOMINAL_AMPLITUDE = 600           # input magnitude the defaults assume

# ---------------------------------------------------------------------------
# Detector input scaling and rotation
# ---------------------------------------------------------------------------

DET_SHIFT = 6                     # y >>> DET_SHIFT before the rotators
DET_BITS = 9
D1_HOLD = 2                       # half-bits of y1 delay kept in the detector
HOLD_BITS = 8                     # held y1 after input scaling
PHASE_BITS = 14                   # per-state phase, full turn = 2^PHASE_BITS
SINCOS_INDEX_BITS = 6
SINCOS_BITS = 8
ROT_SHIFT = SINCOS_BITS - 1
BRANCH_BITS = 10
METRIC_BITS = 13

# ---------------------------------------------------------------------------
# Two-state look-ahead
# ---------------------------------------------------------------------------

LOOK_SHIFT = 3                    # early y1 >>> LOOK_SHIFT for the look-ahead
LOOK_BITS = 4
LOOK_SINCOS_BITS = 4
LOOK_SUM_BITS = LOOK_BITS + LOOK_SINCOS_BITS + 1
LOOK_DROP = 2                     # look-ahead values in units of four
LOOK_VALUE_BITS = LOOK_SUM_BITS - LOOK_DROP
OFFSET_BITS = 4                   # phase bits that refer a state to the best one

# ---------------------------------------------------------------------------
# Timing error detector and loops
# ---------------------------------------------------------------------------

TED_BITS = 12
TED_SHIFT = 4
TED_KAPPA = 21                    # bias cancellation, sixty-fourths of the on-time amplitude
KP_SHIFT_DEFAULT = 4
KI_SHIFT_DEFAULT = 11
PHASE_SHIFT_DEFAULT = 1

# ---------------------------------------------------------------------------
# Lock detectors
# ---------------------------------------------------------------------------

LOCK_SHIFT = 7
LOCK_AVG_BITS = 18
TIMING_LOCK_DEFAULT = 2880
PHASE_LOCK_DEFAULT = 1600


def timing_gain_default():
    return (KI_SHIFT_DEFAULT << 8) | KP_SHIFT_DEFAULT


def lock_level_default():
    return ((PHASE_LOCK_DEFAULT & 0xFFFF) << 16) | (TIMING_LOCK_DEFAULT & 0xFFFF)


# ---------------------------------------------------------------------------
# Sine and cosine table
# ---------------------------------------------------------------------------

# Entry i holds the value at the middle of its phase bin, so the table needs
# no rounding adder in front of it. The loops absorb the half-bin offset.
def sincos_table():
    size = 1 << SINCOS_INDEX_BITS
    peak = (1 << (SINCOS_BITS - 1)) - 1
    angle = 2.0 * np.pi * (np.arange(size) + 0.5) / size
    cos = np.round(peak * np.cos(angle)).astype(int)
    sin = np.round(peak * np.sin(angle)).astype(int)
    return [int(v) for v in cos], [int(v) for v in sin]
