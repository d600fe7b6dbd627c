Spare cells at 150 MHz
======================

The spare groups of release 1.3 were spread evenly, so the control logic, where most
metal-only changes land, had no more of them than the datapath. Their gates hung on a
``clk`` leaf whatever clock their neighbours used, up to 97 um from it, and in the 1.3
layout 254 of the 1,064 spare logic cells and gates had another net's wire over an
input pin on Metal1 or Metal2, which a metal-only change must route around. Commit
f2aa574 and the clock hookup of the commit after it change the spare stage, the clock
hookup and ``check_spares`` as the specification's section on spare cells now
describes.

The figures come from this branch's flow at 3 threads (``make place THREADS=3`` and
``make cts THREADS=3``) on the synthesis of main at 157956b. The place database of
main (flow at 8 threads) is the comparison.

1. Groups
---------

The spare stage printed::

    spare spread: 56 groups, farthest steering point 138.4 um
    spare areas: 24 groups added, farthest area point 93.2 um from a group, at 964.8 406.3 um
    spare spread: farthest row point 142.2 um from a group, at 167.7 897.8 um
    spare obstructions: 10560 on Metal2

The control areas were found in the placement of main: boxes around the cells of
``u_apb_regs``, ``u_cfg_bridge``, ``u_status_bridge``, ``u_core_regs``, ``u_mbist``,
the reset synchronizers, the ``cfg_*`` and ``flush_*`` registers and the output unit's
pointers, counter and grant. The groups compare as follows.

==================================  =============  =============
Figure                              main           This branch
==================================  =============  =============
Groups                              56             80
Spare cells                         1,400          2,000
Groups in the control areas         9              33
Control area row point, farthest    135.7 um       93.2 um
Control cell, farthest              129.8 um       82.7 um
Row point, farthest                 142.2 um       142.2 um
Placed cell area                    1,041,897 um2  1,049,331 um2
Utilization, placed                 0.6302         0.6330
==================================  =============  =============

The first 56 groups are placed as before, so every row point keeps its 142.2 um. The
24 added groups take 600 cells and about 9,400 um2 of rows. The check on the place
database (``make check_spares``) printed::

    areas: 47840 control area row points, farthest 93.2 um from a group, at (964.8, 406.4)
    areas: 986 control cells, farthest 82.7 um from a group, at (732.7, 9.4)
    obstructions: 10561 on Metal2, 3280 spare input pins checked
    spare check: 0 failures

A first run with 20 added groups stopped in the spare stage, since a corner of the
output area lay 103.4 um from every group.

2. Metal2 over the spares
-------------------------

