Fifth pass to GDS: sink buffers on dc_clk and pclk, three routed ECO rounds (280d50d)
=====================================================================================

``make signoff`` ran in a fresh clone (/work/rel3) with an empty build folder, 8 threads
a stage and 14 for detailed routing. It started at 211b84b and built synthesis to the
second ECO round there. The rounds' results (below) led to 137d454 and then 280d50d;
each time the clone was pulled and the call rebuilt the stages from the first ECO round
on. The stage stamps of synthesis to the detailed route were unchanged by the pulls, so
the final build is that of 280d50d. Two later pulls (2cd31d3, 7ba70a0) changed only the
pending list, and the last call, ``make signoff SIGNOFF_ARGS=--record`` at 7ba70a0,
found every stage up to date. Figures are the flow's own unless marked as sign-off's.

Clock tree and global route
---------------------------

Synthesis to placement gave the same results as at b0c1672 (the stage scripts are
unchanged). The clock tree stage now gives the registers that the tree builder left on
``dc_clk`` and ``pclk`` nets that also drive buffers or clock gates a
``sg13g2_buf_4`` of their own (specification, section Clock tree)::

    sinks lifted off trunk net clknet_3_5_0_dc_clk_regs: 2
    sinks lifted off trunk net clknet_3_3_0_dc_clk_regs: 2
    sinks lifted off trunk net clknet_4_15__leaf_pclk: 1
    sinks lifted off trunk net clknet_4_11__leaf_pclk: 1
    sinks lifted off trunk net clknet_4_7__leaf_pclk: 1
    sinks lifted off trunk net clknet_4_6__leaf_pclk: 1
    sinks lifted off trunk net clknet_4_3__leaf_pclk: 1
    trunk nets whose registers got a leaf buffer: 7
    clock nets: 576 trunks with the double rule, 1266 leaf nets
    trunk nets with register or macro sinks: 0

The ``clk`` tree is unchanged: 6431 871 160 77 14 3 1 nodes by level, arrivals on the
stage's global route 1.481 to 1.701 ns (skew 0.220, was 0.236). Global route has no
overflow::

    global route estimate  setup slow   -0.333 ns   (b0c1672: -0.353)
    global route estimate  hold  fast    0.035 ns   (b0c1672: 0.051)

Routed ECO: the first attempt at 211b84b
----------------------------------------

At 211b84b the rounds ran the ECO script with the notch mend and the macro input
margin. They moved the wrong way::

    round  worst slack (ns)          setup    setup     hold     hold
                                      slow     fast     slow     fast
    eco    extracted, on entry      -0.759    2.452    0.095   -0.009
    eco    estimated, after repair   0.101    2.452    0.190    0.050
    eco    extracted, routed        -1.092    2.453    0.187   -0.025
    eco2   estimated, after repair   0.109    2.453    0.187    0.051
    eco2   extracted, routed        -0.667    2.453    0.187    0.045

Each round's estimate after repair read about +0.1 ns and its extraction 0.8 to 1.2 ns
worse, on the path from ``core_run_reg`` into the traceback engines. The worst path
after the second round (flow extraction, slow)::

     8    0.254    1.604    1.237    4.417 ^ fanout25718/X (sg13g2_buf_1)
     8    0.119    0.754    0.921    5.338 ^ fanout25717/X (sg13g2_buf_1)

after the first::

    17    0.285    1.472    1.186    4.171 v fanout25646/X (sg13g2_buf_1)

(columns: fanout, load in pF, slew and delay in ns, arrival). ``repair_design`` of each
round put fanout buffers on ``core_run``'s tree and chose ``sg13g2_buf_1``, because the
nets it adds have no wires until the next extraction and it saw their pin loads alone;
once routed, they drove 254 and 285 fF at 1.5 to 1.6 ns of slew. The next round sized
those up and added new ones of the same kind. The run was stopped during the third
round.

Fix (137d454): the ECO rounds leave ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out
(``ECO_DONT_USE``), so an added buffer can drive the wire it will get. Before the clone
was pulled, the new script ran as a third round on the stopped run's second-round
database (build copied to /var/cache/cyanite-h, 6 threads)::

    eco3   extracted, on entry      -0.667    2.453    0.187    0.045
    eco3   estimated, after repair   0.110    2.453    0.187    0.052
    eco3   extracted, routed        -0.051    2.453    0.187    0.052

with the worst endpoint then in the detector (``u_detector.s9_real0[9]_reg``), off the
``core_run`` path.

Routed ECO at 137d454
---------------------

