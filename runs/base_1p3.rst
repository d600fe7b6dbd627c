The 1.3 base of the metal-only ECO
==================================

Release 1.4 reuses every base mask of release 1.3, so its new metal must land on the
layout that was signed off, not on a rebuild that merely passes the same checks. The
signed-off build (``make signoff SIGNOFF_ARGS=--record`` started at 2c01b5e on the flow
of d47a849) was still at hand, and ``eco/base_1p3.digest`` was generated from its
``build/flow/final/cyanite_sync.gds`` and ``.def`` by ``make base_digest``. The file holds
one geometry digest per GDS layer and datatype (34 layers, dates and cell names left
out), a digest of the name, master, status, place and orientation of all 141,556
components of the DEF (fill and taps included), and one digest per band of ten rows. The
edit target runs ``make base_check`` on the rebuilt 1.3 files before it changes anything.

Check on the signed-off build
-----------------------------

On the build that the digests come from::

    PASS base matches eco/base_1p3.digest: 34 layers, 141556 components in 36 bands

Clean rebuild
-------------

A clone of the repository at 3f785ad in a new folder ran ``make signoff`` (the 1.3
configuration at that commit) at the pinned 8 threads, 14 for detailed routing, while
other runs shared the machine. It took 163 min 54 s. Its final DEF is byte for byte the
DEF of the signed-off build, and its GDS passes the base check::

    PASS base matches eco/base_1p3.digest: 34 layers, 141556 components in 36 bands

Its sign-off run ended with ``SIGNOFF PASS cyanite_sync: 31 passed; not applicable:
lock, rebuilt, levels`` (the clone's folder has no lock to compare with). Of the 108
figures in its ``report.json``, 107 equal those of the signed-off run and the other is
the RTL simulation's run time (6.5 s against 5.0 s).

============================  ==================  ==================
Figure                        Signed-off build    Clean rebuild
============================  ==================  ==================
Power (mW)                    123.184             123.184
Clock-pin slew, typical (ps)  111.535             111.535
Static drop (%)               0.484               0.484
Setup, func, slow (ns)        +0.057              +0.057
Hold, func and shift, fast    +0.050              +0.050
Placed cells                  57,756              57,756
Cell area (um2)               1,070,650           1,070,650
============================  ==================  ==================

Among the project's own checks only ``check_clocks`` failed, on the item that
``signoff/pending`` lists (21 clk segments of 51.5 um and 1 pclk segment of 1.7 um of
trunk-rule nets under double width), as on the signed-off build.

Changed base
------------

``make base_check_bad`` moves ``u_apb_regs.ctrl[0]_reg`` one site east in a copy of the
signed-off DEF. The check fails with exactly the expected findings::

    FAIL places all (every row): digest differs, 141556 cells against 141556 committed
    FAIL places rows 30-39 (y 120.96 to 158.76): digest differs, 3759 cells against 3759 committed

``make metal_base_bad`` runs the ECO's edit target on that changed base. The edit stops at
the base check and writes no database::

    FAIL places all (every row): digest differs, 141556 cells against 141556 committed
    FAIL places rows 30-39 (y 120.96 to 158.76): digest differs, 3759 cells against 3759 committed
    the ECO edit stopped on a changed base, as it must

The GDS side was tried by hand with the GDS that ``mask_list_bad`` makes (the same flop
moved one site). The check failed and named nine layers: Activ, GatPoly, Cont, Metal1
drawing, pin and text, pSD, NWell and prBoundary.
