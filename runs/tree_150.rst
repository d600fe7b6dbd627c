Clock tree of the 150 MHz grade
===============================

The ``clk`` tree was rebuilt on the placement of main at commit 157956b, the flow of
that commit at 6.666 ns through ``make place``, whose database was copied unchanged.
Each try ran the clock tree stage alone on it, with the settings of flow/settings.mk
and the overrides named in the table below::

    FLOW_DIR=build/tryN THREADS=4 openroad -threads 4 -exit flow/cts.tcl

``make cts THREADS=4`` was not used, because flow/common.tcl reads ``THREADS``, so the
thread count is part of every stage's content stamp and the call would have remade
every stage from the floorplan. Paired tries ran at 2 threads each. Each try was then
judged on its own database::

    make tree_levels TREE_DB=build/tryN/cts/cyanite_sync.odb POWER_ACTIVITY=none

The figures are the tree stage's placement estimate at the slow corner unless a table
says otherwise. The sign-off activity file is not on this machine, so the clock power
is taken with every clock gate enabled and data at the tool's default activity. That
bounds the clock group's power from above and serves to compare the tries only. The
final tree is the flow of commit 10180fa, followed by the shift-mode hold stage
(flow/shift_hold.tcl) on its database.

1. Changes to the tree
----------------------

The trial's tree (try 0, the tree of main) lost most of its insertion on branches
that ran a detour: a driver stood at the middle of its group, so a branch near the
root went out to a driver on the far side of the group and back. Its tail was the
north-west area, reached through a fourth-level net of 1,366 um and a third-level net
of 1,144 um. Without its pads the tree read 1.283 to 1.739 ns, and the 729 pads of
``sg13g2_buf_1``, 268 of them in chains, lifted the early branches to within 0.236 ns.

The tree of the grade keeps the bottom-up build and changes it as follows
(specification, section *Clock tree, power and supply*). Each driver stands where the
longest wire through it down to a register is shortest. The third and fourth trunk
levels hold their groups within 500 and 700 um. First and second trunk buffers over a
net of more than 250 um keep ``sg13g2_buf_16``. Branches still later than 1.50 ns on
the tree's global route take the next size of their highest driver. A pad is one
``sg13g2_buf_1``. The late branch became three late groups, each with its own delay.

2. Tries
--------

The tries are listed below in the order they ran. Trunk buffers are counted by level
from the first up, insertion and skew are those of the 8,117 judged register clock
pins (8,154 in try 0, whose late branch held fewer registers), and setup and hold are
the stage's own summary after its repair.

===  ===============================================  =================  ============  ============  =====  ======  ===================  =====
Try  Change against the try before                    Trunk buffers      Slow (ns),    Fast (ns),    Pads   Clock   clk setup WNS,       Hold
                                                                         insertion,    insertion,           power   TNS (ns), failing    fast
                                                                         skew          skew                 (mW)                         (ns)
