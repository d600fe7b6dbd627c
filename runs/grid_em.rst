Supply electromigration at the taps
===================================

The whole sign-off run of 274e66a failed ``check_em`` on the Metal1 rails beside the
taps, at up to 1.073 mA/um (VSS) and 0.964 mA/um (VDD) against the derated 0.5, with
193 VDD and 108 VSS segments over. Each tap feeds its own TopMetal1 stripe, and the
other stripes of its span draw their current from it through Metal5 and the rails,
whose conductances per Metal5 pitch are alike, so the rails beside the tap carried
about half of it. Commit 400a289 changes the grid stage as the specification's
section on tap windows derives. Around taps 2 to 4 the rails are taken off the two tap
stripes and Metal5 is widened to 6.4 um over three pitches either side. The same wide
Metal5 goes into the channels of the sample-buffer column west of tap 0 and below the
keep-out's south-west corner.

Method
------

The drop was not solved on a rebuilt layout. The grid stage of 400a289 (``make grid``,
4 threads) was put into a copy of the routed database of 274e66a in place of its
supply wiring, by a scratch script outside the repository, and that copy was written
where the sign-off configuration reads the layout. Then ``signoff run
signoff/cyanite_sync.toml --only ir --out build/signoff/ir`` and ``make check_em
SIGNOFF_OUT=build/signoff/ir`` were run. The cells, their power and the signal wiring
are those of 274e66a. The signal wires overlap the new Metal5 in places, which does not
change the supply currents. The same steps with the grid script of 274e66a gave a grid
database byte for byte equal to the reference build's and the check figures of the
sign-off run exactly (1.073 and 0.964 mA/um), so the method matches.

Results
-------

The check gave the worst segment or via array of each layer below, at 1.25 times the
workload current, before and after.

==========  =======  ==========================================  ==========================================
Layer       Limit    274e66a                                     400a289 grid
==========  =======  ==========================================  ==========================================
Metal1      0.5      1.073 VSS, 0.44 um at (1009.142, 680.400)   0.496 VSS, 0.26 um at (117.270, 552.127)
                     0.964 VDD, 0.26 um at (1820.812, 646.623)   0.448 VDD, 0.44 um at (1380.357, 532.980)
Via1 to 3   0.2      0.059 VSS, 12 cuts at (1029.500, 680.400)   0.014 VSS, 12 cuts at (1029.500, 597.240)
Metal2      1        0.101 VSS at (1356.795, 733.320)            0.068 VSS at (1274.715, 151.200)
Metal4      1        0.701 VDD at (615.595, 675.075)             0.635 VDD at (615.595, 675.075)
Via4        0.2      0.059 VSS, 12 cuts at (1029.500, 680.400)   0.033 VDD, 36 cuts at (615.595, 677.340)
Metal5      1        0.836 VSS, 2 um at (621.227, 682.980)       0.769 VSS, 2 um at (621.227, 682.980)
TopVia1     0.7      0.610 VDD, 5 cuts at (612.100, 677.340)     0.560 VSS, 5 cuts at (208.700, 683.340)
TopMetal1   7.5      6.237 VDD at (1021.660, 687.960)            3.737 VDD at (1022.500, 680.820)
Over        0        193 VDD, 108 VSS Metal1 segments            none
==========  =======  ==========================================  ==========================================

