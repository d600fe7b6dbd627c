Model bit error rate at 6 dB Eb/N0
==================================

Source: working tree. Tools: Python 3 with numpy, run from the repository root.

The bit-true model of one channel was run on SOQPSK-TG at two samples per bit with a
random payload, additive white noise at 6 dB Eb/N0, a carrier phase offset drawn from
-30 to +30 degrees, a sample clock offset of +200 or -200 ppm and a random start time.
Every run acquires from the restart state with the register defaults (TIMING_GAIN
0x0B04, PHASE_GAIN 1, LOCK_LEVEL 0x06400B40), which are the same for every state count.
The first 3,000 decided bits of each run are skipped, and the rest are compared with the
payload after the delay and the quarter-turn ambiguity (payload, inverse, or either with
alternate bits inverted) are found on the first 2,000 of them. The floating-point
references use known timing, carrier phase and bit parity, and the same seven-tap pulses
without quantization. Command::

    python3 model/ber.py --bits 200000 --reference

The script prints the following lines.

::

    bit-true, NUM_STATES 2               175168    1200   6.85e-03
    bit-true, NUM_STATES 4               175168     828   4.73e-03
    float, 2 states, ideal sync          199000    1903   9.56e-03
    float, 2 states, look-ahead          199000    1036   5.21e-03

1 Results
---------

The results are given in the table below.

=================================  ========  ======  ========
Detector                           Bits      Errors  BER
=================================  ========  ======  ========
bit-true, NUM_STATES 2             175,168   1,200   6.85e-3
bit-true, NUM_STATES 4             175,168   828     4.73e-3
bit-true, NUM_STATES 8             175,168   856     4.89e-3
float, 4 states, ideal sync        199,008   644     3.24e-3
float, 2 states, ideal sync        199,000   1,903   9.56e-3
float, 2 states, look-ahead        199,000   1,036   5.21e-3
=================================  ========  ======  ========

The four-state model lies about 0.5 dB from the ideal reference. Much of the gap is loop
noise, because the default gains are set for acquisition, and the rest is the timing
jitter of a decision-directed detector and the quantization of the rotation. Eight
states add nothing over four, because the branch metric depends on three bits only.
The two-state model at 6 dB matches the four-state model at 5.5 dB (1,173 errors,
6.70e-3, with ``--states 4 --ebn0 5.5``), so two states cost about 0.5 dB.

2 Two-state detector
--------------------

The first synthesis set NUM_STATES to 2, and the two-state model then gave 1.36e-2
(2,380 errors) against 4.75e-3 with four states. The floating-point references locate
the loss in the trellis, not in the loops. With ideal timing and carrier phase the
two-state trellis reaches only 9.56e-3. Its two survivors into a state differ in
b(n-1), and the choice is made at step n. The D1 pulse of step n+1 is present only when
b(n+1) differs from b(n-1), so it carries evidence about b(n-1), but it arrives after
that choice. Each bit therefore loses the part of its D1 energy that four states, which
keep b(n-1) in the state and choose one step later, still use. The 8-run figure was
also raised by a two-bit slip in one run (397 errors in its last 2,000 bits). Over 64
runs the old model gave 1.16e-2 without that weight.

The fix gives the two-state compare that evidence one step early. The matched filters
now deliver y1 one bit early (D1_DELAY 0 instead of 2), and the detector holds it for one
step as the context field ``held`` (8 bits each for I and Q). The branch metrics of every
state count therefore still pair y0 with the y1 of the same bit, which is now scaled
before the sum instead of after it. With two states each candidate's compare adds the
larger of 0 and the D1 term of step n+1 for b(n+1) = not b(n-1), taken from the early
y1. That term is formed from one 4 x 4-bit rotation by the best state's phase, the
other state being referred to it in whole quarter turns, and it never enters a path
metric. The compare-select also takes the sign of c1 + bias - c0 - 1 instead of a
modular compare with a zero test, so the bias adds only one carry-save row. The model
(``Detector.look_ahead``, ``select_greater``) defines the arithmetic, and the detector
RTL follows it in ``cys_detector`` and ``cys_detector_select``. With the look-ahead
the floating-point two-state trellis reaches 5.21e-3 and the bit-true model 6.85e-3.

The other candidates were ruled out as causes. With the look-ahead, the two-state lock
averages fall in the same ranges as the four-state ones, so the lock levels stay. The
closed timing loop adds only about 3% to the two-state error count against an open loop
at ideal timing, so the choice of branch for the timing error detector stays as it is.
The per-survivor bit b(n-2) (``extra``) is kept correctly, and what it cannot provide is
the later evidence described above. The restart phases acquire from every carrier phase
(below). Narrower gains help, but they cost acquisition, as shown in the table after
next, so the defaults are unchanged and are one set for every state count.

The figures before and after the change are given in the table below. "Before" is the
model and RTL of commit 095728d, and the 64-run and 4 dB rows use ``--bits 1600000``
and ``--bits 800000 --ebn0 4``.

