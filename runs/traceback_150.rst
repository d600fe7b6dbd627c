Traceback engine for the 150 MHz grade
======================================

The trial of the grade (runs/trial_150.rst) read -0.820 ns at global route on the
trace path of traceback engine 5, from ``trace_state`` back to itself. The decisions
of one survivor word were followed step by step through eight ``mux2`` cells, each
driving the next select and a result register, and the state register drove about
0.2 pF of wire and selects. The engine is rewritten so that only the upper half of
each word is walked from ``trace_state``. The lower half is walked from every start
state at once, from the ``DOUT`` register alone, and the upper half's end state
selects its decided bits and end state. Cycle counts, latencies, reads and word
counts are those of release 1.4.

1. Equivalence
--------------

``make equiv_traceback`` proves the engine equal to its release 1.4 form, kept as
scripts/equiv/cys_traceback_engine_1p4.sv. It runs eqy with the registers of both
engines matched by name, the survivor macro and the clock gates as black boxes whose
inputs must match, and the trace's own nets left out of the cut points, so that each
partition runs from register to register. Every partition must be proved, and a
failed, unknown or timed-out one fails the target. ``make equiv_traceback_bad``
applies tests/cases/traceback_lower_half_select.patch, which selects the lower half
by the start state, and must see the check fail.

The results at commit e6aab77 are given below.

=====================================  ===========================================
Run                                    Result
=====================================  ===========================================
``make equiv_traceback``               PASS, 166 of 166 partitions proved, 10 s
``make equiv_traceback_bad``           FAIL as required, the partition of
                                       ``result`` not equal (165 of 166 proved)
Same check with NUM_STATES 4 and 8     PASS at both, on a copy of the sources
(package edited in the copy only)      with the package value changed
=====================================  ===========================================

2. Paths and cells after synthesis
----------------------------------

Both netlists were synthesized with ``make synth THREADS=2`` (ABC target 4.6 ns),
release 1.4 from 157956b and the new engine from e6aab77. The trace registers were
timed with ``make traceback_paths`` (OpenSTA, slow corner, ideal clocks, no wires,
functional mode). The table gives the worst engine.

=========================================  ============  ============
Figure                                     1.4 engine    New engine
=========================================  ============  ============
``trace_state`` to itself, arrival         2.521 ns      2.089 ns
Worst path into ``trace_state`` and        2.521 ns      2.089 ns
``result``, arrival
Cells from ``trace_state`` to itself,      8 ``mux2``    6 ``mux2``
before the hold select (``a22oi``,
``nand2``)
Loads of ``trace_state``                   3             3
Cells in the trace cones, eight engines    127           180
Cells of the block (12 macros)             40,645        40,869
Cell area of the block                     779,741.7     781,215.5
                                           um2           um2
=========================================  ============  ============

The trace cones grow by 53 cells. The block grows by 224, because ABC maps the
unchanged logic differently once one cone changes (``xnor2`` 4,027 to 4,016,
``nor2`` 2,633 to 2,833), so most of the difference is not the engine's own.

A first form walked both halves from every start state, with ``trace_state``
selecting the upper result. It brought ``trace_state`` to itself down to 1.806 ns,
but ABC mapped the lower half back into a chain behind the upper select, the worst
path started at ``DOUT`` at 2.246 ns, ``trace_state`` had five loads and the cones
took 126 cells more than 1.4 (commit 40d6b9c). The upper half is therefore walked
from ``trace_state`` itself.

3. Bench, coverage and mutants
------------------------------

The sign-off function checks on e6aab77, each run with ``-j 2``, gave the figures
below.

=====================================================================  ====================================
Command                                                                Result
=====================================================================  ====================================
``signoff run signoff/cyanite_sync_150.toml --only lock,design,bench``  design and bench PASS, 999.9 bits
                                                                       per 1,000 cycles; lock N/A
``signoff run signoff/cyanite_sync.toml --only lock,design,bench``      design and bench PASS, 999.9 bits
                                                                       per 1,000 cycles; lock N/A
``signoff run signoff/cyanite_sync_150.toml --only mutants,coverage``   PASS, mutants 29 of 30 and 19 of
                                                                       20, lines 99.40%, branches 97.77%
=====================================================================  ====================================

These are the figures of release 1.4. The draw holds the same mutants, since none of
its expressions lies in the rewritten trace, and the two survivors are the two of the
specification's list, in the traceback of channel 5. The rewritten trace is judged
by the ``vectors`` run, which compares every word with the bit-true model, and by the
proof above. Lock read N/A in these runs, since no lock folder lay beside the
checkout, and no locked file was changed.

4. Global route
---------------

The flow of main, unchanged, took the new netlist through global route
(``make global_route THREADS=2`` at 48e4029, the trial's floorplan and settings),
and ``make trial_paths TRIAL_THREADS=2`` read the stage table on that database. No
other unit's RTL differs from the trial's. The traceback rows are given below.

===========================  ==============================  ==================
Unit and stage               Trial, 1.4 netlist (dac2165)    New engine
===========================  ==============================  ==================
traceback trace              -0.820                          +0.218
traceback memory             +0.053                          +0.580
traceback step               +0.070                          +0.518
traceback word               +0.692                          +1.073
===========================  ==============================  ==================

Every traceback row clears the grade's +0.05 ns. The worst trace path is now that of
engine 1, from ``trace_state`` to itself, and engine 5 reads +0.478 ns. The wires are
still long, since the engines were placed as in the trial, but the path holds five
multiplexers ahead of the hold select where it held eight:

::

    slack +0.218 ns, slow corner, global route estimate
    u_traceback.g_engine[1].u_engine.trace_state_reg/Q   0.102 pF   2.442 ns
      _35249_ (sg13g2_mux2_2)                            0.177 pF   3.241 ns
      _35250_ (sg13g2_mux2_2)                            0.180 pF   4.044 ns
      _35251_ (sg13g2_mux2_1)                            0.075 pF   4.731 ns
      _35252_ (sg13g2_mux2_1)                            0.087 pF   5.470 ns
      _35263_ (sg13g2_mux2_1)                            0.138 pF   6.423 ns
      _61085_ (sg13g2_nor2b_1), _61089_ (sg13g2_o21ai_1)            7.519 ns

The block as a whole reads -0.604 ns (TNS -6.441 ns, 19 endpoints) with no overflow,
set by the detector's rotator at S8 (``s9_imag01``), the first RTL change of the
trial's list.
The interpolator's S2 reads +0.058 ns in this run against -0.863 ns in the trial,
with its RTL unchanged, so placement alone moves that stage by about 0.9 ns.

5. Not run
----------

The engine was not routed, extracted or signed off, and its hold and power were not
judged apart from the block figures above. Placing each engine's state chain and
result registers beside its survivor macro is a flow change still to come, and would
add to the trace margin.
