Release 1.5 sign-off run
========================

Release 1.5 is the 150 MHz grade of the 1.4 function, built from synthesis to GDS and
views by the flow of branch release-1.5 and judged by the whole ``signoff run`` of
signoff/cyanite_sync_150.toml with the project's own checks. This build's last layout
is that of the sixth routed repair round (6bfc0ca, section `Sign-off of the sixth
round`_). It was built before the configuration bridge was mended and is superseded
by the release 1.5 layout of record (runs/pass_3de1399.rst), whose scan chain 0 holds
1,373 flops; the chain lengths on this page are those of this build. It is not
signed off: its run ended ``SIGNOFF FAIL`` on slack (one endpoint at -0.0016 ns),
electrical (one load at 302.8 fF) and the power goal, and three own checks failed on
it. Each failure is listed in signoff/pending with its figure. The
sections from Build to Layout give the first sign-off run, on the fourth round's
layout (81dc76c).

Build
-----

The build ran in a fresh clone of 8121e6f, with build/ on an empty folder and the
thread count pinned (8, detailed routing 14). It ran in three parts, since two routed
repair rounds needed a change of the flow on the way.

=====  ====================================================  =======  ==========
Part   Stages                                                Commit   Time
=====  ====================================================  =======  ==========
1      synthesis to the first routed repair round; the       8121e6f  86.8 min
       second round stopped in repair_design on RSZ-3006
2      second and third routed rounds, final stage           8401987  45 min
3      fourth routed round, final stage, views, sign-off     81dc76c  68 min
       and the own checks
=====  ====================================================  =======  ==========

8401987 leaves the clock gates free of dont_touch from the second routed round on, so
that repair can buffer their enable nets, and 81dc76c adds a fourth routed round after
the third round's far-load buffers left the output FIFO's bit 11 at -0.342 ns once
extracted. Neither change alters a round before it, so the stamps of those rounds were
remade by hand (``make build/flow/stamps/eco.md5`` and the databases touched in order)
and make went on from the first changed stage. A build of 81dc76c from an empty folder
runs the same scripts on every stage, and was not run. The three parts took about
200 minutes in all, on a machine that also ran CI (23 min at 8 threads) and a second
flow to global route during the first part.

Sign-off
--------

The whole ``signoff run`` gave::

    FAIL  electrical   13 of 19 items passed, 95 s
            fail slew/func/slow_1p08V_125C: 277 pins over; worst u_output.g_entry[15].u_gate.u_gate_clone_12/SCE 4.082 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_interpolator.g_point[1].g_component[0].q_rows[137]_reg/Q 316.9 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 34 pins over; worst u_output.g_entry[15].u_gate.u_gate_clone_12/SCE 2.522 ns (at most 2.507)
            (and the same three in the shift mode)
    FAIL  routing      5 of 6 items passed, 552 s
            fail rules/Metal_Spacing/Metal2: 2 in routing/violations.txt: clock_trunk1_57_net at 353.090 1332.180 um, clock_trunk1_57_net at 353.090 1332.182 um
    FAIL  drc          3 of 4 items passed, 2014 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (353.09, 1332.03) in cyanite_sync, (353.09, 1332.33) in cyanite_sync
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 144.78 (at most 136)
    SIGNOFF FAIL cyanite_sync_150 (not signed off): 27 passed; failed: routing, drc, electrical, goals; not applicable: rebuilt, levels, record

Every other check passed: lock, design, bench (the twelve runs, 999.9 bits per 1,000
cycles), mutants (29 of 30 and 19 of 20 in control, the two survivors of 1.4 in the
traceback), coverage, gate simulation, size, equiv, rtl, structure, crossings, frozen
(ports, pins, pin order and outline of flow/pins_outline.def), placement, macros,
grid, antenna, power, ir, lvs, corners, parasitics, slack, clocks, sdc, constrained,
exceptions and faults. ``record`` wrote the 17 figures of the run to
runs/signoff.csv.

The four failures have one cause each:

