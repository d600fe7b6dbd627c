Supply electromigration below the keep-out
==========================================

Release 1.2 passed ``check_em``, but its least Metal1 margin was 4.7%, below the 10%
that release 1.3 must keep on every layer and via. ``make check_em
SIGNOFF_OUT=build/signoff/polarity`` on the sign-off run of 8efb829 printed for VDD and
VSS::

    Metal1         0.476   0.500     4.7%      0.124 mA in   0.260 um at (1716.992, 1016.450)  (mA/um)
    Metal1         0.457   0.500     8.5%      0.121 mA in   0.265 um at (1343.387, 582.420)  (mA/um)

Every other layer and via kept at least 24.9%.

The worst segment
-----------------

The VDD segment lies on the rail at y = 1016.82 um, 9.45 um south of the keep-out's
south edge (y = 1026.27 um), between the VDD TopMetal1 stripes at x = 1679.14 and
1720.18 um. It is the finger of the VDD pin of ``u_matched_filters.history[948]_reg``
(``sg13g2_sdfrbpq_1``, x = 1701.12 to 1717.92 um, in the row below the rail), which
crosses the rail at x = 1716.89 to 1717.15 um. The solver sends the rail's current
through the finger's nodes, so the check divides it by the finger's 0.26 um and not by
the rail's 0.44 um. The two lines of the current file are::

    Metal1,1716.8900,1016.8200,Metal1,1717.0950,1016.0800,9.909e-05
    Metal1,1717.0950,1016.0800,Metal1,1717.1500,1017.0520,9.909e-05

The cells around the segment draw little: 9.4 to 9.6 uW for each flip-flop, 17.3 uW for
``clock_leaf_835_buffer`` and nothing for the tie cells. Every stripe that crosses the
rail has its via stack. The current is lateral current carried by the rail.

The TopMetal1 stripes east of the keep-out's west edge (x = 1641.6 um) end at y =
1025.01 um (VDD) and 1024.63 um (VSS), and those west of it run to 1361 um. The last
narrow Metal5 stripe below the edge is VDD at y = 1018.71 um. The keep-out corner
window of 400a289 widened one stripe of each net from x = 1515.98 to 1767.22 um, VDD
to y = 1013.62 to 1020.02 um over this same rail and VSS to y = 1002.28 to 1008.68 um.
The rail is stacked to the wide stripe at every VDD TopMetal1 stripe it crosses.

Cause
-----

Tap 4's span (x = 1641.6 to 2052 um) loses its north quarter to the keep-out, so its
stripes carry less load and stand higher than the stripes west of it, which also feed
the rows west of the keep-out up to y = 1361 um. Along the rail at y = 1016.82 um the
static drop is 2.31 mV at the east edge of the core and 4.41 mV at x = 1440 um, while
it stays between 4.8 and 5.0 mV across tap 2's span. Current therefore runs west in
the rows below the keep-out and around its corner. At x = 1700 um the one wide VDD
stripe carried 0.480 mA of it (currents at 1.25 times the workload), and the rail under
it, tied to it at x = 1679.14 and 1720.18 um, took the stripe's drop between the two
stripes (from 3.133 to 3.599 mV). The solver places that drop across the few rail
segments that join its groups of nodes, and one of them runs through the pin finger.

The keep-out's west edge does not show the pattern. Its worst Metal1 segment reads
0.299 mA/um at (1604.365, 1281.670), and no Metal1 segment west of the keep-out
carries more than 0.078 mA.

Fix
---

``flow/grid.tcl`` now widens Metal5 in a band below the whole south edge of the
keep-out, from three TopMetal1 pitches west of its corner to its east end, instead of
three pitches either side of the corner. ``KEEPOUT_M5_HEIGHT`` in ``flow/settings.mk``
sets the band's height to 96 um (four Metal5 pitches) instead of 24 um, so that the
band holds four wide stripes of each net. They are built as in the tap windows: 6.4 um
wide, centred on a rail of their own net, with TopVia1 arrays of 7 by 5 cuts, and no
rail is taken off a stripe. At x = 1700 um the lateral current now runs in four wide
VDD stripes (0.419 to 0.444 mA each), and the step on the rail at y = 1016.82 um falls
to 0.400 mV.

The same change raises tap 3's window half-height in ``TAP_WINDOWS`` from 76 to
110 um. In 1.2 the VSS rails at (1343.387, 582.420) and (1324.550, 574.807), just
outside the window's south-west corner, read 0.457 and 0.446 mA/um. The window rule
of the specification (the farthest rail over 0.45 mA/um, at y = 582.12 um or 102.1 um
from the centerline, plus two rows) gives 109.6 um.

The TopMetal1 stripes, the taps and every other stripe stay as in 1.2, and the VDD
and VSS pins of the new grid database equal those of the 1.2 layout box for box. The
grid stage printed::

    tap at 1436.400: 29 VDD and 30 VSS rail stacks removed, 10 VDD and 10 VSS Metal5 stripes widened
    keep-out edge from 1641.60, 1026.27: 8 Metal5 stripes widened

Method
------

The grid stage of this change (on 52a676f, 4 threads) was built on the scan database
of release 1.1 (build/flow_v11/scan), whose floorplan is that of 1.2. Its supply
wiring was copied into a copy of sign-off's 1.2 layout
(build/signoff/polarity/layout/final.odb) in place of the layout's own, by a scratch
script outside the repository. Each net was then solved with sign-off's settings for
the drop (its layer and via resistances, the five tap sources on TopMetal1 and the
power of each instance from power/instances.tsv of the same run), and ``make check_em``
read the result. The cells, their power and the signal wiring are those of 1.2. The
same steps with the grid script and settings of 52a676f reproduced every figure of
the sign-off run's check on both nets, so both columns below come from one method.

