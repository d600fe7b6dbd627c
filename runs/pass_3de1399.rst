Release 1.5 layout with the CTRL fix
====================================

The layout of release 1.5 is built again from the mended RTL (2a9e4e6, runs/ctrl_reset_bug.rst),
since the configuration bridge's fix changes the netlist and the earlier layout's
database was not kept. The build ran by ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of main with build/ on an empty folder and the thread count pinned (8,
detailed routing 14).
Its sign-off run, at 9a0d10a on branch rebuild-1.5, gave ``SIGNOFF OPEN
cyanite_sync_150 (not signed off): 30 passed; open: goals``: the power goal alone is
missed (143.15 mW against 136.0), and the own checks fail on clock-rule tapers and the
spare rules (section `Own checks`_).

Build
-----

Three flow changes were needed on the way, each found at the stage named below. The
clone was moved to each commit before make reached the stages that it changes, so
every stage ran the scripts of the commit named for it.

=================  ===========  =============================================================
Stages             Commit       Change and cause
=================  ===========  =============================================================
synthesis to       2a9e4e6      none
spares
global placement   4cf10c3      trace regions at a density of 0.45 (was 0.50)
place to route     4cf10c3      none
routed rounds      3de1399      first round buffers weak drivers of far loads (d8dd073);
                                clock gates free from the first round on (3de1399)
own checks         32c1e8f      gate-level scan expectations of six clk chains of 1,373
=================  ===========  =============================================================

Global placement of the mended netlist first stopped on the placer's divergence guard
with the trace regions at 0.50::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  241 overflow: 0.249 HPWL: 1414138922

The main region was then at an overflow of 0.86, and the detailed placement of that
state had not ended after 25 minutes, so the run was stopped. The trace regions
reached an overflow of 0.12 to 0.30 in about 200 iterations and hovered there while
the main region spread and the wire length grew by 20% every ten iterations, which is
the guard's pattern. ``-disable_revert_if_diverge`` stopped at the same point with
GPL-0307, ``-max_phi_coef 1.02`` at iteration 460, and a density of 0.40 with a depth
of 18 um at about 200. At 0.45 every trace region ended by iteration 279, s2_cone at
339 and the placement at 416. The global placement of that trial, with the same
scripts and settings as 4cf10c3, was taken into the build.

Placement, tree and global route read the output FIFO's word paths as the worst,
all at ``u_output.g_entry``:

=================  ==========  ========  ==========================================
Stage              clk WNS     failing   note
=================  ==========  ========  ==========================================
place              -0.424      275       ideal clocks
tree               -0.495      244       insertion 1.461 to 1.759 ns, skew 0.297
global route       -0.505      367       no overflow, 4,391,337 um
route                                    0 violations after 24 min 50 s
=================  ==========  ========  ==========================================

The worst path at global route runs from ``u_output.last_grant[0]`` through the grant
multiplexers into an ``o21ai_1`` that drives 65 fF of wire (0.856 ns) and an INVERT
``xor2_1`` into 57 fF (0.663 ns)::

     1    0.065    0.997    0.856    6.026 ^ _32508_/Y (sg13g2_o21ai_1)
     4    0.133    0.157    0.450    6.476 ^ place12189/X (sg13g2_buf_8)
     1    0.057    0.758    0.663    7.481 ^ _32643_/X (sg13g2_xor2_1)
                                    -0.505   slack (VIOLATED)

Neither cell has a larger size, and repair's buffering places its buffers by the
loads. The routed database's picture (runs/layout_3de1399_route.png,
scripts/layout_picture.py) shows why the wires are long: the output unit lies in two
parts, one east of the detector and one among the traceback engines to the south, and
the word paths cross between them. A placement region for the output FIFO, as the
interpolator's S2 cone has, would keep it in one part. A trial held every ``u_output`` cell in a region against
the east edge, centred on the ``m_axis`` pins (377 by 302 um at a density of 0.55),
on the settings of 5ff8179 (a wider output-unit spare area, not in this build): global placement converged at iteration 475, but
placement then read ``clk`` -4.084 ns at 21 endpoints, on the interpolator's S3 to S4
paths, whose cells the region had pushed apart. It was not taken. The first routed round now puts a buffer beside each such driver of a far
load on a failing path (flow/eco.tcl). On the global-route database 16 of them took
the placement estimate from -0.50 to -0.08 ns, and the first round placed 28.

The first round then stopped in repair_design::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net net18710

net18710 is the enable of ``u_output.g_entry[1]``'s clock gate and its seven
clones, which the first round kept dont_touch, as the earlier build had run it. The
rounds after it already left the gates free, and now every round does.

Routed rounds
-------------

Each round reads the extraction of the round before, repairs, routes its changes and
extracts its own result. Setup at slow in ns (failing endpoints in parentheses):

