Polarity ECO and release 1.2 (8efb829)
======================================

Release 1.2 is the polarity ECO (specification, section Polarity ECO) on the layout of
release 1.1. Both were built in one checkout with an empty build folder on a new
machine, 8 threads a stage and 14 for the detailed router. ``make all`` at e15b337
built release 1.1 from synthesis to GDS and views; the stage stamps of 1.1 were not
changed after that, since its RTL, constraints and flow scripts were not. The ECO stage
and its final stage, GDS and views were built by ``make`` at d1f4c70 and again at
8efb829, and the last call, ``make signoff SIGNOFF_ARGS=--record`` at 8efb829, found
every stage up to date and made the whole ``signoff run`` of both configurations and
the project's own checks on both layouts. Figures are sign-off's unless marked as the
flow's.

Release 1.1 rebuilt
-------------------

The flow reproduced release 1.1 exactly. The third routed repair round ended as at
280d50d::

    worst slack (ns)            setup    setup     hold     hold
                                 slow     fast     slow     fast
    extracted, on entry        -0.667    2.453    0.187    0.045
    estimated, after repair     0.110    2.453    0.187    0.052
    extracted, routed          -0.051    2.453    0.187    0.052
    cells added 14, resized 1, moved 1; nets rerouted 45 (0 clock); antenna rounds 0;
    routed again for dropped segments or notches 215, left 0

The whole ``signoff run`` of the 1.1 configuration, first at 430d03d and again in the
last call, gave the figures of runs/pass_137d454.rst and passed its record::

    SIGNOFF PASS cyanite_sync: 31 passed; not applicable: frozen, rebuilt, levels

The ECO stage
-------------

The stage and its trial are described in runs/trial_polarity.rst. At 8efb829 it added
111 cells and 5 antenna diodes, resized, moved and removed none, routed 234 nets with
changed pins again and mended 227 trunk-rule nets whose wires the router had dropped
segments of, as the repair rounds do (27 minutes). Its own extraction::

    worst slack (ns)              setup    setup     hold     hold
                                   slow     fast     slow     fast
    extracted, on entry          -0.051    2.453    0.187    0.052
    extracted, routed            -0.051    2.453    0.187    0.048
    FIFO data, on entry           0.219    4.350
    FIFO data, routed            -0.041    4.227

The cells it added are listed below. The stage's sizing took two of the four XNOR
drive buffers down to ``sg13g2_buf_1`` and ``sg13g2_buf_2`` (bits 14 and 18).

=====================  ====  =====================  ====
Master                 Used  Master                 Used
=====================  ====  =====================  ====
sg13g2_xnor2_1         32    sg13g2_buf_2           3
sg13g2_sdfrbpq_1       16    sg13g2_buf_4           2
sg13g2_a21o_1          16    sg13g2_buf_8           2
sg13g2_mux2_1          16    sg13g2_inv_1           2
sg13g2_mux2_2          4     sg13g2_mux4_1          2
sg13g2_and2_1          2     sg13g2_and3_1          2
sg13g2_and4_1          2     sg13g2_nand2_1         2
sg13g2_nor3_1          2     sg13g2_nor4_1          2
sg13g2_buf_1           1     nand3, nor2, nor2b     3
=====================  ====  =====================  ====

The edit rewired the D pins of ``u_cfg_bridge.pending[34]``, ``pslverr``,
``prdata[7:0]`` and ``u_cfg_bridge.held_data[23:16]`` onto new gates that take the old
next state, moved the driver of each of the 32 FIFO data trees onto a net of its own in
front of its XNOR, and hung new loads on free slots of the APB inputs' buffer trees,
the reset, scan enable and grant trees, the STARVE_LIMIT gate's enable and
``cfg_data[23:16]``. It removed no cell.

The new ``pclk`` flip-flops were stitched between ``u_apb_regs.lock_level[114]`` and
``lock_level[242]`` in chain 7, the ``clk`` ones between ``rate[124]`` and
``rate[142]`` in chain 1. Each group is clocked from a new ``sg13g2_buf_8`` leaf buffer
on a trunk net that already carried the trunk rule (``clknet_4_8__leaf_pclk``, 6 to 7
loads, and ``clock_trunk1_22_net``, 7 to 8 loads), since no leaf net within 60 um had
eight free slots.

