Timing correlation of the flow with sign-off on the release 1.2 layout
======================================================================

The flow's final stage read -0.051 ns of setup slack at slow on the release 1.2
layout, where sign-off read +0.158 ns on the same database, so the routed repair
rounds worked on paths that sign-off calls met. This record finds the cause, gives
the flow's timing before and after the change that makes it read sign-off's inputs,
and names the differences that remain.

Every figure here is from one database, build/polarity/final/cyanite_sync.odb (the
signed-off 1.2 layout of 8efb829), timed by OpenROAD 26Q2 in build/h_corr on top of
52a676f. Sign-off's figures are those of its whole run on that layout
(build/signoff/polarity, timing/MODE/CORNER/sta.tsv and report.json). "Before" is the
flow of 52a676f with the standard-cell Liberty of 21f2ac4 (the kit's own files) and
its extraction (flow/parasitics.tcl and flow/final.tcl of 52a676f). "After" is the
installed flow's copy of the standard-cell Liberty, which sign-off reads, and the new
extraction. The SRAMs keep the kit's models in both, as in sign-off.

Inputs of the flow and of sign-off
----------------------------------

The inputs of the three timings are listed below.

==================  ==============================  ==============================  ==============================
Input               Flow before                     Flow after                      Sign-off
==================  ==============================  ==============================  ==============================
Standard cells      kit, libs.ref (rev. 0.1.4)      installed flow (rev. 0.1.3)     installed flow (rev. 0.1.3)
SRAM models         kit                             kit                             kit
Extraction rules    IHP_rcx_patterns.rules,         same                            same file content,
                    model index 0                                                   model index 0
Cut resistances     as held in the database         set: Cont 22, Via1 to Via4 20,  set: Cont 22, Via1 to Via4 20,
                    (the same values on 1.2)        TopVia1 4, TopVia2 2.2 ohm      TopVia1 4, TopVia2 2.2 ohm
Slow and fast       ``adjust_rc`` 1.12 and 0.88     capacitance unit 1.12 and       capacitance unit 1.12 and
                    on coupling and ground          0.88 pF on the nominal file     0.88 pF on the nominal file
Derates             SDC, 5% early and late,         same                            same
                    cells and nets
Analysis            OCV, CRPR, recovery, removal    same                            same, set explicitly
                    and gating checks (defaults)
==================  ==============================  ==============================  ==============================

Extraction. The flow's nominal SPEF of 1.2 equals sign-off's typical file line for line
except the date. Its slow and fast files carry scaled values where sign-off's carry the
nominal values under a scaled unit. Per net, the total capacitance of the two agrees to
1e-5 (451.6 pF at slow, 403.2 pF typical, 354.8 pF fast), and the resistance is the same
(9.02 Mohm in all). With the installed Liberty, the old slow file gives the same +0.158
ns as sign-off's. The extraction therefore had no share in the gap.

Liberty. The kit's files (revision 0.1.4) give each input pin a
``rise_capacitance_range`` and ``fall_capacitance_range`` whose upper end lies above
the pin's capacitance, by 8.5% at the median of 206 input pins (6.33 fF against
5.25 fF at the A input of ``sg13g2_xnor2_1``, rising, at slow). The timer loads late paths
with that upper end. The installed copy (revision 0.1.3) gives ranges equal to the
capacitance. A copy of the kit's slow file without the range lines gives +0.158 ns
too, so the whole gap of 0.209 ns is the range, and the small table differences
between the revisions change no slack on these paths. On the worst path, the loads
are about 5 to 7% higher with the kit's file (33.0 against 30.9 fF at the launching
register's output) and the arrival is 0.207 ns later (8.067 against 7.860 ns).

Change
------

Every stage now reads the Liberty that sign-off reads (flow/settings.mk). The
extraction of flow/parasitics.tcl sets the kit's cut resistances before it extracts,
whatever the database holds, writes the nominal file as typical.spef and derives
slow.spef and fast.spef from it by the capacitance unit, as sign-off does. On the 1.2
layout the three files equal sign-off's except the date line. The final stage calls
the same procedure and reads each corner's file at its own corner, and its summary
gives the worst setup slack at slow over every path group, which
scripts/check_correlation.py compares with sign-off's.

