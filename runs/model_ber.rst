Model bit error rate at 6 dB Eb/N0
==================================

Source: working tree. Tools: Python 3 with numpy, run from the repository root.

The bit-true model of one channel was run on SOQPSK-TG at two samples per bit with a
random payload, additive white noise at 6 dB Eb/N0, a carrier phase offset drawn from
-30 to +30 degrees, a sample clock offset of +200 or -200 ppm and a random start time.
Every run acquires from the restart state with the model defaults (TIMING_GAIN 0x0B04,
PHASE_GAIN 1). The first 3,000 decided bits of each run are skipped, and the rest are
compared with the payload after the delay and the quarter-turn ambiguity (payload,
inverse, or either with alternate bits inverted) are found on the first 2,000 of them.
The floating-point reference uses four states, known timing, known carrier phase and
bit parity, and the same seven-tap pulses without quantization. Command::

    python3 model/ber.py --bits 200000 --reference

Results are given in the table below.

==================================  ========  ======  ========
Detector                            Bits      Errors  BER
==================================  ========  ======  ========
bit-true, NUM_STATES 2              175,168   2,380   1.36e-2
bit-true, NUM_STATES 4              175,168   832     4.75e-3
bit-true, NUM_STATES 8              175,168   842     4.81e-3
float, 4 states, ideal sync         199,008   644     3.24e-3
==================================  ========  ======  ========

The four-state model lies about 0.5 dB from the ideal reference. Much of the gap is
loop noise, because the default gains were set for acquisition. A narrower setting
(TIMING_GAIN 0x0B05, PHASE_GAIN 2) gives 4.26e-3 (747 errors in 175,168 bits) with
slower acquisition, as shown below. The rest is the timing jitter of a
decision-directed detector and the quantization of the rotation. Eight states add
nothing over four, because the branch metric depends on three bits only. Two states
keep the oldest precoder bit per survivor and lose about 1 dB.

Acquisition
-----------

Lock time was measured from the restart state with a carrier phase drawn from -180 to
+180 degrees, a random start, and clock offsets of 200 ppm and 2% (the nominal-rate
error), 25 runs of 5,000 bits for each offset. The flag time is the first step with
both lock flags set, and the bit time is the first decided bit after which no window of
200 bits holds 10% errors. Command::

    python3 model/acquisition.py --trials 25
    python3 model/acquisition.py --trials 25 --timing-gain 0x0B05 --phase-gain 2

The results are given in the table below (steps, median / 90th percentile / maximum).

=============  =============  =================  =================
Gains          Clock offset   Both flags set     Decided bits good
=============  =============  =================  =================
0x0B04, 1      +200 ppm       333 / 403 / 717    0 / 120 / 400
0x0B04, 1      -200 ppm       342 / 406 / 427    0 / 120 / 200
0x0B04, 1      +2%            494 / 1306 / 1481  200 / 1000 / 1200
0x0B04, 1      -2%            367 / 553 / 642    0 / 400 / 400
0x0B05, 2      +200 ppm       352 / 493 / 752    0 / 200 / 400
0x0B05, 2      -200 ppm       357 / 442 / 1393   0 / 120 / 1000
0x0B05, 2      +2%            733 / 1468 / 2846  400 / 1200 / 2600
0x0B05, 2      -2%            629 / 1231 / 2499  400 / 1000 / 2200
=============  =============  =================  =================

With the defaults every run locked within 1,500 bits. After the first lock both flags
stayed set for 99.6% to 99.8% of the remaining steps. The defaults therefore favour
acquisition. Software can narrow the gains of a channel once its flags are set.

Not checked
-----------

Input levels other than the nominal 600 LSB were not run, and the lock thresholds
scale with the input level. Carrier frequency offsets were not run, because the phase
loop is first order. The two-state detector was not tuned beyond the common defaults.