Every spare cell carries Metal2 obstructions over its box less a clearing around each
wired pin and a strip of 0.46 um along each rail, 10,560 rectangles in all (the 10,561st
is the keep-out's). The check fills the free Metal2 around each spare input on a grid
of 0.05 um and fails when it reaches 1 um beyond the cell, so every one of the 3,280
inputs is closed in. Section 4 gives the routed sample.

3. Clock hookup
---------------

Each gate's clock is the one that most of its 16 nearest registers use. On the tree
stage ``hang_spare_gates`` printed, among one line for each gate that got a leaf of
its own::

    hang_spare_gates: spare_40_gate on a leaf of its own, driven from clock_trunk1_147_net beside clock_leaf_825_buffer
    spare clock gates: 59 kept on their leaf, 9 moved to a leaf with a free slot, 12 waiting for the tree of their clock, longest to the leaf's nearest pin 49.2 um
    hang_spare_gates: spare_05_gate on a leaf of its own, driven from clknet_4_8__leaf_pclk beside clkbuf_leaf_68_pclk
    spare clock gates: 12 hung on the leaves of the trees just built, longest to the leaf's nearest pin 33.7 um

The check on the tree stage database (``make check_spares CHECK_DB=build/flow/cts/cyanite_sync.odb``)
printed::

    areas: 986 control cells, farthest 89.3 um from a group, at (1002.5, 413.9)
    obstructions: 10561 on Metal2, 3280 spare input pins checked
    gate clocks: 68 on clk, 1 on dc_clk, 11 on pclk, longest to the leaf's nearest pin 49.2 um
    spare check: 0 failures

The ways of hanging the gates were tried on the same placement, as the table below
gives. Handing a ``pclk`` gate to the tree builder on the port net put it 60.6 to
219.8 um from its leaf's nearest pin, and the ``dc_clk`` gate 511.7 um, because the
builder fills every leaf with 8 sinks and places a lone sink in whatever cluster has
room. The same happens to a gate hung on a free slot after the tree: 67.5 to 673.6 um.
The nearest register of the gate's own clock lay 5.4 to 62.4 um away in every case, so
only a leaf of the gate's own, at the level of its neighbours' leaves, keeps it within
50 um. It takes 12 buffers, 3 on ``clk`` trunk nets and 9 on ``pclk`` and ``dc_clk``
nets, which had free slots at the level above the leaves.

=====================================  ==============  ==============  ==============
Figure                                 Port net        Free slot       Own leaf
=====================================  ==============  ==============  ==============
Gates over 50 um, clk                  3               3               0
Gates over 50 um, pclk and dc_clk      12 of 12        11 of 12        0
Longest to the leaf's nearest pin      511.7 um        673.6 um        49.2 um
clk skew at slow, tree stage report    0.287 ns        0.307 ns        0.371 ns
clk skew, global route estimate        0.222 ns        0.221 ns        0.220 ns
=====================================  ==============  ==============  ==============

The ``clk`` skew on the placement estimate of the tree stage's report rose from 0.287
to 0.371 ns (minimum arrival 1.556 to 1.472 ns) with the three ``clk`` leaves of their
own, while the global route estimate of the same report stayed at 0.220 ns. The cause
was not isolated.

4. Routed sample
----------------

``make spares_route_sample`` cuts a window of the tree stage database from (440, 40)
to (640, 180) um, which holds groups 39 and 73 and 872 cells, takes off every other
cell, every port and the nets left with one pin, and routes it globally and then in
three rounds of the detailed router (3 threads), once with the obstructions and once
without. ``check_spares`` then counts the spare inputs that another net's wire covers
on Metal1 or Metal2. The target's check step first stopped on a Python fault of the
new rule (a wire's bounding box and a via's boxes). After the fault was mended, the
check and the route without the obstructions were run by hand with the target's own
commands, not by the target itself. The check printed::

    with:     wires: 885 routed nets, 0 of 82 spare input pins covered by another net
    without:  wires: 885 routed nets, 1 of 82 spare input pins covered by another net
    without:  FAIL spare_73_gate/GATE: covered by _02829_ on Metal2

The obstructions keep every other net off the spare inputs, but they cost the route.
The router's last rounds read as follows.

======================  ==============  ==============
Figure                  With            Without
======================  ==============  ==============
Violations, first round 299             190
Violations, last round  93              0
Wire length (um)        38,994          39,003
======================  ==============  ==============

Of the 93 violations, 84 are Metal2 spacing or shorts with the obstructions, 66 of
them on the spare tie nets themselves. A tie net reaches several pins of one cell,
and the sliver of obstruction between two clearings of the same net, down to 0.025 um
wide, stands in the way of the strap between them, while the clearing leaves no room
for the router's own access and jogs at some pins. In a run of eight rounds the count
was 74 after the fifth and the sixth, and the seventh had not finished after 11
minutes, so that run was stopped. The clearings must grow, or merge across pins of the same net, before the
obstructions can go into a full route, and that was not done. The sample shows fewer
covered pins than the 254 of 1,064 of the 1.3 layout, since its window is sparse and
its route short.

5. Bad layout
-------------

``make check_spares_bad`` on the place database removes ``spare_07_inv_2``, moves group
00 53 rows south with its obstructions, removes the 24 control-area groups and the
obstructions over ``spare_03_nand2_1``, and moves ``spare_05_gate``'s clock. The check
fails as it must::

    FAIL groups: 56, the settings ask for 80
    FAIL spare_05_gate/CLK: on pclk, not on the clk port net before the tree
    FAIL spare_07: 3 of 4 sg13g2_inv_1
    FAIL spread: a row point at (1128.8, 697.4) is 207.0 um from every group, over 150 um
    FAIL spread: a standard cell at (1131.6, 720.1) is 206.9 um from every group, over 150 um
    FAIL areas: a control area row point at (463.7, 345.9) is 135.7 um from every group, over 100 um
    FAIL areas: a control cell at (391.9, 145.5) is 128.5 um from every group, over 100 um
    FAIL spare_03_nand2_1/A: open on Metal2
    FAIL spare_03_nand2_1/B: open on Metal2

6. Not checked
--------------

No full detailed route was made, since it takes over an hour at 8 threads, so the
obstructions were not seen on the whole layout, on the global route's congestion or in
sign-off's routing, DRC and LVS checks. Sign-off's ``structure``, ``equiv``,
``constrained`` and ``electrical`` did not run on the 80 groups or the 12 leaf buffers
of the spare gates, and ``check_clocks`` and ``make tree_levels`` did not run on this
tree stage, where the tree scripts meet buffers named ``clock_spare_NN_buffer`` for the
first time. The control areas are boxes in the settings, found in the placement of
main, so a placement that moves the control logic makes the check fail rather than the
stage follow it. No metal-only change was tried that removes the obstructions of the
cells it uses and routes to them. The flow's global route and later stages did not
run on this branch.

7. Obstructions on the full route
---------------------------------

The detailed route of the step 2 database (``make route`` on the global route of
45a994f, 14 threads) went 19,661, 6,802 and 6,394 violations over its first three
passes, mostly Metal2 spacing and shorts, and was stopped in the fourth. The same
global route was then routed again by a scratch script in two copies (8 and 6
threads), one with the obstructions rebuilt with a clearing of 0.35 by 0.45 um and
clearings closer than 0.6 um joined into one (6,640 rectangles, flow/spare_obstructions.tcl),
and one with every spare obstruction taken off. The violations per pass read as
follows.

==========  =================  ===========================  ===============
Pass        Obstructions, 1.5  Obstructions, joined         None
                               clearings
==========  =================  ===========================  ===============
0           19,661             19,188                       16,708
1           6,802              4,928                        3,815
2           6,394              4,685                        3,476
3           5,735 at 30%       3,188 at 70%, 8 min          166
==========  =================  ===========================  ===============

The route without obstructions follows the 1.3 layout's (15,401, 3,998, 3,659, 118,
then none). With them, the fourth pass, where the router widens its rip-up, stalls on
Metal2 around the spare cells. The 0.35 um clearing also reached the edges of narrow
cells, and ``check_spares`` then read 1,360 inputs open on Metal2. With 0.25 by
0.45 um and joined clearings (8,800 rectangles) the check passed again on the same
database, but that form was not routed.

The flow now leaves ``SPARE_OBSTRUCTION_LAYER`` empty, so the spare stage sets no
obstruction and the check skips the enclosure. On a routed layout it still counts the
spare inputs that another net's wire covers, and those fail. The same check run on the
step 2 global route also failed a control cell at (1026.0, 587.8) um, 102.3 um from
every group, and two spare gates 51.2 and 52.5 um from their leaves' nearest pins
after repair. A fifth area box (990, 560) to (1060, 620) um with a 25th area group, and
hanging the gates 5 um inside the reach (``SPARE_CLOCK_MARGIN``), answer those two at
8121e6f.
