==========================
cyanite-sync Design Review
==========================

.. sectnum::
   :suffix: .


Method
======

The specification of cyanite_sync was reviewed against the requirements before any
design work, from the requirements and the specification alone. Concrete cases were
worked through it in three passes, on ordinary operation, on limits, errors and mode
changes, and on budgets. Each finding below carries the case that fails, checked
against the specification and the PDK. The specification was then fixed, and no
requirement was eased. A second review of the fixed specification worked the rate,
timing loop and reset cases again and gave R11 to R15. Findings on the RTL after the
first synthesis are R16 and R17. Each finding is covered by a testbench run or a
sign-off check, named in the last column.


First review
============

The findings of the first review are listed below. Where a later finding replaced a
fix, the final fix is given.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Configuration and status crossed by a request toggle. An APB reset after an odd
       number of writes flips the toggle and loads defaults into the core, after an even
       number it loads nothing. A core reset clears the core's copy and nothing
       reloads it. A write during a core reset is lost, and a memory test's DONE can be
       lost the same way.
     - The register file in ``pclk`` is the one copy. Each write crosses as address
       and data through a four-phase handshake, and the core reloads all registers
       whenever either side leaves reset. Status returns through a second four-phase
       handshake.
     - ``apb_reset``, ``core_reset``, ``apb_write_in_core_reset``, each with readback
       and a check of the core's behaviour
   * - R2
     - high
     - A memory test started during traffic switches ``A_BIST_EN``, and with it port
       A's clock and inputs, at a time unrelated to ``dc_clk``. Beats accepted during
       the test are lost, and the detector later takes March patterns for samples and
       sends wrong bits with lock flags set. Port A ``DOUT`` is not timed against
       ``A_BIST_CLK``.
     - The start is a flush cause held for the whole test (``s_axis_tready`` low, all
       slots bubbles). BIST enables switch only after the input side acknowledges with
       all ``A_MEN`` low. The 2P macros are read only through port B. The test ends with
       a flush and re-acquisition.
     - ``mbist_traffic``, with its pass and fail tests, on the final netlist
   * - R3
     - medium
     - The core reset reached the ``dc_clk`` side only through a synchronizer. Up to
       three beats were accepted while the core was in reset, and a short core reset
       could be missed, so the write pointer survived and 36 bits were delivered twice.
     - Four-phase flush handshake (R13). ``flush_req`` is set asynchronously by
       ``rst_n``, so a pulse of any length is caught, and beats accepted before
       ``s_axis_tready`` falls are flushed.
     - ``core_reset`` and ``dc_reset`` with short and long pulses, sign-off crossings
       check
   * - R4
     - medium
     - After an APB reset the core kept the old values until the first write, which
       then loaded defaults into all eight channels at once. Readback meanwhile showed
       values that the core was not using.
     - As R1. The reload follows the APB reset at once, so readback matches the core.
     - ``apb_reset``, readback of each register against the core's loop behaviour
   * - R5
     - medium
     - A channel whose input stops keeps both lock flags, strands its partial word and
       traceback bits, and later mixes old bits and stale loop state with the new
       signal.
     - Starvation count per channel. Past STARVE_LIMIT slots the lock flags clear, the
       partial word is dropped, STARVED is set and acquisition restarts.
     - ``starve``
   * - R6
     - high
     - At 140 MHz, one channel 20 ppm fast fills its buffer in about 0.15 s. A global
       ``s_axis_tready`` then paces all eight channels to it, and the downconverter
       drops samples. Slots lost to output holds are not made up.
     - A full channel's beats are discarded with a sticky OVERFLOW flag, so only that
       channel slips. The specification states the maximum rate f_clk/8 (R15) and the
       output hold-off that the buffers absorb (R11).
     - ``pacing``, ``overflow``, throughput figure of ``workload``
   * - R7
     - medium
     - The sixteen-stage timing recursion spends 2 stages on the read, 3 on
       interpolation, 2 on the filters and 8 on the ring. One stage remains for
       best-state selection, timing error, PI filter and NCO update.
     - The timing error detector takes its inputs right after add-compare-select and
       runs alongside the phase update. The NCO has its own final stage, the
       specification tables all sixteen stages, and loop gains are shift values.
     - Placed timing at the slow corner within 5% of the period (run records),
       ``timing_offset``
   * - R8
     - high
     - A TopMetal1 pitch of 39 um does not divide W/5 = 380 um at the planned outline.
       Taps 1 and 2 miss the grid, and the VDD point of tap 3 lands on a VSS stripe.
     - The pitch per rail is W/50, derived by the grid script from the outline, and
       each VDD and VSS pair is placed from the tap points.
     - Floorplan check (each tap on its rail's TopMetal1), sign-off grid and ir with
       the five taps as sources
   * - R9
     - medium
     - A 70 um survivor channel cannot hold the 3,000-cell traceback. It is about 80%
       full before scan and over 100% after scan, clock tree and repair, with only the
       west mouth to spill through.
     - The channel is 80 um and holds only the registers beside the macro pins. The
       traceback engines are placed north of TB4 to TB7.
     - Placement density and global-route congestion of the survivor block (run
       records)
   * - R10
     - low
     - Centered on the centerline, the sample buffer column's halo overlaps the band of
       the survivor block, and the two need 1,900 um across a 1,899 um outline.
     - The column bottom is raised to y = 360 um, and neighbouring macros share halos.
     - Floorplan check (no macro or halo overlap, macros inside the core), sign-off
       macros check


Second review
=============

The findings of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11
     - high
     - Output stalls that the core cannot win back. The specification absorbed an
       output hold-off in the sample buffers. A 3 us hold-off of ``m_axis_tready``
       stops the traceback and costs each channel about 52 slots, which at full rate
       the 120 ppm margin wins back only after about 25 ms. Holds repeated more often fill the sample
       buffers and drop input.
     - A 16-word output FIFO, and one finished word per channel in the traceback. A
       hold-off of 3 us at full rate (13.1 words) makes no bubble, as the specification
       derives.
     - ``pacing``
   * - R12
     - high
     - Two timing loops in a sixteen-stage ring. With the NCO state carried round the
       sixteen-stage timing recursion, slots t and t+8 of a channel hold two separate
       NCO positions and integrators. Each channel then runs two interleaved timing
       loops on alternate bits, which drift apart, so consecutive bits get inconsistent
       base indices and x(m-1) is wrong.
     - One NCO position and one integrator per channel, recirculating in eight cycles.
       Only the path from timing error to correction takes sixteen stages. Corrections
       wait in a two-entry pending queue, so correction k steers bit k+2.
     - ``vectors`` (every word against the model under random bubbles),
       identical-samples check of ``pacing``
   * - R13
     - medium
     - A core reset dropping ``s_axis_tready`` asynchronously. The fix of R3 cleared
       the input side's flush synchronizer directly from ``rst_n``, so
       ``s_axis_tready`` fell at a time unrelated to ``dc_clk``. A fall just before a
       ``dc_clk`` edge breaks the downconverter's setup time, and the two sides can then
       disagree on whether a beat was transferred.
     - Four-phase flush handshake. ``flush_req`` is a ``clk`` flip-flop set
       asynchronously by ``rst_n`` and synchronized into ``dc_clk`` by two flip-flops,
       and ``s_axis_tready`` is registered. Beats accepted before it falls (at most
       three ``dc_clk`` edges) are flushed. ``dc_rst_n`` reaches the core through
       ``cys_reset_bridge``.
     - ``core_reset``, ``dc_reset``, and the bench's input port watch, which fails a
       change of ``s_axis_tready`` off a ``dc_clk`` edge
   * - R14
     - medium
     - A bubble misplacing a timing correction. A correction applied to the channel's
       slot sixteen cycles after its bit is lost when that slot is a bubble, or steers
       the wrong bit. The output then depends on where bubbles fall and differs from
       the model for the same samples.
     - Only a valid slot pops the pending queue, and a bubble changes no context, so
       correction k steers bit k+2 whatever bubbles fall between.
     - ``vectors``, identical-samples check of ``pacing``
   * - R15
     - medium
     - The 143 ppm figure is really 120 ppm. The specification rounded 1/7.142 ns to
       140.02 MHz and gave f_clk/8 as 17.5025 Mb/s, 143 ppm above nominal. The
       figures are 140.0168 MHz and 17.5021 Mb/s, 120 ppm, so a system budgeted on
       143 ppm can overflow a channel whose offset lies between the two.
     - The specification states 17.5021 Mb/s and 120 ppm, and requires ``clk`` with its
       oscillator error to be at least eight times the fastest channel's rate.
     - *cyanite-sync Specification*, section 6, Throughput, and ``pacing``


After the first synthesis
=========================

The findings on the RTL and its testbench after the first synthesis are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - medium
     - Input of channels that do not run. A disabled channel read no samples, so its
       buffer filled and its beats set OVERFLOW. After a core reset every channel
       waited for the register reload with ``s_axis_tready`` high, and all eight set
       OVERFLOW.
     - A disabled channel restarts in each of its slots, so its read word follows the
       write word and its beats are dropped without a flag. After a core reset every
       channel stays disabled until the reload, which sends CTRL last, has delivered
       CTRL.
     - ``core_reset`` and ``apb_reset``, each with a check of FLAGS
   * - R17
     - medium
     - Bit polarity after acquisition. The specification gave a bit of 1 as the
       symbol +1, but the detector finds the carrier phase only to a quarter turn. A
       channel can lock with its bits inverted or with alternate bits inverted.
     - The specification states the ambiguity, and the frame synchronizer downstream
       resolves it.
     - ``workload``, which aligns each channel in any of the four patterns, and the
       model's bit error rate run


After the first full pass
=========================

The plan's revision after the first whole sign-off run (GDS of 274e66a) was read
against that run's figures. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - high
     - Supply rails at the taps after a wider Metal5 band. Metal1 and Metal5 join only
       at the TopMetal1 stripes, so between two stripes they share the lateral current
       from a tap in proportion to their sheet conductance. Widening Metal5 alone
       leaves the rails next to each tap over the derated limit (0.59 mA/um at 4.3 um
       Metal5, 0.43 even with Metal5 on every track, against 0.45 with 10% margin).
     - Near each tap the rails are not stacked onto the tap's own two stripes, so
       they are fed from the stripes one pitch away and carry only their own cells'
       current. Metal5 is widened in a window around each tap to carry the lateral
       current. Each window is sized from its own tap's current.
     - ``check_em`` per layer and via, with the current map around the centre tap,
       and sign-off's grid and drop checks
   * - R19
     - medium
     - Clock insertion after the pin move. A shorter trunk still leaves five buffer
       levels at the Liberty fanout limit of 8 (about 1.56 ns at the slow corner), and
       a clock gate driving eight registers adds about 0.2 ns and 0.29 ns of slew.
       Gated branches then reach 1.72 to 1.79 ns against the 1.786 ns bar, and more
       with derate.
     - The specification gives an insertion budget per level, and each clock gate
       drives at most about four registers or one leaf buffer.
     - ``check_clocks`` skew and insertion at the slow and fast corners, sign-off's
       clock slew check
   * - R20
     - medium
     - Narrow trunk tapers. Exempting the last segment into a pin from the
       double-width rule would hide the 21 narrow segments of the first pass, out of
       more than 1,300 trunk connections.
     - No exemption. Each narrow segment is traced to its cause and routed at full
       width with a double-cut landing, and any remainder is listed with its length.
     - ``check_clocks`` trunk rule
   * - R21
     - medium
     - A timing gate at global route inside ``make signoff``. At the first pass's
       -0.776 ns estimate the build would have stopped without a GDS, so drop, EM,
       DRC and LVS would not have run at all.
     - Starting detailed routing only on a met estimate is a working rule while
       closing. ``make signoff`` always continues to GDS and records the estimate.
     - ``make signoff`` from a clean clone reaching GDS
   * - R22
     - low
     - Memory test results after the compare is registered at each macro. The fail
       flag settles two or three cycles after the last read, so a done reported at
       the last read can show a pass for a failing macro. The per-pair BIST address
       registers sit beside macros whose address hold time exceeds a register's
       clock-to-output.
     - Done is reported only after the fail flag has settled, and hold repair covers
       the per-pair registers.
     - Bench memory test pass and fail runs, ``gate_mbist`` on the final netlist,
       sign-off hold at the fast corner

The covering runs are those of the third pass (runs/pass_ff167f3.rst). In it,
``check_em`` passes on every layer and via (R18), insertion meets its bar at both
corners while skew misses it at the slow corner (R19), 13 trunk segments remain under
double width and are listed (R20), and ``make signoff`` reached GDS from a global
route estimate of -0.726 ns (R21). For R22 the bench memory test runs pass and
``gate_mbist`` on the final netlist passes, while sign-off hold at the fast corner
misses by 7 ps on two timing recovery endpoints, not at the per-pair registers.


Polarity change
===============

The plan for the output data polarity control of release 1.2, made as an ECO on the
signed-off 1.1 layout, was read before the change was made. The findings are listed
below. The minor ones were fixed in the plan as well: the bridge order keeps CTRL
last, the old-polarity word count is given with and without other waiting writes,
the new flip-flops are scan flip-flops stitched into a chain of their own clock
(synthesis maps no scan flops, and the scan stage cannot run on a database with a
power grid), and the new ``clk`` flip-flops take a leaf net with a free slot under
the fanout limit of 8, or a new leaf buffer on a trunk net with the trunk rule.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R23
     - high
     - Inversion at the output register with the core's present INVERT. With
       ``m_axis_tready`` low, the 16 FIFO entries and the output register fill with
       words written under polarity 0. A write then sets INVERT, and up to 17 words
       that were finished under the old setting leave inverted.
     - INVERT is applied at the output FIFO's write data, where a word's polarity is
       decided. The specification counts the words that can still leave with the old
       polarity.
     - Bench runs ``pacing`` and ``vectors``: POLARITY written while
       ``m_axis_tready`` holds the FIFO full, first and last word of each polarity
       checked exactly
   * - R24
     - high
     - Resynthesis of the changed registers' fan-in cones. The kit has no enable
       flip-flop, so the cones of ``m_axis_tdata``, ``prdata`` and the bridge's held
       data run back through the FIFO read mux and the ``m_axis_tready`` path. Copying
       them would replace several hundred placed cells and rebuild a 3.7 ns path.
     - A scripted netlist edit adds only the new logic and rewires the nets it cuts.
       Equivalence proves the edit against the patched RTL, and the frozen targets
       come from a trial run of the edit.
     - Sign-off ``equiv`` and ``frozen`` on the ECO layout, the trial's added cells
       and rerouted nets in its run record
   * - R25
     - high
     - Repair of the ECO run like a routed repair round, on every endpoint under the
       setup margin. It resizes detector cells far from the change, legalization
       moves them, and ``frozen`` placement fails. The plan also allowed moved cells
       among its targets while keeping placement.
     - Repair is limited to the new cells and their nets and resizes in place. Zero
       moved cells is a target, and a removed or resized start cell is listed under
       ``except`` with its reason.
     - Sign-off ``frozen`` (placement) on the ECO layout, slack at every corner
   * - R26
     - high
     - An ECO configuration that changes only ``files.synth`` keeps the block's
       design file. Bench, coverage, mutants and ``rtl`` then run on the 1.1 RTL and
       bench, ``rtl`` fails on the changed registers, and no polarity test runs.
     - The ECO configuration has its own design file, naming the patched copy of
       the sources and bench that make builds before the run.
     - The ECO configuration's ``design``, ``bench``, ``coverage``, ``mutants``,
       ``rtl`` and ``equiv`` checks
   * - R27
     - high
     - A configuration must include the locked limits of its own name, and only the
       block's were locked. The ECO configuration could never pass ``lock``.
     - Locked limits under the ECO configuration's name, with the block's bars.
     - ``signoff lock`` and the ``lock`` check of both configurations in CI


Release 1.3
===========

The plan for release 1.3, a new implementation of the 1.2 function with less power
and with spare cells, was read against the requirements, the rest of the plan and the
1.2 RTL, flow scripts, run records and Liberty before any change was made. Its power
figures were estimates from the typical Liberty, since the 1.2 power report had not
yet been split by unit and cell kind. The findings are listed below. The outline,
keep-out, taps and macro places rebuild as before, and a new clock gate fits the
insertion budget, since it hangs on one leaf buffer.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R28
     - high
     - In 1.2 only ``clk`` is placed by rule, and every other pin is placed again after
       global placement at the slot nearest its cells. A new synthesis, fixed spare
       cells and new sizing move those cells, so pins move and change order, and
       ``frozen`` fails on pins and pin order only at sign-off, after the whole build.
       A DEF with only the die area and the pins has no rows, so the core outline
       cannot be compared either.
     - The floorplan places every pin, ``clk`` included, at the layer, shape and
       place of a committed pins-and-outline DEF of the 1.2 layout (die area, rows and
       pins), and no pin is placed again.
     - ``frozen`` of the 1.2 layout against the DEF, which must pass; CI's floorplan
       check of every pin against the DEF on the placed database; ``frozen`` on the 1.3
       layout
   * - R29
     - high
     - The power budget counted savings that 1.2 already has. The survivor macros are
       enabled only when busy (about 44 of 256 cycles), the sample buffer reads in
       nearly every cycle, and the configuration copies, FIFO entries and traceback
       registers are already gated. RTL changes would give about 1.5 mW, and a 14 mW
       saving would have needed about a fifth of all the power left in reach.
     - 1.3 changes no RTL. The target is 125.0 mW, from the clock tree and from sizing
       and buffering. The specification, section Power, splits the 1.2 sign-off power
       by group, unit and cell kind before any change, corrects the estimates with it
       (85.5 mW of macros and flip-flops out of reach) and budgets each lever.
     - The budget against the 1.2 sign-off power report (runs/budget_1p3.rst); power of
       a trial layout with only the tree and sizing changes; sign-off ``power`` on the
       1.3 layout
   * - R30
     - high
     - The 1.2 ``clk`` tree is balanced by 423 pads (272 ``buf_2`` and 151 delay
       cells), and a branch that arrives more than 0.34 ns early gets a delay cell. Without the delay pads the clock stage's skew is at
       least 0.34 ns, about 0.42 ns at sign-off against the 0.357 ns bar. Taking the
       delay off the late S10 and S11 branch would cost the S9 to S10 stage about
       0.4 ns against 0.158 ns of block margin.
     - The tree is balanced by construction: a trunk from the root at the sink
       centroid, clusters of like size and wire length, and leaf buffers sized to
       their loads. Buffers, not delay cells, pad what remains. The late branch keeps
       its delay, and skew has its own line in the clock budget.
     - Arrival spread of the clock tree stage on a global route; ``check_clocks`` skew
       and insertion at the slow and fast corners; setup at the slow corner on the S10
       and S11 endpoints
   * - R31
     - medium
     - A spare flip-flop with a tied clock pin is an unclocked register to the timer,
       so sign-off's ``constrained`` fails while the flow's own check passes it. The
       scan chain check fails on flip-flops that lie in no chain. A group has about 38
       tied inputs, beyond one tie cell's fanout limit of 8.
     - Each group's flip-flops are clocked through a spare clock gate with its enable
       tied low, on a leaf net with a free slot. The chain check skips spares by name.
       Tie cells drive at most 8 inputs each.
     - ``signoff run --early`` on the placed database; ``constrained`` and
       ``electrical`` in the whole run; the spare-cell check
   * - R32
     - medium
     - With RTL changes allowed, ``equiv`` and ``rtl`` compare the layout only with the
       changed RTL, so an enable that dropped a reload transfer would pass both and
       rest on the bench alone, which cannot observe some core behaviour. The
       slack correlation and the spare-cell rules were set as goals, which can bound
       only sign-off's own figures, so ``goals`` would fail.
     - No RTL change, so ``equiv`` and ``rtl`` hold the 1.3 layout to the 1.2
       function. Goals are set only on sign-off figures (``power_mw``,
       ``clock_slew_ps``). Slack correlation, spare cells and EM margin are the
       project's own checks, under keys without a colon.
     - ``equiv`` and ``rtl`` on the 1.3 layout; ``signoff validate`` of the 1.3
       configuration; the own checks, each seen to fail once on a bad input


Release 1.4
===========

The plan for release 1.4, bus error reporting and reset defaults in the APB register
file made as a metal-only ECO on the signed-off 1.3 layout, was read against the
requirements, the rest of the plan, the 1.3 RTL of the register file and the
configuration bridge, the spare-cell and pass records, the flow settings and
sign-off's notes on ECOs before any change was made. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R33
     - high
     - The frozen comparison and the GDS XOR both hold the ECO to a 1.3 layout rebuilt
       by the same run. A rebuild that places one cell or filler differently from
       the signed-off layout passes both, and the new metal then matches no base that
       was taped out. The 1.3 pass record already shows routed-round stamps older
       than the scripts that ran them.
     - Per-layer digests of the signed-off 1.3 GDS and the cell places of its final
       DEF are committed, and the ECO stage stops before the edit unless the rebuilt
       base equals them.
     - The base check at the start of the ECO stage, seen to stop once on a changed
       base; ``make signoff`` from a clean checkout against the 1.3 figures
   * - R34
     - high
     - An APB reset alone in traffic. The reload sends the channel registers and the
       STARVE_LIMIT transfer with POLARITY at their reset values, lowest index first,
       and CTRL last at index 35, so running channels keep sending words with default
       loop settings and plain polarity until CTRL = 0, the 36th transfer, reaches
       the core. The plan also gave CTRL = 0 after either reset, while the reload after a
       core reset alone sends the CTRL last written.
     - The reset rule is stated per domain. The specification derives the window from
       the bridge handshake (at most 5 words of a channel, the last within 7.5 us of
       the release) and keeps the core reset's reload of the written CTRL.
     - Bench runs ``apb_reset`` (each channel's last word within the window) and
       ``core_reset`` (CTRL 0xBF back after the reload)
   * - R35
     - high
     - Routing a changed net again removes its wires first. A ``pclk`` leaf on Metal3
       and Metal4 with the clock rule, and the APB reset, ``scan_en`` and APB input
       nets, which can reach TopMetal1, lose or gain shapes on Via3 and above, so the
       frozen layers fail and the XOR shows more than five changed masks.
     - A changed net keeps its wires, except those cut on Metal1 to Metal3 beside a
       removed pin, those cleared on Metal1 and Metal2 where a new via lands and the
       dangling ends that these leave. Only the new branches are routed, on Metal2
       and Metal3 from an existing shape, and every other wire is held as a special
       wire (runs/trial_1p4.rst).
     - Sign-off ``frozen`` (layers from Via3 up) on the ECO layout; the mask list
   * - R36
     - high
     - Hold at the fast corner is 0.050 ns in both modes on 1.3, exactly the repair
       margin, and the ECO cannot add a hold buffer. A scan link from a flop on
       another ``pclk`` leaf, or a leaf slowed by its new sink, takes paths below
       zero with nothing left to mend them.
     - The new flop's chain neighbours come from its own leaf, a spare buffer or a
       pair of spare inverters is the delay where a link lacks hold, and the hold of
       the new paths is a target set from the trial edit.
     - Hold at fast in both modes in the ECO's whole ``signoff run``; the trial
       record
   * - R37
     - medium
     - The ``pclk`` leaf with a free slot nearest a spare group chosen for its
       distance to the logic can lie a few hundred um away. Spare gates hung on leaves
       after the tree saw up to 409 um of wire and 0.477 ns of slew at slow, and the
       1.3 ``pclk`` leaves are sized to their present loads against a 150 ps bar at
       typical.
     - The group for BUS_ERROR is chosen by the length of the branch from its flop to
       a ``pclk`` leaf with a free slot (about 50 um at most; the shortest on the 1.3
       layout is 64.6 um), and the leaf's slew and the ``pclk`` skew are read on the
       trial edit.
     - Sign-off clock slew on the ECO layout; ``check_clocks`` ``pclk`` skew


Release 1.5
===========

The plan for release 1.5, a 150 MHz speed grade of the 1.4 function in two steps, was
read against the requirements, the rest of the plan, the specification's clock tree
budget and reload window, the testbench's source and checks, the constraints, the
clock check and the run records of 1.3 and 1.4. No run was made for the reading. The
1.4 testbench paces every channel at 8.75 Mbeat/s, so at 6.666 ns ``workload``
delivers about 140/150 of a bit a cycle and fails its throughput bar. The plan's
first step changes the source for that case. The input load (300 of 320
Msample/s), the output hold-off within the 16-entry FIFO, the port budgets, the
old-polarity word bounds, starvation timing, the constraints' uncertainty and
crossing bounds, the static drop (about 0.53%) and the sign-off configuration's
include and frozen table were found to hold. At 136.0 mW the supply EM margin falls
to about 8.4% on Metal1 between SB0 and SB1, where Metal5 is already near its widest,
and the plan's grid item was made to say so. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R38
     - high
     - ``check_clocks`` holds ``clk`` insertion to 25% and skew to 5% of the period,
       1.667 and 0.333 ns at 6.666 ns. The 1.3 tree already reads 1.667 ns at slow,
       the trees of 1.1 and 1.2 read 1.678 to 1.761 ns, and a tree without pad chains
       returns to the 0.517 ns spread that the 1.3 trial had before its pads. A tree
       upsized towards that of 1.2 costs about 12 mW (29.0 mW in the 1.2 clock group
       against 16.6 mW in 1.3's), against a power bar with about 3% for sizing.
     - The bars stay. The trial builds the ``clk`` tree on its placement against a
       level-by-level budget of insertion and skew at 6.666 ns, with the clock group's
       power beside it. The tree of the second step meets that budget with fewer
       trunk levels at full fanout, and a pad is a single cell, not a chain.
     - The tree budget of the trial record (runs/trial_150.rst); ``check_clocks`` on
       the 1.5 layout
   * - R39
     - medium
     - The reload window after an APB reset is set by the ``pclk`` crossings of the
       configuration bridge, up to 7.18 us, while a word takes 256 x 6.666 ns =
       1.707 us. A running channel can finish 5 words in the window and have one more
       waiting in the output FIFO, so the 1.4 bound of 5 words within 7.5 us, and the
       testbench's bound of 5, fail at some phases of the clocks. Scaling the window
       with the core clock would be wrong as well.
     - The specification works the window again at 150 MHz and states at most 6 words
       within 7.5 us for the grade. The testbench takes its bound from the grade, and
       the interface and integration notes give the new bound.
     - ``apb_reset`` at 6.666 ns; the specification, section The 150 MHz grade
       (reload window at 150 MHz)
   * - R40
     - medium
     - The worst 1.3 paths lie in the timing recursion (sample-buffer read to
       interpolator S2, +0.057 ns at 140 MHz in the sign-off of 2c01b5e and about
       -0.40 ns at 150 MHz), the ring (rotator R1 to R2) and the output FIFO's grant.
       A stage added in S0 to S15, as the plan allowed for feed-forward units, makes
       correction k steer bit k+3 instead of k+2, unlike the bit-true model, and the
       testbench counts output words exactly.
     - No unit gains a stage where a latency or a word count depends on it. Paths are
       fixed by moving logic between stages, by faster arithmetic in every unit on the
       loops, by placement or by a planned late clock branch. The trial reports the
       worst slack of every stage S0 to S15 and of the ring.
     - The stage table of the trial record (runs/trial_150.rst); ``vectors`` and the
       testbench at 6.666 ns
   * - R41
     - medium
     - A source paced at the core clock over eight puts each channel 100 ppm above
       18.75 Mb/s and the workload's +20 ppm channels above what the core serves, so
       the runs no longer show the grade's real case, 18.75 Mb/s with its tolerance.
       At 7.142 ns the source would run at 17.502 Mb/s and replay no 1.4 stimulus.
     - The source paces at the grade's nominal rate (17.5 or 18.75 Mb/s, chosen from
       the period), with each run's offsets relative to it. The specification states
       the 100 ppm of headroom as the grade's rate limit, and the fast channel of
       ``pacing`` stays inside it.
     - The twelve runs at both periods; the table of testbench changes
       (runs/bench_150.rst)
   * - R42
     - high
     - The trial's stage table was read at two stages. S2 read +0.015 ns at the tree
       stage and -0.863 ns at global route, because the placement estimate of the
       sample-buffer read nets, which detour round the macros, is far below the global
       route's. An RTL change judged on the placement estimate can pass there and
       fail on the layout.
     - Every RTL change of the second step is judged by the flow through global route
       at 6.666 ns, with the built tree and its repair rounds, and each stage S0 to
       S15, the ring and every other unit of the trial's tables must read at least
       +0.05 ns at slow there.
     - The stage table of the step's global route record (runs/step2_150.rst) beside the
       trial's
   * - R43
     - high
     - Repair at global route that rebuffers strung over 30 cells on one path, and
       removing them stopped the router (GRT-0229). Without rebuffering, the S2 path
       kept one ``a22oi_1`` at 1.65 ns, since global route repair could not upsize it
       past its load.
     - Global route repair stays without buffering. The S2 load is mended in
       placement: a region holds the S2 cone beside the sample-buffer read registers,
       and placement repair buffers and sizes the read nets with a wire model fitted
       to the global route's parasitics. The planned RTL change, S2 sums from the four
       macro words, mapped no faster without wires (3.145 ns against 3.141 ns) for 596
       more cells, so it was not taken. Synthesis without ``dc2`` ahead of ABC's
       mapping took 0.37 ns from the cone instead.
     - The placement record (runs/place_150.rst) and the S2 rows of runs/step2_150.rst
   * - R44
     - high
     - The trial's tree read 1.759 ns of insertion at the tree stage, at the bar, and
       1.3's read 1.757 ns there and 1.667 ns once extracted. A budget set on the
       extracted basis lets the tree stage read at the bar and leaves no margin. The
       trunk drivers from the third level up are ``buf_16`` already, and upsized
       clock cells add to a power target with 3% for sizing.
     - The budget is set on the tree stage's own basis, and the margin comes from the
       wires: the pin-to-root segment and the top trunk on the least resistive free
       layers. Every upsized clock cell is entered in the power budget, with the
       clock group's power at each trial.
     - The tree record (runs/tree_150.rst, ``make tree_levels``); ``check_clocks`` on the
       1.5 layout
   * - R45
     - medium
     - The trial's 135.6 mW is a placement estimate of the unchanged 1.4 netlist with
       scaled activity from an older run. Nets that the step changes have no activity
       there, and 1.3's estimate read about 0.6 mW under its sign-off figure, so the
       first full run could miss 136.0 mW unseen.
     - The step's netlist is estimated with its own workload activity at 6.666 ns,
       plus that offset, in a budget by group before the first full run, with each
       change's power weighed against the slack it buys.
     - ``make power_estimate`` (runs/power_estimate_150.rst) on the step's global route
       database
   * - R46
     - medium
     - The 1.3 tree gives every late register the same delay. The trial's S9
       captures still arrived 0.011 to 0.069 ns before their launches, and a late
       branch creates direct links from the late group to its neighbours (such as
       ``s14_valid`` to ``s15_valid``) with less hold than before.
     - Each late group gets its own delay, set from its launch registers' arrival
       after balancing. The clock check reports each group's lateness, and the direct
       links are repaired and listed for hold at fast in both modes.
     - The late-group lateness and hold links of ``make tree_levels`` (runs/tree_150.rst);
       hold at fast in both modes on the 1.5 layout

R39 and R41 belong to the first step of release 1.5, which changes the specification
and the testbench. They are closed when the twelve runs pass at both periods with the
changes listed in runs/bench_150.rst. R38 and R40 stay open for the second step, the
RTL and flow at 150 MHz. The trial record of the first step gives the tree budget and
the stage slacks that they are worked against, and they close with ``check_clocks``
on the 1.5 layout and with the testbench on the RTL of that step.

The 1.5 layout of record, judged by ``make signoff`` at 9a0d10a
(runs/pass_3de1399.rst), gives the figures that R38, R40 and R42 to R46 close against.
``check_clocks`` reads ``clk`` at 1.357 to 1.600 ns and 0.243 ns of skew at slow,
within both bars (R38, R44). Every endpoint meets setup at sign-off (+0.069 ns at slow)
(R40, R42, R43), and hold at fast is +0.052 ns in both modes with the late groups'
links repaired (R46). Sign-off's power is 143.15 mW against the 143.71 mW of the
step's estimate and the goal of 136.0 mW (R45). The rows stay open, since that layout
is not signed off.