First sign-off of the ECO (d1f4c70)
-----------------------------------

The first whole ``signoff run`` of the ECO configuration, on the layout of d1f4c70,
failed five checks on two causes::

    FAIL  routing      fail opens: 1 of 57253 signal nets open: u_core_regs.g_channel[5].g_gate[3].u_gate.gated_clk_clone_2
    FAIL  lvs          fail opens: 1 opens: u_core_regs.g_channel[5].g_gate[3].u_gate.gated_clk_clone_2 is in 2 pieces
    FAIL  drc          fail rule/M4.d: 2 of 'Min. Metal4 area (µm²) = 0.144' at (992.16, 348.18), (992.16, 356.16)
    FAIL  parasitics   1 of 57031 loaded nets have no or partial parasitics: the same net
    FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: paddr[10], paddr[11], paddr[9], penable, pwdata[7] and 1 more

The detailed router had rebuilt that gated clock net, which the edit did not touch, with
the same wire length and segment count as in 1.1 but without its Metal4 link. The stage
judged only wires whose length or segment count had changed, so its mend passed it by.
It now routes again every wire that reads back with a dropped segment and did not read
so in the release database (none did). The new address and control gates had joined the
APB input ports' own nets, where the ports' input buffers have free slots; they now join
only nets below a port's buffer. Timing, frozen, equivalence and the goals passed in that
run: setup at slow +0.158 ns, hold at fast 0.053 ns, 111 cells added, 563 nets rerouted.

Sign-off
--------

The last call's whole ``signoff run`` of each configuration::

    SIGNOFF PASS cyanite_sync: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cyanite_sync_polarity: 31 passed; not applicable: rebuilt, levels, record

``record`` was not applicable because the call wrote runs/signoff.csv; the rows of 1.1
came out unchanged. In the ECO configuration, ``frozen`` compared the ECO layout with
the 1.1 final database and ``goals`` held its figures to the ECO's targets::

    PASS  frozen       5 of 5 items passed
    PASS  goals        8 of 8 items passed
    figures: cells_added=111 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=562

``equiv`` proved the ECO layout's netlist against the patched RTL's synthesis (6 of 6
items), ``rtl`` matched it with the patched RTL, and bench (12 runs), gate simulation,
coverage (99.2% of lines, 97.5% of branches), mutants (29 of 30, 19 of 20) and the two
planted faults of the ECO passed. Sign-off's worst setup path at slow is the same as in
1.1, ``u_detector.g_rotate[0].u_rotator.sine[0]_reg`` to ``u_detector.s9_real0[9]_reg``,
at +0.158 ns.

The own checks on the ECO layout: gate_scan (chains of 1368, 1376, 1368, 1368, 1368,
1368, 282 and 737 flops, each ``scan_out`` its ``scan_in`` delayed by the chain's
length), gate_xcheck, gate_mbist, check_em, check_floorplan and check_views pass, and
check_clocks fails on its one open item::

    clk       953 trunk nets (953 routed),  1129 leaf nets, 0 without a rule, 0 with a rule under double, 19 narrow segments (43.2 um), 850 pin tapers
    dc_clk     18 trunk nets (18 routed),    42 leaf nets, 0 without a rule, 0 with a rule under double, 1 narrow segments (1.5 um), 21 pin tapers
    clock   corner  sinks     min    mean     max    skew   bars (ns)
    clk     slow     8154   1.389   1.535   1.689   0.300   skew 0.357, insertion 1.786
    pclk    slow      737   0.801   0.818   0.877   0.076   skew 1.000, insertion 5.000

On 1.1 the same own checks gave the same results as at 7ba70a0, except check_views,
whose abstract part failed in the call::

    FAIL supply pins ['VDD', 'VSS'] and tap sources [], against VDD and VSS