Wire figures are in mA/um and via figures in mA a cut, and Metal3 stays under 0.014
mA/um in both. Every layer now passes. The
least margins are 0.9% on Metal1 (VSS, one cell-pin segment in the channel between
SB0 and SB1, where the rails still carry part of tap 0's current west), 10.4% on
Metal1 (VDD, below tap 3) and 20.0% on TopVia1 (over SB1 at tap 0). The check printed::

    Metal1         0.496   0.500     0.9%      0.129 mA in   0.260 um at (117.270, 552.127)  (mA/um)
    TopVia1        0.560   0.700    20.0%      2.801 mA in    5 cuts at (208.700, 683.340)  (mA/cut)
    electromigration check: 0 failures

Around the centre tap the worst Metal1 segment is 0.389 mA/um, the wide Metal5 carries
up to 0.579 mA/um and each TopVia1 array on the tap stripes 0.208 mA a cut (7.26 mA
in 35 cuts), against 0.465 a cut in 5 cuts before. The pictures
em_centre_tap_274e66a.png and em_centre_tap_grid.png (scripts/em_map.py) show the
Metal1 (left) and Metal5 (right) density over 360 by 220 um around the centre tap,
white to yellow at half the limit, red at the limit and black over it.

The static drop fell from 0.656% (VDD) and 0.641% (VSS) to 0.518% and 0.551%, against
1.6%. The wider Metal5 moves current onto the centre tap, as the tap currents below
show (mA at the workload power, from the current files).

======  ==============  ==============
Tap     274e66a         400a289 grid
        VDD / VSS       VDD / VSS
======  ==============  ==============
0       26.9 / 26.6     24.5 / 24.6
1       27.2 / 26.5     24.7 / 24.4
2       25.0 / 25.8     29.4 / 29.9
3       22.3 / 22.9     25.0 / 25.0
4       18.7 / 17.4     18.2 / 18.0
======  ==============  ==============

Global route
------------

The flow ran on from the new grid stage to global route (``make global_route``, 4
threads) on the RTL and settings of 274e66a. Placement came out equal to the reference
build's. The router's own reports (build/flow/global_route/global_route.log) give the
Metal5 figures below, before and after.

=========================  ============  ============
Metal5 at global route     274e66a       400a289 grid
=========================  ============  ============
Original resources         650,654       629,913
Derated resources          526,230       508,938
Demand                     59,718        61,186
Usage                      11.35%        12.02%
Overflow, all layers       0             0
=========================  ============  ============

The windows take 3.2% of the Metal5 tracks, and the router found no overflow. The
clk setup estimate at global route read -0.761 ns on 84 endpoints, against -0.776 ns
on 89 in the reference build.

Trials
------

The windows were sized in four runs of the same method. The table gives the worst
Metal1 figure and the segments over the limit.

=======================================  ===============  ========  ==========================
Windows (half-height, pitches, extras)   Metal1 (mA/um)   Over      Worst place
=======================================  ===============  ========  ==========================
60, 60, 60 um, 2 pitches                 0.820            11        SB0/SB1 channel, tap edges
72, 68, 68 um, 3 pitches                 0.818            5         SB0/SB1 channel
80, 76, 72 um, 3 pitches                 0.818            5         SB0/SB1 channel
80, 76, 76 um, 3 pitches, extras         0.496            0         SB0/SB1 channel
=======================================  ===============  ========  ==========================

The last row is 400a289, whose extras are the column channels and the keep-out
corner. With two pitches the rails just outside the windows' corners still read 0.47 to
0.62 mA/um, and the column channels were over the limit in every run until their own
Metal5 was widened.

Not checked
-----------

The wide Metal5 keeps 0.27 um to the other net's via pads, against 0.24. The kit's own
DRC deck (its BEOL tables, without density) ran on the supply shapes of three areas cut
from the grid stage: the window of tap 2, the west end of the SB0/SB1 channel and the
keep-out corner. It found no violation except one Metal5 sliver made by the cut at
the edge of an area. Sign-off's grid and macros checks pass on the database of the
drop run. The sign-off DRC, LVS and routing checks were not run on the new grid.
The supply Metal5 alone covers 50.6% of a 200 by 200 um window centred on a tap,
against the LEF's maximum density of 60%, so the routed density there needs the DRC
deck. The windows take about 62,000 um2 of Metal5 from signal routing. The VSS Metal1
segment in the SB0/SB1 channel stays 0.9% within the limit, short of the 10% aimed at.
