Spare cells
===========

Release 1.3 carries groups of spare cells for later metal-only changes. The spare
stage (``flow/spares.tcl``) runs between the power grid and global placement. It
places the groups FIRM on free rows, ties their inputs and marks them dont_touch.
The clock tree stage then hangs each group's clock gate on a clk leaf net
(``flow/spares_clock.tcl``). ``make check_spares`` checks the groups on any later
database.

The figures below come from the release 1.1 grid database (same outline, rows,
macros and keep-out as 1.2), run with the working tree of commit 52a676f at 4
threads. The grid database was copied, and the spare, global placement, placement
and clock tree scripts were run on it in turn.

1. Groups
---------

Each group holds the cells below. All are packed into a block of four rows,
25.92 x 15.12 um.

==================  =====  =====================================================
Cell                Count  Inputs
==================  =====  =====================================================
sg13g2_sdfrbpq_1    2      D, SCD, SCE low, RESET_B high, CLK from the gate
sg13g2_slgcp_1      1      GATE and SCE low, CLK on clk
sg13g2_mux2_1       2      A0, A1, S low
sg13g2_nand2_1      4      A, B low
sg13g2_nor2_1       4      A, B low
sg13g2_inv_1        4      A low
sg13g2_buf_4        2      A low
sg13g2_tielo        5      36 inputs, at most 8 on each
sg13g2_tiehi        1      2 inputs
==================  =====  =====================================================

Outputs are open. Cells are named ``spare_NN_KIND_N`` (``spare_07_nand2_3``), the
gate ``spare_NN_gate``, and nets ``spare_NN_low_N``, ``spare_NN_high_N`` and
``spare_NN_clock``.

2. Count and spread
-------------------

The stage seeds 56 groups farthest first from the core's centre and moves each
towards the farthest row point that it serves. There are 1,400 cells in all:
1,008 spare logic cells, 56 clock gates and 336 tie cells. The 1,008 logic cells
are 1.8% of the 56,800 cells of the 1.2 layout. The count follows from the reach
of 150 um and was set to leave some margin, since the rows run close to the macro
columns and the keep-out, where a group serves only half a circle. The stage
reports::

    spare group: 25 cells with 36 low and 2 high tie inputs, block 25.92 x 15.12 um
    spare spread: 56 groups, farthest steering point 138.4 um
    spare spread: farthest row point 142.2 um from a group, at 167.7 897.8 um

The check gave the following at each stage, measured from the centre of each
placed standard cell to the centre of the nearest group.

============  ===========  =====================  ========
Stage         Other cells  Farthest cell (um)     Failures
============  ===========  =====================  ========
global_place  52,741       142.2                  0
place         53,448       142.2                  0
cts           55,880       142.2                  0
============  ===========  =====================  ========

All 1,400 spare cells kept their place, orientation, master, status and dont_touch
from the spare stage to the clock tree stage. Tie fanout repair in global placement
skips them (it inserted 7,343 tiehi and 570 tielo cells for the other logic only).
Global connection also skips dont_touch cells (ODB-0383), so the stage connects
supplies before it marks the spares.

``make check_spares_bad`` removes ``spare_07_inv_2`` and moves group 00 53 rows
south. The check then fails as it must::

    FAIL spare_07: 3 of 4 sg13g2_inv_1
    FAIL spread: a row point at (1128.8, 697.4) is 207.0 um from every group, over 150 um
    FAIL spread: a standard cell at (1128.5, 697.4) is 206.9 um from every group, over 150 um

3. Sign-off
-----------

The early run on the global placement database passed::

    PASS  exceptions   3 of 3 items passed, 82 s
    PASS  constrained  19 of 19 items passed, 82 s
    PASS  sdc          22 of 22 items passed, 82 s
    figures: timed_endpoints=43606 exceptions=22 excepted_endpoints=856 max_delays_ns=47.142

A configuration outside the repository, with the block's limits and common part,
``files`` at the 1.1 synthesized netlist and the clock tree database, ran
``structure``, ``equiv`` and ``crossings``. The first structure run could not read
the netlist, because each tie net had the name of its tie cell::

    ERROR structure    0 of 1 items passed, 6 s
            error run: yosys exited with 1: .../layout/final.v:183759: ERROR: Cannot add cell
            `\spare_00_tiehi_0' because a signal with the same name was already created ...

The tie nets were renamed (``spare_NN_low_N``), and on the rebuilt database all
three checks passed with no entry for the spares::

    PASS  structure    7 of 7 items passed, 9 s
    PASS  equiv        6 of 6 items passed, 17 s
    PASS  crossings    9 of 9 items passed, 20 s

The spare flops' clock pins carry no clock arrival in the timer, because the gate's
enable and test enable are tied low and GCLK is then a constant. They are still
listed by ``all_registers -rise_clock clk``, with an arrival of -INF, so every
arrival statistic of the flow and its checks must leave them out. The mean clock
arrival that the port budgets count from was not disturbed (1.565 ns at slow and
0.719 ns at fast on the clock tree database). A copy of the placed database with
the two flops of group 00 tied low at CLK also passed the early ``constrained``.
The gate serves the later change: tying GATE high in metal clocks a spare flop
from its leaf without touching the tree.

4. Clock hookup
---------------

The tree's leaf clusters are cut evenly, so 785 of 867 leaf nets carry the full 8
loads, and a gate hung after the tree on the nearest leaf with a free slot can be
far from it. The second way adds each spare gate's CLK to the ungated sinks, so
that the tree puts it into a leaf cluster like a register. The two ways compare as
follows, on the same placement.

=============================================  ===================  =================
Figure                                         Hung after the tree  In the clustering
=============================================  ===================  =================
leaf nets with 8 loads                         785 of 867           785 of 882
gate to the net's nearest pin, median (um)     118                  18
gate to the net's nearest pin, longest (um)    409                  97
worst sink slew on those leaf nets, slow (ns)  0.477                0.161
worst register clock pin slew, slow (ns)       0.216                0.169
clk skew at slow, stage report (ns)            0.233                0.242
=============================================  ===================  =================

Hanging after the tree puts up to 409 um of wire on a leaf and takes its sinks to
0.477 ns of slew. In the clustering every gate lies within 100 um of its leaf's
nearest pin, and the slew on those leaves stays with the other registers'.
``hang_spare_gates`` serves both ways: it leaves a gate that the tree has clustered
on its leaf and hangs any other on the nearest leaf with a free slot.

5. Not checked
--------------

The whole sign-off run (slack, clocks, electrical, power) needs a routed layout and
was not run. ``gate_scan.py``, which now skips the spare flops by name, was not run,
since it reads the final netlist. ``check_floorplan.py`` still counts the spare flops
as scan flops in no chain, and ``check_clocks.py`` counts their clock pins and treats
a spare gate as a trunk cell.