Results
-------

The flow's worst slack in each sign-off mode and corner is listed below, one OpenROAD
session per mode and corner, against sign-off's (scripts/correlate_timing.py, run in
build/h_corr/correlation). The last column reads the after inputs with the SPEF ahead
of the SDC as well, as sign-off does (section `Remaining gaps`_).

=====  =======  =====  ======  ======  ========  ==========  =========  ==============
Mode   Corner   Check  Before  After   Sign-off  Before gap  After gap  SPEF first gap
=====  =======  =====  ======  ======  ========  ==========  =========  ==============
func   slow     setup  -0.051  0.158   0.158     -0.209      +0.000     +0.000
func   slow     hold   0.187   0.209   0.209     -0.022      +0.000     +0.000
func   typical  setup  1.666   1.858   1.775     -0.109      +0.083     +0.000
func   typical  hold   0.101   0.108   0.108     -0.007      +0.000     +0.000
func   fast     setup  2.367   2.489   2.471     -0.104      +0.018     +0.000
func   fast     hold   0.048   0.059   0.059     -0.011      +0.000     +0.000
shift  slow     setup  14.161  14.446  14.445    -0.284      +0.001     +0.000
shift  slow     hold   0.187   0.209   0.209     -0.022      +0.000     +0.000
shift  typical  setup  17.715  17.875  17.875    -0.159      +0.000     +0.000
shift  typical  hold   0.087   0.107   0.107     -0.020      +0.000     +0.000
shift  fast     setup  19.630  19.764  19.765    -0.135      -0.001     +0.000
shift  fast     hold   0.036   0.052   0.052     -0.016      +0.001     +0.000
=====  =======  =====  ======  ======  ========  ==========  =========  ==============

Slack is in ns. The final stage itself, which times the flow's own mode (scan_en and
test_mode free) with the slow and fast corners in one session, was run again in
build/h_corr on the database that the 1.2 final stage read (the polarity ECO's
output), with the final stage and the Liberty of each side. Its summary gives:

=========================  ======  ======  ========
Figure (ns)                Before  After   Sign-off
=========================  ======  ======  ========
Worst setup, slow          -0.051  0.158   0.158
``clk`` hold, slow         0.200   0.209   0.209
``clk`` setup, fast        2.453   2.536   2.471
``clk`` hold, fast         0.048   0.059   0.059
=========================  ======  ======  ========

The before summary equals the committed 1.2 summary (build/polarity/final/summary.rpt)
in every line that the two share. ``make check_correlation`` passes on the after
summary (gap +0.000 ns) and fails on the before one (gap -0.209 ns).

Worst endpoints
---------------

The 20 worst setup endpoints of sign-off at slow in the functional mode are listed
below with the flow's slack before and after. Every one is a setup check, and the
flow's own 20 worst endpoints after the change are the same 20.

