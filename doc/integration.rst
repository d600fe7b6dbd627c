============================
cyanite-sync Integration
============================

The block is delivered as one hardened macro, ``cyanite_sync``, with the views below.
It is placed on the chip's five supply taps as it is, and the chip adds nothing inside
its outline but the TopMetal2 straps.

Release 1.5 is the 150 MHz grade of the release 1.4 function: ``clk`` at 6.666 ns,
up to 18.75 Mb/s per channel, with the registers, reset values and ID (0x43590002) of
1.4. It is a new layout, built from synthesis on, and every mask is new. Its ports,
pins, pin order, outline, keep-out, taps and macro places are those of releases 1.2 to
1.4 (flow/pins_outline.def), so a chip that takes 1.4 can take 1.5 in its place once
its ``clk`` runs at up to 150 MHz and its timing reads the views of 1.5. This document
describes release 1.5, which is not yet signed off (section `Open items at
hand-off`_). The 140 MHz grade (releases 1.1 to 1.4) is rebuilt from the commits that
released it, with the notes of those commits.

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

.. include:: integration_pins.inc

Supplies
========

VDD and VSS are pins of the abstract on the TopMetal1 stripes, 5 um wide at a pitch
of 41.04 um per rail. The chip's TopMetal2 straps must feed each rail at the five taps
on the centerline (y = 684.18 um), at x = 205.2, 615.6, 1,026.0, 1,436.4 and 1,846.8 um,
VDD on the stripe just west of each point (centre x - 3.5 um) and VSS on the stripe
just east (centre x + 3.5 um). The block's drop and electromigration figures hold only
for this feed. The supply is 1.20 V nominal.

.. include:: integration_taps.inc

Views
=====

``make gds views`` builds every view of release 1.5 from the committed sources, from
synthesis on. The layout is under build/flow/final/ and the other views under
build/flow/views/, with the names listed below.

=====================================  =================================================
File                                   Content
=====================================  =================================================
final/cyanite_sync.gds                 layout, with the kit's cell and SRAM layouts
views/cyanite_sync.lef                 abstract: pins, supply stripes, obstructions
views/cyanite_sync_func_slow.lib       timing model, functional, slow (1.08 V, 125 C)
views/cyanite_sync_func_typical.lib    timing model, functional, typical (1.20 V, 25 C)
views/cyanite_sync_func_fast.lib       timing model, functional, fast (1.32 V, -40 C)
views/cyanite_sync_shift_slow.lib      timing model, scan shift, slow
views/cyanite_sync_shift_fast.lib      timing model, scan shift, fast
views/cyanite_sync.v                   netlist of the final database, macros as instances
views/cyanite_sync_CORNER.spef         parasitics at the slow, typical and fast corners
views/cyanite_sync_func.sdc            constraints of the functional mode, as applied
views/cyanite_sync_shift.sdc           constraints of the scan shift mode, as applied
=====================================  =================================================

The abstract holds the signal pins, the VDD and VSS TopMetal1 stripes as pins, and
obstructions on Metal1 to TopMetal1 over the whole outline except the pins and the
keep-out. It has nothing on TopMetal2. The parasitics are extracted with the settings of
sign-off: the kit's nominal rules, the tech LEF's cut resistances, and the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one.

Each SDC is written from the final layout with the source constraints of its mode
(constraints/cyanite_sync.sdc, with constraints/shift_resets.sdc in shift mode). Clocks
are propagated, and each port budget is resolved to a reference register of its clock,
so that the file reads in any timer and sources nothing. Read with the netlist and SPEF
in OpenSTA, with on-chip variation and recovery and removal checks on as at sign-off,
it gives the sign-off worst slack.

Each timing model is written in a session that loads its own corner alone, so that the
fast model carries fast clock-to-output delays. The models start at the pins, driven
with a 0.1 ns slew rather than the SDC's driving cell, so that no port driver is counted
into the arcs. The chip's own driver and load add to them. The timer writes the models
without the block's 5% on-chip variation derates, so the chip's timing must apply
them to the model's arcs (late 1.05, early 0.95). The models and the view check use
sign-off's libraries: the installed flow's copy of the kit's standard cell Liberty and
the kit's SRAM Liberty.