Results
-------

The check gave the least margins below at 1.25 times the workload current, VDD first.
Metal2, Metal3 and Via1 to Via3 kept over 93% in both.

===========  ===============  ===============
Layer        1.2              This grid
===========  ===============  ===============
Metal1       4.7% / 8.5%      11.7% / 13.7%
Metal4       40.4% / 51.3%    40.5% / 51.4%
Via4         84.4% / 87.7%    84.5% / 87.8%
Metal5       31.7% / 27.8%    31.8% / 27.9%
TopVia1      25.8% / 24.9%    26.0% / 25.0%
TopMetal1    54.5% / 56.6%    54.8% / 56.9%
===========  ===============  ===============

The least Metal1 margins now lie in the channel between the sample-buffer macros SB0
and SB1, which this change does not touch::

    Metal1         0.441   0.500    11.7%      0.115 mA in   0.260 um at (116.200, 540.910)  (mA/um)
    Metal1         0.432   0.500    13.7%      0.190 mA in   0.440 um at (120.417, 536.760)  (mA/um)

The worst Metal1 segment of each area is given below in mA/um, with its net and place.
The keep-out's south area runs from x = 1500 um to the east edge and from y = 930 um
up to the keep-out, and its west area from x = 1440 um to the keep-out, above its south
edge. Each tap's area reaches 140 um either side of the tap and runs from y = 560 to
810 um.

=================  ====================================  ====================================
Area               1.2                                   This grid
=================  ====================================  ====================================
Keep-out, south    0.476 VDD (1716.992, 1016.450)        0.415 VDD (1716.992, 1016.450)
                   0.360 VSS (1616.365, 997.672)         0.321 VSS (1616.365, 997.672)
Keep-out, west     0.299 VDD (1604.365, 1281.670)        0.299 VDD (1604.365, 1281.670)
Tap 2              0.349 VSS (927.590, 786.487)          0.350 VSS (927.590, 786.487)
Tap 3              0.457 VSS (1343.387, 582.420)         0.426 VDD (1346.402, 676.620)
                   0.431 VDD (1346.402, 676.620)         0.401 VSS (1343.387, 582.420)
Tap 4              0.424 VDD (1785.017, 676.918)         0.410 VDD (1785.017, 676.918)
SB0 to SB1         0.442 VDD (116.200, 540.910)          0.442 VDD (116.200, 540.910)
Elsewhere          0.425 VSS (1761.185, 544.070)         0.420 VDD (1295.632, 676.620)
=================  ====================================  ====================================

Taps 0 and 1 have no Metal1 segment over 0.2 mA/um. The static drop stays at 0.51%
(VDD) and 0.53% (VSS). The pictures em_keepout_1p2.png and em_keepout_grid.png
(scripts/em_map.py) show Metal1 and Metal5 over x = 1500 to 1800 um and y = 900 to
1030 um, before and after.

Placement
---------

The largest Metal1 figures sit where a cell's pin finger meets a rail segment that
joins two of the solver's node groups, so a new placement will move them. The largest
current in any Metal1 segment of an area shows what a finger there could read at the
same currents, and a finger reads 0.45 mA/um at 0.117 mA. These currents are given
below.

=================  ==========  ==========
Area               1.2 (mA)    This grid
=================  ==========  ==========
Keep-out, south    0.152       0.130
Keep-out, west     0.078       0.078
Tap 2              0.179       0.179
Tap 3              0.190       0.187
Tap 4              0.144       0.139
SB0 to SB1         0.190       0.190
Elsewhere          0.199       0.197
=================  ==========  ==========

The keep-out's south area now carries less than the taps and the channel. A finger of
the 1.3 placement on one of those segments would read up to 0.73 mA/um, so the margin
of 1.3 rests on its own sign-off run.

Global route
------------

The flow ran from the grid stage to global route (4 threads) with the scripts of
52a676f on the scan database of 1.1, once with the grid of 52a676f and once with this
grid. The router's reports give the figures below.

=========================  ============  ============
Figure                     52a676f       This grid
=========================  ============  ============
Metal5 original resources  629,913       621,161
Metal5 derated resources   508,938       501,668
Metal5 usage               11.48%        11.67%
Overflow, all layers       0             0
Wire length (um)           3,496,010     3,502,281
clk setup estimate (ns)    -0.333 (12)   -0.351 (11)
=========================  ============  ============

The band and the larger window take 1.4% of the Metal5 tracks, and the router found no
overflow. The clk setup estimate (failing endpoints in brackets) is 18 ps lower with
this grid.

Not checked
-----------

No DRC deck ran on the new band. Its stripes follow the same rules as the tap windows'
(0.27 um to the other net's via pads), and its supply Metal5 covers about 56% of its
area, near the LEF's maximum density of 60%. The signal wiring of 1.2 overlaps the new
Metal5 in places, which does not change the supply currents. The supply Metal5 grows
by about 26,000 um2. No detailed route, sign-off grid check or sign-off drop run was
made on the new grid, and the Metal1 margin of 1.3 comes from its own sign-off run.
The channel between SB0 and SB1 keeps 11.7%, short of the 15% aimed at for room.