======  ===============  ==================  ===============  =========
Round   entry            after repair, est.  own extraction   time
======  ===============  ==================  ===============  =========
1       -0.778           -0.081 (98)         -0.135           63.9 min
2       -0.135           +0.061              -0.487 (9)       50.7 min
3       -0.487           +0.082              +0.070           45.3 min
======  ===============  ==================  ===============  =========

Hold at fast stayed at or above +0.009 ns on entry and +0.050 ns after each round.
The first round spent 20 minutes in detailed routing, 13 in routing again the 180
trunk and clock nets whose segments or notches the router had dropped, and 27 in two
antenna rounds (32 nets, then 3), each with a detailed route. The second round
added 22 cells, routed 50 nets and 167 trunk and clock nets again, with one antenna
round.

After the first round the output FIFO's word paths meet setup. The second round's
extraction leaves 9 endpoints, all in the interpolator (``sample`` and ``s3_a2``
registers), behind the fanout tree of ``base_step[0]``, where two ``buf_1`` cells
that placement inserted drive 164 and 134 fF at about 1 ns of slew::

     8    0.164    1.035    1.060    5.515 ^ place13694/X (sg13g2_buf_1)
     8    0.134    0.849    0.846    7.310 ^ place13692/X (sg13g2_buf_1)
                                    -0.487   slack (VIOLATED)

The third round isolated 11 far loads from failing paths, sized two cells, added 13
cells in all and routed 27 nets and 160 trunk and clock nets again, and its own
extraction meets setup at every endpoint (+0.070 ns at slow) and hold at fast
(+0.051 ns), with no routing violation. That is the flow's estimate, not sign-off's.

Rounds 4 to 6 ran in a later session on the same build folder, from a clone at
fe94829 (the flow of 3de1399 with the gate-level scan expectations of 32c1e8f). make
found every stage up to the third round up to date by the content of its inputs, and
went on from the fourth round:

======  ===============  ==================  ===============  =========
Round   entry            after repair, est.  own extraction   time
======  ===============  ==================  ===============  =========
4       +0.070           +0.070              +0.070           32.4 min
5       +0.070           +0.070              +0.070           57.5 min
6       +0.070           +0.070              +0.069           27.9 min
======  ===============  ==================  ===============  =========

The fourth round found nothing to repair and routed again the 164 trunk and clock nets
whose segments the router drops on reading a routed database. The fifth round, with
the test controls' case analysis lifted (flow/eco5.tcl), added 65 buffers in 44
nets, upsized ``u_traceback.g_engine[5].u_engine.result[26]_reg`` to
``sdfrbpq_2`` for its load, routed 87 nets and ``clock_trunk1_57_net`` again, and took
two antenna rounds (5 nets, then 1). The sixth round, sizing alone, changed nothing.
Hold at fast stayed at +0.052 ns.

Sign-off of the third round
---------------------------

While the fourth round ran, the third round's database was taken through the final
stage's script and the GDS streaming in a second clone, and ``signoff run --only
layout,decks,timing,logic,goals`` judged it (a probe, not a sign-off)::

    FAIL  electrical   13 of 19 items passed, 260 s
            fail slew/func/slow_1p08V_125C: 265 pins over; worst u_output.g_entry[15].u_gate.u_gate_clone_6/SCE 4.89 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_traceback.g_engine[5].u_engine.result[26]_reg/Q 301.6 fF (at most 300)
    FAIL  slack        42 of 43 items passed, 268 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row cyanite_sync_150:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  drc          3 of 3 items passed, 3632 s
    ERROR goals        3 of 5 items passed, 0 s
            error bench_bits_per_kcycle: this run measured no figure bench_bits_per_kcycle; ...
            fail power_mw: 143.14 (at most 136)
    SIGNOFF FAIL cyanite_sync_150 (not signed off): 21 passed; failed: slack, electrical, goals; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, faults, record

The goals' throughput figure needs the bench, which the probe left out. Routing,
DRC, LVS, antenna, drop, equivalence, RTL match, crossings and the other timing
checks passed, and setup was +0.070 ns at slow. The slew misses are the output FIFO's
clock-gate clones on the test-control tree that placement built before the tree stage
cloned the gates, as on the earlier layout, and the fifth round mends them. The same
probe on the fifth round's database (``--only electrical,slack,parasitics``) passed
slew and capacitance, with setup at +0.0696 ns, so the setup and capacitance rows left
tb/pending before the full run (9a0d10a).

Sign-off
--------

The final stage, the GDS, the views, the whole ``signoff run --record`` and the own
checks then ran from the same ``make signoff SIGNOFF_ARGS=--record``, at 9a0d10a, whose
only change from fe94829 is tb/pending without the setup and capacitance rows. The run
took 71 minutes, 55 of them in DRC, and gave::

    PASS  slack        42 of 42 items passed, 176 s
    PASS  electrical   19 of 19 items passed, 163 s
    PASS  drc          3 of 3 items passed, 3280 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 143.15 (at most 136) [open: ...]
    PASS  faults       5 of 5 items passed, 618 s
    SIGNOFF OPEN cyanite_sync_150 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record

