Trial of the release 1.3 clock tree and sizing
==============================================

The tree and sizing changes of release 1.3 were tried before a full run, on the
placement of release 1.1 (build of 7ba70a0, the same netlist and floorplan as 1.2),
and first as a resizing of the signed-off 1.2 layout itself. Power was measured at the
workload of the 1.2 sign-off run: scripts/power_estimate.tcl reads that run's gate-level
activity by net and pin name, the typical corner of sign-off's Liberty and placement
parasitics, and sums every instance's power. On the 1.1 clock tree stage database it
reads 135.06 mW, against 136.02 mW at the 1.2 sign-off, whose cells and names it shares.
The estimate is only good where names match the 1.2 netlist, so it serves the trials on
the 1.1 placement and not the new build, whose repair buffers carry other names.

Resizing the 1.2 layout
-----------------------

On the routed 1.2 layout with sign-off's typical extraction and activity, each clock
buffer level was swapped to the smallest cell whose loads stay within 110 ps of slew at
typical, level by level (build/lead/exp, OpenSTA's instance power summed as sign-off
does). Wires are those of 1.2, so the figures bound what sizing alone gives.

==================================================  ==============  ============  ===========
Step                                                Cells           Total (mW)    Saving (mW)
==================================================  ==============  ============  ===========
1.2 as signed off                                   n/a             136.016       n/a
clk leaves and gated leaves                         1,000 buf_2,    127.963       8.05
                                                    120 buf_4
first trunk level                                   160 buf_4       125.087       2.88
second trunk level                                  72 buf_4,       123.734       1.35
                                                    5 buf_8
third and fourth levels                             12 of 17        123.503       0.23
delay-cell pads as buf_2                            151             123.425       0.08
==================================================  ==============  ============  ===========

Every step kept the worst clock-pin slew at 148.4 ps, the one register behind the
tree builder's dummy load (u_sample_buffer.flush_ack_reg), which 1.3 removes with
``-dont_use_dummy_load``. With every leaf at buf_2 the worst slew rose to 179.7 ps, so
the leaves are sized by their own load.

Clock tree stage on the 1.1 placement
-------------------------------------

The clock tree stage of the flow (flow/cts.tcl) was then run on the 1.1 placement with
four settings in turn. Each row changes one thing against the row above it. Arrivals
are at the slow corner on the global route of the tree, 8,146 register clock pins
without the late branch and the macros. The placement estimate of the same stage read
up to 1.785 ns (trial 4), against the 1.786 ns insertion bar.

==========  =====================================  ======  ==========  ===========  =========
Trial       Change                                 Pads    Max (ns)    Spread (ns)  Power (mW)
==========  =====================================  ======  ==========  ===========  =========
1.1 tree    buf_8 leaves, buf_16 trunk, delay      423     1.701       0.220        135.06
            cells among the pads
2           leaves sized (buf_2, buf_4), buf_2     664     1.739       0.220        126.25
            pads, no delay cell
1           and the first trunk level at buf_8     597     1.732       0.223        124.22
3           buf_1 pads and buf_1 where a leaf's    585     1.735       0.221        123.47
            load allows it
4           and the second trunk level at buf_8    593     1.755       0.219        122.57
==========  =====================================  ======  ==========  ===========  =========

Of the 597 pads of trial 1, 255 stood ahead of clock gates, 109 ahead of first trunk
buffers and 25 ahead of leaves; 208 were the second or third pad of a chain. A clock gate
with its small leaf buffer runs about as fast as a buf_8 first trunk buffer with its
leaf, so sizing the first level down left the gated branches early. Trial 2 shows that
the first level's sizing still saves 2.0 mW net of those pads. At the slow corner a
buf_1 into one buffer or gate input delays as much as a buf_2 (0.154 against 0.161 ns
at 5 fF in the Liberty tables), at about half the power, so the pads are buf_1 from
trial 3 on. The worst clock-pin slew was 106.9 ps at typical in every trial.

The global route stage of trial 1, with its repair rounds and power recovery, read
124.68 mW: the repair's upsizing added 0.26 mW to the logic, and the recovery step
sized 655 cells down without a visible saving. Setup there was -0.257 ns at slow, against
-0.333 ns for 1.1.

Against the budget
------------------

Trial 4 is the setting of the full run. Its savings against the budget lines of the
specification (section Power) are below; the estimate has no routing, no spare cells and
no repair at global route.

=========================================  ============  ==========  ==============
Budget line                                Budget (mW)   Trial (mW)  From
=========================================  ============  ==========  ==============
clk leaves, dc_clk and pclk trees sized,   7.3           8.81        1.1 tree to
no dummy loads, no delay-cell pad                                    trial 2
clk trunk levels 1 and 2 sized             2.8           2.94        trials 2 to 1,
                                                                     3 to 4
fewer trunk buffers                        0.7           not taken
buf_1 pads and leaves                      not budgeted  0.75        trials 1 to 3
sizing and buffering                       0.5           about 0     global route
                                                                     of trial 1
spare cells                                -0.2          not tried
Total                                      11.1          12.49
=========================================  ============  ==========  ==============

Not checked by the trials: routing, extraction, the routed repair rounds, the spare
cells and the power of sign-off's own gate-level run on the new netlist. The full run's
sign-off figure is in runs/pass_1p3.rst.
