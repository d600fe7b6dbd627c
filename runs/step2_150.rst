Second step of the 150 MHz grade through global route
=====================================================

The second step's RTL and flow were taken to global route at the 150 MHz grade's core
clock (6.666 ns) with ``make global_route`` at 8 threads, from synthesis on, with the
flow of commit 45a994f. The tables below come from ``make trial_150
TRIAL_150_NAME=step2_150 POWER_ACTIVITY=none`` on that build and from ``make
power_estimate`` on its global route database. Slack is setup at the slow corner in
ns, with the global router's estimate of the wires, unless a table says otherwise. The
trial of the first step (runs/trial_150.rst) is set beside it. Synthesis to
placement took 10 min 10 s. The tree stage of the committed script was run once by
hand with make's environment and 8 threads, after its first call had stopped on
GRT-0183 (section 1), and its database was put in place of the stage's. Shift hold and
global route took 4 min 57 s. The V1
build of section 5 reran the stages from the tree on with ``make global_route
CLOCK_SPEED_ROUNDS=0`` (9 min 37 s) and ``make power_estimate ESTIMATE_THREADS=8``. The
pictures runs/layout_step2_150.png and runs/congestion_step2_150.png are of the step 2
global route database.

1. Changes since the trial
--------------------------

The RTL changes keep every stage count, latency and word count of the specification.
Each rewritten module was shown equal to its 1.4 form, by a proof where one decided and
otherwise by 2,000,000 random comparisons (the detector's full-width dot products, its
timing error detector and the whole detector, runs/detector_150.rst). The twelve
testbench runs pass at 6.666 and 7.142 ns on the merged RTL (``signoff run ... --only
lock,design,bench`` of both configurations: design 14 of 14, bench 17 of 17, 999.9 bits
per 1,000 cycles at each).

=====================================  ==========================================  ================================
Change                                 Where                                       Shown by
=====================================  ==========================================  ================================
Dot products as one Dadda tree with    rotators S8 (R1), timing error products     ``make equiv_detector``
a Kogge-Stone adder                    S9 (R2)                                     (runs/detector_150.rst)
S9 products from the midpoint          timing error detector S9, S10               ``make equiv_detector``
difference and sum, 21 imag01 in S9
``round_up`` as the carry-in           phase update S11 (R4)                       ``make equiv_detector``
One-hot slot select                    timing recovery S0                          ``make equiv_front``
Lower half-word traced from every      traceback engines                           ``make equiv_traceback``
start state                                                                        (runs/traceback_150.rst)
No ``dc2`` ahead of ABC's mapping      synthesis at 150 MHz                        stage table below
S2 cone and engine regions             global placement                            runs/place_150.rst
Tree by level, single pads, late       ``clk`` tree                                runs/tree_150.rst
groups with their own delay
Channel Metal5 stripes                 supply grid                                 runs/grid_150.rst
80 spare groups, Metal2 obstructions   spare cells                                 runs/spares_150.rst
=====================================  ==========================================  ================================

Two planned RTL items were not taken. The interpolator's S2 sums from the four macro
words mapped no faster than the 1.4 cone without wires (3.145 against 3.141 ns) for
596 more cells. The output grant's INVERT ahead of the multiplexer was left out, since
placement holds the grant path (+0.050 ns below). The synthesis change took the place
of the first: ABC's ``dc2`` rewrote the prefix adders into ripple chains, and without
it the floorplan netlist gained 0.37 ns in S2, 0.60 ns in S3 and 0.42 ns in S9 without
wires, for 0.9% more cell area.

The tree stage's estimate route stopped with GRT-0183 on a first-level trunk net at
20, 30 and 40 congestion iterations. The tree script now routes without the trunk rule
and puts the rule back afterwards. On the global route database, the arrivals at the
loads of that net moved by less than 1 ps when its rule was taken off and the
parasitics estimated again, so the estimate does not depend on the rule.

2. Summary
----------

The stage summaries are given below. No layer overflows at global route.

=====================================  =============  =============
Figure                                 Trial          Step 2
=====================================  =============  =============
``clk`` setup at slow, global route    -0.863         +0.046
``clk`` failing endpoints, TNS         35, -14.695    0, 0
``dc_clk`` setup at slow               +1.352         +0.012
``pclk`` setup at slow                 +3.440         +2.937
Hold at fast, functional mode          +0.050         +0.052
Hold at fast, shift mode (``clk``)     +0.030         +0.035
Standard cells (without fill)          58,894         57,559
Flip-flops                             9,348          9,417
Standard-cell area (um2)               1,080,397      1,096,168
Global route wire (mm)                 3,762          4,424
=====================================  =============  =============

