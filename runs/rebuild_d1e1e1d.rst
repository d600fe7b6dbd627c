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

Status
------

The run had reached the sign-off run after the final stage, GDS and views when this record was written; the
later stages are not read here.