=====================================  ==========  ========  ===========================
Case                                   Before      After     Note
=====================================  ==========  ========  ===========================
NUM_STATES 2, 6 dB, 8 runs             1.36e-2     6.85e-3   2,380 and 1,200 errors
NUM_STATES 2, 6 dB, 64 runs            1.16e-2     6.80e-3   16,269 and 9,525 errors
NUM_STATES 2, 4 dB, 32 runs            2.93e-2     2.20e-2   four states 1.80e-2
NUM_STATES 4, 6 dB, 64 runs            4.67e-3     4.67e-3   6,551 and 6,539 errors
NUM_STATES 8, 6 dB, 8 runs             4.81e-3     4.89e-3   842 and 856 errors
Slips, NUM_STATES 2, 6 dB and 4 dB     1           0         in 1.4 and 0.7 million bits
Detector cells, NUM_STATES 2           7,382       8,057     +9.1%, 1,359 flip-flops
Detector cells, NUM_STATES 4           11,683      11,765    +0.7%
Matched filter cells                   9,932       9,330     one history entry fewer
=====================================  ==========  ========  ===========================

The cell counts come from Yosys (``synth -booth``, slow-corner library) on each module
alone. The matched filters drop one history entry with its partial sums (442
flip-flops), and the detector adds the 128 flip-flops of ``held``, so the block as a
whole grows by about 100 cells at two states. The detector alone, placed and repaired
in OpenROAD at 7.142 ns, closes with a worst setup slack of 0.01 ns at two states and
0.10 ns at four, against 0.10 ns at two states before the change.

The detector RTL was compared bit for bit with vectors from ``model/dump_vectors.py`` on
a unit testbench outside this repository. Eight channels of 2,400 bits each ran with
30% bubbles and a restart in mid-run, which gave 57,600 compares at each of NUM_STATES
2, 4 and 8 without a mismatch. Three deliberate faults in the look-ahead were each
detected. The testbench of the block passes all its runs at NUM_STATES 2, and its
workload run gives 6.76e-3 over 41,984 bits at 999.9 bits per 1,000 cycles.

The two-state error count with other gains is given below (16 runs, ``--states 2 --bits
400000``).

====================  ========  ==================================
Gains                 BER       Acquisition at -2% (25 trials)
====================  ========  ==================================
0x0B04, 1 (default)   6.70e-3   flags by 1,092 steps in every run
0x0B05, 2             6.20e-3   6 runs never lock in 5,000 bits
0x0C05, 2             6.05e-3   not run
====================  ========  ==================================

3 Acquisition
-------------

Lock time was measured from the restart state with a carrier phase drawn from -180 to
+180 degrees, a random start, and clock offsets of 200 ppm and 2% (the nominal-rate
error), 300 runs of 5,000 bits for each offset. The flag time is the first step with
both lock flags set, and the bit time is the first decided bit after which no window of
200 bits holds 10% errors. A run is late when either time exceeds 1,500 bits or never
comes. Command::

    python3 model/acquisition.py --states 2 --trials 300
    python3 model/acquisition.py --states 4 --trials 300

The results are given in the table below (steps, median / 90th percentile / maximum).

==========  =============  =================  =================  ====  =====
NUM_STATES  Clock offset   Both flags set     Decided bits good  Late  Never
==========  =============  =================  =================  ====  =====
2           +200 ppm       340 / 408 / 748    0 / 200 / 600      0     0
2           -200 ppm       338 / 424 / 726    0 / 200 / 600      0     0
2           +2%            383 / 706 / 1502   0 / 400 / 1200     1     0
2           -2%            394 / 750 / 3702   200 / 600 / 1200   1     1
4           +200 ppm       342 / 426 / 2032   0 / 200 / 1800     1     0
4           -200 ppm       340 / 420 / 1238   0 / 200 / 1000     0     0
4           +2%            417 / 928 / 2515   200 / 600 / 2200   4     0
4           -2%            374 / 569 / 1184   200 / 400 / 1000   0     0
==========  =============  =================  =================  ====  =====

Before the change the two-state model was late in 24 of its 1,200 runs, 22 of them at
+2%, with a longest flag time of 3,773 steps. It is now late in 2 runs, against 5 for
four states. With 25 runs per offset, as in the earlier record, every two-state and
four-state run locks within 1,500 bits. After the first lock both flags stayed set for
99.7% to 99.8% of the remaining steps.

The late runs share one pattern. At a 2% rate error with the carrier not yet locked,
the timing error detector keeps a mean of the wrong sign for several hundred bits, and
the integrator winds up away from the rate offset until the carrier locks by chance.
The one run counted as never (-2%) sets its flags at step 3,702 and decides correctly
from then on. The script aligns over the last 4,000 decided bits, which are mostly from
before the lock, and so it does not find them.

The restart phases were checked at two states with the carrier phase set to each
multiple of 15 degrees, in 8 runs per phase at 200 ppm and 2%. Every run set both flags
within 1,097 steps, and the slowest starts lay near 45 degrees from a quarter turn.

4 Not checked
-------------

Input levels other than the nominal 600 LSB were not run, and the lock thresholds scale
with the input level. Carrier frequency offsets were not run, because the phase loop is
first order. The look-ahead was not tried with four or eight states, where both
candidates into a state share b(n-1) and it can add nothing. Acquisition was not run
at eight states. The detector timing was checked on the detector alone, not in the
block's placed design. The wind-up of the timing integrator at a 2% rate error during
carrier acquisition is left open at every state count.
