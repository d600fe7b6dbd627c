Detector arithmetic for the 150 MHz grade
=========================================

The trial of the grade (runs/trial_150.rst) read -0.525 ns at global route on the
timing error detector's S9 products, -0.283 ns on the rotators at S8, +0.031 ns on
the detector's S10 and +0.150 ns on the phase update at S11. The products were
chains of row additions, which synthesis maps to rippling carries, and the S10 error
added three shifted copies of the best state's imaginary part before it saturated.
Three changes of the detector answer these paths. None adds a register stage, and
every latency, the ring of eight cycles and the interfaces of the block stay as they
were.

- ``cys_detector_dot`` sums every Booth row, the addends and the correction ones of
  negative rows in one Dadda tree of full and half adders, and adds the two words
  left with a Kogge-Stone adder, both written out gate by gate. Its ports and
  parameters are unchanged, and it serves the rotators, the timing error detector
  and the look-ahead.
- The timing error detector forms its products as c (ym_i - ym_q) + s (ym_i + ym_q)
  and c (ym_i + ym_q) - s (ym_i - ym_q). The multipliers are the best state's cosine
  and sine, four Booth digits each, where the weights c + s and c - s took five, so
  each tree has eight rows instead of ten. The midpoint difference and sum are formed
  at S8. The bias term, 21 times the imaginary part of the previous best state, is
  formed at S9 from the S9 copies of the best state and the rotated outputs, so S10
  only adds it to both products and saturates.
- The phase update takes ``round_up`` as the carry into one Kogge-Stone adder of the
  phase and the shifted error, where it was a third addend.

1. Equivalence
--------------

``make equiv_detector`` compares each rewritten module with its 1.4 form, the
detector of 71e9f3a read from git with its modules renamed. It proves with ABC
``iprove`` what completes, and compares the rest on random inputs in Verilator. The
dot product was also given to ``iprove`` at 9 by 8 bits (rotators) and 10 by 8 bits
(timing error detector), and neither proof had decided after 600 s, so those widths
are compared on random operands only. ``make equiv_detector_bad`` applies
tests/cases/equiv_detector_bad.patch, which takes the carry of a digit's two
correction ones as their OR, and must see the dot proofs and every random comparison
fail. The results at commit 7f48afa are given below.

=============================================  =============================================
Case                                           Result
=============================================  =============================================
``cys_detector_phase``                         proved
Dot product, 4 by 4 bits, both signs           proved
Dot product, 9 by 8, 10 by 8 and 9 by 9 bits,  equal on 2,000,000 random operand sets each;
both signs                                     digits are a Booth encoding half of the time
                                               and any code otherwise
Timing error detector, with the S10 best       equal on 2,000,000 random cycles
state and imaginary parts registered from
the S9 ones as in the detector
Whole detector (ports, ring context, along     equal on 2,000,000 random cycles, every
and across)                                    channel restarted first
``make equiv_detector``                        PASS, 5 min 21 s
``make equiv_detector_bad``                    FAIL as required: both dot proofs fail, all
                                               8 random dot comparisons and both unit
                                               comparisons differ, the phase proof passes
=============================================  =============================================

The 9 by 9 bit dot product is the width of the 1.4 detector, kept so that the module
is checked at every width that it has served.

2. Paths and cells after synthesis
----------------------------------

Both netlists were synthesized with ``make synth THREADS=2`` at the grade's ABC
target of 4.6 ns and the mapping recipe of 1bfb510, placed in the floorplan with
``make floorplan THREADS=2``, and timed with ``make trial_paths
TRIAL_DB=FLOW_DIR/floorplan/cyanite_sync.odb TRIAL_THREADS=2`` (slow corner, ideal
clocks, no wires). Main at 1bfb510 holds the 1.4 detector, and the branch holds the
same sources apart from the detector.

==========================================  ============  ============
Figure                                      1bfb510       7f48afa
==========================================  ============  ============
S8, rotators (``s9_real0``, ``s9_imag01``)  +0.918        +1.459
S8, timing error detector                   +3.705        +3.846
S9, timing error products                   +0.995        +1.481
S10, timing error detector                  +1.152        +2.133
S10, whole stage                            +1.152        +1.927
S11, phase update                           +1.974        +1.667
Standard cells                              40,658        39,898
Flip-flops                                  9,244         9,257
Standard-cell area (um2)                    788,424       782,576
==========================================  ============  ============