3. Stages of the timing recursion and the ring
----------------------------------------------

The worst slack of each stage at global route is given below, with the built tree and
the three repair rounds. Every stage is met, and three read under the +0.05 ns gate of
the plan (S4, S8 and S11, by at most 0.004 ns).

======  ==========================  ============  ============
Stage   Worst unit                  Trial         Step 2
======  ==========================  ============  ============
S0      timing recovery             +0.144        +0.213
S1      sample buffer               +0.072        +0.056
S2      interpolator                -0.863        +0.079
S3      interpolator                +0.049        +0.054
S4      interpolator                +0.056        +0.048
S5      matched filters             +0.054        +0.056
S6      matched filters             +1.315        +0.991
S7 R0   detector                    +0.813        +0.301
S8 R1   rotator                     -0.283        +0.049
S9 R2   timing error detector       -0.525        +0.056
S10 R3  phase select                +0.031        +0.063
S11 R4  phase update                +0.150        +0.046
S12 R5  timing recovery             +0.067        +0.174
S13 R6  lock detectors              +0.286        +0.299
S14 R7  timing recovery             +0.061        +0.125
S15     timing recovery             +0.283        +0.194
======  ==========================  ============  ============

Outside the recursion, the units read as below.

=========================  ============  ============
Unit and stage             Trial         Step 2
=========================  ============  ============
output FIFO grant          +0.062        +0.050
output port                +0.143        +0.252
sample buffer write        +1.352        +0.012
sample buffer pointers     +1.153        +0.518
traceback trace            -0.820        +1.160
traceback memory           +0.053        +0.656
traceback step             +0.070        +1.158
traceback word             +0.692        +1.504
memory test control        +0.392        +0.402
core registers             +2.544        +2.073
APB register file          +3.440        +2.937
scan chains                +0.363        +0.617
=========================  ============  ============

The worst ``clk`` path is a phase update path of S11 into S12 with
one ``xor2_1`` of 1.243 ns on a long net, which the repair at global route does not
buffer. Outside the recursion the output grant reads exactly +0.050 ns, and the
sample buffer's write path, the worst ``dc_clk`` path, misses the gate by 0.038 ns: it
runs from a write address register of macro 0 through the Gray-code logic to macro 3's
``A_MEN``, with four ``xnor2_1`` cells of 0.5 to 1.2 ns. It read +1.352 ns in the
trial, and the cause of the loss was not traced.

4. Clock tree
-------------

``tree_levels`` on the global route database (placement estimate) reads the levels
below against scripts/tree_budget.txt, whose 1.500 ns and 0.280 ns are set on the tree
stage's own basis.

==========  =========================================  ===============  ===============
Level       Cells                                      Insertion (ns),  Spread (ns),
                                                       added / budget   added / budget
==========  =========================================  ===============  ===============
pin         1 buf_16                                   0.162 / 0.160    0.000 / 0.000
trunk5      1 buf_16                                   0.279 / 0.180    0.000 / 0.000
trunk4      5 buf_16                                   0.471 / 0.260    0.169 / 0.030
trunk3      18 buf_16                                  0.280 / 0.250    0.044 / 0.060
trunk2      95 buf_16, 6 buf_8                         0.205 / 0.180    0.048 / 0.030
trunk1      156 buf_16, 5 buf_8, 387 gates, 102 pads   0.174 / 0.240    0.049 / 0.080
leaf        1,252 buffers, 219 pads                    0.196 / 0.220    -0.028 / 0.060
registers   8,138 clock pins                           0.006 / 0.010    0.006 / 0.020
total                                                  1.774 / 1.500    0.287 / 0.280
==========  =========================================  ===============  ===============

Insertion misses the bar of 1.667 ns by 0.107 ns on the estimate, and skew meets
0.333 ns. No pad is a chain. The top of the tree is the miss: the pin buffer, the root
and the fourth level take 0.912 ns before the third level starts, because the root at
(889, 634) um drives five fourth-level buffers across the 2,052 um core. The tree
record's estimate put the six top nets on TopMetal1 at 1.463 ns of insertion on main's
placement, but the installed global router has one layer range for every clock net,
and opening it to TopMetal1 for all of them made the tree worse. A pre-route of those
nets was not built.