The tap sources had moved from the block's configuration into the shared part
(430d03d), which the view check did not read. 30052a6 gives the view check, the pin
table and the layout picture one reader that follows the configuration's includes;
``make check_views`` on the same build then passed on 1.1, and the call's ECO part,
which ran after that commit was in the checkout, passed it on 1.2.

``signoff run --release`` on the ECO configuration, same build
(build/signoff/release_polarity)::

    SIGNOFF PASS cyanite_sync_polarity: 32 passed; not applicable: rebuilt, levels

Its ``record`` check passed against the rows that the call had written. A first
release run failed ``faults`` with a sign-off error, because a pending row added while
it ran was keyed with the ECO configuration's name and an own check's name, which
sign-off refuses; the row is now keyed as the project's own (``check_clocks_polarity``)
and the release run was made again.

Before and after
----------------

Sign-off's figures of both layouts from the last call, slack in ns:

=======================================  ======================  ======================
Figure                                   Release 1.1             Release 1.2
=======================================  ======================  ======================
Setup, func, slow / typical / fast       0.158 / 1.775 / 2.471   0.158 / 1.775 / 2.471
Hold, func, slow / typical / fast        0.209 / 0.108 / 0.059   0.209 / 0.108 / 0.059
Setup, shift, slow / typical / fast      14.462 / 17.914 /       14.445 / 17.875 /
                                         19.773                  19.765
Hold, shift, slow / typical / fast       0.209 / 0.107 / 0.049   0.209 / 0.107 / 0.052
Synthesized cells                        40,630                  40,515
Placed cells                             56,675                  56,791
Standard-cell area (um2)                 1,082,807               1,085,238
Power, peak workload (mW)                135.8                   136.0
Clock group power (mW)                   29.0                    29.0
Static drop, VDD / VSS                   0.512% / 0.526%         0.512% / 0.527%
EM margin Metal1, VDD / VSS              4.8% / 9.1%             4.7% / 8.5%
EM margin Metal4, VDD / VSS              40.5% / 51.4%           40.4% / 51.3%
EM margin Metal5, VDD / VSS              31.8% / 27.9%           31.7% / 27.8%
EM margin TopVia1, VDD / VSS             26.0% / 25.0%           25.8% / 24.9%
EM margin TopMetal1, VDD / VSS           54.6% / 56.7%           54.5% / 56.6%
clk skew / insertion, slow               0.299 / 1.687           0.300 / 1.689
clk skew / insertion, fast               0.240 / 0.846           0.241 / 0.847
dc_clk skew / insertion, slow            0.267 / 1.186           0.266 / 1.185
pclk skew / insertion, slow              0.047 / 0.844           0.076 / 0.877
Worst clock pin slew, typical (ps)       148.4                   148.4
Wire length (um)                         2,598,683               2,617,695
DRC, router violations                   0, 0                    0, 0
=======================================  ======================  ======================

The Metal1, Via1 to Via4, Metal2 and Metal3 margins differ by under 1 point; the
least of them stay at Metal1, below the 10% aim, at the same cell-pin segments as in
1.1. The ``pclk`` insertion grows by 33 ps: sign-off's latest ``pclk`` register is now
``u_apb_regs.polarity[1]_reg``, on the ECO's new leaf buffer, well within the bar.

What failed or went unchecked
-----------------------------

- check_clocks fails on both layouts on 19 ``clk`` and 1 ``dc_clk`` trunk segments
  under double width (signoff/pending), as at 7ba70a0.
- The ``make signoff`` target failed check_views on 1.1 in the call, for the reason
  above; the pass of ``make check_views`` afterwards is on the same build, not inside
  the call.
- The 1.2 timing of the FIFO's write data at sign-off's extraction is not reported on
  its own; on the flow's own extraction it is -0.041 ns at slow, 0.26 ns less than in
  1.1, and sign-off's worst path lies elsewhere.
- The bench cannot show at the ports that POLARITY crosses ahead of a CTRL written with
  it, nor the core copy's clear by a core reset (README, weaknesses).
- No silicon and no chip-level timing; the 1.2 views were read back by check_views
  only.
