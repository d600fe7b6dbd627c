Placement of commit 745496f
===========================

The flow ran from synthesis to detailed placement on the RTL of commit 745496f, which
adds to ba46e67 the two-state look-ahead, the split of the detector's timing error and
rotation stages, and the rebalanced front-end stages. It used 8 threads and took
15.5 minutes. Command::

    make place

Timing is at the slow corner for setup and the fast corner for hold, with ideal clocks,
scan flops in place, 5% derates and the specification's uncertainty. The flow reports
the following summary.

::

    clock    check          WNS (ns)   TNS (ns)  failing
    clk      setup, slow      -0.100     -0.301        4
    clk      hold, fast        0.024      0.000        0
    dc_clk   setup, slow       0.842      0.000        0
    dc_clk   hold, fast        0.033      0.000        0
    pclk     setup, slow       1.053      0.000        0
    pclk     hold, fast        0.142      0.000        0

    die (um)                       2052.00 x 1368.36
    cell area (um2)                1008451
    macro area (um2)               610083
    utilization, placed            0.6174
    instances                      53464

The core clock is now within 5% of its period (-0.100 ns against the -0.357 ns bar).
The remaining failing paths all lie in the detector's timing error products at S9, as
the lines below from build/flow/place/setup_paths.rpt show.

::

    -0.100  u_detector.u_ted.s9_minus_digits[4]_reg  ->  u_detector.u_ted.s10_product_positive[18]_reg
    -0.097  u_detector.u_ted.s9_minus_digits[4]_reg  ->  u_detector.u_ted.s10_product_positive[17]_reg
    -0.094  u_detector.u_ted.s9_minus_digits[4]_reg  ->  u_detector.u_ted.s10_product_positive[19]_reg
    -0.009  u_detector.u_ted.s9_minus_digits[4]_reg  ->  u_detector.u_ted.s10_product_negative[18]_reg
    +0.015  u_detector.g_rotate[1].u_rotator.sine[0]_reg  ->  u_detector.s9_imag01[19]_reg

The worst path is a Booth digit register with a fanout of five, one partial-product
row and a 20-bit carry chain of alternating a21oi and o21ai cells (3.8 ns of the 6.6 ns
arrival). A prefix adder in that stage, or the final addition moved to S10, will close
it; the clock tree and extracted parasitics still have to be added before the figure
means sign-off.

The before-and-after figures against the previous record are given below.

=========================  ==========  ==========
Item                       ba46e67     745496f
=========================  ==========  ==========
clk WNS (ns)               -0.912      -0.100
clk TNS (ns)               -24.146     -0.301
clk failing endpoints      66          4
hold WNS, fast (ns)        0.028       0.024
synthesized cells          39,280      40,635
placed instances           58,118      53,464
cell area (um2)            1,059,267   1,008,451
placed utilization         0.6368      0.6174
=========================  ==========  ==========

The starting utilization is 0.5290 and the TopMetal1 pitch 41.04 um per rail. The chains
hold 1,361 or 1,362 flip-flops each on clk, 282 on dc_clk and 729 on pclk. The picture
layout_placed.png shows this placed database by unit. Not checked at this stage: the
clock tree, routing, drop and electromigration.
