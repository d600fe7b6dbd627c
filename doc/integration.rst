============================
cyanite-sync Integration
============================

The block is delivered as one hardened macro, ``cyanite_sync``, with the views below.
It is placed on the chip's five supply taps as it is, and the chip adds nothing inside
its outline but the TopMetal2 straps.

Outline and layers
==================

The outline is 2,052.00 x 1,368.36 um, long side east-west, with its origin at the
south-west corner. The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip
and may cross the whole outline. The north-east corner (x >= 1,641.60 um,
y >= 1,026.27 um) is kept free of cells, signal wires and supply straps for the
sample-clock PLL.

Pins lie on the west, east and south edges, on Metal2 (south) and Metal3 (west and
east), as listed in *cyanite-sync Specification*, section Pins. The north edge has no
pin.

Supplies
========

VDD and VSS are pins of the abstract on the TopMetal1 stripes, 5 um wide at a pitch
of 41.04 um per rail. The chip's TopMetal2 straps must feed each rail at the five taps
on the centerline (y = 684.18 um), at x = 205.2, 615.6, 1,026.0, 1,436.4 and 1,846.8 um,
VDD on the stripe just west of each point (centre x - 3.5 um) and VSS on the stripe
just east (centre x + 3.5 um). The block's drop and electromigration figures hold only
for this feed. The supply is 1.20 V nominal.

Views
=====

``make gds views`` builds every view from the committed sources. The files are listed
below, under build/flow/.

=====================================  =================================================
File                                   Content
=====================================  =================================================
final/cyanite_sync.gds                 layout, with the kit's cell and SRAM layouts
views/cyanite_sync.lef                 abstract: pins, supply stripes, obstructions
views/cyanite_sync_slow.lib            timing model, slow corner (1.08 V, 125 C)
views/cyanite_sync_typical.lib         timing model, typical corner (1.20 V, 25 C)
views/cyanite_sync_fast.lib            timing model, fast corner (1.32 V, -40 C)
views/cyanite_sync.v                   netlist of the final database
views/cyanite_sync_CORNER.spef         parasitics per corner, as the repair read them
views/cyanite_sync.sdc                 constraints of the functional mode, as applied
=====================================  =================================================

Each timing model is written in a session that loads its own corner alone, so that the
fast model carries fast clock-to-output delays. The models are made in the functional
mode (``scan_en`` and ``test_mode`` low) with propagated clocks, from ports driven
with a 0.1 ns slew rather than a driving cell, so that no port driver is counted into
the arcs. The source constraints are constraints/cyanite_sync.sdc, which also holds the
shift mode.

Timing at the ports
===================

The port budgets of the specification are the block's side of each interface. The
chip's side gets the rest of the period, counted from the same clock edge at the pin.
All outputs come straight from flip-flops, and all inputs enter flip-flops before any
deep logic. The three clocks are asynchronous to each other, and every crossing is
synchronized inside the block.

``scan_en`` and ``test_mode`` must be held low in functional operation. In shift mode
the three clocks run at 25 MHz. Each ``scan_out[k]`` is gated by ``test_mode``, so it
is low in functional operation and may be left unconnected or taken to a test pad.

Open items at hand-off
======================

The open items of the block, with their figures, are those of the README and of the
sign-off configuration's pending list.
