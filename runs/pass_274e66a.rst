Second pass to GDS: routed repair in two rounds and the mend stage
====================================================================

``make signoff`` ran in a fresh clone of the repository with an empty build folder,
8 threads a stage and 14 for detailed routing. Its first call, at 6cbfb9e, stopped at
global placement (below). Each later call, after a pull, rebuilt only the stages whose
inputs had changed: from global placement at 21386e0, and from the mend stage at
274e66a, whose synthesis to second repair round are those of 21386e0 unchanged. The
figures below come from that build; the RTL is the frozen RTL of 7040774.

Scan
----

The first call stopped at global placement: chain 3 found no register that may end
it. Chains now end on a register whose whole functional input cone, followed back
through registers as well as gates, has a reset, so that ``scan_out`` is known from the
end of reset. Only 592 of the 2,240 registers with a reset qualify, 521 of them in the
register file, so three clk chains take one from another band. The stage gave the
chains below (build/flow/global_place/global_place.log).

=====  =======  ======  =================================================================
Chain  Clock    Flops   Last register
=====  =======  ======  =================================================================
0      clk      1,361   ``rd_channel[2]_reg``
1      clk      1,361   ``u_status_bridge.settle[3]_reg``
2      clk      1,359   ``u_detector.s10_token[2]_reg``
3      clk      1,362   ``u_detector.s10_token[1]_reg``, from chain 2, 1,282 um away
4      clk      1,362   ``u_detector.s10_token[0]_reg``, from chain 2, 1,332 um away
5      clk      1,363   ``u_detector.s12_token[1]_reg``, from chain 2, 1,567 um away
6      dc_clk   282     ``u_sample_buffer.g_macro[0].u_sram.wr_addr[7]_reg``
7      pclk     729     ``u_status_bridge.request_seen_reg``
=====  =======  ======  =================================================================

Clock tree
----------

The trunk rule now counts the tree builder's dummy loads as sinks: 498 trunk nets
carry the double width and spacing rule and 1,418 leaf nets keep the default. The
routed repair found no leaf net with the rule to take off. The stage ended as below
(build/flow/cts/summary.rpt, placement parasitics).

::

    clock    check          WNS (ns)   TNS (ns)  failing
    clk      setup, slow      -0.014     -0.031        3
    clk      hold, fast        0.019      0.000        0
    dc_clk   setup, slow       0.853      0.000        0
    dc_clk   hold, fast        0.026      0.000        0
    pclk     setup, slow       1.053      0.000        0
    pclk     hold, fast        0.147      0.000        0

Global route
------------

Global routing has no overflow on any layer (build/flow/global_route/global_route.log).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          148442         77320           52.09%             0 /  0 /  0
    Metal3          318489        167741           52.67%             0 /  0 /  0
    Metal4          372828         57305           15.37%             0 /  0 /  0
    Metal5          526230         59718           11.35%             0 /  0 /  0
    TopMetal1        43273           239            0.55%             0 /  0 /  0
    Total          1409262        362323           25.71%             0 /  0 /  0

runs/congestion_global_route.png draws the guide demand per gcell
(scripts/congestion_map.py); its summary is below. The demand is even over the logic,
without clusters at the channel mouths.

::

    layer      capacity   mean    p99    max  over 90%
    Metal2          5.2   0.46   1.71   1.90    22.54%
    Metal3          8.6   0.51   1.52   1.87    24.77%
    Metal4         12.8   0.09   0.63   1.25     0.12%
    Metal5         14.6   0.08   0.62   1.17     0.02%
    TopMetal1       1.9   0.01   0.54   1.07     0.01%

The stage's summary, with global-route parasitics, read -0.776 ns of setup on clk at
the slow corner (89 endpoints) and -0.047 ns of hold on dc_clk at the fast corner.

Detailed route
--------------

Detailed routing took 13.5 minutes with 14 threads and ended without violations after
the iterations below. The router's antenna check then found 10 nets over the ratio.

=========  ==========
Iteration  Violations
=========  ==========
0          14,665
1          3,786
2          3,571
3          128
4          2
5 to 7     1, 1, 0
=========  ==========

Routed repair
-------------

Each round of flow/eco.tcl reads the per-corner parasitics extracted from the database
before it (flow/parasitics.tcl, the kit's rules scaled by 1.12 at the slow corner and
0.88 at the fast one), repairs slew and capacitance with 20% margins, setup by sizing
with 0.10 ns and hold with 0.05 ns of margin, routes the touched nets again and then
runs antenna rounds on the detailed routes. The two rounds did the following (their
eco.log files).