- The 277 SCE pins are the output FIFO's clock gates and their clones. The flow
  builds the fanout trees of ``scan_en`` and ``test_mode`` at placement with their
  case analysis lifted. The clock tree stage then cloned the FIFO's 16 gates into 224,
  and every later repair holds the test controls at 0, so no stage rebuffered the net.
- The four capacitance misses (three ``sdfrbpq_1`` outputs and the hold delay cell
  ``hold17876``, 310 to 317 fF against 300 fF) were left by repair_design through the
  four routed rounds.
- The routing and DRC markers are one notch of 0.18 um between two Metal2 shapes of
  ``clock_trunk1_57_net``, a trunk-rule net. The ECO's notch finder
  (flow/trunk_wires.tcl) looks for gaps between a wide segment and its tapers and does
  not see this one.
- Power is the grade's open target (section Power).

A fifth routed round (flow/eco5.tcl on main) repairs the test-control nets with their
case analysis lifted, upsizes the three flops and routes the notched net again. It
was built on a copy of this build, and its sign-off is recorded in a later section
where it has run.

Own checks
----------

The project's own checks ran in the same call. gate_mbist, check_floorplan,
check_views and check_correlation passed::

    gate_mbist PASS: March C- on 12 macros passes, with INJECT only sample buffer macro 0 fails
    floorplan check: 0 failures
    abstract: pass, models: pass, constraints: pass (both modes, slow and fast)
    PASS setup at slow: flow 0.010 ns, sign-off 0.010 ns, gap +0.000 ns, within 0.05 ns

gate_scan and gate_xcheck failed on the expectations of release 1.3 that scripts/gate.mk
still held (chain lengths 1369 to 1370 and 737, ID 0x43590001, CTRL 0xFF). The netlist
read ID 0x43590002 and CTRL 0, the values of 1.4, and the chains held 1372, 1373 (five
times), 282 and 738 flops, the lengths that the scan stitch of the same build reports
at global placement. fb69ce0 sets those expectations. gate_scan and gate_xcheck with
them were run again on the same netlist (section Gate-level runs).

check_clocks, check_em and check_spares failed on the layout::

    FAIL rules: clk trunk nets have 2 wire segments (3.4 um) narrower than double width
    clk     slow     8138   1.407   1.512   1.610   0.204   skew 0.333, insertion 1.667
    clk     fast     8138   0.600   0.672   0.738   0.138   skew 0.333, insertion 1.667
    FAIL Metal1 of VDD: 3 segments over the limit of 0.5
    FAIL Metal1 of VSS: least margin 2.6% at (1719.617, 801.112), under the target of 10%
    wires: 56613 routed nets, 49 of 3321 spare input pins covered by another net
    FAIL areas: a control cell at (1651.9, 659.6) is 101.9 um from every group, over 100 um
    FAIL spare_13_gate/CLK: on clock_leaf_47_net of clk, while 9 of its 16 nearest registers use dc_clk
    FAIL spare_37_gate/CLK: 77.0 um from the nearest pin of clock_leaf_692_net, over 50 um

The clock tree meets both bars of the grade at slow: 1.610 ns of insertion against
1.667 and 0.204 ns of skew against 0.333 ns. The tree stage had read 1.757 ns and the
global route 1.809 ns, so the extracted layout reads 0.15 to 0.20 ns under the
placement and global route estimates, as 1.3's did. Its only miss is the trunk rule's
known item, now 2 segments (3.4 um) where 1.3 and 1.4 had 21 (51.5 um).

The EM miss is new. Three Metal1 VDD rail segments east of the fourth tap, under the
output unit, carry up to 0.580 mA/um at 1.25 times the peak current against 0.500,
and a VSS rail there keeps 2.6%. Every other layer and via keeps at least 15.4%
(TopVia1 of VSS). The grade's grid added Metal5 stripes in the sample-buffer channel
only, where 1.3 had its least margin, and that channel now keeps its margin. No grid
change has been made for the east area.

The spare misses are the placement of 8121e6f: the output unit's write pointers
spread north of the second control area, and two gates were hung by the tree stage
before repair moved their leaves. The areas and the gate hookup of main (9eb7965)
answer both on main's placement and are not in this layout. With no Metal2
obstructions, 49 of the 3,321 spare inputs (1.5%) have another net's wire over them,
against 254 of the 1,064 spare cells of 1.3.

