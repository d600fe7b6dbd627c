Trial of the 150 MHz grade through global route
===============================================

The trial took the folded 1.4 RTL at the 150 MHz grade's core clock (6.666 ns) through
the flow of commit dac2165 to global route, with every repair, on the 1.3 floorplan:
``make global_route`` (synthesis at an ABC target of 4.6 ns, floorplan, scan, grid,
spares, global placement, placement, the ``clk`` tree, the shift-mode hold stage and
the global route stage with its three repair rounds, antenna repair and fill) at 8
threads, 21 min 55 s from the floorplan on. The tables below come from ``make trial_150``
on that build (scripts/trial.mk: ``trial_paths``, ``tree_levels`` on the tree and
global route databases, ``trial_shift``, and the two pictures). Slack is setup at the
slow corner in ns, with the global router's estimate of the wires, unless a table
says otherwise.

The synthesis at 4.6 ns wrote the 1.4 netlist byte for byte (runs/fold_1p4.rst), so
every path below is a path of the signed-off 1.4 logic.

1. Flow changes of the trial
----------------------------

The flow now times the functional mode with ``scan_en`` and ``test_mode`` held at 0 by
case analysis, as sign-off does, where 1.3 left them free in a mode of its own. Hold of
the shift mode is repaired in a stage of its own (flow/shift_hold.tcl) after the tree,
because the port budgets cannot be read again for a second mode in one session
(``at_mean_arrival`` refuses a second reference pin). Two faults showed on the way,
and both are fixed in the committed flow.

- The first run left ``scan_en`` as one net of 9,238 pins. Port buffering and
  electrical repair pass over a constant net, so neither mode's case analysis lets
  them build its tree. Antenna repair at global route then spent over 50 minutes on
  that net before the run was stopped. Placement now lifts the case analysis of the
  two test controls for port buffering and electrical repair alone (1,837 buffers in
  143 nets), and the antenna step took minutes again.
- The tree stage's estimate route stopped with GRT-0183 (heap underflow in the 3D maze
  search) on the top ``clk`` trunk net. A second call in the same session fails too, so
  the estimate runs 40 congestion iterations instead of 50. The global route stage
  itself ran with 50 and did not meet the fault.

The shift-mode stage found 8 hold misses at the tree stage (worst -0.007 ns) and
inserted 6 buffers. On the global route database the shift mode reads, with the
placement estimate:

::

    clk     hold, slow     0.199 ns        clk     hold, fast     0.030 ns
    dc_clk  hold, slow     0.173 ns        dc_clk  hold, fast     0.049 ns
    pclk    hold, slow     0.306 ns        pclk    hold, fast     0.084 ns

``signoff run signoff/cyanite_sync_150.toml --early`` on the placed database gave
``SIGNOFF PARTIAL cyanite_sync_150: 4 passed`` (lock, constrained, exceptions, sdc;
placement not applicable), 43,708 timed endpoints. Its first call, on the global
placement of the stopped first run, failed ``sdc`` on the setup uncertainty of ``clk``: the
product 0.03 x 6.666 = 0.19998 ns falls under the specification's 0.200 ns. The SDC
now rounds the uncertainty to the ps.

2. Summary
----------

The stage summaries of the flow and the congestion report of the global route are given
below.

=====================================  =============  =============  ================
Figure                                 placement      clock tree     global route
=====================================  =============  =============  ================
``clk`` setup, slow (ns)               -0.378         -0.231         -0.863
``clk`` failing endpoints, TNS (ns)    12, -2.388     10, -1.041     35, -14.695
``clk`` hold, fast (ns)                +0.026         +0.028         +0.050
``dc_clk`` setup, slow (ns)            +2.963         +2.818         +1.352
``pclk`` setup, slow (ns)              +3.700         +3.589         +3.440
Standard cells without fill                                          58,894
Standard-cell area (um2)               1,029,757      1,075,747      1,080,528
Global route overflow                                                0 on every layer
=====================================  =============  =============  ================