=================================  ===============================  ================================
Step                               First round (on route)           Second round (on first round)
=================================  ===============================  ================================
setup on entry, slow, extracted    -1.894 ns                        -0.471 ns (``mbist_fail[0]_reg/D``)
hold on entry, extracted           -0.071 ns                        +0.006 ns
slew, capacitance, fanout misses   66, 43, 2                        47, 30, 2
electrical repair                  38 buffers on 106 nets,          15 buffers on 78 nets
                                   5 cells resized
setup repair                       39 cells resized, 33 pin swaps   5 cells resized, 22 pin swaps
setup after repair (estimate)      +0.022 ns                        -0.020 ns
hold buffers                       193                              24
diodes before detailed route       39                               0
nets routed again                  3,787                            2,826
detailed route                     8.7 min, 0 violations            7.3 min, 0 violations
antenna rounds after it            1 (12 nets to 0)                 1 (1 net to 0)
=================================  ===============================  ================================

Mend stage
----------

The first whole sign-off run on the second round's GDS found 12 open nets, all new in
that round (outputs of hold and repair buffers), in its routing and LVS checks, and was
stopped during DRC. Those nets had neither guides nor wires. The incremental
global route that the repair calls after reading its database back had routed no net
at all, so the detailed router took every touched net along its old guides, and new
nets got guides only where antenna repair routed globally, as it did in the first
round (39 diodes) and not in the second (none). flow/mend.tcl now follows the second
round. It removes the fill, routes the wireless nets and, as the repair does, the nets
of ports, macro pins and the trunk rule again (2,411 nets, all of them given guides by
a whole global route, which leaves routed nets alone), routes them in detail, runs the
antenna rounds, places the fill again and stops if any net is still without wires.
Four tries of the stage failed before this one, each fixed in the script: marking the
nets for the incremental global route by reconnecting a pin routed none of them;
routed in detail as read back, ``dc_clk`` lost its pin contact; an unused port's
one-terminal net got no guide and stopped the guide check; and the first antenna
diodes found no room among the fill cells (DPL-0036).

In the run that counts, the stage found the 12 nets without wires, routed 2,411 nets
again (the whole global route routed exactly those and no other), and the detailed
route ended without violations after 7.1 minutes (4,208 violations at its first
iteration). Two antenna rounds followed: 9 nets took 21 diodes, then 2 nets took 8,
and none was left (build/flow/mend/mend.log). The final stage's own summary, on the
kit's nominal extraction at both corners, read +0.063 ns of setup at slow and
-0.008 ns of hold on 4 clk endpoints at fast; sign-off, with its corner extraction,
found no hold miss (below).

Sign-off
--------

The whole ``signoff run signoff/cyanite_sync.toml`` of ``make signoff`` ran on the GDS
of 274e66a (build/signoff/full, 41 minutes, nearly all of them in DRC). Its verdict was
SIGNOFF FAIL. Lock, design, size, placement, structure, bench, grid, macros,
parasitics, crossings, coverage, equivalence, corners, constraints, exceptions, SDC,
gate simulation, power, mutants, routing, drop, RTL, LVS, DRC, goals and faults
passed; antenna found no net over the ratio. The failures were:

=============  ==============================================================================
Check          Finding
=============  ==============================================================================
slack          setup at func, slow: -0.318 ns on 1 of 19,368 endpoints,
               ``sb_bist_rd_data[2]_reg/Q`` to ``mbist_fail[0]_reg/D``; and the pending
               row of the fast-corner hold miss, now met, had to go
electrical     26 slew pins (worst ``place19305/A`` 3.036 ns against 2.507) and 4
               capacitance pins (worst ``step_best_reg/Q`` of traceback engine 0, 374 fF
               against 300) at slow; 10 slew and 3 capacitance pins at typical and 6 and 1
               at fast, the slew ones on sample-buffer macro BIST address pins (0.534 ns
               against 0.476 at typical); open under its pending row
clocks         slew 295 ps against 150 at ``sb_bist_rd_data[34]_reg/CLK`` at the typical
               corner, in both modes
antenna        only the stale pending row, which had to go
record         the setup figure moved from the recorded -1.011 ns
=============  ==============================================================================

The worst slack of each mode and corner is given below (report.json of
build/signoff/full; paths in its timing/MODE/CORNER/ folders).

=====  ========  ==========  ==========
Mode   Corner    Setup (ns)  Hold (ns)
=====  ========  ==========  ==========
func   slow      -0.318      0.173
func   typical   1.980       0.109
func   fast      2.620       0.017
shift  slow      14.328      0.173
shift  typical   17.868      0.109
shift  fast      19.835      0.017
=====  ========  ==========  ==========