With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` left out of all three rounds, the build went
to GDS and views::

    round  worst slack (ns)          setup    setup     hold     hold
                                      slow     fast     slow     fast
    eco    extracted, routed        -0.428    2.452    0.187   -0.025
    eco2   extracted, routed        -1.710    2.452    0.187    0.045
    eco3   extracted, routed        -0.736    2.453    0.187    0.046

The first round was better than at 211b84b, but in the second the same two fanout
buffers on ``core_run``'s tree were ``sg13g2_dlygate4sd3_1`` delay cells, which sizing
had taken as buffers and which drove 238 and 130 fF (1.73 and 1.60 ns)::

     8    0.238    1.503    1.732    4.753 ^ fanout25718/X (sg13g2_dlygate4sd3_1)
     8    0.130    0.829    1.602    6.354 ^ fanout25717/X (sg13g2_dlygate4sd3_1)

Fix (280d50d): only the third round leaves the small buffers out; the first two
buffer as at 211b84b, and the third sizes what they added at its extracted loads, as
the probe above did. The 137d454 build was kept (/var/cache/cyanite-r137) and its
sign-off on slack, electrical, clocks, antenna and routing is below.

Sign-off of the 137d454 build (partial)
---------------------------------------

``signoff run --only slack,electrical,clocks,antenna,routing`` on the 137d454 GDS
(/var/cache/cyanite-r137, build/signoff/probe):

=====  ========  ==========  =========
Mode   Corner    Setup (ns)  Hold (ns)
=====  ========  ==========  =========
func   slow      -0.598      0.209
func   typical   1.775       0.107
func   fast      2.471       0.052
shift  slow      14.462      0.208
shift  typical   17.914      0.107
shift  fast      19.773      0.049
=====  ========  ==========  =========

::

    PASS  antenna      1 of 1 items passed, 41 s
    FAIL  electrical   19 of 20 items passed, 78 s
            fail pending/*: nothing fails under the pending row cyanite_sync:electrical: remove the row
    OPEN  slack        41 of 42 items passed, 78 s
            fail setup/func/slow_1p08V_125C: -0.5981 ns (at least 0), core_run_reg/Q to u_traceback.g_engine[2].u_engine.reads_left[2]_reg/D; 18 of 19637 endpoints miss, by 3.182 ns in all
    FAIL  clocks       22 of 23 items passed, 173 s
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row cyanite_sync:clocks:slew/*/typ_1p20V_25C: remove the row
    PASS  routing      6 of 6 items passed, 225 s

The clock tree change holds: no clock pin is over 150 ps at typical (worst 142.6 ps,
was 172.9 at ``flush_ack_reg``), so the clocks check fails only on its stale pending
row. No slew, capacitance or fanout limit is broken at any corner, so electrical fails
only on its pending row too. Routing and antenna pass; the notch mend routed again
``u_core_regs.g_channel[5].g_gate[3].u_gate.gated_clk_clone_1`` in the first round,
the net of the violation at 5dff0ff. Setup misses by 0.598 ns on 18 endpoints of the
``core_run`` paths. The two rows were then taken out of signoff/pending (2cd31d3).

Routed ECO at 280d50d
---------------------

The first two rounds are those of 211b84b again and gave the same figures; the third
leaves ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out::

    round  worst slack (ns)          setup    setup     hold     hold
                                      slow     fast     slow     fast
    eco    extracted, routed        -1.092    2.453    0.187   -0.025
    eco2   extracted, routed        -0.667    2.453    0.187    0.045
    eco3   estimated, after repair   0.110    2.453    0.187    0.052
    eco3   extracted, routed        -0.051    2.453    0.187    0.052

The rounds added 70, 26 and 14 cells and resized 22, 4 and 1, routed 223, 79 and 45
nets again (none of them clock nets) and took 26, 20 and 15 minutes. The macro input
margin buffered 18 macro pins in the first round and 5 in the second. The notch finder
found ``u_core_regs.g_channel[5].g_gate[3].u_gate.gated_clk_clone_1`` after the
first round's detailed route and in the second, and ``clock_pad_174_net`` in the
second; each was routed again, and none was left. The final stage read -0.051 ns at
slow on 2 endpoints (``u_detector.s9_real0[9]`` and ``[8]``) and +0.052 ns of hold at
fast. The setup row was then taken out of signoff/pending (7ba70a0), ahead of the
sign-off run.

Probe: small buffers and delay cells out of every round's setup repair
----------------------------------------------------------------------

A third variant was run alongside, from the same detailed route (/var/cache/cyanite-t,
6 threads, not committed): every round leaves ``sg13g2_buf_1``, ``sg13g2_buf_2`` and the
three ``sg13g2_dlygate4sd*`` cells out of electrical and setup repair and allows the
delay cells again for hold repair alone::

    round  worst slack (ns)          setup    setup     hold     hold
                                      slow     fast     slow     fast
    eco    extracted, routed        -0.368    2.452    0.187   -0.025
    eco2   extracted, routed        -0.088    2.452    0.187    0.045
    eco3   extracted, routed        -0.069    2.453    0.187    0.053

It reaches about the end of 280d50d after two rounds instead of three. Its final stage
and sign-off were not run.

Sign-off
--------

The pending list was brought to the 137d454 results before the run (2cd31d3, 7ba70a0),
and ``make signoff SIGNOFF_ARGS=--record`` made the whole ``signoff run`` with
``--record`` and then the own checks, in the clone at 7ba70a0 (build/signoff/full):

=====  ========  ============  ===========
Mode   Corner    Setup (ns)    Hold (ns)
=====  ========  ============  ===========
func   slow      +0.158        0.209
func   typical   1.775         0.108
func   fast      2.471         0.059
shift  slow      14.462        0.209
shift  typical   17.914        0.107
shift  fast      19.773        0.049
=====  ========  ============  ===========

::

    PASS  slack        42 of 42 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 108 s
    PASS  clocks       22 of 22 items passed, 188 s
    PASS  routing      6 of 6 items passed, 341 s
    PASS  lvs          11 of 11 items passed, 444 s
    PASS  drc          3 of 3 items passed, 1516 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cyanite_sync: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup at slow is +0.158 ns where the flow's final stage read -0.051 ns. The worst clock
pin slew is 148.43 ps at typical against 150, at ``u_sample_buffer.flush_ack_reg/CLK``:
its sink buffer (``sg13g2_buf_4``) drives that register and the tree builder's dummy
load ``clkload0``, 320 um apart, so the margin is 1%. Drop is 0.512% on VDD and 0.526%
on VSS at 135.8 mW, of which 29.0 mW in the clock group (runs/drop_routed.png).
Global route has no overflow (Metal2 51.8%, Metal3 51.4%, Metal4 14.7%, Metal5 11.5%;
runs/congestion_global_route.png).

Own checks
----------

=================  ======  ==========================================================
Check              Result  Figures
=================  ======  ==========================================================
gate_scan          pass    8 chains, 1,368 x 6, 282 and 729 flops, 2,836 cycles
gate_xcheck        pass    control outputs known after reset
gate_mbist         pass    March C- on 12 macros; with INJECT only SB0 fails
check_em           pass    least margins Metal1 4.8% (VDD) and 9.1% (VSS), TopVia1
                           25.0%, Metal5 27.9%, Metal4 40.5%, TopMetal1 54.6%
check_clocks       fail    clk skew 0.299 ns and insertion 1.687 ns at slow, 0.240 and
                           0.846 ns at fast (met); dc_clk 0.267 and 1.186 ns, pclk
                           0.047 and 0.844 ns; every trunk net has the rule; 19 clk
                           segments (47.1 um) and 1 dc_clk segment (1.5 um) under
                           double width
check_floorplan    pass    0 failures
check_views        pass    models within 0.027 ns of the timing run; the views give
                           sign-off's worst slacks within 0.012 ns
=================  ======  ==========================================================

The Metal1 margin on VDD (4.8%, the 0.26 um cell-pin segment at (1,716.99, 1,016.45)
that read 5.1% at b0c1672) is below the aim of 10%; the check's bar is met.
runs/em_centre_tap.png maps Metal1 and Metal5 around the centre tap.

Narrow trunk segments
---------------------

Each segment that check_clocks counts, listed by scripts/narrow_segments.tcl on the
final database::

    net                                                layer        um  from (um)                  ends  nearest pin
    u_traceback.g_engine\[4\].u_engine.result_clk      Metal2     3.36  1196.640 407.400           cell  u_traceback.g_engine\[4\].u_engine.u_result_gate.u_gate/GCLK (sg13g2_slgcp_1)
    clock_trunk1_50_net                                Metal2     0.84  567.840 910.140            none  clock_leaf_283_buffer/A (sg13g2_buf_8)
    clock_trunk1_59_net                                Metal2     0.12  872.595 993.600            none  clock_trunk1_59_buffer/X (sg13g2_buf_16)
    clock_trunk1_59_net                                Metal2     0.04  872.595 993.720            none  clock_trunk1_59_buffer/X (sg13g2_buf_16)
    clock_trunk1_77_net                                Metal2     1.26  1277.760 178.500           none  clock_leaf_443_buffer/A (sg13g2_buf_8)
    clock_trunk2_64_net                                Metal2     1.68  1918.080 497.700           none  clock_pad_66_buffer/A (sg13g2_dlygate4sd1_1)
    clock_trunk2_65_net                                Metal2     0.84  1919.520 556.080           none  clock_pad_167_buffer/A (sg13g2_dlygate4sd1_1)
    clknet_1_1_0_dc_clk_regs                           Metal2     1.48  55.680 458.000             none  clkbuf_3_7_0_dc_clk_regs/A (sg13g2_buf_16)
    u_core_regs.g_channel\[3\].g_gate\[3\].u_gate.gated_clk_clone_1 Metal2     3.36  919.680 420.840            cell  u_core_regs.g_channel\[3\].g_gate\[3\].u_gate.u_gate_clone_1/GCLK (sg13g2_slgcp_1)
    u_output.g_entry\[15\].u_gate.gated_clk_clone_1    Metal2     3.36  1612.320 572.040           cell  u_output.g_entry\[15\].u_gate.u_gate_clone_1/GCLK (sg13g2_slgcp_1)
    u_output.g_entry\[5\].u_gate.gated_clk_clone_4     Metal2     3.15  1865.760 475.650           cell  u_output.g_entry\[5\].u_gate.u_gate_clone_4/GCLK (sg13g2_slgcp_1)
    u_output.g_entry\[6\].u_gate.gated_clk_clone_3     Metal2     2.94  1846.560 466.620           none  u_output.g_entry\[6\].u_gate.u_gate_clone_3/GCLK (sg13g2_slgcp_1)
    u_output.g_entry\[8\].u_gate.gated_clk_clone_1     Metal2     3.15  1498.080 543.690           cell  u_output.g_entry\[8\].u_gate.u_gate_clone_1/GCLK (sg13g2_slgcp_1)
    u_traceback.g_engine\[3\].u_engine.result_clk_clone_3 Metal2     3.07  1772.160 392.570           cell  u_traceback.g_engine\[3\].u_engine.u_result_gate.u_gate_clone_3/GCLK (sg13g2_slgcp_1)
    clock_pad_156_net                                  Metal2     3.36  1629.600 600.180           cell  clock_pad_156_buffer/X (sg13g2_dlygate4sd1_1)
    clock_pad_223_net                                  Metal2     3.36  1650.720 592.620           cell  u_output.g_entry\[6\].u_gate.u_gate_clone_1/CLK (sg13g2_slgcp_1)
    clock_pad_243_net                                  Metal2     3.36  1758.240 517.020           cell  u_output.g_entry\[9\].u_gate.u_gate_clone_3/CLK (sg13g2_slgcp_1)
    clock_pad_251_net                                  Metal2     3.22  1324.320 434.000           cell  clock_pad_251_buffer/X (sg13g2_dlygate4sd1_1)
    clock_pad_253_net                                  Metal2     3.36  1313.280 479.220           none  clock_pad_253_buffer/X (sg13g2_dlygate4sd1_1)
    clock_pad_262_net                                  Metal2     3.22  1551.360 434.000           none  clock_pad_262_buffer/X (sg13g2_dlygate4sd1_1)
    narrow segments: 20, 48.5 um

Every one is Metal2 beside a pin of the net: 10 start inside the cell of a clock gate,
pad or trunk buffer and run 3.07 to 3.36 um, past the check's 3 um allowance for a pin
taper, and the other 10 (0.04 to 3.36 um) end on no cell of the net, at a via or jog
just outside the pin's cell. They are the detailed router's automatic tapers: it narrows a non-default
rule wire to the default width inside a box around each pin it connects. The installed
OpenROAD has that taper on for every net, switchable only when the router is compiled;
the per-net switch (the OpenROAD change *drt: allow NDR auto-taper to be disabled per
net*) is not in it, and turning it off for all nets costs pin access on standard cells,
as that change's notes report. The count moves with each route (13 at ff167f3 with 68
nets missing the rule, 17 at b0c1672 and 20 here).

As a further attempt, the 19 nets were routed again on a copy of the final database
(their wires destroyed, ``detailed_route`` with the flow's settings, 6 threads; not
streamed or signed off, /var/cache/cyanite-taper). The listing then read 17 segments
(39.7 um): the pad and gate pins came back with the same lengths (3.22 and 3.36 um at
``clock_pad_156``, ``223``, ``251``, ``262`` and ``u_output.g_entry[5]``'s clone), and
trunk nets that the router touched beside them, not routed again by the probe, gained
new ones. Routing again does not remove them, so the item stays open in
signoff/pending.

Release run
-----------

``signoff run --release`` on the same build (build/signoff/release), with the
runs/signoff.csv that the run above wrote::

    SIGNOFF PASS cyanite_sync: 31 passed; not applicable: frozen, rebuilt, levels

The ``make signoff`` target itself ended with ``failed: check_clocks``, since that own
check fails on the narrow trunk segments above.
