Placement for the 150 MHz grade
===============================

The 150 MHz trial lost its worst paths to placement: the interpolator's S2 cone lay in
two bands on either side of the top sample-buffer macro, and each traceback engine's
state chain reached result registers beyond its survivor macro. This record gives the
placement regions that fix both, the fit of the placement wire model against the global
route, and the runs that judged them. Slack is setup at the slow corner in ns on the
1.4 RTL at 6.666 ns, unless a table says otherwise.

1. Runs
-------

Every run started from the same synthesis, floorplan, scan, grid and spare-cell
databases (the flow of 157956b at 6.666 ns) and ran ``make global_route`` from global
placement on, with ``-o build/flow/spares/cyanite_sync.odb`` so that the earlier stages
were kept. Runs 1 and 2 ran at 3 threads, runs 3 and 5 at 2 and run 4 at 1. The stage tables come from
``make trial_paths`` on each database. The base is the same flow without regions,
whose figures equal the trial's (runs/trial_150.rst).

===  =========================================================  ============================
Run  Placement                                                  Reached
===  =========================================================  ============================
0    base, no regions, committed wire model                     global route
1    S2 cone region, engine regions, committed wire model       global route
2    whole interpolator region (density 0.50), engine regions   tree stage, GRT-0183
3    as run 2 at density 0.55                                   tree stage, GRT-0183
4    as run 3 with the refitted model and a 0.20 ns margin      placement, stopped
5    as run 1 with the refitted model and a 0.20 ns margin      global route
===  =========================================================  ============================

The flow at the end of this work is that of run 1 (flow/global_place.tcl, the committed
wire model, ``SETUP_MARGIN`` 0.0).

2. Regions
----------

Two cones get a region of global placement each. Both are found by connectivity from a
macro's data outputs, so they hold when the logic inside them changes:

- the S2 cone, which is every cell between the sample-buffer read registers (the
  registers whose data input a ``u_sample_buffer*`` macro output reaches) and the
  ``u_interpolator*`` registers that they reach, with those registers;
- for each ``u_traceback*`` macro, its DOUT registers, the engine registers
  (``u_traceback*engine*``) whose data input they reach (the state register and the
  result bits that the chain decides), and the cells between.

The S2 region lies east of the sample-buffer column, from the halo to a width set by the
cone's area at a density of 0.50, between the mouths of the two channels (y 507.4 to
945.0 um), so that the select and sums read both channels without crossing a macro.
Each engine's region is the half of the survivor channel next to its macro's pins, 20
um deep, centred on the DOUT pins and as wide as its cells at 0.50 need. The regions
bind global placement alone and are removed after it, so repair places its buffers
freely. The script reports, for run 1:

::

    region s2_cone                       1522 cells    27530 um2  (820.8 507.4) (947.0 945.0)
    region trace_chain_1                   34 cells     1687 um2  (1080.8 146.3) (1229.6 169.0)
    ...
    region s2_cone                       1516 cells,  1516 inside after global placement

Global placement treats every region as a fence and counted the keep-out's placement
blockage inside each region, which gave the S2 region a density of -0.38 and stopped the
placement (GPL-0307). The rows already stop at the keep-out, so the script lifts its
blockage for global placement and puts it back after.

A region holding the whole interpolator (7,180 cells, 135,567 um2, over the column's
height) needed a lower step bound of global placement (``-max_phi_coef 1.03``, GPL-0307
at the default), and then placed best of all runs (-0.360 ns at density 0.55, against
-0.378 ns for the base), but the tree stage's estimate route stopped at both densities
with GRT-0183 (heap underflow in the 3D maze search, on ``clknet_3_1_0_dc_clk_regs`` and
on ``clock_trunk3_1_net``). The region lies around the clock root, and that route is in
the tree script, so the committed flow keeps the S2 cone alone.

3. Results
----------

The stage summaries of the base, run 1 and run 5 are given below (``clk``, and the
standard-cell area without fill).

