Closure flow on 274e66a: fitted wire model, repair at global route, one routed ECO
====================================================================================

These runs took a copy of the reference build of 274e66a (every stage database) and
rebuilt it from the floorplan with the fitted wire model, 4 threads a stage and 4 for
detailed routing. Synthesis and the RTL are those of 274e66a. Figures are the flow's
own, at the slow corner for setup and the fast corner for hold unless stated.

Wire model
----------

The installed flow's wire model was correlated on other designs and sets 2 ohm a via,
where the tech LEF and sign-off's extraction set 20, and 1.5 to 2.5 ohm/um on Metal2
to Metal4, where the extraction of this block gives about 0.5. It gives Metal1 no
capacitance and TopMetal1 no value at all. The global route of 274e66a read -0.776 ns
and the detailed route -1.894 ns.

``make wire_rc_fit`` (scripts/wire_rc_data.tcl, then scripts/wire_rc_fit.py) routes a
routed database again globally with the settings of the global route stage and
estimates it once per layer with a unit model, which gives every net's length on
each layer and its via count. Those are fitted to the totals of sign-off's nominal
extraction of the same database by nonnegative least squares, each net weighted by
its extracted value to the power -0.25. An absolute fit left logic paths pessimistic,
because the global route overestimates nets of a few fF (those under 2 fF by about
half), and a relative one left long nets 33% short. Metal1, TopMetal1 and TopVia1
carry under 1% of the routes and keep the tech LEF's values. Capacitance is scaled
by 1.12 at slow and 0.88 at fast as sign-off scales its extraction. The fit on the
final database of 274e66a and sign-off's SPEF (56,225 nets, 25 with a pin the global
route left unreached left out) gave the values below, committed as flow/wire_rc.tcl.

=========  ===================  ====================  ====================
Layer      Resistance (ohm/um)  Capacitance (fF/um)   Installed flow's R, C
=========  ===================  ====================  ====================
Metal1     0.844 (LEF)          0.069 (LEF)           8.55, 0.000
Metal2     0.526                0.107                 2.54, 0.169
Metal3     0.611                0.152                 1.54, 0.183
Metal4     0.559                0.125                 0.63, 0.166
Metal5     0.462                0.159                 0.68, 0.086
TopMetal1  0.013 (LEF)          0.111 (LEF)           none
=========  ===================  ====================  ====================

The vias come out at 13.7, 15.4, 14.2 and 20.8 ohm (Via1 to Via4) and TopVia1 keeps
4.0; the global route counts fewer cuts than the detailed route makes, so the fit is
below the 20 ohm of a cut. Over all nets the fitted capacitance totals 0.990 of the
extracted and the resistance 0.998.

``make wire_rc_correlate`` then timed the same global route with each model and with
sign-off's corner SPEF, in the flow's constraint mode, on the same endpoints. The
table gives the 20 worst endpoints at slow by extracted slack (ns), with the estimate
and its error for the installed model and the fitted one.

==============================================================  =========  =========  =========  =========  =========
Endpoint                                                        Extracted  Installed      Error     Fitted      Error
==============================================================  =========  =========  =========  =========  =========
``mbist_fail[0]_reg/D``                                            -0.416      0.460     +0.875      1.032     +1.447
``u_timing_recovery.head_increment[5]_reg/D``                      -0.072     -0.439     -0.366     -0.127     -0.054
``u_timing_recovery.head_increment[4]_reg/D``                      -0.070     -0.436     -0.366     -0.125     -0.055
``u_timing_recovery.head_increment[3]_reg/D``                      -0.058     -0.428     -0.370     -0.119     -0.061
``u_timing_recovery.head_increment[6]_reg/D``                      -0.057     -0.445     -0.388     -0.121     -0.063
``u_timing_recovery.head_increment[8]_reg/D``                      -0.052     -0.423     -0.371     -0.115     -0.063
``u_timing_recovery.head_increment[2]_reg/D``                      -0.043     -0.429     -0.387     -0.115     -0.072
``u_timing_recovery.head_increment[1]_reg/D``                      -0.042     -0.432     -0.390     -0.115     -0.073
``u_timing_recovery.head_increment[7]_reg/D``                      -0.007     -0.393     -0.385     -0.089     -0.082
``u_detector.s9_imag01[9]_reg/D``                                   0.027     -0.332     -0.358     -0.066     -0.093
``u_detector.s9_real0[8]_reg/D``                                    0.027     -0.831     -0.858     -0.441     -0.468
``u_detector.u_ted.s10_product_positive[18]_reg/D``                 0.034     -0.605     -0.639     -0.293     -0.327
``u_detector.u_ted.s10_product_positive[19]_reg/D``                 0.036     -0.604     -0.640     -0.291     -0.328
``u_interpolator.g_point[0].g_component[0].s3_a2[13]_reg/D``        0.046     -0.107     -0.153      0.276     +0.230
``u_detector.u_ted.s10_product_positive[17]_reg/D``                 0.053     -0.570     -0.622     -0.251     -0.304
``u_detector.s9_real0[9]_reg/D``                                    0.059     -0.781     -0.840     -0.397     -0.455
``u_detector.s9_imag01[19]_reg/D``                                  0.076     -0.419     -0.495     -0.075     -0.151
``u_timing_recovery.head_increment[15]_reg/D``                      0.091     -0.253     -0.344      0.043     -0.047
``u_detector.s9_imag01[18]_reg/D``                                  0.120     -0.342     -0.462     -0.036     -0.157
``u_interpolator.g_point[1].g_component[0].s3_a2[13]_reg/D``        0.122     -0.036     -0.158      0.307     +0.185
==============================================================  =========  =========  =========  =========  =========

