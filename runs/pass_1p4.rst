Release 1.4 pass
================

Release 1.4 is the metal-only ECO of flow/metal.tcl and scripts/metal_wires.py on the
signed-off 1.3 layout, built and signed off by ``make signoff SIGNOFF_ARGS=--record`` at
71e9f3a in the checkout's build folder (build/signoff/metal). The 1.3 stages of that
build were those that the digests of eco/base_1p3.digest were taken from, and the edit
target's base check passed on them (runs/base_1p3.rst). The edit and its wiring are
described in runs/trial_1p4.rst.

Sign-off
--------

The whole ``signoff run`` of the ECO configuration gave::

    PASS  frozen       10 of 10 items passed, 166 s
    PASS  routing      6 of 6 items passed, 354 s
    PASS  lvs          11 of 11 items passed, 509 s
    PASS  drc          3 of 3 items passed, 1662 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 83 s
    SIGNOFF PASS cyanite_sync_metal: 31 passed; not applicable: rebuilt, levels, record

``frozen`` compares the ECO layout with the final database of 1.3. Its goals are met.

==================  =========  ===========
Figure              Goal       Release 1.4
==================  =========  ===========
cells_added         0          0
cells_removed       0          0
cells_resized       0          0
cells_moved         0          0
nets_rerouted       101        101
==================  =========  ===========

The per-layer XOR of the 1.4 GDS against the 1.3 GDS (``make mask_list`` in the same
call) found these differences and none on any other layer, below Metal1 or from Via3
up::

    8/0      Metal1.drawing           wiring             0.438       0
    10/0     Metal2.drawing           wiring          1368.291       0
    19/0     Via1.drawing             wiring             3.388       0
    29/0     Via2.drawing             wiring            29.773       0
    30/0     Metal3.drawing           wiring          1518.578       0
    Changed masks: Metal1 Via1 Metal2 Via2 Metal3 (5 of 13 wiring masks)
    MASK LIST PASS

Bench on the patched RTL
------------------------

The twelve runs of the bench passed on the 1.4 RTL in the same run (``bench``, with
mutants at 29 of 30 and 19 of 20 in control and coverage at 99.4% of lines and 97.8%
of branches; the two faults of tests/faults/metal_*.patch fail the bench). Channels now
start disabled, so eight runs (``workload``, ``pacing``, ``dc_reset``,
``apb_write_in_core_reset``, ``starve``, ``mbist_traffic``, ``timing_offset``,
``input_level``) write CTRL = 0xFF at the start and are otherwise those of 1.3, and
``vectors`` is unchanged. Three runs changed with the function:

- ``overflow`` sends 20 us of traffic to disabled channels first (no word, no flag) and
  checks BUS_ERROR beside OVERFLOW in FLAGS;
- ``core_reset`` writes CTRL = 0xBF before the pulse and checks that the reload brings
  it back, channel 6 staying silent;
- ``apb_reset`` expects the new reset values of ID and CTRL, pslverr on each read-only
  write, the BUS_ERROR set and clear cases, and the reload window of at most 5 words
  per channel; its 1.2 check that inverted channels return to plain polarity within 26
  words no longer holds, because the channels now stop, and a POLARITY write after the
  channels are enabled again takes its place.

Own checks
----------

The project's own checks ran on the ECO layout in the same call (``METAL_CHECK_ARGS``).
``gate_scan`` shifted every chain, chain 7 at 738 flops; ``gate_xcheck`` read ID
0x43590002 and CTRL 0x00000000 after reset; ``gate_mbist`` passed (normal status after
23 us, INJECT failing only sample-buffer macro 0); ``check_em``, ``check_views`` and
``check_correlation`` (flow 0.057 ns against sign-off's 0.057 ns) passed. Three failed:

- ``check_clocks`` on its open item in signoff/pending, the same 21 clk segments
  (51.5 um) and 1 pclk segment (1.7 um) as on 1.3, since the ECO touches no trunk;
- ``check_floorplan`` and ``check_spares``, because the database of 71e9f3a was built
  from the spliced DEF, which carries neither the floorplan's starting areas nor the
  spares' dont_touch. ed0ffc2 copies both from the 1.3 database; the layout it builds
  has no XOR difference on any layer against that of 71e9f3a, and both checks then
  pass on it (``check_floorplan``: chain 7 at 738 flops, 0 failures; ``check_spares``:
  35 in use, listed by name, 0 failures, and the bad layout still fails).
  ``check_spares`` also took the used flop's reset from the exact net of its chain
  neighbours; it now takes it by buffer tree, since the edit picks the copy of the
  APB reset with a free slot.

``make metal_checks`` on the database of ed0ffc2, with its views built again, then
ran every own check: all passed except ``check_clocks`` on its open item
(``failed (metal): check_clocks``).

The clock check on sign-off's extraction, against 1.3:

===========================  ===================  ===================
Figure                       Release 1.3          Release 1.4
===========================  ===================  ===================
pclk sinks                   737                  738
pclk skew, slow and fast     0.169, 0.061 ns      0.184, 0.062 ns
pclk insertion, slow         1.351 to 1.520 ns    1.357 to 1.540 ns
clk skew, slow and fast      0.285, 0.194 ns      0.285, 0.194 ns
Slew on clknet_leaf_21_pclk  not reported         0.236 ns slow, 0.086 ns fast
Worst clock-pin slew, typ    111.5 ps             142.1 ps (goal 142.5)
===========================  ===================  ===================

The worst clock-pin slew at typical is that of the BUS_ERROR flop's leaf, which now
drives a 64.6 um branch to the spare flop; it stays within the 1.3 goal of 142.5 ps,
which the ECO configuration does not hold as a goal, and within the 150 ps bar.

Release run and clean clone
---------------------------

``signoff run --release`` on the ECO configuration, run on the database of ed0ffc2 (the
same layout, with the attributes restored), gave ``SIGNOFF PASS cyanite_sync_metal: 32
passed; not applicable: rebuilt, levels``, record included (build/signoff/metal_release). A clean clone of
71e9f3a (1.3 built clean at 3f785ad in the same folder) ran ``make signoff`` in 40 min
47 s and gave the same 108 sign-off figures but the RTL simulation time; its sign-off
failed ``record`` only, since runs/signoff.csv had no row of the ECO configuration yet,
and its own checks failed as above. Updated to 5b00574, the clone ran ``make signoff``
again in 44 min 44 s, redoing the ECO from the edit on: the same DEF byte for byte,
``SIGNOFF PASS cyanite_sync_metal: 31 passed; not applicable: lock, rebuilt, levels`` (no
lock beside the clone), the same figures but the RTL simulation time, the mask list
passing and ``failed: check_clocks``, its open item, alone.