===  ===============================================  =================  ============  ============  =====  ======  ===================  =====
0    tree of main (the trial's)                       158, 76, 14, 3, 1  1.759, 0.236  0.806, 0.146  729    24.38   -0.231, -1.041, 10   0.028
1    single pads, third level within 500 um           158, 76, 16, 3, 1  1.742, 0.262  0.793, 0.139  484    23.82   -0.073, -0.358, 10   0.028
2    trunk sizing by wire, late groups, leaf-first    162, 76, 14, 3, 1  1.756, 0.284  0.833, 0.171  452    25.68   -0.084, -0.496, 9    0.030
     upsizing on stale parasitics
2b   try 2 with clock nets on Metal3 to TopMetal1     162, 76, 14, 3, 1  1.825, 0.347  0.856, 0.181  999    27.47   -0.118, -0.696, 10   0.023
3    try 2 with the fourth level within 700 um        162, 76, 14, 4, 1  1.726, 0.322  0.816, 0.198  121    23.45   -0.063, -0.253, 9    0.023
5n   try 3 with balanced driver places, no upsizing   159, 75, 14, 4, 1  1.680, 0.248  0.779, 0.124  27     23.20   -0.120, -0.570, 7    0.033
5    try 5n with leaf-first upsizing to 1.47 ns,      159, 75, 14, 4, 1  1.603, 0.224  0.763, 0.120  0      30.26   -0.061, -0.154, 6    0.023
     leaves up to ``buf_8``
6    highest driver first, leaves up to ``buf_4``     159, 75, 14, 4, 1  1.739, 0.299  0.818, 0.153  540    27.66   -0.047, -0.151, 6    0.017
7    try 6 aimed at 1.50 ns, no pad into ``buf_16``   159, 75, 14, 4, 1  1.680, 0.250  0.792, 0.140  22     25.28   -0.028, -0.091, 4    0.017
8a   try 7 with the fourth level within 500 um        159, 75, 14, 8, 1  1.732, 0.267  0.824, 0.160  8      27.08   -0.059, -0.207, 7    0.017
8b   try 7 with levels 3 and 4 within 400 and 600 um  159, 75, 14, 7, 1  1.754, 0.259  0.824, 0.146  59     26.62   -0.044, -0.184, 7    0.017
9    try 7 aimed at 1.47 ns                           159, 75, 14, 4, 1  1.678, 0.285  0.781, 0.132  9      26.46   -0.044, -0.184, 7    0.017
10   try 7 with the even cut                          110, 47, 12, 5, 1  1.750, 0.305  0.829, 0.192  174    25.24   -0.083, -0.348, 6    0.027
10b  try 10 with no trunk reach                       110, 47, 6, 1      1.722, 0.302  0.827, 0.189  331    23.69   -0.177, -0.856, 9    0.027
===  ===============================================  =================  ============  ============  =====  ======  ===================  =====

The tree's own global route gives a second view of the same trees: 1.765 and 0.227 ns
for try 0, 1.708 and 0.240 for try 1, and 1.625 and 0.218 for try 7.

Balanced driver places gave the largest single step (try 3 to 5n, 0.046 ns of
insertion and 0.074 ns of skew at slightly less power). Try 5 reached the lowest
insertion, 1.603 ns, by taking 677 leaf buffers to ``sg13g2_buf_8``, at 5.9 mW more
than try 0, which the grade's 3.8 mW of sizing cannot pay for. In try 6 the first
pad pass, 9 pads, lifted the latest branch from 1.598 to 1.693 ns on the global
route, and the second pass then added 528 pads. That points to pads running far past
their listed 0.12 ns into inputs that the upsizing had made ``sg13g2_buf_16``, though
the cause was not isolated. Try 7 sets no pad into a
``sg13g2_buf_16`` and upsizes only to 1.50 ns. Trying the fourth level within 500 um,
or both upper levels tighter (tries 8a and 8b), made the root's net longer and the
tree later. Aiming the upsizing at 1.47 ns (try 9) took 259 more cells up a size and
1.2 mW for 0.002 ns of insertion and 0.035 ns more skew. The latest arrival before
the pads stayed at 1.598 ns on the global route in both, so the latest branches
already had every driver that the upsizing may touch at its largest size. The even
cut with balanced places (tries 10 and 10b) dropped a trunk level without the reach,
but its groups span more and the tree read 0.042 ns later than try 7 with 0.052 ns
more skew, as the trial found with the middle places. Try 7 is the tree of the flow.

3. Final tree by level
----------------------

The final tree reads as follows against the budget of scripts/tree_budget.txt, on
the database of the shift-mode hold stage (make tree_levels on
build/flow/shift_hold, placement estimate, slow corner, late arrivals).

==========  ==========================================  ===============  ===============
Level       Cells                                       Insertion (ns),  Spread (ns),
                                                        added / budget   added / budget
==========  ==========================================  ===============  ===============
pin         1 ``buf_16``                                0.156 / 0.160    0.000 / 0.000
trunk5      1 ``buf_16``                                0.259 / 0.180    0.000 / 0.000
trunk4      4 ``buf_16``                                0.400 / 0.260    0.040 / 0.030
trunk3      14 ``buf_16``                               0.263 / 0.250    0.071 / 0.060
trunk2      73 ``buf_16``, 2 ``buf_8``                  0.185 / 0.180    0.015 / 0.030
trunk1      263 gates, 92 ``buf_8``, 67 ``buf_16``,     0.221 / 0.240    0.075 / 0.080
            12 ``buf_1`` pads
leaf        615 ``buf_2``, 446 ``buf_4``,                0.197 / 0.220    0.058 / 0.060
            50 ``buf_1``, 10 ``buf_1`` pads
registers   8,117 clock pins                            0.002 / 0.010    0.002 / 0.020
total                                                   1.683 / 1.500    0.260 / 0.280
==========  ==========================================  ===============  ===============

Insertion is 1.683 ns against the bar of 1.667 ns and the tree stage's aim of 1.500
ns, and skew is 0.260 ns against 0.333 and 0.280 ns (0.146 ns at fast). The worst
register clock-pin slew at typical is 106.7 ps, against the goal of 142.5 ps. No pad
stands in a chain. The root and the fourth level are over their budget by 0.079 and
0.140 ns, and the third and second levels by 0.013 and 0.005 ns. The clock tree
stage's own summary reads ``clk setup, slow -0.028 -0.091 4`` and ``clk hold, fast
0.017``, and the shift-mode stage raised its worst hold from 0.017 to 0.031 ns.

4. Late groups
--------------

Each group's delay cells took the size nearest its lateness on the tree's global
route: ``sg13g2_dlygate4sd2_1`` for the TED products and error, and
``sg13g2_dlygate4sd1_1`` for timing recovery. On the final database the groups read
as follows (make tree_levels, placement estimate). Lateness is the group's mean
arrival less that of its launch registers, and least is its earliest register against
the latest launch.

=========  =========  =========  ==============  ==============  =============
Group      Registers  Launches   Lateness, slow  Least, slow     Lateness, fast
           (ns)                  (ns)            (ns)            (ns)
=========  =========  =========  ==============  ==============  =============
product    38         46         0.400           0.336           0.173
error      24         21         0.408           0.385           0.169
recovery   37         82         0.331           0.132           0.129
=========  =========  =========  ==============  ==============  =============

The earliest TED product register now takes its clock 0.336 ns after the latest
register that launches into it, where the trial's worst S9 paths had their capture
clock 0.011 to 0.069 ns before their launch clock. The worst path into them moved
from -0.231 ns in try 0 to +0.001 ns, and the stage's four failing paths are now the
rotators' S8 paths into ``s9_imag01`` and ``s9_real0`` (-0.028 to -0.017 ns). The
recovery group gave the paths into ``s15_*`` 0.19 ns (+0.035 to +0.225 ns), while
``s15_*`` to ``head_increment`` kept its +0.065 ns and ``head_increment`` to
``position_step`` has 4.94 ns.

The 138 links into the groups hold at fast in both modes after both repairs, worst
first below. The direct link ``s14_valid`` to ``s15_valid`` reads +0.090 ns and
``s14_valid`` to the scan input of ``head_increment[6]`` +0.049 ns.

::

    group      mode    links    worst  worst link
    product    func       44    0.162  u_detector.u_ted.s11_error_positive[9]_reg to u_detector.u_ted.s10_product_positive[6]_reg
    error      func       31    0.031  u_timing_recovery.ring[329]_reg to u_detector.u_ted.s11_error_positive[11]_reg
    recovery   func       63    0.038  u_interpolator.s2_channel[0]_reg to u_timing_recovery.head_increment[7]_reg
    product    shift      44    0.162  (as in func)
    error      shift      31    0.031  (as in func)
    recovery   shift      63    0.038  (as in func)

5. Upper trunk on a less resistive layer
----------------------------------------

The placement estimate times every clock net at the calibrated model's single clock
wire resistance of 2.48 ohm/um, and the root and fourth level carry the long nets.
To measure what a less resistive layer would give, the final tree's placement
estimate was written as SPEF and the resistance of the pin-to-root net, the root's
net and the four fourth-level nets scaled to each layer's figure of flow/wire_rc.tcl,
with capacitance scaled alike. The rest of the tree kept its estimate.

=================================================  ================  ==========
Six upper nets                                     Insertion (ns)    Skew (ns)
=================================================  ================  ==========
placement estimate (as built)                      1.680             0.250
Metal5 at double width (0.23 ohm/um)               1.588             0.277
TopMetal1 (0.013 ohm/um)                           1.463             0.269
=================================================  ================  ==========

Those six nets on TopMetal1 would bring the tree stage under its aim of 1.50 ns. The
installed global router takes one layer range for every clock net
(``set_routing_layers -clock``) and none for a single net, and try 2b, which opened
Metal3 to TopMetal1 for all of them, read 1.801 ns on its global route, against 1.703
ns in try 2. The six nets therefore need a route of their own, laid by the clock tree
stage on TopMetal1 between the grid's straps and on Metal5 where the grid and the
macro strips leave room, which the routers must then keep. That was not built.

6. Power of the sized cells
---------------------------

With every clock gate enabled, the clock group as sign-off counts it takes 25.40 mW,
against 24.38 mW for try 0 (pads 0.07 mW against 2.07 mW). The clock tree stage lists
the cells above their level's size in build/flow/cts/clock_upsized.rpt. The run of
10180fa also listed the 19 upper trunk buffers, which have no smaller size and which
the script of 0e665e4 leaves out, so 376 cells remain:

===============================  ==============================  =====
Cells                            Size                            Count
===============================  ==============================  =====
first trunk buffers              ``buf_8`` to ``buf_16``         67
second trunk buffers             ``buf_8`` to ``buf_16``         73
ungated leaf buffers             ``buf_2`` to ``buf_4``          213
ungated leaf buffers             ``buf_1`` to ``buf_2``          1
gated leaf buffers               ``buf_2`` to ``buf_4``          22
===============================  ==============================  =====

7. Not run
----------

Global route, detailed route, extraction and sign-off were not run on this tree, so
no figure above is a sign-off figure, and the clock power rests on no workload
activity. The upper trunk on TopMetal1 was measured by scaling only. Tries 4, 6 and 7
stopped before the end of the stage, because flow/cts.tcl was edited while they ran:
OpenROAD reads its script as it runs, and each stopped on a garbled command (try 4 on
a variable named ``bes``). Try 4 was run again as try 5. Tries 6 and 7 had written
their database and summary, and the final run of try 7's settings, on the committed
script, completed.