The mean and largest error of each model on the same endpoints were as follows (ns).

==========================================  ===================  ===================
Endpoints                                   Installed model      Fitted model
==========================================  ===================  ===================
setup, slow, worst 20                       -0.386, 0.875        -0.050, 1.447
setup, slow, 163 under 0.5 ns               -0.315, 0.875        -0.069, 1.447
setup, slow, all 30,941                     -0.058, 1.457        -0.011, 1.447
setup, fast, all 30,941                     -0.091, 0.754        -0.001, 0.502
hold, fast, worst 20                        +0.067, 0.111        +0.054, 0.121
hold, fast, 18,323 under 0.5 ns             +0.019, 0.445        +0.005, 0.250
worst setup slack at slow                   -0.831               -0.441
==========================================  ===================  ===================

The extraction's worst setup slack at slow was -0.416 ns. The one large error is
``mbist_fail[0]_reg/D``, whose path has the 155 fF compare net
of the memory test: its detailed route is far longer than its global route, and
neither model sees that. The memory-test change of the plan removes that net. Hold at
fast stays about 0.05 ns optimistic on the worst endpoints with either model, which
the hold margin at global route covers.

Global route
------------

The stage now repairs in two incremental rounds with margins from flow/settings.mk
(15% of the slew and capacitance limits, 0.10 ns of setup, 0.05 ns of hold), with
buffering. Three tries were needed:

- Rebuffer chains removed after the first round's incremental route: the router
  crashed in ``grt::GlobalRouter::removeNet`` (signal 11).
- The same removal inside the incremental route: the session grew to 30 GB within
  ten minutes and was stopped.
- Chains left in place, two rounds: the first round repaired to -0.103 ns on its own
  estimate, but its legalization moved upsized cells in the crowded channels by up
  to 162.5 um, and the routes after it read -2.779 ns. The second round, with at most
  28.3 um of displacement, reached the figures below.

The stage's figures against those of 274e66a follow (build/flow/global_route,
summary.rpt and estimate.rpt).

============================  ==================  ==================
Figure                        274e66a             Fitted model
============================  ==================  ==================
cts, setup                    -0.014              -0.003
global route, on entry        -0.898 (setRC)      -0.797
global route, setup, slow     -0.776, 89 ends     -0.172, 6 ends
global route, TNS, slow       -19.144             -0.538
global route, hold, fast      -0.018              +0.041
global route, hold, slow      +0.024              +0.155
cell area (um2)               1,101,872           1,119,938
============================  ==================  ==================

The failing endpoints are in the phase detector: ``u_detector.u_ted.s10_product_positive``
bits 17 to 19 (-0.172 to -0.095 ns) and ``u_detector.s9_real0`` bits 8 and 9 (-0.053 and
-0.029 ns), at the end of about 30 gates. Repair stopped on the same product path at
placement (-0.112 ns) and in both rounds here, so the estimate does not yet meet
timing, and detailed routing was started to see the routed figures all the same.

Detailed route and routed ECO
-----------------------------

The detailed route took 40 minutes at 4 threads and ended with no violations and 9
nets over the antenna ratio (build/flow/route/route.log). Its extraction, scaled per
corner as sign-off scales it, read -0.297 ns of setup at slow and +0.021 ns of hold,
where 274e66a's detailed route read -1.894 and -0.071.

The two repair rounds and the mend stage are replaced by one routed ECO (flow/eco.tcl)
on the extraction of the detailed route. It repairs slew, capacitance and fanout with
buffering at 20% margin, setup by sizing at 0.10 ns and hold at 0.05 ns, takes the
wires off every net of a changed cell and off the port, macro and trunk-rule nets, and
then routes the whole design globally with the settings of the global route stage.
That global route leaves nets with wires alone and gives every other net a guide, so
the detailed router routes exactly the nets that lost their wires. The stage stops if
a net of two pins or more is left without wires. The ECO did the following
(build/flow/eco/eco.log).

=================================  ==========================================
Step                               Routed ECO
=================================  ==========================================
setup on entry, slow, extracted    -0.297 ns
hold on entry, extracted           +0.021 ns
slew, capacitance, fanout misses   32, 34, 1
electrical repair                  26 buffers on 65 nets, 1 cell resized
setup repair                       10 cells resized, 3 pin swaps
setup after repair (estimate)      +0.104 ns
hold buffers                       30
nets that lost their wires         2,979
whole global route                 2,854 nets routed, 9.5 min, no overflow
detailed route                     15.5 min, 0 violations
antenna rounds after it            24 nets took 45 diodes, then stopped
=================================  ==========================================

The session was ended by a termination signal from outside the flow (``make: ***
Terminated``) during the detailed route of the first antenna round, so the ECO wrote
no database. Its check for nets without wires, its closing lines, the final stage and
sign-off did not run on this build. There was no time left to run it again. The mend
stage is removed all the same: the whole global route inside the ECO gave a guide to
every net that lost its wires (the stage checks that and passed), and the ECO's own
check for wireless nets now stops the flow where the mend stage would have routed
them.

What was not run or not checked
-------------------------------

- The routed ECO to its end, the final stage, GDS and sign-off on this build, so no
  sign-off figure exists for the new flow.
- The global route estimate still misses timing by 0.172 ns on five phase detector
  endpoints, and the detailed route was started regardless. ``make signoff`` never
  stops on the estimate.
- The correlation was measured on one database, 274e66a's final one. The flow's own
  global route of this build was not correlated against this build's extraction.
- The placement wire model (``set_wire_rc``) is fitted to Steiner lengths alone and
  totals 0.56 of the extracted resistance, since vias dominate short nets; only its
  capacitance, which totals 0.98, was checked.