The scan shift models are delivered at the slow and fast corners because the chip
stitches the block's eight chains into its own and must time shift at 25 MHz across the
boundary. In shift mode every reset synchronizer is bypassed, so the resets become
ordinary inputs of their domains with setup and hold arcs of their own.
``scan_en`` and ``test_mode`` are held high in the shift models and low in the
functional ones.

View check
==========

``make check_views`` reads the views back against the specification and the whole
sign-off run of the same layout. Its three parts fail on the findings below, and
``make check_views_bad`` shows each part failing on a bad input of its own
(tests/cases/).

===========  ==========================================================================
Part         Fails on
===========  ==========================================================================
abstract     a tap source of the sign-off configuration off the tap points
             x = (2i+1)W/10 on the centerline, or on no stripe of its rail; a pin off
             the specification's pin table or edges; a shape on TopMetal2 or in the
             keep-out; an obstruction over a pin; a block layer left open outside the
             keep-out
models       a port that differs from the abstract and netlist; a port arc that
             sign-off's timing gives and the model lacks; a clock-to-output or setup
             more than 0.03 ns from a timing run of the netlist on sign-off's
             parasitics and libraries at its corner, with the model's port conditions
             (0.1 ns input slew, no driving cell, no derate)
constraints  an SDC that sources a file or does not read in OpenSTA with the netlist
             and SPEF, or a worst setup or hold slack further from sign-off's than
             0.01 ns plus the difference in arrival between the SDC's reference
             register of a clock and sign-off's at that corner, at the slow and fast
             corners of either mode
===========  ==========================================================================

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

Clocks and resets
=================

The block takes three clocks, which are asynchronous to each other and need no
relationship at the chip level: ``clk`` at 150 MHz (6.666 ns), ``dc_clk`` at 80 MHz
(12.5 ns) and ``pclk`` at 50 MHz (20 ns). Every crossing is synchronized inside the
block. The ``clk`` tree starts at its pin on the south edge (x = 1,016.16 um) and
reaches the registers 1.357 to 1.600 ns later at the slow corner and 0.580 to
0.726 ns at the fast corner on the 1.5 layout (``make check_clocks`` on sign-off's
extraction in the run of 9a0d10a, without the 99 registers of the late groups that the
specification clocks late on purpose, which read 1.770 to 1.856 ns at slow).
``dc_clk`` reaches its 282 registers 1.467 to 1.664 ns after its pin at slow and
``pclk`` its 738 registers 1.272 to 1.473 ns. The port budgets count from the clock edge at the pin, so the chip
needs no latency of its own for them.

The rate limit of the grade is 18.75 Mb/s per channel with 100 ppm of headroom: the
transmitters' rate offset and the error of the ``clk`` source must stay within
100 ppm together (*cyanite-sync Specification*, section Rate limit and input load).
The input then takes 93.75% of the ``dc_clk`` cycles.

The three resets (``rst_n``, ``dc_rst_n``, ``presetn``) are active low, asserted
asynchronously and released inside the block through two flip-flops of their own
clock, which must be running. After ``rst_n`` or ``presetn`` is released, the block
reloads its core registers from the APB register file, CTRL last. While ``presetn`` is
low, ``pready`` and ``prdata`` are 0 and APB accesses wait, and the core goes on with
the registers that it holds (*cyanite-sync Specification*, section Resets).

Registers
=========

The register map is given in *cyanite-sync Interface*, section Register map. Release
1.5 keeps the registers, fields and reset values of 1.4. Release 1.4 changed the
registers listed below against 1.3, and every other register is that of 1.3.

============  =======  ============================  ==================================
Register      Address  Release 1.3                   Release 1.4
============  =======  ============================  ==================================
ID            0x000    0x43590001, write ignored     0x43590002, write ends with
                                                     ``pslverr`` and is ignored
CTRL          0x004    resets to 0x000000FF          resets to 0x00000000
LOCK_STATUS   0x00C    write ignored                 write ends with ``pslverr`` and is
                                                     ignored
FLAGS         0x010    bit 16 reserved, reads 0      bit 16 BUS_ERROR, RW1C, reset to 0
                                                     by ``presetn``
MBIST_STATUS  0x018    write ignored                 write ends with ``pslverr`` and is
                                                     ignored
============  =======  ============================  ==================================