=============================  ==================  ==================  ==================
Figure                         base                run 1               run 5
=============================  ==================  ==================  ==================
placement WNS, TNS, failing    -0.378, -2.388, 12  -0.687, -5.989, 24  -0.777, -14.82, 38
clock tree WNS, TNS, failing   -0.231, -1.041, 10  -0.428, -14.23, 113 -0.899, -8.749, 53
global route WNS, TNS          -0.863, -14.695     -0.757, -28.766     -1.003, -23.256
global route failing           35                  165                 112
global route hold, fast        0.050               0.006               0.052
``dc_clk`` setup, global route +1.352              +0.280              +0.120
global route wire (mm)         3,762               4,442               4,700
global route overflow          0                   0                   0
cell area, global route (um2)  1,080,528           1,098,033           1,097,197
=============================  ==================  ==================  ==================

The worst slack of each stage at placement and at global route follows. The placement
column is the placement estimate with ideal clocks, the global route column the flow's
own estimate after the tree and the repair rounds.

==============  ==============  ==============  ==============  ==============  ==============  ==============
Stage or unit   base, place     run 1, place    run 5, place    base, GR        run 1, GR       run 5, GR
==============  ==============  ==============  ==============  ==============  ==============  ==============
S0              +0.281          +0.144          +0.282          +0.144          +0.025          +0.067
S1              +0.313          +0.101          +0.209          +0.072          +0.078          +0.075
S2              -0.113          -0.085          +0.222          -0.863          +0.065          +0.070
S3              +0.046          -0.345          -0.530          +0.049          -0.048          -0.140
S4              -0.000          -0.008          -0.777          +0.056          -0.335          -1.003
S5              +0.324          +0.102          +0.229          +0.054          +0.124          +0.101
S7 R0           +1.095          +0.175          +0.224          +0.813          +0.067          +0.263
S8 R1           -0.020          -0.312          -0.643          -0.283          -0.562          -0.792
S9 R2           -0.404          -0.712          -0.685          -0.525          -0.757          -0.826
S10 R3          +0.032          -0.008          +0.006          +0.031          -0.099          -0.037
S11 R4          +0.318          +0.011          +0.337          +0.150          +0.056          +0.065
S12 R5          +0.148          +0.086          +0.266          +0.067          +0.093          +0.072
S13 R6          +0.569          +0.645          +0.319          +0.286          +0.289          +0.317
S14 R7          +0.070          +0.096          +0.334          +0.061          +0.114          +0.067
S15             +0.072          -0.026          +0.030          +0.283          -0.005          +0.076
output grant    +0.118          +0.003          +0.066          +0.062          -0.388          -0.188
traceback trace +0.428          +1.843          +1.716          -0.820          +1.083          +0.181
traceback word  +0.548          +1.481          +1.838          +0.692          +1.419          +1.585
traceback mem.  +0.720          +0.829          +0.825          +0.053          +0.268          +0.507
==============  ==============  ==============  ==============  ==============  ==============  ==============

The S2 region does what it was made for. At global route S2 rose from -0.863 to +0.065
ns, and its window select no longer drives a wire around the macro:

::

    base   sb_bist_rd_data[13]_reg/Q  buf_16 182 fF  a22oi_1 161 fF 1.722 ns  ...  slack -0.863
    run 1  sb_bist_rd_data[1]_reg/Q   buf_4  160 fF  a22oi_1   6 fF 0.261 ns  ...  slack +0.065

The read registers' long run east along the channels is now one buffered net (0.311 ns),
placed by placement repair. The engine regions took the traceback trace from -0.820 to
+1.083 ns and the survivor memory paths from +0.053 to +0.268 ns.

The other units lost. The interpolator's S3 and S4 are left apart from the S2
registers (S4 -0.335 ns in run 1), the detector and the output FIFO moved to make room
(grant -0.388 ns), the wire grew by 18%, and the failing endpoints rose from 35 to 165.
The detector's S8 and S9 paths are logic depth (30 cells on the worst) that the RTL
changes address. On this RTL the regions therefore move the worst path out of the
S2 stage but do not raise the worst slack of the block, and the flow keeps them
because S2 and the traceback are the two stages that placement alone could not close.