Global route used 53.4% of Metal2 and Metal3, 16.9% of Metal4 and 14.7% of Metal5
(3,762 mm of wire), with no overflow. The layout picture (runs/layout_trial_150.png)
shows the units where 1.3 placed them. The congestion map
(runs/congestion_trial_150.png, scripts/congestion_map.py) is drawn from the route
guides, which are a gcell wider than the routes, so it gives relative demand only. Its
summary is spread evenly over the logic:

::

    gcell 7.20 um, 285 x 191
    layer      capacity   mean    p99    max  over 90%
    Metal2          5.2   0.47   1.71   1.90    23.25%
    Metal3          8.6   0.51   1.40   1.87    24.90%
    Metal4         12.8   0.10   0.71   1.10     0.11%
    Metal5         14.6   0.09   0.62   1.17     0.07%

3. Slack histogram
------------------

The ``clk`` endpoints at the slow corner fall into the bins below. 8,216 scan data
and enable pins are counted apart, as no functional path ends there.

==================  =========  ==================  =========
Slack (ns)          Endpoints  Slack (ns)          Endpoints
==================  =========  ==================  =========
-0.9 to -0.8        5          0.0 to 0.1          71
-0.8 to -0.7        3          0.1 to 0.2          194
-0.6 to -0.5        3          0.2 to 0.3          189
-0.5 to -0.4        7          0.3 to 0.4          216
-0.4 to -0.3        2          0.4 to 0.5          196
-0.3 to -0.2        10         0.5 to 1.0          546
-0.2 to -0.1        2          1.0 and above       16,091
-0.1 to 0.0         3          total               17,538
==================  =========  ==================  =========

4. Worst paths
--------------

The 20 worst setup paths fall into three groups, given below by unit and pipeline
stage.

=====  ================================================  ==============  ===========
Paths  From, to                                          Slack (ns)      Clock skew
=====  ================================================  ==============  ===========
11     sample buffer S1 (``sb_bist_rd_data``) to         -0.863 to       0.29 to
       interpolator S2 (``s3_a2``, ``q_rows``)           -0.364          0.41 ns
7      timing error detector S8 (``s9_*_digits``) to     -0.525 to       0.01 to
       its S9 products (``s10_product_*``)               -0.305          0.07 ns
2      traceback engine 5 ``trace_state`` to itself      -0.820, -0.364  0.20 ns
=====  ================================================  ==============  ===========

The 20 paths one by one, with the skew between their clocks (ns):

===  =======  ================================================================  ========================================================================  =====
No.  Slack    Start (unit, stage)                                               End (unit, stage)                                                         Skew
===  =======  ================================================================  ========================================================================  =====
1    -0.863   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[1].g_component[1].s3_a2[13] (u_interpolator S2)    0.407
2    -0.858   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[0].g_component[1].s3_a2[11] (u_interpolator S2)    0.376
3    -0.830   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[0].g_component[1].s3_a2[13] (u_interpolator S2)    0.336
4    -0.821   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[1].g_component[1].s3_a2[12] (u_interpolator S2)    0.409
5    -0.820   u_traceback.g_engine[5].u_engine.trace_state (u_traceback trace)  u_traceback.g_engine[5].u_engine.trace_state (u_traceback trace)          0.200
6    -0.764   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[1].g_component[1].s3_a2[11] (u_interpolator S2)    0.409
7    -0.716   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[1].g_component[1].q_rows[140] (u_interpolator S2)  0.407
8    -0.701   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[0].g_component[1].s3_a2[12] (u_interpolator S2)    0.329
9    -0.576   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[1].g_component[1].q_rows[139] (u_interpolator S2)  0.394
10   -0.533   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[1].g_component[1].q_rows[141] (u_interpolator S2)  0.406
11   -0.525   u_detector.u_ted.s9_plus_digits[3] (u_detector.u_ted S8 R1)       u_detector.u_ted.s10_product_negative[17] (u_detector.u_ted S9 R2)        0.069
12   -0.468   u_detector.u_ted.s9_plus_digits[3] (u_detector.u_ted S8 R1)       u_detector.u_ted.s10_product_negative[19] (u_detector.u_ted S9 R2)        0.011
13   -0.464   u_detector.u_ted.s9_plus_digits[3] (u_detector.u_ted S8 R1)       u_detector.u_ted.s10_product_negative[18] (u_detector.u_ted S9 R2)        0.011
14   -0.453   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[0].g_component[1].s3_a2[10] (u_interpolator S2)    0.329
15   -0.444   u_detector.u_ted.s9_minus_digits[7] (u_detector.u_ted S8 R1)      u_detector.u_ted.s10_product_positive[18] (u_detector.u_ted S9 R2)        0.068
16   -0.443   u_detector.u_ted.s9_minus_digits[7] (u_detector.u_ted S8 R1)      u_detector.u_ted.s10_product_positive[17] (u_detector.u_ted S9 R2)        0.068
17   -0.434   sb_bist_rd_data[13] (u_sample_buffer S1)                          u_interpolator.g_point[1].g_component[1].s3_a2[10] (u_interpolator S2)    0.285
18   -0.406   u_detector.u_ted.s9_minus_digits[7] (u_detector.u_ted S8 R1)      u_detector.u_ted.s10_product_positive[19] (u_detector.u_ted S9 R2)        0.068
19   -0.364   u_traceback.g_engine[5].u_engine.trace_state (u_traceback trace)  u_traceback.g_engine[5].u_engine.result[31] (u_traceback trace)           0.393
20   -0.305   u_detector.u_ted.s9_plus_digits[3] (u_detector.u_ted S8 R1)       u_detector.u_ted.s10_product_negative[16] (u_detector.u_ted S9 R2)        0.069
===  =======  ================================================================  ========================================================================  =====