BUS_ERROR is set at the end of every transfer that ends with ``pslverr``, which is an
access to an unmapped address or a write to a read-only register. A FLAGS write with
bit 16 set clears it. It is held on the APB side alone, so a core reset leaves it as
it is. The core flags in bits [15:0] and their clear are unchanged, and a write of bit
16 alone clears none of them. Writes to the read-only fields of writable registers
still end without error (*cyanite-sync Specification*, section Bus errors).

Software after a reset
----------------------

Channels start disabled. Software must write CTRL after power-on and after each APB
reset. It may write the channel registers, STARVE_LIMIT and POLARITY first, since CTRL
reaches the core last. Software written for 1.3, where CTRL reset to 0x000000FF, must
add this write.

After an APB reset alone, a channel that was running goes on with the reset values
of the other registers until the reload's CTRL = 0 arrives. It sends at most 5 more
words, the last within 7.5 us of the release of ``presetn``, and then nothing until
its enable bit is set again (*cyanite-sync Specification*, section Reload window).
In the 150 MHz grade the bound is 6 words within the same 7.5 us (*cyanite-sync
Specification*, section Reload window at 150 MHz).
After a core reset alone or an input reset, the reload brings back the CTRL last
written, and CTRL need not be written again.

Memory test
===========

The memory test is run over APB. Writing 1 to MBIST_CTRL[0] (START, address 0x014)
starts it, with MBIST_CTRL[1] (INJECT) set to prove the compare path. During the test
``s_axis_tready`` is low and the channels are idle, and they restart at its end. The
test ended 23 us after the start in the gate-level simulation of the 1.5 final
netlist (``make gate_mbist``). MBIST_STATUS (0x018) then reads DONE at bit 0 and
PASS at bit 1, with one fail bit per macro in bits 27:16. A test with INJECT must end
with PASS low and only bit 16 (sample buffer macro 0) set (*cyanite-sync Interface*,
register MBIST_STATUS).

Scan
====

The block holds eight scan chains: chains 0 to 5 on ``clk`` (1,373 flops each),
chain 6 on ``dc_clk`` (282) and chain 7 on ``pclk`` (738). In release 1.5 the
BUS_ERROR flip-flop is a register of the RTL and sits in chain 7 like the rest, and
no spare flip-flop is in a chain. In shift mode ``scan_en`` and ``test_mode`` are
high and the three clocks run at 25 MHz (40 ns).
The shift timing models at the slow and fast corners give the arcs of ``scan_in`` and
``scan_out``. ``scan_en`` and ``test_mode`` must be held low in functional
operation.

Open items at hand-off
======================

The release 1.5 layout of record was built on branch rebuild-1.5 and judged by
``make signoff`` at 9a0d10a (runs/pass_3de1399.rst), and it is not signed off:
``SIGNOFF OPEN cyanite_sync_150``, 30 checks passed and the power goal open. ``make
signoff`` of main at d1e1e1d builds the same layout from an empty folder, with the same
verdict and the record's figures (runs/rebuild_d1e1e1d.rst). Its views
pass ``make check_views``, and the pin and tap tables above are generated from it. A
chip team that takes these views must know the items below, each of which is listed in
tb/pending.

- Power at the peak workload is 143.15 mW against the grade's 136.0 mW, so the tap
  currents above are about 16% over those of 1.4 (123.35 mW).
- Three ``clk`` trunk segments (1.6 um) next to pins are routed at the default width
  instead of double width.
- The spare cells miss the spare rules at a few places: one control cell lies 108.6 um
  from every spare group (rule 100 um), one spare gate 50.8 um from its clock leaf
  (rule 50 um), one spare gate hangs on ``pclk`` among ``clk`` registers, and 59 of
  3,444 spare inputs lie under another net's Metal2. A later ECO there needs longer
  wires or a cut of that wire.

Setup and hold are met in both modes at every corner, slew and capacitance are within
their limits, and the static drop (0.562%) and supply EM margin (11.2% at 1.25 times
the peak current) meet the specification. The release carries the mended
configuration bridge; the earlier 1.5 layout (6bfc0ca) does not, and must not be used.

Releases 1.1 to 1.4 of the 140 MHz grade are signed off and rebuilt from their own
commits (tags ``v1.1`` to ``v1.4``). Release 1.4 (71e9f3a) stays the signed-off
release for a chip that runs ``clk`` at 140 MHz.
