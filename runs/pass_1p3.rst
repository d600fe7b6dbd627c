Release 1.3 pass
================

Release 1.3 is a new implementation of the 1.2 RTL, built from synthesis to GDS and
views by the flow of d47a849 and signed off by ``make signoff SIGNOFF_ARGS=--record``,
started at 2c01b5e (build/signoff/full). The RTL of record is 1.2's, folded into rtl/,
and the synthesis equals 1.2's netlist cell for cell, so ``equiv`` and ``rtl`` hold the
layout to the 1.2 function. ``signoff run --release`` on the same build is recorded in
the README.

The sign-off run gave::

    PASS  slack        42 of 42 items passed, 95 s
    PASS  power        5 of 5 items passed, 257 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cyanite_sync: 31 passed; not applicable: rebuilt, levels, record

The project's own checks in the same call passed except ``check_clocks``, whose open
item is in signoff/pending::

    gate_scan PASS: 8 chains, lengths 1369 1369 1370 1369 1369 1370 282 737, 2840 cycles
    electromigration check: 0 failures
    FAIL rules: clk trunk nets have 21 wire segments (51.5 um) narrower than double width
    FAIL rules: pclk trunk nets have 1 wire segments (1.7 um) narrower than double width
    clk     slow     8154   1.382   1.489   1.667   0.285   skew 0.357, insertion 1.786
    PASS setup at slow: flow 0.057 ns, sign-off 0.057 ns, gap +0.000 ns, within 0.05 ns
    groups: 56, 1400 spare cells (1064 without ties), 1.89% of 56356 other cells
    spare check: 0 failures

The EM check ran the script of 62229cc, which added the 10% margin target while the
call was running; its figures are those below and it passed.

Targets
-------

The release's targets (specification, section Targets of release 1.3) against the
figures of this run are given below.

===========================  ============================  ==========================
Figure                       Target                        Release 1.3
===========================  ============================  ==========================
Power, peak workload         at most 125.0 mW              123.18 mW
Clock-pin slew, typical      at most 142.5 ps, no dummy    111.5 ps, no dummy load
                             load
clk skew, slow               at most 0.357 ns              0.285 ns
clk insertion, slow          at most 1.786 ns              1.667 ns
Flow's setup slack, slow     within 0.05 ns of sign-off's  +0.057 against +0.057 ns
Supply EM least margin       at least 10% on every layer   17.0% (Metal1, VDD)
                             and via
Spare cells                  about 1.5%, groups of about   56 groups, 1,064 cells and
                             16, 150 um                    the ties, 1.89%, 142.9 um
===========================  ============================  ==========================

The spare share is above 1.5% because the 150 um rule needs 56 groups on this floorplan
(runs/spares.rst).

Power
-----

Sign-off's power at the peak workload and window of 1.2 is given below by group, next
to 1.2's (make signoff at 8efb829), from scripts/power_breakdown.py on each run.

=============  ============  ============  ============
Group          1.2 (mW)      1.3 (mW)      Change (mW)
=============  ============  ============  ============
Clock          28.997        16.620        -12.377
Sequential     59.931        59.408        -0.523
Combinational  21.510        21.573        +0.063
Macro          25.578        25.583        +0.005
Total          136.016       123.184       -12.832
Internal       106.575       95.112        -11.463
Switching      29.427        28.058        -1.369
Leakage        0.015         0.014         -0.001
=============  ============  ============  ============

By unit, the clock tree cells fell from 28.447 to 16.059 mW and the repair buffers from
5.689 to 5.389 mW; no unit's own logic and flip-flops moved by more than 0.2 mW. The
clk leaves (849 cells) take 8.744 mW, 6.222 mW of it switching their register loads,
which no size of buffer changes. The 56 spare clock gates take 0.115 mW at their clock
pins and count as logic in sign-off's grouping, since their outputs are constant.

Against the budget of the specification (section Power), the clock tree gave 12.4 mW
against the 10.8 mW of its five lines, sizing and buffering 0.3 mW of repair buffers
against 0.5 mW, and the spare cells cost 0.1 mW against 0.2 mW.

Clock tree
----------

The tree's cells of 1.2 and 1.3 are listed below, from the two final databases.

=========================  =================================  =================================
Level                      Release 1.2                        Release 1.3
=========================  =================================  =================================
clk pin buffer             1 buf_16                           1 buf_16
Trunk levels 5 to 3        18 buf_16                          15 buf_16
Trunk level 2              77 buf_16                          77 buf_8
Trunk level 1              160 buf_16                         155 buf_8
Leaves                     851 buf_8                          763 buf_2, 50 buf_4, 36 buf_1
Gated leaves               257 buf_8                          113 buf_2, 132 buf_4, 17 buf_1,
                                                              1 buf_8
Macro leaves               12 buf_8                           12 buf_4
Pads                       272 buf_2, 151 dlygate4sd1_1       377 buf_1
Late branch                16 buf_4, 8 dlygate4sd1_1          16 buf_4, 8 dlygate4sd1_1
dc_clk and pclk trees      175 buf_16, 7 sink buf_4           169 buf_2, 4 buf_4, 6 buf_16
Dummy loads                15 (buf_16, buf_8, inverters)      none
=========================  =================================  =================================

