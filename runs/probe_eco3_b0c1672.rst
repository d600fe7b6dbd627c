Probe: a third routed ECO round on the release layout of b0c1672
=================================================================

After release 1.0, two probes were run outside the flow on a copy of the release
build, to find what the next pass should take for the open setup and slew items. Neither
changes the release.

Estimated parasitics for the added nets
---------------------------------------

A round that called ``estimate_parasitics -placement`` ahead of reading the extraction,
so that the nets added by its repairs would carry a Steiner estimate rather than a wire
load model, stopped at its first repair::

    [ERROR EST-0104] inconsistent parasitics state

So one session cannot time the extracted nets and estimate the added ones.

Third round
-----------

The flow's ECO script ran unchanged as a third round on the database and extraction of
the second round (``eco_input`` eco2, 4 threads, 26.9 minutes). It added 4 cells (2
electrical buffers, 2 hold buffers), resized 1, swapped pins on 18, and routed 46 nets
again, none of them clock nets; no antenna round was needed::

    worst slack (ns)            setup    setup     hold     hold
                                 slow     fast     slow     fast
    extracted, on entry        -0.239    2.426    0.183    0.049
    estimated, after repair     0.101    2.426    0.183    0.052
    extracted, routed          -0.093    2.426    0.183    0.051

The final stage was run on it, the GDS streamed, and ``signoff run --only
slack,electrical,clocks,antenna,routing`` made on that GDS (build/signoff/probe):

=====  ========  ==========  =========
Mode   Corner    Setup (ns)  Hold (ns)
=====  ========  ==========  =========
func   slow      +0.125      0.209
func   typical   1.786       0.109
func   fast      2.480       0.059
shift  slow      14.268      0.209
shift  typical   17.810      0.107
shift  fast      19.715      0.050
=====  ========  ==========  =========

Setup and hold are met at every corner in both modes, and the two BIST address slews
are gone, so the slack and electrical checks fail only on their pending rows, which
nothing fails under. Antenna passes. The clock slew at ``flush_ack_reg`` stays (172.86
ps at typical), and routing fails on two Metal2 spacing violations::

    Metal Spacing/Metal2: u_core_regs.g_channel[5].g_gate[0].u_gate.gated_clk at 689.787 302.140 um
    Metal Spacing/Metal2: u_core_regs.g_channel[5].g_gate[0].u_gate.gated_clk at 689.815 302.140 um

The net is a clock gate's output, which has the trunk rule, and is one of the nets
whose dropped segments each round routes again; the pass at 5dff0ff showed the same
kind of violation on another gate output. DRC, LVS and the other checks were not run
on this layout.

For the next pass
-----------------

A third ECO round closes setup and the slews on this layout. Its routing violations and
the clock slew need their own fixes first: trunk-rule nets that the router keeps
instead of dropping, or a check of the rerouted trunk nets before the round ends, and a
``dc_clk`` tree with no register on a trunk net.
