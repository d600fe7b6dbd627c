Placement of commit ba46e67
===========================

The flow ran from synthesis to detailed placement on the RTL of commit ba46e67
(NUM_STATES 2, before the two-state look-ahead and before any timing change of the
front end), with 8 threads. Command::

    make place

Two clean runs from synthesis gave identical figures. Timing is at the slow corner for
setup and the fast corner for hold, with ideal clocks, scan flops in place, 5% derates
and the specification's uncertainty. The flow reports the following summary.

::

    clock    check          WNS (ns)   TNS (ns)  failing
    clk      setup, slow      -0.912    -24.146       66
    clk      hold, fast        0.028      0.000        0
    dc_clk   setup, slow       1.103      0.000        0
    dc_clk   hold, fast        0.046      0.000        0
    pclk     setup, slow       0.991      0.000        0
    pclk     hold, fast        0.132      0.000        0

    die (um)                       2052.00 x 1368.36
    cell area (um2)                1059267
    macro area (um2)               610083
    utilization, placed            0.6368
    instances                      58118

The failing clk paths fall into the groups below, all stages with too much logic.

=======================================================  ===========  =========
Path                                                     Slack (ns)   Endpoints
=======================================================  ===========  =========
detector timing error, s11_imag_weight to ted_error      -0.912       12
matched filters, history to past_sum                     -0.774       29
interpolator outputs to the filters' s6_sum              -0.41        5
detector rotator, sine/cosine to s9_real0, s9_imag01     -0.40        6
interpolator s4_q and z outputs                          -0.20        several
=======================================================  ===========  =========

The detector's timing error stage carries about 40 gate levels after the rotation
products. The matched filters add the whole history sum in S5. Both are fixed in the
RTL by moving work one stage earlier, not by the flow.

Setup repair at placement first strung chains of single-fanout rebuffer cells (up to
4.5 ns on one path) and reached -2.17 ns. The place script now removes those chains and
repairs again by sizing only, which gave -1.24 ns on the same database; the RTL of
ba46e67 with Han-Carlson carry mapping in synthesis gave the -0.912 ns above.

Synthesis gave 39,280 cells (773,912 um2, 9,191 flip-flops holding 57% of the area).
The starting utilization is 0.5280 and scan, tie cells and repair take the placed
utilization to 0.6368. The chains hold 1,363 or 1,364 flip-flops each on clk, 282 on
dc_clk and 729 on pclk. The TopMetal1 pitch is 41.04 um per rail.

The picture layout_placed.png (scripts/layout_picture.py) shows the placed cells by
unit. Not checked at this stage: the clock tree, routing, drop and electromigration.
