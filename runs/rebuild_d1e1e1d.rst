Release 1.5 layout from main (d1e1e1d)
======================================

From d1e1e1d on, main's sources, constraints and flow scripts are those that built
the release 1.5 layout of record (runs/pass_3de1399.rst): its spare areas are those of
3de1399, the output unit's area from (1,540, 400) to (1,880, 680) um with 28 area
groups. This record follows ``make signoff`` of d1e1e1d in a fresh clone, with build/
on an empty folder and the thread count of the flow's settings (8, detailed routing
14), and sets each stage's figures beside those of the layout of record.

Stages
------

Figures from each stage's log under build/flow; setup at slow and hold at fast in ns,
failing endpoints in parentheses.

================  ========================================  =======================  =======================
Stage             Figure                                    Layout of record         This run
================  ========================================  =======================  =======================
synthesis         cells (ABC's count)                       not recorded             39,916
global placement  s2_cone region ends, placement ends       iterations 339 and 416   339 and 416
place             clk setup, ideal clocks                   -0.424 (275)             -0.424 (275)
tree              clk setup                                 -0.495 (244)             -0.495 (244)
tree              clk arrivals at slow, skew                1.461 to 1.759, 0.297    1.461 to 1.759, 0.297
global route      clk setup                                 -0.505 (367)             -0.505 (367)
global route      overflow, wire length                     none, 4,391,337 um       none, 4,391,337 um
================  ========================================  =======================  =======================

Routed rounds, setup at slow and hold at fast in ns (failing endpoints in parentheses
where the record gives them):

======  ====================  ======================  ======================  ======================
Round   Figure                Layout of record        This run                Time, this run
======  ====================  ======================  ======================  ======================
route   violations            0                       0                       13 min
1       entry                 -0.778                  -0.778                  38 min
1       after repair, est.    -0.081 (98)             -0.081, count not read
1       own extraction        -0.135                  -0.135, hold +0.009
2       entry                 -0.135                  -0.135                  30 min
2       after repair, est.    +0.061                  +0.061
2       own extraction        -0.487 (9)              -0.487, hold +0.050
2       changes               22 cells, 50 nets       22 cells, 50 nets
3       entry                 -0.487                  -0.487                  30 min
3       after repair, est.    +0.082                  +0.082
3       own extraction        +0.070, hold +0.051     +0.070, hold +0.051
3       changes               13 cells, 27 nets       13 cells, 27 nets
4       own extraction        +0.070, hold +0.052     +0.070, hold +0.052     20 min
4       changes               none; 164 nets again    none; 164 nets again
5       own extraction        +0.070, hold +0.052     +0.070, hold +0.052     31 min
5       changes               65 cells, 87 nets       65 cells, 87 nets
6       own extraction        +0.069, hold +0.052     +0.069, hold +0.052     18 min
6       changes               none                    none; 166 nets again
final   setup, cell area      +0.069, 1,102,634 um2   +0.069, 1,102,634 um2
======  ====================  ======================  ======================  ======================

Spare check on the global placement
-----------------------------------

``make check_spares`` on build/flow/global_place/cyanite_sync.odb fails on one line::

    areas: 988 control cells, farthest 108.6 um from a group, at (1459.4, 516.0)
    FAIL areas: a control cell at (1459.4, 516.0) is 108.6 um from every group, over 100 um
    spare check: 1 failures

It is the control cell that the layout of record leaves out of reach (tb/pending,
check_spares). CI runs the check on the same database through ``make
check_spares_listed``, which passes only when the check fails on exactly the FAIL lines
of tb/spares_global_place.txt. On the bad layout of ``make check_spares_bad`` it
fails, naming the seven misses that are not listed and the listed one that did not
fail, and with one more line in the list it fails on that line.

Sign-off
--------

The same ``make signoff`` then ran the final stage, GDS and views, the whole
``signoff run`` and the own checks. Its summary (build/signoff_full.log)::

    PASS  slack        42 of 42 items passed, 119 s
    PASS  electrical   19 of 19 items passed, 113 s
    PASS  drc          3 of 3 items passed, 2240 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 143.15 (at most 136) [open: ...]
    PASS  faults       5 of 5 items passed, 346 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN cyanite_sync_150 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

Every other group passed as well (lock, size, placement, structure, antenna, grid,
parasitics, corners, crossings, equiv, macros, design, frozen, clocks, constrained,
exceptions, sdc, bench, gatesim, coverage, power, routing, rtl, ir, mutants, lvs).
The record group compares the run's figures with the grade's rows of
runs/signoff.csv, written by the run of the layout of record, and passed its 19 items.
Each of the 17 rows equals the figure of this run's report.json to the row's
precision: synthesized cells 39,904, cell area 1.10263e6 um2, wire length 3.30986e6 um,
power 143.146 mW, setup +0.069451 ns and hold +0.051743 ns among them. The capacitance of
``u_sample_buffer.g_macro[1].u_sram.u_macro/B_DOUT[29]`` is within its limit in both
modes (electrical, 19 of 19), and no endpoint misses setup (slack, 42 of 42).

The own checks gave the layout of record's results:

==================  =======  ==========================================================
Check               Result   Figures
==================  =======  ==========================================================
gate_scan           pass     chains of 1,373 (six), 282 and 738 flops
gate_xcheck         pass     ID 0x43590002, CTRL 0 after reset
gate_mbist          pass     March C- on 12 macros
check_em            pass     least margin 11.2% (Metal1, VSS)
check_clocks        fail     3 clk trunk segments (1.6 um) under double width; clk at
                             slow 1.357 to 1.600 ns, skew 0.243 ns
check_floorplan     pass
check_views         pass
check_correlation   pass     flow +0.069 ns, sign-off +0.069 ns
check_spares        fail     84 groups; a control cell at (1,459.4, 516.0) um 108.6 um
                             from every group; 59 of 3,444 spare inputs under another
                             net's Metal2; spare_16_gate 50.8 um from its leaf;
                             spare_76_gate on pclk where 9 of its 16 nearest
                             registers use clk
==================  =======  ==========================================================

Both failures are those that tb/pending lists, and make ended with ``failed:
check_clocks check_spares`` and status 2.

Build time
----------

``make signoff`` ran from 17:35:44 to 22:07:07 UTC, 4 h 31 min, in one call from an
empty folder: synthesis to global placement 7 min, placement to detailed route 40 min,
the six routed rounds 2 h 48 min (38, 30, 30, 20, 31 and 18 min), the final stage, GDS
and views 7 min, the sign-off run 43 min (DRC 37 min) and the own checks 7 min. The
machine ran CI (25 min) beside the first hour of the build, and nothing else.