====  ====================================================  ===================================================  ======  =====  ========
Rank  Endpoint                                              Startpoint                                           Before  After  Sign-off
====  ====================================================  ===================================================  ======  =====  ========
1     u_detector.s9_real0[9]_reg/D                          u_detector.g_rotate[0].u_rotator.sine[0]_reg/Q       -0.051  0.158  0.158
2     u_output.g_entry[0].value[12]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.041  0.181  0.181
3     u_output.g_entry[3].value[12]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.039  0.182  0.182
4     u_output.g_entry[8].value[12]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.034  0.187  0.187
5     u_output.g_entry[2].value[12]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.033  0.189  0.189
6     u_detector.s9_real0[8]_reg/D                          u_detector.g_rotate[0].u_rotator.sine[0]_reg/Q       -0.011  0.192  0.192
7     u_output.g_entry[1].value[12]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.028  0.194  0.194
8     u_output.g_entry[15].value[12]_reg/D                  u_output.last_grant[0]_reg/Q                         -0.025  0.197  0.197
9     u_output.g_entry[11].value[12]_reg/D                  u_output.last_grant[0]_reg/Q                         -0.023  0.198  0.198
10    u_traceback.g_engine[1].u_engine.trace_state_reg/D    u_traceback.g_engine[1].u_engine.trace_state_reg/Q   0.148   0.199  0.199
11    u_traceback.g_engine[2].u_engine.trace_state_reg/D    u_traceback.g_engine[2].u_engine.trace_state_reg/Q   0.153   0.201  0.201
12    u_output.g_entry[10].value[31]_reg/D                  u_output.last_grant[0]_reg/Q                         -0.019  0.202  0.202
13    u_output.g_entry[0].value[24]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.016  0.204  0.204
14    u_output.g_entry[3].value[24]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.014  0.206  0.206
15    u_output.g_entry[2].value[24]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.008  0.212  0.212
16    u_output.g_entry[13].value[12]_reg/D                  u_output.last_grant[0]_reg/Q                         -0.007  0.215  0.215
17    u_output.g_entry[12].value[12]_reg/D                  u_output.last_grant[0]_reg/Q                         -0.005  0.216  0.216
18    u_output.g_entry[14].value[12]_reg/D                  u_output.last_grant[0]_reg/Q                         -0.004  0.218  0.218
19    u_output.g_entry[5].value[24]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.002  0.218  0.218
20    u_output.g_entry[1].value[24]_reg/D                   u_output.last_grant[0]_reg/Q                         -0.001  0.219  0.219
====  ====================================================  ===================================================  ======  =====  ========

With the kit's Liberty, 18 of these endpoints failed. The two traceback state
registers moved least, by about 0.05 ns against 0.20 to 0.22 ns for the others.

Remaining gaps
--------------

What remains after the change comes from the order in which the SDC and the SPEF are
read. The worst functional setup paths at typical and fast run from ``m_axis_tready``
to ``u_output.count[4]_reg/D``, and the shift mode's from ``paddr[5]``. Port budgets
count from the register that ``at_mean_arrival`` finds nearest the mean clock arrival
when the SDC is read. The flow reads the SDC before the SPEF, so that register is
chosen on latencies without wires, while sign-off reads the SPEF first. With the SPEF
read ahead of the SDC as well, every figure of the flow equals sign-off's to the last
digit given, 1.775 and 2.471 ns among them. In the final stage's two-corner session the
register is chosen across both corners, which gives the 2.536 ns of ``clk`` setup at
fast on the same path. These gaps are 0.083 ns at most, optimistic, on paths with more
than 1.7 ns of slack. The worst setup at slow is exact, and every hold figure lies
within 0.001 ns.

The flow's own mode also times the test controls. Their bound from ``scan_en`` to the
traceback clock gates reads 0.215 ns at slow after the change, the flow's second worst
path. Both sign-off modes hold ``scan_en`` constant, so should it ever become the flow's
worst, the check compares it with a sign-off path that is not its own.

Not checked
-----------

The release 1.3 layout was not built, so the correlation on it rests on this record and
on ``make check_correlation`` at the end of its run. The routed repair rounds
(flow/eco.tcl) read the SDC before the SPEF, as the final stage does, and the
extraction at the end of each round still scales with ``adjust_rc``, which gives the
same values as the unit to 1e-5. Sign-off's other checks were not run here.

Commands
--------

The before extraction was made with flow/parasitics.tcl of 52a676f, the after one with
the new file, each with FLOW_DIR holding a link to the 1.2 database as final/. The
final stage ran with the command of make's final rule, FLOW_DIR holding a link to the
database it read as eco3/: flow/final.tcl of 52a676f with CELL_LIB_DIR set to the
kit's folder (build/h_corr/final_before), and the new one (build/h_corr/final_after),
both with the new flow/report.tcl. Then::

    python3 scripts/correlate_timing.py --db build/polarity/final/cyanite_sync.odb \
      --before build/h_corr/before/parasitics/final --after build/h_corr/after/parasitics/final \
      --signoff build/signoff/polarity --out build/h_corr/correlation
    make check_correlation CORRELATION_SUMMARY=build/h_corr/final_after/final/summary.rpt \
      CORRELATION_REPORT=build/signoff/polarity/report.json
    make check_correlation_bad
