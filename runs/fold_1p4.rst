Sources of record after release 1.4
===================================

Release 1.4 was built from patches of the RTL, model and bench, applied by its make
targets to a copy of the 1.3 sources. For the 150 MHz grade those patches are folded
into rtl/, model/ and tb/ (commit ecf76cc), and the release 1.4 ECO stage leaves main.

1. Files
--------

The fold applied the three patches of 71e9f3a, the commit whose ``make signoff`` signed
off 1.4, to the tree with ``patch -p1``. The check compared every file under rtl/, tb/
and model/ with the patched copy that 1.4 signed off, made again in a worktree of
71e9f3a by the same three patches::

    git worktree add WT 71e9f3a
    cd WT && for p in eco/metal_rtl.patch eco/metal_model.patch eco/metal_bench.patch; do patch -s -p1 < $p; done
    find rtl tb model -type f | sort | xargs md5sum > fold.md5
    cd MAIN && md5sum -c fold.md5

The result is given in the table below.

==============================================  =========================================
Item                                            Result
==============================================  =========================================
Files in the patched copy of 71e9f3a            53 (rtl/ 33, tb/ 7 with tb/gate/, model/ 13)
Files under rtl/, tb/ and model/ after the fold  the same 53 names, none more or fewer
Digests that differ                             0
==============================================  =========================================

2. Netlist
----------

Synthesis of the folded RTL at the 140 MHz grade (``make synth CLOCK_PERIOD=7.142
FLOW_DIR=build/fold140``, ABC target 5.0 ns) wrote a netlist byte for byte that of the
1.4 sign-off (``build/metal/synth/cyanite_sync.v`` of the 71e9f3a build, the netlist that
equivalence compared the 1.4 layout with).

=====================================  ==================================  ==================================
Figure                                 1.4 netlist (71e9f3a)               folded RTL at 7.142 ns (ecf76cc)
=====================================  ==================================  ==================================
MD5 of the netlist                     4d31b40138ad8abd61b1d26af561ae3a    4d31b40138ad8abd61b1d26af561ae3a
Cells (macros)                         40,645 (12), 40,633 without         40,645 (12), 40,633 without
Cell area                              779,741.7 um2                       779,741.7 um2
=====================================  ==================================  ==================================

The 150 MHz grade's synthesis (``make synth``, ABC target 4.6 ns) wrote the same
netlist, byte for byte: at either target ABC's delay mapping chooses the same cells, so
the grade's synthesis adds no cell and the paths at 6.666 ns are those of 1.4's
netlist (runs/trial_150.rst).

3. Not repeated
---------------

The 1.4 layout was not rebuilt from main. Main no longer holds the ECO stage, and 1.4
is rebuilt from 71e9f3a (README, section Releases).