Gate-level runs
---------------

``make gate_scan`` and ``make gate_xcheck`` at fb69ce0 on the final netlist of this
build (``NETLIST=`` the build's build/flow/final/cyanite_sync.v) gave::

    gate_scan PASS: 8 chains, lengths 1372 1373 1373 1373 1373 1373 282 738 as expected, 2846 cycles, every scan_out equal to its scan_in delayed by the chain's length
    gate_xcheck PASS: control outputs known after reset, ID reads 43590002, CTRL reads 00000000

The memory test of the same call ended with normal status 0x00000003 after 23 us, and
with INJECT at 0x00010001 after 20 us.

Targets
-------

The grade's targets (specification, section The 150 MHz grade) against the figures of
this run are given below.

===========================  ============================  ==============================
Figure                       Target                        Release 1.5
===========================  ============================  ==============================
``clk`` setup, slow          6.666 ns, no negative slack   +0.010 ns (dc_clk), clk +0.016
Hold, fast, both modes       50 ps uncertainty             +0.052 ns; removal +0.033 ns
``clk`` insertion, slow      at most 1.667 ns              1.610 ns
``clk`` skew, slow           at most 0.333 ns              0.204 ns
Clock-pin slew, typical      at most 142.5 ps, no dummy    109.3 ps, no dummy load
Power, peak workload         at most 136.0 mW              144.78 mW (missed)
Static drop, worst rail      at most 1.6%                  0.564% (VSS), 0.544% (VDD)
Supply EM least margin       at least 10%                  -16.1%, Metal1 VDD (missed)
Flow's setup slack, slow     within 0.05 ns of sign-off's  +0.010 against +0.010 ns
Pins and outline             those of 1.2 to 1.4           equal (``frozen``)
Throughput                   at least 995 bits per 1,000   999.9
===========================  ============================  ==============================

Power
-----

Sign-off's power at the peak workload is given below by group, next to release 1.4
(``make power_breakdown`` on each run).

=============  ============  ============  ============
Group          1.4 (mW)      1.5 (mW)      Change (mW)
=============  ============  ============  ============
Clock          16.63         25.30         +8.67
Sequential     59.56         66.63         +7.07
Combinational  21.58         24.78         +3.20
Macro          25.58         28.07         +2.49
Total          123.35        144.78        +21.43
=============  ============  ============  ============

At 150/140 of 1.4's figure the grade would take 132.2 mW. The rest, 12.6 mW, is
mostly the clock group: the tree's speed rounds upsized 1,349 clock cells, and the
tree holds 405 clock gates, 337 of them clones that the tree stage made. The
workload estimate of the same netlist on its global route read 143.71 mW, 1.07 mW
under sign-off (1.3: 0.6 mW). runs/step2_150.rst gives the three tree variants and
runs/power_gating_150.rst the gating of registers that hold their value, which
together bound what the flow and RTL can take off without a change of architecture.

Timing
------

Setup and hold slack of both modes at the three corners (ns) are given below, with
those of release 1.4.

=====================  ===============  ===============
Mode, corner           1.4 setup, hold  1.5 setup, hold
=====================  ===============  ===============
func, slow             +0.057, 0.192    +0.010, 0.216
func, typical          1.830, 0.115     1.505, 0.120
func, fast             2.552, 0.050     2.145, 0.052
shift, slow            13.845, 0.192    13.780, 0.216
shift, typical         17.549, 0.115    17.452, 0.120
shift, fast            19.599, 0.050    19.507, 0.052
=====================  ===============  ===============

The worst setup paths at slow::

    0.0104 dc_clk  u_sample_buffer.g_macro[0].u_sram.wr_addr[6]_reg -> u_sample_buffer.u_wr_sync.d[33]_reg
    0.0158 clk     u_output.last_grant[0]_reg -> u_output.g_entry[12].value[11]_reg
    0.0369 clk     u_output.last_grant[0]_reg -> u_output.g_entry[3].value[11]_reg
    0.0426 clk     u_matched_filters.g_filter[0].g_component[0].past_rows[130]_reg -> u_matched_filters.g_filter[2].g_component[0].new_rows[56]_reg

The flow's own figures by stage are below (worst ``clk`` setup at slow and hold at
fast, in ns, on the flow's extraction from the route on).

=====================  ========  ========  =========================================
Stage                  Setup     Hold      Note
=====================  ========  ========  =========================================
clock tree             -0.007    0.021     placement estimate, 1 endpoint
global route           +0.015    0.050     no overflow
route                  -0.703    0.030     126 endpoints; 16,856 violations in the
                                           first pass, none after eight
first routed round     -0.055    0.052     117 cells added, 64 resized
second routed round    -0.022    0.052     8 added, 8 resized
third routed round     -0.342    0.052     9 far-load buffers; 65 endpoints
fourth routed round    +0.010    0.052     6 resized, no cell added
=====================  ========  ========  =========================================

Layout
------

The layout keeps the die, core, rows, macro places and every pin of 1.2 to 1.4. Other
figures are given below.

===========================  ====================  ====================
Figure                       Release 1.4           1.5, 81dc76c
===========================  ====================  ====================
Synthesized cells            40,633                39,898
Standard cells, no fill      57,756                57,829
Standard-cell area (um2)     1,070,650             1,100,190
Wire length (um)             2,677,320             3,351,430
Static drop, worst rail      0.484%                0.564%
EM, Metal1 VDD / VSS         16.9% / 26.9%         -16.1% / 2.6%
EM, Metal4, Via4, Metal5     43.9%, 85.4%, 35.7%   33.0%, 82.5%, 23.2%
EM, TopVia1, TopMetal1       30.3%, 61.1%          16.4%, 54.7%
Scan chains                  6 x 1,369 to 1,370,   1,372 and 5 x 1,373,
                             282, 738              282, 738
Spare groups, cells          56, 1,064             81, 1,539
===========================  ====================  ====================

The layout is drawn in runs/layout_1p5.png (scripts/layout_picture.py).

Not checked or open
-------------------

- ``signoff run --release`` was not run, since the layout has open items and the
  release bars allow none.
- Sign-off's DRC skipped density, and the SRAMs are black boxes to LVS and DRC.
- The build was not repeated from an empty folder at 81dc76c; its first two parts ran
  earlier commits whose later changes leave those stages as they ran.
- The strict antenna deck of the kit's notes was not run on the GDS.

Fifth and sixth routed rounds
-----------------------------

The fifth round (flow/eco5.tcl, 394033c and 828c76b on a copy of this build, with
the stamps of rounds 1 to 4 remade by hand since the change leaves them as they ran)
repaired the test-control nets with their case analysis lifted (71 buffers in 55
nets), upsized three ``sdfrbpq_1`` flops to ``sdfrbpq_2`` and routed
``clock_trunk1_57_net`` again. ``signoff run --only electrical,slack,routing,drc,goals``
on its final stage gave::

    FAIL  electrical   17 of 19 items passed, 90 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold17876/X 302.8 fF (at most 300)
    FAIL  slack        41 of 42 items passed, 91 s
            fail setup/func/slow_1p08V_125C: -0.020642 ns (at least 0), u_output.last_grant[0]_reg/Q to u_output.g_entry[12].value[11]_reg/D; 1 of 19861 endpoints miss
    PASS  routing      6 of 6 items passed, 277 s
    PASS  drc          3 of 3 items passed, 1808 s

The slew misses and the notch are gone, and the delay cell ``hold17876`` has no larger
size. The round's reroutes moved the output FIFO's bit 11 path from +0.016 to
-0.021 ns after an estimate of +0.054 ns. The sixth round (flow/eco6.tcl, 6bfc0ca)
sizes cells alone on that extraction: it resized one cell and swapped the pins of
four, and its own extraction read -0.002 ns on the same endpoint. (The ``goals``
items of the ``--only`` run had no figures to judge, since the checks that make them
were left out.)

Sign-off of the sixth round
---------------------------

The sixth round's final stage, GDS and views were built on the same copy, and the
whole ``signoff run signoff/cyanite_sync_150.toml --record`` (35 min) and the project's
own checks ran on them one after the other, as ``make signoff`` runs them. It gave::

    FAIL  electrical   17 of 19 items passed, 90 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold17876/X 302.8 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold17876/X 302.8 fF (at most 300)
    FAIL  slack        41 of 42 items passed, 94 s
            fail setup/func/slow_1p08V_125C: -0.001573 ns (at least 0), u_output.last_grant[0]_reg/Q to u_output.g_entry[12].value[11]_reg/D; 1 of 19861 endpoints miss, by 0.001573 ns in all
    PASS  routing, drc (no marker), lvs, antenna, ir, power, bench, mutants, coverage, frozen and the rest
    FAIL  goals        4 of 5 items passed
            fail power_mw: 144.78 (at most 136)
    SIGNOFF FAIL cyanite_sync_150 (not signed off): 28 passed; failed: slack, electrical, goals; not applicable: rebuilt, levels, record

The run replaced the grade's rows of runs/signoff.csv. Its own checks gave::

    gate_scan PASS: 8 chains, lengths 1372 1373 1373 1373 1373 1373 282 738 as expected, 2846 cycles
    gate_xcheck PASS: control outputs known after reset, ID reads 43590002, CTRL reads 00000000
    gate_mbist PASS: March C- on 12 macros passes, with INJECT only sample buffer macro 0 fails
    floorplan check: 0 failures; views: abstract, models and constraints pass
    PASS setup at slow: flow -0.002 ns, sign-off -0.002 ns, gap +0.000 ns, within 0.05 ns
    FAIL Metal1 of VDD: 3 segments over the limit of 0.5 (margin -16.1%); Metal1 of VSS 2.6%
    FAIL rules: clk trunk nets have 7 wire segments (10.0 um) narrower than double width
    clk     slow     8138   1.407   1.514   1.614   0.207   skew 0.333, insertion 1.667
    clk     fast     8138   0.600   0.673   0.740   0.140
    wires: 56684 routed nets, 49 of 3321 spare input pins covered by another net (and the same area and gate misses)

The rounds against each other (sign-off's figures; slack in ns):

=============================  ===================  ===================
Figure                         Fourth round         Sixth round
=============================  ===================  ===================
Setup, func slow / typ / fast  +0.010 / 1.505 /     -0.002 / 1.501 /
                               2.145                2.145
Hold, func slow / typ / fast   0.216 / 0.120 /      0.216 / 0.121 /
                               0.052                0.052
Setup, shift slow / typ / fast 13.780 / 17.452 /    13.809 / 17.469 /
                               19.507               19.517
Slew misses, capacitance       277, 4               0, 1
Routing and DRC markers        2 and 2              0 and 0
Trunk-rule segments            2 (3.4 um)           7 (10.0 um)
clk insertion, skew (slow)     1.610, 0.204         1.614, 0.207
Power (mW)                     144.78               144.78
Standard-cell area (um2)       1,100,190            1,101,360
Wire length (um)               3,351,430            3,358,820
EM, Metal1 VDD / VSS           -16.1% / 2.6%        -16.1% / 2.6%
=============================  ===================  ===================

The worst setup paths at slow::

    -0.0016 clk     u_output.last_grant[0]_reg -> u_output.g_entry[12].value[11]_reg
     0.0104 dc_clk  u_sample_buffer.g_macro[0].u_sram.wr_addr[6]_reg -> u_sample_buffer.u_wr_sync.d[33]_reg
     0.0213 clk     u_output.last_grant[0]_reg -> u_output.g_entry[3].value[11]_reg

The output FIFO's bit 11 is the path that every round moves: an ``xor2_1`` of the
output grant drives a long wire to the 16 entries. It read +0.016 ns after the fourth
round, -0.021 ns after the fifth and -0.0016 ns after the sixth. Placing a buffer at
the gate's output, or moving the entries' input buffer towards it, is the change that
the next round needs; sizing alone has no larger XOR left. The layout picture
runs/layout_1p5.png is drawn from this round's final database.
