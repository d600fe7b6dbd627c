Closure pass at 5dff0ff: balanced tree, sized repair and an ECO of the changed nets
==================================================================================

``make signoff`` ran in a fresh clone, 8 threads a stage and 14 for detailed routing,
brought forward by pulls from 5fae390 (synthesis to placement, identical to ff167f3)
to 5dff0ff (clock tree stage onwards). The whole ``signoff run`` was stopped during
DRC, once its timing, electrical, antenna, routing and LVS results had shown the
causes below; the next pass (abfff87) starts again from the routed ECO. Figures are
the flow's own unless they are marked as sign-off's.

Changes
-------

=========================  ==============================================================
Stage                      Change
=========================  ==============================================================
clock tree                 pads chosen on a global route of the tree; the S11 error
                           registers clocked late with the S10 products; every net that
                           drives a buffer, delay cell or clock gate gets the trunk rule
global route               setup repaired by sizing only, so no rebuffer chains are built
routed ECO                 only nets whose pins changed or moved lose their wires; clock
                           nets and their drivers kept out of repair; macro pins over
                           their limits get a buffer of their own
view check                 models compared with a timing run under the models' own port
                           conditions
=========================  ==============================================================

Clock tree and global route
---------------------------

The clock tree stage printed::

    clk nodes by level, sinks first: 6431 871 160 77 14 3 1
    clk arrivals at slow (ns):       8146 pins, min 1.410, mean 1.630, max 1.773, skew 0.363
    clk arrivals, global route:      8146 pins, min 1.468, mean 1.588, max 1.704, skew 0.236

The global route estimate after its two repair rounds, against ff167f3:

==============  ==========  ==========
Worst (ns)      ff167f3     5dff0ff
==============  ==========  ==========
setup, slow     -0.726      -0.353
hold, fast      +0.017      +0.051
rebuffer cells  369         47
==============  ==========  ==========

The failing endpoints at global route were the S9 rotator registers
(``u_detector.s9_imag01``), 11 endpoints, -1.971 ns in all.

Routed ECO
----------

The ECO added 54 cells (21 electrical buffers, 31 hold buffers, 2 macro pin buffers),
resized 22 and moved 9; it routed 215 nets again, none of them clock nets, and then
215 trunk-rule nets whose segments the detailed router had dropped on reading the
database. The stage took 27.8 minutes, 21.5 of them to the end of two antenna rounds::

    worst slack (ns)            setup    setup     hold     hold
                                 slow     fast     slow     fast
    extracted, on entry        -0.671    2.398    0.072    0.000
    estimated, after repair     0.101    2.398    0.181    0.050
    extracted, routed          -0.578    2.389    0.170    0.005

The final stage read -0.109 ns of setup at slow on one endpoint and +0.008 ns of hold at
fast.

Sign-off (stopped during DRC)
-----------------------------

=====  ========  ==========  =========
Mode   Corner    Setup (ns)  Hold (ns)
=====  ========  ==========  =========
func   slow      -0.451      0.196
func   typical   1.785       0.088
func   fast      2.479       0.031
shift  slow      14.265      0.196
shift  typical   17.809      0.088
shift  fast      19.714      0.031
=====  ========  ==========  =========

Hold is met at every corner in both modes. Its own lines for the rest::

    fail setup/func/slow_1p08V_125C: -0.45084 ns (at least 0), core_run_reg/Q to u_traceback.g_engine[2].u_engine.reads_left[2]_reg/D; 3 of 19637 endpoints miss, by 0.9198 ns in all
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_traceback.g_engine[1].u_engine.u_memory.u_macro/A_BIST_ADDR[2] 0.7471 ns (at most 0.5952)
    fail nets: 2 nets break an antenna rule: clock_trunk1_119_net on Metal3 at clock_late_delay_1_0_buffer/A (ratio 225.66, at most 200.00), clock_trunk2_68_net on Metal3 at clock_pad_236_buffer/A (ratio 235.98, at most 200.00)
    fail rules/Metal_Spacing/Metal2: 1 in routing/violations.txt: u_core_regs.g_channel[5].g_gate[3].u_gate.gated_clk_clone_1 at 893.950 403.150 um

LVS passed, no capacitance pin was over its limit, and sign-off counts antenna diodes as
capacitance, not as fanout.

Causes and fixes
----------------

The worst path runs from ``core_run_reg`` through a ``sg13g2_buf_1`` driving 252 fF
(1.09 ns) and a ``sg13g2_nand3_1`` driving 94 fF (1.14 ns). The ECO ran its electrical
repair first, and the nets that it added carry no extracted parasitics, so the timer
gave them a wire load model (EST-0027) and the sizing that followed saw the buffered
paths as fast. The ECO now sizes for setup first, while every net still has its
extraction.

The final stage timed the nominal extraction at both corners, which read 0.34 ns better
than sign-off on this path at slow. It now applies sign-off's capacitance scaling
(1.12 at slow, 0.88 at fast).

The antenna rounds of the ECO ran before the trunk-rule nets with dropped segments were
routed again, so those nets were judged on broken wires (two of them took 16 and 11
diodes) and were never judged again once routed. The dropped segments are now routed
before the antenna rounds and checked once more after them. The Metal2 spacing
violation lies on a gate output net that has had the trunk rule since the tree walk;
the next pass shows whether it stays.

The slew pins are the BIST address input of four TB macros and one TB address input,
none of which the ECO's own extraction showed over the limit. The next pass runs a
second ECO round (stage ``eco2``) on the first round's extraction, with the macro pin
buffering again.

Not run
-------

DRC, the own checks and the views check were not run on this database.