The worst path shows the S2 problem. It starts at ``sb_bist_rd_data[13]`` at 2.176
ns, and one ``a22oi_1`` of the window select then takes 1.652 ns on its global route
load. Its capture clock arrives 0.41 ns before its launch clock:

::

    1  slack -0.863 ns   arrival 8.516 ns   required 7.654 ns   clock skew 0.407 ns
       from sb_bist_rd_data[13]_reg/Q                       u_sample_buffer   S1
       to   u_interpolator.g_point[1].g_component[1].s3_a2[13]_reg/D
                                                            u_interpolator    S2
       start pin at 2.176 ns, then 26 cells 6.197 ns and wires 0.143 ns
         1.652 ns  _37569_ (sg13g2_a22oi_1)
         0.472 ns  _37570_ (sg13g2_nand2_2)
         0.283 ns  _49591_ (sg13g2_xnor2_1)

The traceback path is the state chain of engine 5. It runs through eight ``mux2``
cells, each driving the next select and a result register beyond the survivor macro,
which is 1.3's known placement weakness. In the stopped first run it read -4.54 ns
before the repair rounds, and here -0.82 ns after them.

5. Stages of the timing recursion and the ring
----------------------------------------------

Every stage S0 to S15 of the timing recursion, with R0 to R7 of the detector ring, has
the worst slack below. The worst unit of the stage is named where several units end in
it. The tree stage column uses the placement estimate and the last column is the
routed 1.3 layout timed at 6.666 ns with its own extraction (``make trial_paths`` on
build/flow_1p3/final with ``CLOCK_PERIOD=6.666``).

======  ==========================  ============  ============  ============  ==========
Stage   Worst unit                  Global route  Failing, TNS  Clock tree    1.3 routed
======  ==========================  ============  ============  ============  ==========
S0      timing recovery             +0.144        0             +0.169        -0.330
S1      sample buffer               +0.072        0             +0.343
S2      interpolator                -0.863        14, -7.956    +0.015        -0.405
S3      interpolator                +0.049        0             +0.061        -0.136
S4      interpolator                +0.056        0             +0.005        -0.271
S5      matched filters             +0.054        0             +0.196
S6      matched filters             +1.315        0             +1.319
S7 R0   detector                    +0.813        0             +1.185
S8 R1   rotator                     -0.283        9, -2.029     -0.124        -0.394
S9 R2   timing error detector       -0.525        10, -3.525    -0.147        -0.352
S10 R3  timing error detector       +0.031        0             +0.044        -0.151
S11 R4  phase update                +0.150        0             +0.291        -0.101
S12 R5  timing recovery             +0.067        0             +0.200        -0.108
S13 R6  timing recovery             +0.286        0             +0.590
S14 R7  timing recovery             +0.061        0             +0.087        -0.292
S15     timing recovery             +0.283        0             +0.105        -0.232
======  ==========================  ============  ============  ============  ==========