Every other check passed: lock, design, bench (999.9 bits per 1,000 cycles), coverage
(99.4% of lines, 97.8% of branches), mutants (29 of 30, 19 of 20 in control), gatesim,
size (39,904 cells), equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing (0 violations), antenna, power, ir, lvs, corners, parasitics, clocks, sdc,
constrained and exceptions. The figures went to runs/signoff.csv.

=====================================  =========================  =====================
Figure                                 This layout (9a0d10a)      Earlier layout (6bfc0ca)
=====================================  =========================  =====================
Setup, func slow / typical / fast      +0.069 / 1.590 / 2.211     -0.002 / 1.501 / 2.145
Hold, func slow / typical / fast       +0.153 / 0.102 / 0.052     0.216 / 0.121 / 0.052
Setup, shift slow / typical / fast     13.066 / 17.130 / 19.335   13.809 / 17.469 / 19.517
Power at the peak workload (goal 136)  143.15 mW                  144.78 mW
Clock, sequential, combinational,      24.06, 66.36, 24.68,       25.32, 66.62, 24.77,
macro group                            28.05 mW                   28.07 mW
Clock-pin slew, typical (goal 142.5)   105.2 ps                   109.3 ps
Static drop, VDD / VSS                 0.533% / 0.562%            0.564% (VSS)
Standard-cell area                     1,102,634 um2              1,101,360 um2
Wire length                            3,309,860 um               3,358,820 um
=====================================  =========================  =====================

The worst setup path at slow is a memory-test read register into the interpolator::

    Startpoint: sb_bist_rd_data[37]_reg
    Endpoint: u_interpolator.g_point[1].g_component[0].s3_a2[13]_reg
         7  239.6326    1.5079    1.3882    2.8821 ^ sb_bist_rd_data[37]_reg/Q (sg13g2_sdfrbpq_1)
         5  124.5785    0.7827    0.6950    4.3446 ^ place13235/X (sg13g2_buf_1)
                                            0.0695   slack (MET)

and the next ones are the core reset's recovery paths into traceback engine 3
(+0.072 ns), behind a ``dlygate4sd3_1`` that drives 223 fF.

Own checks
----------

==================  =======  ==========================================================
Check               Result   Figures
==================  =======  ==========================================================
gate_scan           pass     chains of 1,373 flops (six on clk), 282 and 738
gate_xcheck         pass     control outputs known after reset, ID 0x43590002, CTRL 0
gate_mbist          pass     March C- on 12 macros; INJECT fails sample buffer macro 0 only
check_em            pass     least margin 11.2% (Metal1 VSS at (111.5, 914.5) um), Metal1
                             VDD 20.1%; TopVia1 16.7%
check_clocks        fail     3 clk trunk segments (1.6 um) under double width, the
                             router's tapers at Metal2 pins; clk at slow 1.357 to
                             1.600 ns, skew 0.243 ns (bars 1.667 and 0.333)
check_floorplan     pass
check_views         pass     the views give sign-off's worst slacks within 0.006 ns
check_correlation   pass     flow 0.069 ns, sign-off 0.069 ns
check_spares        fail     84 groups; a control cell at (1,459.4, 516.0) um 108.6 um
                             from every group; 59 of 3,444 spare inputs under another
                             net's Metal2; spare_16_gate 50.8 um from its leaf;
                             spare_76_gate on pclk among clk registers
==================  =======  ==========================================================

The EM margin east of the fourth tap, which the earlier layout missed (-16.1% on Metal1
VDD at (1,753.3, 797.6) um), is met on this placement: Metal1 VDD keeps 20.1% at
(1,811.6, 767.0) um. The cause of the difference was not analysed, and the grid is the
same. The spare
areas of this build are those of 3de1399, which main's flow holds from d1e1e1d on.

Build time
----------

The routed rounds took 63.9, 50.7, 45.3, 32.4, 57.5 and 27.9 minutes (4.6 hours), and
the final stage, GDS, views, sign-off and own checks about 90 minutes. With synthesis
to routing that is more than one session, so ``make signoff`` of 9a0d10a from an empty
folder has not been run. ``make signoff`` of d1e1e1d, whose sources, constraints and flow are
those of 9a0d10a, built the same layout from an empty folder in 4 h 31 min
(runs/rebuild_d1e1e1d.rst). Its stages through the third round ran on the scripts of the
commits in the table of section Build; make at fe94829 found their stamps, which hold
the content of each stage's inputs, up to date, so those scripts equal fe94829's, and
the global placement is that of a trial with the same scripts and settings.