The one setup miss runs through a long net at the slow corner (setup.rpt of
func/slow_1p08V_125C, cut to the data path)::

    Fanout     Cap     Slew    Delay     Time   Description
        8    46.61   0.0525   0.3835   2.2816 ^ clkbuf_leaf_32_clk_regs/X (sg13g2_buf_16)
                     0.0525   0.0026   2.2842 ^ sb_bist_rd_data[2]_reg/CLK (sg13g2_sdfrbpq_1)
        3   100.64   0.6405   0.7709   3.0551 ^ sb_bist_rd_data[2]_reg/Q (sg13g2_sdfrbpq_1)
        5    37.14   0.0756   0.3452   3.4003 ^ place22187/X (sg13g2_buf_8)
        1     9.06   0.3405   0.2744   3.6747 v _41673_/Y (sg13g2_nand4_1)
        1     9.23   0.1889   0.2439   3.9187 ^ _41674_/Y (sg13g2_nor2_1)
        1    51.93   0.7241   0.6849   4.6035 v _41675_/Y (sg13g2_nand3_1)
        1   155.32   3.0349   2.6870   7.2905 ^ _41684_/Y (sg13g2_a221oi_1)
        2    90.81   0.1751   0.7214   8.0119 ^ place19305/X (sg13g2_buf_8)
        1    17.11   0.2010   0.2582   8.2701 v _41685_/Y (sg13g2_o21ai_1)
        1    77.29   0.0760   0.2294   8.4996 v place19229/X (sg13g2_buf_8)
        1     4.89   0.0860   0.1390   8.6385 ^ _41686_/Y (sg13g2_a21oi_2)
        1     3.57   0.1959   0.0709   8.7094 v _41687_/Y (sg13g2_nor2_1)
                                      8.7097   data arrival time
                                      8.3917   data required time
                                     -0.3180   slack (VIOLATED)

The second round's estimate for this endpoint was -0.020 ns after sizing; the net of
``_41684_`` came out of the last routing far longer than that estimate assumed. The
clock slew miss is on a trunk net, ``clknet_7_10__leaf_clk_regs``, which the tree
builder gave seven leaf buffers and one register 550 um away (941 um of wire).

Other figures of the run: static drop 0.656% (7.87 mV, VDD, limit 1.6%) and 0.641% on
VSS, drawn in runs/drop_routed.png (scripts/drop_map.py); 146.1 mW at the peak
workload, of which 39.7 mW in the clock network; 2,604,507 um of signal wire and
390,777 vias; standard-cell area 1,106,412 um2 (62.3% of the core with the macros).

After signoff/pending was brought to these results (499f374, no change to the
layout), a second whole run with ``--record`` was made on the same GDS
(build/signoff/full2). It gave the same figures and the verdict SIGNOFF OPEN: 27 checks
passed, and slack, clocks and electrical failed only on items of signoff/pending; the
record check was not applicable, since the run wrote its figures to runs/signoff.csv.

The project's own checks
------------------------

``make signoff`` ran the project's own checks after the command, on its extraction
and supply currents (build/signoff/full).

============  ======================================================================
Check         Result
============  ======================================================================
gate_scan     pass: 8 chains of 1,361, 1,361, 1,359, 1,362, 1,362, 1,363, 282 and 729
              flops, 2,826 shift cycles, every ``scan_out`` equal to its ``scan_in``
              delayed by the chain's length
gate_xcheck   pass: every control output known after reset, ``scan_out`` included
gate_mbist    pass: March C- on all 12 macros; with INJECT only sample buffer macro 0
              fails
check_em      fail: Metal1 rails beside the taps at up to 1.073 mA/um (VSS, 0.44 um at
              (1009.1, 680.4)) and 0.964 mA/um (VDD) against 0.5; 193 VDD and 108 VSS
              segments over. Least margin elsewhere 12.8% (TopVia1, VDD); TopMetal1
              6.24 mA/um against 7.5
check_clocks  fail: starting utilization 52.90%; clk skew 0.409 ns and insertion
              2.332 ns at slow, against 0.357 and 1.786 (dc_clk 0.120 and 1.030 ns, pclk
              0.039 and 0.823 ns, both within their bars); at fast clk 0.267 and 1.173 ns;
              every trunk net has the double rule, but 21 of its segments (39.0 um) are
              routed narrower
============  ======================================================================

The clock tree's depth is the cause of the clk figures: the clock pin stands in the
south-west corner, about 1.7 mm from the middle of the register tree, and the tree
has 9 to 10 levels of ``sg13g2_buf_16`` at 200 um spacing behind two root buffers,
with the clock gates of the memory test on the tool's macro tree. The narrow segments
are pin tapers and jogs of the router at trunk-rule nets.

Hand-off views
--------------

``make views`` wrote the LEF abstract, the netlist, the functional-mode SDC, the
per-corner SPEF and one Liberty timing model per corner, each in a session with its
own corner alone, on the final database of 274e66a (3 minutes, build/flow/views/). The fast model's
clock-to-output delay of ``m_axis_tvalid`` is 1.06 ns at the smallest load, against
2.40 ns in the slow model, so the fast view carries fast delays.