Outside the recursion, the units read as below at global route.

=========================  ============  =========================  ============
Unit and stage             Setup         Unit and stage             Setup
=========================  ============  =========================  ============
output FIFO grant          +0.062        traceback trace            -0.820
output port                +0.143        traceback memory           +0.053
sample buffer write        +1.352        traceback step             +0.070
sample buffer pointers     +1.153        traceback word             +0.692
memory test control        +0.392        APB register file          +3.440
core registers             +2.544        scan chains                +0.363
=========================  ============  =========================  ============

6. Cells, area and power
------------------------

The global route database holds 58,894 standard cells without fill, taps and antenna
cells (9,348 flip-flops), 1,080,397 um2 of them, and the 12 macros of 610,083 um2.
``tree_levels`` gives the power estimate at typical with the workload activity of the
1.3 sign-off run, each toggle rate scaled by 7.142 / 6.666 and ``clk`` at 6.666 ns, on
the placement estimate of the wires: 135.6 mW for the block against the grade's
136.0 mW. The clock group as sign-off counts it takes 19.3 mW, of which 2.0 mW are
the 729 ``sg13g2_buf_1`` pads, against 16.6 mW in 1.3. The register clock pins take a
further 27.8 mW. The activity names match, because the netlist is 1.4's, but the
estimate leaves out the detailed wires, which added about 0.1 ns of insertion on the
1.3 tree, so the margin of 0.4 mW is not a result.

7. Clock tree against its level budget
--------------------------------------

The budget (scripts/tree_budget.txt) holds the insertion and the spread that each level
of the ``clk`` tree may add at 6.666 ns. It comes from the 1.3 tree's own levels,
measured on its final database with sign-off's extraction, less the fifth trunk level
that a tree at full fanout does without. It sums to 1.480 ns and 0.300 ns, under the
bars of 1.667 and 0.333 ns. The trial's tree, built by the 1.3 tree script at the new
period, reads as follows on the global route database (slow corner, late arrivals,
placement estimate).

==========  =====================================  ===============  ===============
Level       Cells                                  Insertion (ns),  Spread (ns),
                                                   added / budget   added / budget
==========  =====================================  ===============  ===============
pin         1 buf_16                               0.156 / 0.160    0.000 / 0.000
trunk5      1 buf_16                               0.247 / 0.000    0.000 / 0.000
trunk4      3 buf_16                               0.302 / 0.240    0.038 / 0.020
trunk3      14 buf_16                              0.258 / 0.300    0.036 / 0.050
trunk2      76 buf_8                               0.318 / 0.320    0.190 / 0.120
trunk1      158 buf_8, 263 gates, 654 buf_1 pads   0.277 / 0.230    -0.019 / 0.060
leaf        1,113 buffers, 75 buf_1 pads           0.216 / 0.220    0.006 / 0.040
registers   8,154 clock pins                       0.003 / 0.010    0.002 / 0.010
total                                              1.778 / 1.480    0.253 / 0.300
==========  =====================================  ===============  ===============

Insertion misses the bar of 1.667 ns by 0.111 ns, and skew meets its bar with 0.080 ns
to spare (0.151 ns at fast). Five levels exceed their budget. The fifth trunk level
(0.247 ns) is the largest miss, and the second trunk level adds 0.190 ns of spread that
654 pads of ``sg13g2_buf_1``, 268 of them in chains, take back at the first level.
The tree holds 729 pads in all, against 377 in 1.3. This is the case that design review R38 foresaw. The next tree must
drop a trunk level, load the second level to the fanout limit and balance the gated
branches with single pads.

8. RTL changes that the paths call for
--------------------------------------