The late groups read 0.361, 0.349 and 0.254 ns of lateness at slow against 0.40, 0.40
and 0.30 ns. One register of the recovery group arrives 0.041 ns before its launches.
Hold into the groups at fast is at least +0.057 ns in both modes (140 links).

5. Power
--------

``make power_estimate`` ran the database's own netlist in the locked bench's
``workload`` run at 6.666 ns (999.9 bits per 1,000 cycles, every pin annotated) and
read the power at typical on the placement estimate of the wires. The step 2 database
misses the grade's 136.0 mW by 8.3 mW. The clock tree's speed rounds, which size up
the drivers of every branch later than the 1.500 ns target, upsized 1,254 clock cells
(997 leaf buffers to ``buf_4``, 224 trunk buffers to ``buf_16``), and the clock group
rose by 5.9 mW over the trial's. A second build from the tree stage on, with
``CLOCK_SPEED_ROUNDS=0`` on the same placement (V1 below), upsized 27 and gave back 4.9
mW of it, at the cost of the tree and of setup.

===============================  ============  ============  ============  ============
Figure                           Trial         Step 2        V1            V2
===============================  ============  ============  ============  ============
Estimate, workload (mW)          134.327       143.710       138.567       141.700
Clock group (mW)                 19.286        25.231        20.332        23.564
Sequential group (mW)            63.367        66.372        65.959        65.959
Combinational group (mW)         23.598        24.052        24.219        24.119
Macro group (mW)                 28.077        28.056        28.057        28.058
Expected at sign-off (mW)        134.927       144.310       139.167       142.300
Clock cells upsized              n/a           1,254         27            251
Insertion, skew at the tree      1.759, 0.236  1.765, 0.282  1.829, 0.330  1.783, 0.289
stage (ns)
``clk`` setup at global route    -0.863        +0.046        -0.090        -0.073
(ns)
===============================  ============  ============  ============  ============

V2 kept the speed rounds for the first and second trunk levels alone
(``CLOCK_SPEED_SIZES`` without the leaf and gated leaf entries), so that the leaves
kept the size that their slew gives: 224 trunk buffers went to ``buf_16`` and 27 other
cells were upsized. Against V1, those trunk buffers bought 0.046 ns of insertion for
3.2 mW, and the leaves of the step 2 build a further 0.018 ns for 1.7 mW. V2's only
failing stage is S8 (-0.073 ns, 3 endpoints, a rotator path whose launch register sits
on a branch 0.375 ns later than its capture), and every other stage and unit reads at
least +0.050 ns (``make trial_paths`` on the V2 database).

The trial's column is the estimate of runs/power_estimate_150.rst on the trial's
global route database. The ungated ``clk`` flip-flops take 63.0 mW of V1's 138.6 mW
(6,522 cells, almost all of it clock-pin power), and the 1,715 gated ones 0.3 mW. The
sequential group is 2.6 mW above the trial's with 69 more flip-flops, which account for
about 0.7 mW at 9.7 uW each; the rest was not traced. No build meets both the power
goal and the clock bars. The levers that remain are the top of the tree (a
pre-route of the six top nets on TopMetal1 would take about 0.2 ns of insertion, which
the speed rounds now buy with power) and the registers that hold their value yet see
the clock, which need RTL clock gating.

The flow keeps the speed rounds (``CLOCK_SPEED_ROUNDS`` 4), so main builds the step 2
column, which meets setup at global route.

6. Detailed route
-----------------

A detailed route of this database was started with ``make signoff`` and stopped by hand
after its fourth pass, when the power estimate above showed that the layout could not
meet the power goal. Its violation counts were 19,661, 6,802, 6,394 and 5,735 (the
last at half of its pass). The spare record found that the Metal2 obstructions round
the spare inputs left router violations on a routed sample (48 to 93 after three
rounds, against none without them), so the obstructions are the first suspect. The
stopped route was not examined further.

7. Not run
----------

No detailed route was completed, so no extraction, no ``signoff run`` of the whole
configuration, no EM or drop on a routed layout, and no gate-level run of the new
netlist. The power figures are the estimate's, on the placement estimate of the wires.