The clock tree stage read a spread of 0.222 ns on its global route (1.487 to 1.709 ns)
and placed 316 pads ahead of gates and first trunk buffers and 61 ahead of leaves.
Sign-off's clock check at slow gives clk 1.382 to 1.667 ns (0.285 ns), dc_clk 0.470 ns
and pclk 0.169 ns, all within their bars; at fast clk spreads 0.194 ns. The worst clock
pin slew at typical is 111.5 ps, against 148.4 ps in 1.2 at the register behind the tree
builder's dummy load, which 1.3 no longer has.

Timing
------

Setup and hold slack of both modes at the three corners (ns) are given below.

=====================  ===============  ===============
Mode, corner           1.2 setup, hold  1.3 setup, hold
=====================  ===============  ===============
func, slow             +0.158, 0.209    +0.057, 0.192
func, typical          1.775, 0.108     1.830, 0.115
func, fast             2.471, 0.059     2.552, 0.050
shift, slow            14.445, 0.209    13.920, 0.192
shift, typical         17.875, 0.107    17.592, 0.115
shift, fast            19.765, 0.052    19.625, 0.050
=====================  ===============  ===============

The worst setup paths at slow::

    0.0571 Startpoint: sb_bist_rd_data[48]_reg | Endpoint: u_interpolator.g_point[1].g_component[1].s3_a2[13]_reg
    0.0681 Startpoint: u_detector.g_rotate[0].u_rotator.cosine[10]_reg | Endpoint: u_detector.s9_real0[9]_reg
    0.0976 Startpoint: u_output.last_grant[0]_reg | Endpoint: u_output.g_entry[6].value[26]_reg

The setup margin fell from 0.158 to 0.057 ns, because the flow now repairs to a 50 ps
guard band on sign-off's own timing instead of over-repairing on the kit's Liberty.
Hold at fast is 0.050 ns, the margin of the repair.

The flow's own figures through the stages are in runs/table.rst. From the route on,
the flow's mode also times ``scan_en`` and ``test_mode`` against the clock gates and
resets, which sign-off holds by case analysis, and those paths were the flow's worst
(-0.523 ns after the second routed round). In the clk group, the traceback engines'
state chain was the worst path through every round: each multiplexer sits in the
channel at its survivor macro and also drives a result register beyond the macro, about
0.2 pF a stage, and the chain read -0.10 ns after two rounds. The third round gave the
far loads of failing clk paths a buffer of their own beside the driver (7 buffers), and
the final stage then read +0.057 ns in the functional mode, the same as sign-off.

Layout
------

The layout keeps 1.2's die, core, rows, macro places and every pin: sign-off's
``frozen`` check against flow/pins_outline.def passes ports, pins, pin order and
outline. Other figures of the two layouts are given below.

===========================  ====================  ====================
Figure                       Release 1.2           Release 1.3
===========================  ====================  ====================
Placed cells                 56,791                57,756
Standard-cell area (um2)     1,085,238             1,070,650
Utilization                  61.5%                 61.0%
Wire length (um)             2,617,695             2,664,108
Static drop, worst rail      0.527%                0.484%
EM, Metal1 VDD / VSS         4.7% / 8.5%           17.0% / 26.9%
EM, Metal4                   40.4% / 51.3%         44.0% / 54.3%
EM, Via4                     84.4% / 87.7%         85.4% / 88.5%
EM, Metal5                   31.7% / 27.8%         35.9% / 32.4%
EM, TopVia1                  25.8% / 24.9%         30.4% / 29.6%
EM, TopMetal1                54.5% / 56.6%         61.2% / 62.6%
DRC, LVS, antenna, routing   0, pass, pass, pass   0, pass, pass, pass
===========================  ====================  ====================

The static drop is drawn in runs/drop_1p3.png (scripts/drop_map.py), worst 0.484% of
1.20 V at the west edge. The global route had no overflow on any layer. The EM margins are of 1.25 times the workload's peak current against half the LEF's
limit (scripts/check_em.py). Metal2, Metal3 and Via1 to Via3 keep over 93%. The Metal1
minimum of 1.2, 9.45 um under the keep-out's south edge, is gone with the wider band of
Metal5 there (runs/em_keepout.rst); the new minimum is a VDD rail segment at
(145.5, 548.1) um, by the west edge.

Not checked or open
-------------------

- ``check_clocks``: 21 clk segments (51.5 um) and 1 pclk segment (1.7 um) of trunk-rule
  nets are narrower than double width, the detailed router's tapers at Metal2 pins, as
  on 1.1 and 1.2 (signoff/pending).
- Sign-off's DRC skipped density, and the SRAMs are black boxes to LVS and DRC.
- ``rtl`` rests on random cycles for 31 of 30,298 compare points (a restructured
  multiplier output), as in 1.2.
- The flow's stamps of the routed rounds were computed before d47a849 changed the third
  round and the final stage, which then ran with the changed scripts; a build from a
  clean checkout runs every stage with the committed scripts.