ABC maps the whole block at once and relaxes every path up to the worst that it
achieves (4.87 ns against 4.80 ns in its own delay model), so a stage outside the
critical one moves by a few tenths of a ns with unrelated changes. S11 reads 0.31 ns
less here with its logic shortened, and S12 of the timing recovery, whose RTL is the
same in both, reads +1.399 ns against +1.842 ns. The detector synthesized alone
(``make synth THREADS=2 TOP=cys_detector``, OpenSTA with a 6.666 ns clock and 0.200 ns
of uncertainty) separates its own logic from that effect.

==========================================  ============  ============
Detector alone                              1bfb510       7f48afa
==========================================  ============  ============
S8, rotators                                +1.393        +1.901
S9, timing error products                   +1.327        +1.861
S10, timing error detector                  +1.339        +2.145
S11, phase update                           +1.834        +1.951
Cells                                       10,076        9,924
==========================================  ============  ============

The worst rotator path of the block's netlist takes 1.5 ns from the cosine digit's
register to its row bit (decode and fanout to both trees of a state), 1.3 ns in the
Dadda tree and 2.0 ns in the final adder, which ABC maps slower than written when
the stage has room. At S10 the worst detector path is the decided amplitude
(``along``), from the best state through the candidate compare, and the error path
reads over 2 ns.

Each tree of the rotators holds ten bits in its tallest column, where eight rows
alone would hold nine, because the generic addends bring a sign offset that sets a
run of constant ones in the lower columns. The tree therefore has five stages, the
first of them mostly half adders with a constant input, which synthesis reduces to
inverters. All users tie the addends to zero.

3. Bench, coverage and mutants
------------------------------

The sign-off function checks on 7f48afa, each run with ``-j 2``, gave the figures
below.

=====================================================================  ====================================
Command                                                                Result
=====================================================================  ====================================
``signoff run signoff/cyanite_sync_150.toml --only lock,design,bench``  design and bench PASS, 999.9 bits
                                                                       per 1,000 cycles; lock N/A
``signoff run signoff/cyanite_sync.toml --only lock,design,bench``      design and bench PASS, 999.9 bits
                                                                       per 1,000 cycles; lock N/A
``signoff run signoff/cyanite_sync_150.toml --only mutants,coverage``   PASS, mutants 29 of 30 and 19 of
                                                                       20, lines 99.43%, branches 97.77%
=====================================================================  ====================================

Ten of the draw's mutants lie in the detector, one of them in the new dot product,
and the bench catches all ten. The two survivors are those of release 1.4, in the
traceback of channel 5. Lock read N/A, since no lock folder lay beside the
checkout, and no locked file was changed.

4. Global route
---------------

The flow of 1bfb510, unchanged, took the block of 7f48afa through global route
(``make global_route THREADS=2``, 14 min from synthesis), and ``make trial_paths
TRIAL_THREADS=2`` read the stage table on the global route database, and on the tree
database with ``TRIAL_DB`` naming it. The detector's rows are given below.

=========================  ===================  ============  ============
Stage and unit             Trial (dac2165),     7f48afa,      7f48afa,
                           global route         tree stage    global route
=========================  ===================  ============  ============
S8 R1 rotators             -0.283               +0.043        +0.050
S9 R2 timing error         -0.525               +0.261        +0.056
products
S10 R3 timing error        +0.031               +0.123        +0.070
detector
S10 R3 compare-select                           +0.137        +0.104
S11 R4 phase update        +0.150               +0.262        +0.088
=========================  ===================  ============  ============

The global route repair works to a margin of 0.05 ns, so the detector's stages end
at or just above it. The block read -0.167 ns at slow on the estimate, on three
endpoints of the interpolator's S2, whose RTL is that of 1bfb510. The rotators are
the detector's tightest stage before repair as well, since the tree stage reads
+0.043 ns there: on the global route estimate their worst path holds 26 cells for
5.636 ns and 0.173 ns of clock skew.

5. Not run
----------

The rotator and timing error dot products are not proved, as above. Gate-level
simulation, power with the new netlist's own activity and the layout checks were not
run.
