Model input level range
=======================

Source: the model of commit 274e66a, unchanged since, with ``model/levels.py``. Tools:
Python 3 with numpy, run from the repository root.

The bit-true model of one channel at NUM_STATES 2 was run at input levels A from 150 to
1,100 (signal magnitude in input LSB, without noise), each with eight runs of 6,000
bits at 6 dB Eb/N0. Each run has a carrier phase from -30 to +30 degrees, a sample clock
offset of +200 or -200 ppm and a random start, and acquires from the restart state. The
register settings are those that the specification gives for the level (section Input
level): LOCK_LEVEL at PHASE_LEVEL 2.4A and TIMING_LEVEL 4.4A below A = 660 and the
default above, PHASE_SHIFT 0 below A = 425 and 1 above, and the default TIMING_GAIN.
The averages and lock fractions are taken over the last three quarters of each run,
and the bit error rate after 1,500 bits. A second run kept the register defaults at
every level. Commands::

    python3 model/levels.py
    python3 model/levels.py --levels 150,200
    python3 model/levels.py --defaults --levels 600,660,819,1000

1 Saturation
------------

The first lines that the script prints give the peaks of a noiseless signal at
A = 600, scaled to A, with the level at which each value saturates::

    peak z_half, z_on     2.127 A   saturates from A =   3852
    peak y0, ym          10.503 A   saturates from A =   3120
    peak y1 held          0.078 A   saturates from A =   1621
    peak y0d, ymd         0.165 A   saturates from A =   1545
    peak vd               0.237 A   saturates from A =   1077

The detector input vd, the sum of y0d and the held y1 in 9 bits, saturates first. The
12-bit input itself clips from A = 2,047.

2 Results
---------

The lines of the scaled settings are given below. "vd sat" is the fraction of vd
values at the 9-bit limit, "low" the lowest average as a fraction of the mean, and
"first" the latest step, over the eight runs, at which both lock flags were first
set::

    level  clipped  vd sat  timing avg  low    phase avg  low    t lock  p lock  first  BER
      150   0.0000  0.0000    793 5.28A  0.901    507 3.38A  0.817  1.0000  1.0000    364  8.23e-03
      200   0.0000  0.0000   1054 5.27A  0.899    673 3.36A  0.828  1.0000  1.0000    364  7.78e-03
      300   0.0000  0.0000   1575 5.25A  0.903    999 3.33A  0.843  1.0000  1.0000    322  6.99e-03
      425   0.0000  0.0000   2230 5.25A  0.903   1414 3.33A  0.838  1.0000  1.0000    284  6.62e-03
      600   0.0000  0.0001   3137 5.23A  0.902   1976 3.29A  0.845  1.0000  1.0000    288  6.62e-03
      660   0.0000  0.0006   3447 5.22A  0.903   2165 3.28A  0.842  1.0000  1.0000    277  6.93e-03
      819   0.0010  0.0187   4259 5.20A  0.906   2661 3.25A  0.828  1.0000  1.0000    182  7.58e-03
     1000   0.0140  0.0901   5117 5.12A  0.911   3167 3.17A  0.773  1.0000  1.0000    137  9.16e-03
     1100   0.0344  0.1431   5534 5.03A  0.893   3402 3.09A  0.680  1.0000  1.0000    129  9.64e-03

With the register defaults at every level, only the 600 line differs::

      600   0.0000  0.0001   3137 5.23A  0.902   1976 3.29A  0.845  0.9983  1.0000    365  6.62e-03

The lock averages are proportional to A within 2% up to A = 1,000, and they dip to
0.90 (timing) and 0.84 (phase) of their mean at every level. The default TIMING_LEVEL
of 2,880 lies just above the lowest timing average at A = 600 (2,830), so the timing
flag drops in 0.17% of the steps there. At A = 660 the defaults leave 7% and 12%, and
4.4A and 2.4A keep those margins below it. The bit error rate rises from 6.6e-3 at
A = 600 to 9.2e-3 at 1,000 and 9.6e-3 at 1,100 as vd saturates, so the range ends at
1,000, below the bench bound of 1e-2.

At the low end the loops, not the bit error rate, set the limit. The model still
decodes at A = 150 (8.2e-3), but the phase loop gain is proportional to A/2^PHASE_SHIFT,
and below A = 300 the shift, already 0, cannot restore it. These runs have no carrier
frequency offset, so they do not show what the lower loop gain costs. The timing loop
gains were left at their defaults, which lengthens acquisition at the low end (first
lock by 322 steps at A = 300 against 137 at 1,000).

3 Not run
---------

Levels were run at 6 dB Eb/N0 only, without a carrier frequency offset, and at two
states only. The testbench covers both ends on the RTL in its ``input_level`` run and
the whole range bit for bit in its ``vectors`` run.
