Bench at both speed grades
==========================

Source: commit ecf76cc with the bench changes below not yet committed (tb/cyanite_sync_tb.sv,
tb/cys_tb_source.sv). The RTL is the folded RTL of ecf76cc, unchanged. Tools: Verilator
5.046 as ``signoff`` builds it.

The release 1.4 source paced every channel at a fixed 8.75 Mbeat/s, which is 17.5 Mb/s.
At 6.666 ns the core serves 18.75 Mb/s a channel, so it starved on every channel, and
the ``workload`` run of the 1.4 bench failed its throughput check::

    FAIL  bench        16 of 17 items passed, 42 s
            fail run/test=workload: BENCH FAIL, after: ERROR at 351404.700 ns: throughput 933.2 bits per 1000 clk cycles is below 995

The bench now takes its speed grade from the clk period of the run and paces each
channel at the grade's nominal bit rate. Every ppm offset of a run is relative to that
rate.

1 Changes
---------

Each bench change is listed below with its reason and the grade that it affects.

.. list-table::
   :header-rows: 1
   :widths: 18 32 36 14

   * - File
     - Change
     - Reason
     - Grade
   * - tb/cys_tb_source.sv
     - The fixed beat rate (8.75 MHz) is replaced by the rate that ``set_bit_rate``
       sets, half the grade's bit rate. ``start`` fails a channel that has no rate.
     - At 6.666 ns a channel must arrive at 18.75 Mb/s, 9.375 Mbeat/s. 17.5 / 2 and
       18.75 / 2 are exact in binary, so the beat periods at 7.142 ns are those of 1.4
       to the last bit.
     - both
   * - tb/cyanite_sync_tb.sv
     - ``select_grade`` maps 7.142 ns to 17.5 Mb/s and 6.666 ns to 18.75 Mb/s, within
       0.5 ps. Any other period, or none, fails the run at time 0 with BENCH FAIL.
       The run's first line gives the rate.
     - The bench must never guess a grade. Before, a run without ``+period_ns`` took
       7.142 ns.
     - both
   * - tb/cyanite_sync_tb.sv
     - The fast channel of ``pacing`` is 100 ppm fast at 7.142 ns and 80 ppm fast at
       6.666 ns.
     - f_clk/8 is 120 ppm above 17.5 Mb/s at 7.142 ns and 100 ppm above 18.75 Mb/s at
       6.666 ns. 80 ppm keeps the channel the same 20 ppm below the core's rate as
       the 1.4 run, which shows a channel near the limit, where 100 ppm would sit on
       it.
     - 150 MHz
   * - tb/cyanite_sync_tb.sv
     - The reload window bound of ``apb_reset`` is 5 words at 7.142 ns and 6 words at
       6.666 ns, the last of them within 7.5 us of the release in both.
     - The window is set by ``pclk`` crossings (up to 7.18 us) and not by the core
       clock. A word takes 1.828 us at 7.142 ns and 1.707 us at 6.666 ns, so a
       running channel can finish 4 or 5 words in the window, and one more can wait
       in the FIFO.
     - 150 MHz
   * - tb/cyanite_sync_tb.sv
     - The clock generator no longer reads ``+period_ns``. The main sequence reads it
       once, before the clock starts at 1.1 ns.
     - The grade and the clock come from one reading.
     - none
   * - scripts/bench.mk, tests/cases/bench_fixed_rate.patch
     - ``make bench_one`` builds and runs the bench once, and ``make
       bench_fixed_rate_bad`` runs ``workload`` at 6.666 ns with the rate pinned at
       8.75 Mbeat/s.
     - The pacing must be seen to fail on a source of fixed rate.
     - 150 MHz

2 Real-time figures
-------------------

Every other figure of the bench that is given in time was worked again at 6.666 ns.
None of them needed a change. The waits for lock (800 us and 1.2 ms), ``s_axis_tready``
(3 and 5 us), the memory test (400 us) and ``pready`` (200 ``pclk`` cycles) count bits,
core cycles or ``pclk`` cycles, which the faster clock only shortens. The others are
given in the table below.

