Probe: the ECO changes of 211b84b as a third round on the release layout
========================================================================

Before the fifth pass reached its ECO rounds, the ECO script of 211b84b (Metal2 notch
mend of trunk-rule nets, macro inputs held to 0.55 ns at the slow corner) ran as a
third round (``eco3.tcl``) on the database and extraction of the release layout's
second round (b0c1672, build copied to /var/cache/cyanite-e3, 6 threads, 19.4
minutes). The final stage was run on it, the GDS streamed, and ``signoff run --only
slack,electrical,clocks,antenna,routing`` made on that GDS (build/signoff/probe). The
clock tree change of 211b84b is not in this layout: it restarts the clock tree stage.

What the round did
------------------

Repair added 8 cells and resized 1; the macro input margin buffered ``A_BIST_EN`` of
traceback engines 2, 3, 6 and 7 (0.55 to 0.72 ns on the round's entry extraction);
the electrical repair took the BIST address pins of TB1 and TB5. After the first
detailed route, the notch finder reported the same net and gaps as sign-off's routing
check on the earlier probe::

    Metal2 notch in u_core_regs.g_channel\[5\].g_gate\[0\].u_gate.gated_clk at {689660 302080 689915 302200} {689715 302080 689915 302200}
    nets routed again for dropped segments or notches: 221, left: 0

The finder reads no notch on the written database.

Sign-off on its GDS
-------------------

=====  ========  ==========  =========
Mode   Corner    Setup (ns)  Hold (ns)
=====  ========  ==========  =========
func   slow      +0.129      0.209
func   typical   1.786       0.109
func   fast      2.480       0.059
shift  slow      14.268      0.209
shift  typical   17.810      0.107
shift  fast      19.715      0.050
=====  ========  ==========  =========

::

    PASS  antenna      1 of 1 items passed, 35 s
    FAIL  electrical   19 of 20 items passed, 73 s
            fail pending/*: nothing fails under the pending row cyanite_sync:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 73 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    OPEN  clocks       20 of 22 items passed, 140 s
            fail slew/func/typ_1p20V_25C: 172.86 ps (at most 150), u_sample_buffer.flush_ack_reg/CLK
    PASS  routing      6 of 6 items passed, 184 s

Setup, hold, the slews and routing are met on this layout; slack and electrical fail
only on their pending rows, which nothing fails under. The clock slew stays, since its
cause is in the clock tree stage, which this probe did not rerun. DRC, LVS and the own
checks were not run on it.
