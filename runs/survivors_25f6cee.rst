Mutant survivors and input level runs at 25f6cee
================================================

Source: commit 25f6cee, whose RTL is that of 274e66a. Tools: Verilator 5.046 as
``signoff`` builds it, Python 3 with numpy.

The mutants check of the sign-off run of 274e66a left five survivors out of its 30 and
20 draws (90% and 90%). Each got a test written from the specification, or the reason
why no port can see it. The draw comes from the RTL text, which has not changed, so
the same mutants were drawn again.

1 Method
--------

Each new check was first run against the mutated netlist that the sign-off run of
274e66a had written (``mutants/mutated.v``, with every mutant behind its own switch),
built with the testbench of this commit by the same Verilator command, and each
mutant was switched on with ``+signoff_mutant=N``. Switch 150 selects no mutant. The
check was seen to fail with the mutant on and to pass with it off. The mutants check
itself was then run on this commit::

    signoff run signoff/cyanite_sync.toml --only mutants,coverage --out build/signoff/mutants -j 2

2 Survivors
-----------

The five survivors and their answers are given below.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Mutant
     - Change
     - Test
     - Result
   * - 8
     - bit 2 of a majority term stuck at 1 in the carry-save tree of ym, Q
       (``cys_matched_filters``)
     - ``vectors`` with levels from 300 to 1,000 and each LOCK_LEVEL at the median of
       the channel's lock averages
     - caught (5 words differ on channels 0 and 1)
   * - 16
     - bit 4 of the rotator's real sum stuck at 0 before the Booth corrections, state 0
       (``cys_detector_dot``)
     - the same ``vectors`` run
     - caught (9 words on channels 0 to 3)
   * - 108
     - ``request`` stuck at 0 in the status bridge's sample term, so the held word is
       sampled again while its request is open
     - ``overflow``: no read may show a discarded beat's OVERFLOW within 101 ns of the
       beat
     - caught (3 to 9 early reads per run over six seeds)
   * - 24
     - ``read_enable`` of the survivor macro wrapper of channel 5 stuck at 1
     - none: no port sees it (specification, Test plan)
     - survives
   * - 97
     - bit 0 of the remaining read count of channel 5's trace stuck at 1
     - none: no port sees it (specification, Test plan)
     - survives

The old vectors held every channel at A = 600 with lock levels near the defaults.
Their lock flags changed 29 times in 376 words, and the two datapath faults, each a
change of one LSB in a few percent of the branch or timing error values, reached
neither a decided bit nor a flag in 1,600 bits a channel. With levels from 300 to 1,000
and each lock level at the median, the flags change 122 times in 480 words, and each
fault reaches a flag or a decided bit. The first lines of the failing runs were::

    mutant 8:   ERROR at 65703.929 ns: channel 0 word 19 is 2632f4cb with flags 00, the model expects a632f4cb with flags 00
    mutant 16:  ERROR at 44327.923 ns: channel 1 word 10 is a70a4d01 with flags 11, the model expects a70a4d01 with flags 01
    mutant 108: ERROR at 213784.700 ns: OVERFLOW read 83.7 ns after its discarded beat, sooner than the 101.1 ns that the status path takes

With no mutant, the earliest read that showed OVERFLOW came 106.2 to 148.7 ns after
its beat over six seeds, against the bound of 101.1 ns. With mutant 108 the earliest
came 63.7 to 83.7 ns after it.

Mutants 24 and 97 are reads that no output uses and a RAM pin in cycles where it has
no effect. The check sets such mutants aside once its analysis finishes, which it does
not do on this design, so they stay in the draw as survivors.

3 Mutants and coverage
----------------------

The mutants check at 25f6cee printed::

    PASS  mutants      2 of 2 items passed, 548 s
            note: survivor 24 (all): rtl/cys_sram_1p.sv:25: u_traceback.g_engine[5].u_engine.u_memory.read_enable stuck at 1
            note: survivor 97 (control): rtl/cys_traceback_engine.sv:261: bit 0 of 'reads_left - 1'b1' stuck at 1 ...

The figures before and after are given in the table below.

=====================  ==========  ==========
Figure                 274e66a     25f6cee
=====================  ==========  ==========
Mutants, all           90% (27)    96.7% (29)
Mutants, control       90% (18)    95% (19)
Lines covered          99.38%      99.38%
Branches covered       97.69%      97.69%
RTL bench time         7.5 s       8.5 s
=====================  ==========  ==========

4 Input level runs
------------------

The ``input_level`` run on the RTL (``signoff run ... --only lock,design,bench -j 2``)
printed::

    input_level, level 300: BER 7.599e-03 over 14080 bits of channels 00001111
    input_level, level 1000: BER 7.386e-03 over 14080 bits of channels 11110000
    BENCH PASS

It also passed with bench seeds 2 to 6 on the netlist of the mutants check with no
mutant. It fails outside the range: with ``+level_high=1400`` the high group slips
twice in the first 33 us and reaches 1.28e-2, with ``+level_high=1800`` it sends words
that match no payload, and with ``+low_lock_level=06400B40`` the low group never
locks.

5 Gate simulation
-----------------

The whole bench of this commit was also run by the gate simulation check on the
synthesized and final netlists of the reference build of 274e66a, whose RTL is the
same (``signoff run ... --only gatesim -j 2``, with the build's flow folder pointing at
that build)::

    PASS  gatesim      24 of 24 items passed, 290 s

Every run passed from three random starts and from all ones on both netlists, the
status timing check with its earliest read 148.7 ns after the beat.

6 Not run
---------

The rest of sign-off was not run on this commit, since no flow input changed. The lock
check was not applicable, because the worktree has no locked limits beside it to
compare.