=============================================  ====================  ====================  ===========
Figure                                         7.142 ns              6.666 ns              Bench
=============================================  ====================  ====================  ===========
Rate offset of ordinary channels               20 ppm either way     20 ppm either way     unchanged
                                               of 17.5 Mb/s, limit   of 18.75 Mb/s, limit
                                               +120 ppm              +100 ppm
Input load of ``dc_clk``, all at full rate     87.5%                 93.75%                unchanged
``overflow`` fast channel (+10%)               overflows, load       overflows, load       unchanged
                                               88.6%                 94.9%
``overflow`` beats in 20 us, disabled          1,400 (at least       1,500 (at least       unchanged
                                               1,200)                1,200)
Status path bound in ``overflow``              101.1 ns              99.2 ns               from the
(one ``dc_clk``, 4 ``clk``, 3 ``pclk``)                                                    clk period
Output hold of 3 us (``pacing``, ``vectors``)  420 cycles, 13.1      450 cycles, 14.1      unchanged
                                               words of 16           words of 16
Hold behind a full FIFO, 6 us                  768 cycles take       768 cycles take       unchanged
                                               5.49 us               5.12 us
Old-polarity words, 576 ``pclk`` (11.52 us)    6.3 word periods,     6.75 word periods,    unchanged
                                               bound 26              bound 26
Default starvation, 65 slots                   3.71 us (2 us gap     3.47 us (2 us gap     unchanged
                                               within)               within)
Starvation at STARVE_LIMIT 16, 17 slots        0.97 us (2 us gap     0.91 us (2 us gap     unchanged
                                               over)                 over)
Words in 6 us of APB reset (at least 2)        3.3 word periods      3.5 word periods      unchanged
Reload window after an APB reset               5 words in 7.5 us     6 words in 7.5 us     from the
                                                                                           grade
Watchdog, 4 ms                                 longest run 465 us    longest run 462 us    unchanged
=============================================  ====================  ====================  ===========

3 Runs at both periods
----------------------

The twelve runs were made by sign-off on the tree of section 1::

    signoff run signoff/cyanite_sync.toml --only design,bench --out build/h_bench15/b140
    signoff run signoff/cyanite_sync_150.toml --only design,bench --out build/h_bench15/b150

Both passed::

    signoff 1.6d: cyanite_sync (block, ihp-sg13g2); logs in /var/cache/cyanite-main/h_bench15/b140
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 52 s
    figures: bench_window_start_ns=37405 bench_window_end_ns=3.374e+05 bench_bits_per_kcycle=999.9 bench_cycles=49104

    signoff 1.6d: cyanite_sync_150 (block, ihp-sg13g2); logs in /var/cache/cyanite-main/h_bench15/b150
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 53 s
    figures: bench_window_start_ns=33605 bench_window_end_ns=3.336e+05 bench_bits_per_kcycle=999.9 bench_cycles=51951

The ``workload`` run printed these lines at 6.666 ns::

    FIGURE window_start_ns 33605
    FIGURE window_end_ns 333605
    FIGURE bits_per_kcycle 999.9
    workload: BER 6.636e-03 over 45056 bits of channels 11111111
    FIGURE cycles 51951

The core cycles of each run (``FIGURE cycles``) are given below, for the 1.4 bench of
ecf76cc at 7.142 ns (build/h_bench15/base140) and for the changed bench at both periods.

==========================  ==============  ==============  ==============
Run                         ecf76cc,        Changed,        Changed,
                            7.142 ns        7.142 ns        6.666 ns