4. Wire model
-------------

The placement estimate gives each net a resistance and capacitance per um of Steiner
length. ``make wire_rc_fit_placement WIRE_RC_PLACE_DB=...`` routes the given database
again with the stage's layers and adjustments, fits those values to the global route
estimate of every net under the committed layer values, separately for horizontal and
vertical length and for signal and clock nets, and compares the slack of each endpoint
under the placement estimate of the committed and the new model with the global route's,
on the same database. The committed and fitted values are listed below (resistance in
ohm/um, capacitance in fF/um, nominal corner).

==================  ================  ================================  ================================
Net class           committed          fitted on the base (h / v),       fitted on run 1 (h / v),
                    (h and v)          capacitance weighted              absolute weights
==================  ================  ================================  ================================
signal resistance   1.999              1.635 / 2.215                     1.242 / 2.158
signal capacitance  0.1593             0.1565 / 0.1567                   0.1548 / 0.1769
clock resistance    2.477              1.484 / 2.741                     2.211 / 1.904
clock capacitance   0.1372             0.1533 / 0.1407                   0.1315 / 0.1836
==================  ================  ================================  ================================

On run 1 the fitted capacitance matches the global route to a total of 1.007 and a
median of +0.6% per net. Resistance reaches only 0.49 of the total, because vias and pin
access make up most of a short net's resistance and no per-um value holds them.

The worst 100 endpoints compare as follows (setup at slow, placement estimate minus
global route estimate on the same database).

=====================================  ==============  ==============  ===========
Database and reference                 Model           Mean, max (ns)  Correlation
=====================================  ==============  ==============  ===========
base, new route                        committed       +0.544, 1.927   -0.08
base, new route                        fitted on base  +0.574, 1.953   -0.09
run 1, new route, without recovery     committed       +0.223, 0.519   0.86
run 1, new route, without recovery     fitted on run 1 +0.228, 0.457   0.88
run 1, the stage's own routes          committed       +0.193, 0.320   0.82
run 1, the stage's own routes          fitted on run 1 +0.191, 0.293   0.81
=====================================  ==============  ==============  ===========

On the base the estimate missed S2 by 1.27 to 1.92 ns, a detour around the top macro
that no per-um value follows, so the fit changed nothing there. Once the regions
removed the macro crossings, the placement estimate followed the global route with a
correlation of about 0.85 but read about 0.2 ns optimistic on the worst 100, and the
fit moved that by under 0.01 ns on the mean. Recovery endpoints are left out of the
new-route rows (``--exclude '*/RESET_B'``), since one traceback engine's reset net read
-2.0 ns of recovery on the new route where the stage read +0.25 ns.

Run 5 placed with the fitted model and a setup margin of 0.20 ns at placement, which
the remaining optimism called for. Its S2 read +0.222 ns at placement and +0.070 ns at
global route, but S4 (-1.003 ns), S8 and S9 lost more than run 1, so the margin and
the fitted values were not kept. The committed model is unchanged and the fit target
stays for the next database. Repair at global route stays without buffering, as
before.

5. Not shown
------------

- The per-endpoint correlation of the placement stage's own slack with the global route
  stage's, across the tree and the repair rounds, was not computed; the stage table
  above is the comparison across stages.
- Each configuration ran once, and the runs differ by up to 0.3 ns on stages that no
  region touches, so the difference between run 1 and run 5 is within that spread.
- The whole interpolator region did not reach global route (GRT-0183 at the tree stage
  in runs 2 and 3; run 4 was stopped at that stage).
- Hold at fast read 0.006 ns in run 1, under the repair's 0.05 ns margin, and was not
  traced.
- Power, detailed routing, extraction and sign-off were not run. The 18% of extra wire
  will raise the power estimate.
- The RTL changes in progress (interpolator S2 sums, dot products, parallel traceback)
  were not available, so every figure is of the 1.4 netlist.
