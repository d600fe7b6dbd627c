Supply grid at 150 MHz
======================

At the 136 mW of the 150 MHz grade the channel between the sample-buffer macros SB0 and
SB1 was expected to leave about 8.4% of Metal1 margin at 1.25 times the peak current
(specification, section The 150 MHz grade), under the 10% bar. Its rows already carry
6.4 um Metal5, the most that the rails' via stacks allow. Commit 5caf8ea adds two wide
stripes in each macro halo on either side of a column channel's rows, where neither
rails nor via stacks lie, as the specification's section on tap windows now describes.
The taps, the TopMetal1 stripes and every pin stay as they were.

1. Method
---------

No layout was routed. ``make grid_em`` (scripts/grid_em.tcl, 3 threads) solves each
supply net of a placed database with OpenROAD's ``analyze_power_grid``, fed by a square
on its tap stripe at each of the five taps, and ``check_em`` judges the currents at
1.25 times with the same margin arithmetic as on a routed layout. The power of each
cell comes from the timer at the typical corner. No workload activity of the grade
exists yet, so the timer's default toggle rates are used and each kind of cell is
scaled to its share of the 1.2 sign-off's power check (runs/budget_1p3.rst), 136.0 mW
in all. The flops, clock gates and gated flops share their kind's power evenly, and
the clock tree's share goes to the flops before the tree is built. The lines of a run
are::

    grid_em: flop         88.192 mW given to each cell evenly
    grid_em: sram_2p      22.665 mW given to cells by the timer's estimate
    grid_em: VDD drop 5.282 mV, 0.440% of 1.2 V, at u_interpolator.previous\[82\]_reg_2828
    grid_em: VSS drop 6.033 mV, 0.503% of 1.2 V, at fanout21725

The estimate is harsher than sign-off. In the channel it reads -29.0% where the
specification scales the 1.3 sign-off to about 8.4%, because the spread of cell power
follows the timer, not the workload. Its figures compare grids with one another and
are not sign-off margins.

The first column below is the placement database of main at 157956b (flow at 8
threads, grid of main). The second is this branch's flow to placement at 3 threads
(``make place THREADS=3``) with the grid of 5caf8ea and the spare groups of the next
commit, so the cells moved as well.

2. Results
----------

The least margin of each layer and via over the whole block is given below, VDD first.

==========  ===================  ===================
Layer       main                 This grid
==========  ===================  ===================
Metal1      -11.9% / -29.0%      4.3% / 28.0%
Via1 to 3   92.5% / 92.1%        91.7% / 91.6%
Metal2      93.1% / 88.1%        95.9% / 91.7%
Metal3      99.0% / 98.3%        99.4% / 98.8%
Metal4      35.9% / 48.6%        36.3% / 49.1%
Via4        84.8% / 87.2%        84.9% / 87.4%
Metal5      26.4% / 24.4%        26.9% / 24.9%
TopVia1     19.4% / 21.2%        19.9% / 21.8%
TopMetal1   60.2% / 59.8%        60.3% / 59.8%
Drop        0.470% / 0.524%      0.440% / 0.503%
==========  ===================  ===================

The worst Metal1 segment of each area follows, from ``check_em`` on the current files
cut to the area (margin, VDD first). The tap areas reach 140 um either side of each
tap and run from y = 560 to 810 um, tap 1 lies over SB1 with no rows, and the keep-out
areas are those of runs/em_keepout.rst.

=================  ===================  ===================
Area               main                 This grid
=================  ===================  ===================
SB0 to SB1         -0.6% / -29.0%       37.2% / 31.0%
SB2 to SB3         27.7% / 32.3%        52.6% / 31.9%
Tap 0              80.2% / 99.2%        80.0% / 95.6%
Tap 2              24.1% / 25.5%        18.7% / 28.0%
Tap 3              36.9% / 33.4%        28.0% / 29.2%
Tap 4              51.2% / 37.8%        60.2% / 42.4%
Keep-out, south    50.0% / 41.5%        48.5% / 40.1%
Keep-out, west     75.0% / 69.0%        71.8% / 76.0%
=================  ===================  ===================

In the SB0/SB1 channel the worst segments of main lay at its west end, VDD at (101.5,
540.5) on the rail under the wide stripe and VSS at (117.8, 551.3), where the channel
feeds the input strip. With the halo stripes they read 0.314 mA/um (VDD, at (158.8,
548.1)) and 0.345 mA/um (VSS, at (112.6, 544.3)).

A first version ended the halo stripes at the column's halo edge (x = 77.92 um), which
cut them off from the TopMetal1 VDD stripe at x = 78.58 um. On the placement of main
it left the channel at 0.3% (VDD) and -3.2% (VSS), since the current of the input
strip still ran on the rails between x = 78.58 and 119.62 um. The VDD halo stripes now
reach across that stripe, and the VSS ones meet their own at x = 85.58 um.

3. Not checked
--------------

The least Metal1 margin of the block on this placement, 4.3% (VDD), lies on a cell's
pin finger at (929.9, 540.8) um, 63 um south of tap 2's window, and main's, -11.9%,
on a finger at (1017.9, 154.7) um west of TB0's halo. Both move with the placement,
as the earlier records found of the fingers. The tap window rule of the specification
would take tap 2's window down to such rails, which was not done. Sign-off's drop and
``check_em`` on a routed layout of the grade decide these places.

No DRC deck ran on the new stripes. A scratch script found no Metal5 shapes of
different nets closer than 0.24 um within 30 um of either channel on the grid
database. The stripes add about 6,900 um2 of supply Metal5 in the halos west of tap 0,
where the channels' write-side signals also run on Metal5, and no global route was
made on the new grid. The Metal5 density of the windows over the channels was not
measured against the LEF's 60%.