==========================  ==============  ==============  ==============
workload                    49,104          49,104          51,951
pacing                      23,960          23,960          25,281
overflow                    65,041          65,041          69,241
core_reset                  20,460          20,460          20,784
dc_reset                    14,425          14,425          14,102
apb_reset                   31,361          31,361          32,557
apb_write_in_core_reset     32,045          32,045          33,853
starve                      16,772          16,772          16,949
mbist_traffic               19,488          19,488          19,175
timing_offset               17,357          17,357          19,376
input_level                 32,104          32,104          34,126
vectors                     22,022          22,022          22,158
bench_bits_per_kcycle       999.9           999.9           999.9
RTL simulation, all runs    9.0 s           7.8 s           8.0 s
==========================  ==============  ==============  ==============

At 6.666 ns each running channel sent 2 words in the reload window of ``apb_reset``
(3 at 7.142 ns), the bound being 6, and the earliest read that saw OVERFLOW in
``overflow`` came 103.7 ns after its beat against the bound of 99.2 ns. The same
binary passed all twelve runs with ``+seed=2`` to ``+seed=5`` at both periods
(96 runs, build/h_bench15/seeds).

4 Replay at 7.142 ns
--------------------

The bench of ecf76cc (``git show ecf76cc:tb/...``, kept in build/h_bench15/tb_ecf76cc)
was run by sign-off on the same RTL into build/h_bench15/base140. Each run log was
compared with that of build/h_bench15/b140, without Verilator's closing report (wall
time and the line of ``$finish``). The logs are equal line for line, every NOTE time,
BER, word count and figure included, except the first line, which now gives the bit
rate::

    run apb_reset, clk period 7.142 ns, seed 84214
    run apb_reset, clk period 7.142 ns, 17.50 Mb/s per channel, seed 84214

The beat times and the random draws at 7.142 ns are therefore those of release 1.4,
and every check of 1.4 runs as it did.

5 Source at a fixed rate
------------------------

``make bench_fixed_rate_bad BENCH_BAD_DIR=build/h_bench15/fixed_rate`` copied tb/,
applied tests/cases/bench_fixed_rate.patch, which pins the source at 8.75 Mbeat/s,
built the bench with the options of sign-off and ran ``+test=workload
+period_ns=6.666``. The run failed on its throughput, so the target passed::

    FIGURE bits_per_kcycle 933.2
    ERROR at 351404.700 ns: throughput 933.2 bits per 1000 clk cycles is below 995
    BENCH FAIL
    the workload run failed on its throughput with the fixed-rate source, as it must

``make bench_one BENCH_DIR=build/h_bench15/one150`` built the unpatched bench in the
same way, and its ``workload`` run at 6.666 ns passed at 999.9.

6 Mutants and coverage
----------------------

Mutants and coverage were run with the bench at 6.666 ns::

    signoff run signoff/cyanite_sync_150.toml --only design,bench,mutants,coverage --out build/h_bench15/mc150

They passed at the block's bars::

    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 193 s
            note: survivor 24 (all): rtl/cys_sram_1p.sv:25: u_traceback.g_engine[5].u_engine.u_memory.read_enable stuck at 1
            note: survivor 97 (control): rtl/cys_traceback_engine.sv:261: bit 0 of 'reads_left - 1'b1' stuck at 1 ...

The results are given in the table below.

=====================  ======================  ====================
Figure                 Result at 6.666 ns      Bar
=====================  ======================  ====================
Mutants, all           29 of 30 (96.7%)        26 of 30
Mutants, control       19 of 20 (95%)          14 of 20
Lines covered          99.4% (1,325 of 1,333)  90%
Branches covered       97.8% (439 of 449)      90%
=====================  ======================  ====================

The two survivors are those of release 1.4, drawn from the same RTL text. Neither
changes a port (runs/survivors_25f6cee.rst, and the specification, section Test
plan), so no test was added.

7 Not checked
-------------

No run reaches the reload window bound at either grade, since the bench's clocks hold
nearly the same phase over the window. The bound of 6 words at 6.666 ns rests on the
derivation of section 1. The gate-level runs (``gatesim``) were not made at 6.666 ns,
because they need the netlists of the grade.
