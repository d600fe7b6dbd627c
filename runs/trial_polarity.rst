Trial of the polarity ECO on the release 1.1 layout
===================================================

The ECO stage (flow/polarity.tcl) was run as a trial on the database of the third
routed repair round of release 1.1, before its targets were set and before sign-off.
The 1.1 database was built by ``make all`` in a fresh checkout of e15b337, whose flow
stages are those of release 1.1 (build/flow, 8 threads, the detailed router on 14).
Each trial read the start database's own extraction, and the sign-off checks
``frozen``, ``equiv`` and ``structure`` were run on its database against the 1.1 final
database and the patched RTL's netlist.

First form of the edit
----------------------

An earlier form of the edit, with one 8:1 select and an inverter per group of eight
XNORs, ran from a copy of the script outside make. It passed ``frozen``, ``equiv`` and
``structure``::

    PASS  frozen       5 of 5 items passed
    figures: cells_added=105 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=555

The FIFO's write data, the path that takes the XNOR, went from +0.219 ns to -0.216 ns
at the slow corner on the stage's own extraction, so the select was split: two 4:1
muxes on ``grant[1:0]``, an inverter behind each, and one ``grant[2]`` mux at each group
of eight XNORs.

In-session extraction
---------------------

The first ``make polarity`` extracted the start database in the stage's own session,
since no extraction of the third round was at hand. The detailed router then stopped
on wires it read back from the database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(48.48, 0.42) end=(48.96, 0.84), layer Metal2 on net scan_out[5]
    Error: polarity.tcl, 1288 DRT-1010

Extraction rewrites the routed wires in memory, as the routed repair rounds already
note. The stage now takes the extraction of ``make``'s parasitics stage for eco3, made
in a session of its own.

Trial at 8e72583
----------------

The stage of 8e72583 ran through ``make polarity`` (27.9 minutes, 8 threads). It added
107 cells and 5 antenna diodes, moved, resized and removed none, routed 230 nets with
changed pins and mended 225 trunk nets as the repair rounds do:

=====================  ====  =====================  ====
Master                 Used  Master                 Used
=====================  ====  =====================  ====
sg13g2_xnor2_1         32    sg13g2_mux4_1          2
sg13g2_mux2_1          19    sg13g2_buf_8           2
sg13g2_sdfrbpq_1       16    sg13g2_buf_2           2
sg13g2_a21o_1          16    sg13g2_inv_2           2
sg13g2_nor3_1          2     sg13g2_nor4_1          2
sg13g2_and2_1          2     sg13g2_and3_1          2
sg13g2_and4_1          2     sg13g2_nand2_1         2
sg13g2_mux2_2          1     nand3, nor2, nor2b     3
=====================  ====  =====================  ====

Sign-off's ``frozen``, ``equiv`` and ``structure`` passed on it::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    figures: cells_added=107 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=546

Its timing on the stage's own extraction, in ns::

    worst slack (ns)              setup    setup     hold     hold
                                   slow     fast     slow     fast
    extracted, on entry          -0.051    2.453    0.187    0.052
    extracted, routed            -0.178    2.453    0.187    0.048
    FIFO data, on entry           0.219    4.350
    FIFO data, estimated          0.144    4.321
    FIFO data, routed            -0.178    4.162

The worst path runs from the round-robin grant through the new select to a FIFO
entry::

     8    0.130    0.809    0.653    5.016 ^ _30007_/Y (sg13g2_inv_1)
     7    0.055    0.354    0.562    5.578 ^ place19268/X (sg13g2_buf_1)
     1    0.018    0.154    0.579    6.157 v invert_select_low/X (sg13g2_mux4_1)
     4    0.025    0.111    0.142    6.299 ^ invert_select_low_inverter/Y (sg13g2_inv_2)
     8    0.093    0.591    0.596    6.895 ^ invert_select_0/X (sg13g2_mux2_1)
     1    0.015    0.290    0.439    7.333 ^ invert_xnor_20/Y (sg13g2_xnor2_1)
     8    0.112    0.115    0.269    7.602 ^ place18818/X (sg13g2_buf_8)
     6    0.058    0.374    0.427    8.029 ^ place18817/X (sg13g2_buf_1)
                                     8.039   data arrival time
                                    -0.178   slack (VIOLATED)

The group mux drives eight XNORs spread over the FIFO's width (93 fF), a wire that the
sizing's placement estimate had missed. Timed on the same extraction with the four
group muxes at drive 2, the FIFO's worst slack was -0.028 ns, and the worst bits
were then those whose tree head has several loads (bit 18, five pins on the XNOR's
output net, 0.537 ns in the XNOR). The inverters at drive 4 gained nothing.

=====  ===============  ==================
Bit    Slack (ns)       Pins on XNOR net
=====  ===============  ==================
18     -0.028           5
31     -0.016           2
24     -0.012           2
12     +0.021           2
13     +0.025           2
=====  ===============  ==================

Changes taken to the sign-off run
---------------------------------

The group muxes keep drive 2 outside the stage's sizing, and an XNOR whose tree head
has more than one load drives it through a ``sg13g2_buf_4`` beside it. Targets were
set from this trial with room for those buffers and for antenna diodes: at most 120
cells added, none removed, resized or moved, and at most 600 nets rerouted
(specification, section Polarity ECO).

Not checked in the trials: timing at sign-off's extraction, DRC, LVS, drop and EM, the
bench on the netlist. They are in the sign-off record of the ECO.