None of the changes adds a register stage. S0 to S15 keep sixteen cycles, the ring
keeps eight, and the output FIFO and the traceback keep their cycle counts, so the
one-bit-later correction, the bit-true model and the bench's exact word counts are not
affected. Each gain is the expected improvement of the stage's worst path. Only the
first was measured (the rotator synthesized alone went from 4.911 to 4.210 ns register
to register, without wires, at 8% more area, and gave the old module's sums on 200,000
random operand sets). The others are estimates of about 0.2 ns a logic level at the
slow corner.

===  ======================  ========  ========================================================  ==========
No.  Unit                    Stage     Change                                                    Gain (ns)
===  ======================  ========  ========================================================  ==========
1    detector rotators,      S8 (R1),  ``cys_detector_dot`` as a carry-save tree of all Booth    +0.7
     timing error detector   S9 (R2)   rows and one Kogge-Stone adder
2    interpolator            S2        a2 and s2 - s1 summed from the four ``DOUT`` words with   +0.35
                                       per-macro signs registered at S1, so that the window
                                       select leaves the path
3    output FIFO             grant     INVERT applied per channel ahead of the grant             +0.4
                                       multiplexer, one-hot grant
4    timing error detector   S10 (R3)  21 x imag01 of both states formed in S9                   +0.4
5    timing recovery         S14, S15  late clock branch on ``s15_*`` and ``head_increment``,    +0.3 each
                                       taken from S13 (+0.29) and the one gate into
                                       ``position_step``
6    timing recovery         S0        one-hot slot register beside the slot counter for the     +0.2
                                       per-slot selects
7    phase update            S11 (R4)  ``round_up`` as the carry-in of one adder                 +0.2
8    traceback engine        trace     both halves of a memory word traced from state 0 and 1    +0.3
                                       in parallel, the second chosen by the first's end state
===  ======================  ========  ========================================================  ==========

A first draft also selected the loop gains of S12 in S11. That moves the moment at
which a configuration write reaches the loop by one core cycle, which a latency of the
specification depends on, so it is left out; S12 reads +0.067 ns and is met by the
placement items below.

The paths also call for flow changes, which are not RTL. The S2 path loses 0.41 ns to
clock skew and 1.65 ns to one weak cell that the global route repair, which runs without
buffering, could not upsize past its load; the traceback state chain wants its
multiplexers and result registers beside the survivor macro.

9. Flow items of the plan
-------------------------

Of the plan's flow items, the trial carries the first: functional timing under case
analysis with hold repaired in both modes (section 1). One step toward the second was
judged at the tree stage. The trunk groups were cut into as few groups as the fanout
limit allows (``make cts CLOCK_TRUNK_CUT=even`` on the same placement, in a folder of
its own, with the flow of the commit that adds this table), where the trial cuts each side through its
middle. The tree lost its fifth trunk level as the budget intends, but each level then
drives loads spread wider, and its delay grew by up to 0.09 ns. The figures
below are from ``make tree_levels`` at the tree stage, with the placement estimate.

==============================  ==================  ==================
Figure                          middle cut (trial)  even cut
==============================  ==================  ==================
Trunk buffers by level          158, 76, 14, 3, 1   109, 47, 6, 1
Insertion, slow (ns)            1.759               1.838
Skew, slow / fast (ns)          0.236 / 0.151       0.304 / 0.189
Pads of ``sg13g2_buf_1``        729                 896
Clock group power (mW)          18.8                18.4
``clk`` setup after the tree    -0.231              -0.199
==============================  ==================  ==================

Fewer levels therefore do not shorten the tree by themselves: each level must also
keep the 1.3 level's delay, with stronger trunk drivers or shorter branches, before the
budget can hold. The flow keeps the middle cut by default. The clock tree without pad
chains, the traceback state chains beside their survivor macros, the denser spare
groups near the APB register file with their flops on a leaf within 50 um and no wire
over a spare input pin on Metal1 or Metal2, and the grid's added stripes or vias for EM
were not started, so the trial measures none of them. EM and drop were not judged,
since they need the routed layout.

10. Not run
-----------

Detailed routing, extraction and the whole ``signoff run`` were not run on the trial,
by design. The clock tree figures and the power estimate rest on the placement
estimate, and the tree's own estimate route used 40 congestion iterations where the
global route stage used 50.
