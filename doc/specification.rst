==========================
cyanite-sync Specification
==========================

.. sectnum::
   :suffix: .


Design
======

cyanite_sync is the symbol synchronizer and reduced-state trellis detector of an
eight-channel SOQPSK-TG telemetry receiver in IHP SG13G2. The downconverter delivers
each channel at two complex samples per bit. One datapath serves the channels in turn,
one bit of one channel per cycle of the 140 MHz core clock, so each channel runs at up
to 17.5 Mb/s. Decided bits leave in order, 32 to a word, towards the frame
synchronizer. Release 1.5 adds a 150 MHz grade of the same function, at up to
18.75 Mb/s a channel (section `The 150 MHz grade`_).

The RTL is frozen at the sources of commit 7040774, and with it the outline of section
`Outline`_ (2,052.00 x 1,368.36 um). A later change of the RTL needs a reason from a
report, a review or a failing test.

The per-channel context (carrier phases and path metrics of the survivor states,
timing loop state, interpolator and filter history) travels in the pipeline registers.
A channel's context returns to the head of its loop when the channel's next slot
arrives, eight cycles later. The units are listed below in data flow order, with the
cell count of each module synthesized on its own at NUM_STATES 2.

.. list-table::
   :header-rows: 1
   :widths: 20 24 44 12

   * - Unit
     - Module
     - Function
     - Cells
   * - Sample buffer
     - ``cys_sample_buffer``
     - AXI4-Stream input registers, per-channel pointers, four 2P 256x32 macros
     - 1,840
   * - Timing recovery
     - ``cys_timing_recovery``
     - NCO, bubble decision, PI loop filter, starvation count
     - 2,309
   * - Interpolator
     - ``cys_interpolator``
     - piecewise-parabolic interpolation at the half-bit and on-time points
     - 7,063
   * - Matched filters
     - ``cys_matched_filters``
     - the two pulse filters (D0, D1) of the PAM approximation
     - 9,932
   * - Detector
     - ``cys_detector``
     - per state rotation, branch metrics, add-compare-select and carrier phase loop,
       timing error and lock detectors
     - 7,382
   * - Traceback
     - ``cys_traceback``
     - survivor memory (one 1P 256x16 macro per channel), traceback, finished words
     - 2,950
   * - Output
     - ``cys_output``
     - 16-word FIFO and ``m_axis`` port
     - 1,939
   * - APB register file
     - ``cys_apb_regs``
     - APB slave and the register file that software reads
     - 2,408
   * - Configuration bridge
     - ``cys_cfg_bridge``
     - register writes and reloads into the core
     - 475
   * - Status bridge
     - ``cys_status_bridge``
     - status word into the APB domain
     - 215
   * - Core registers
     - ``cys_core_regs``
     - core copy of the configuration, sticky flags
     - 886
   * - Flush control
     - ``cys_flush_ctrl``
     - flush handshake with the input side
     - 14
   * - Memory test
     - ``cys_mbist``
     - March C- controller for the twelve macros
     - 500

The sample buffer and traceback counts are approximate, and the sample buffer count
includes its four macro instances. The interpolator and the matched filters are about
twice their first estimate, because the interpolator holds eight real multipliers,
the filters hold 1,568 history flip-flops, and the kit has no full-adder cell. The
per-module counts do not add up exactly to the flat block.

The block is implemented flat as one level, ``cyanite_sync``, with twelve SRAM
macros. Its first synthesis gave 39,035 cells before scan insertion, against the
31,000 cells planned, because about 9,000 flip-flops hold the channel contexts. The
flat counts are those of *Sizing of NUM_STATES from the first synthesis*. Metal1 to
TopMetal1 belong to the block and TopMetal2 belongs to the chip.


Interfaces
==========

The block has four interfaces. Port lists, beat formats, registers and the outcome of
concurrent requests are given in *cyanite-sync Interface*.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Interface
     - Edge
     - Clock
     - Ports
   * - Sample input, AXI4-Stream
     - west
     - ``dc_clk``
     - ``dc_clk``, ``dc_rst_n``, ``s_axis_*``
   * - Bit output, AXI4-Stream
     - east
     - ``clk``
     - ``m_axis_*``
   * - Control, APB3
     - south
     - ``pclk``
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
   * - Core clock and test
     - south
     - ``clk``
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

All outputs are driven directly from flip-flops. Inputs enter flip-flops
before any deep logic, and ``m_axis_tready`` drives only a few gates.


Clocks
======

The three clocks are mutually asynchronous. Their functional figures in the 140 MHz
grade are given in the following table, and the 150 MHz grade changes ``clk`` alone
(section `The 150 MHz grade`_). Hold uncertainty is 50 ps for each clock, and hold is
met at the fast corner as well as the slow one.

==========  =====  =========  ===========  ======================  =================================
Clock       Pin    Frequency  Period (ns)  Setup uncertainty (ns)  Domain
==========  =====  =========  ===========  ======================  =================================
``clk``     south  140 MHz    7.142        0.214                   datapath, traceback, output,
                                                                   memory test, sample buffer read
``dc_clk``  west   80 MHz     12.5         0.375                   input registers, sample buffer
                                                                   write
``pclk``    south  50 MHz     20.0         0.6                     APB slave and register file
==========  =====  =========  ===========  ======================  =================================

The signals that cross between the domains are listed below. Each crossing is
constrained by a maximum delay with a hold false path, and no clock group is used.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Signal
     - Direction
     - Scheme
   * - Write word pointers, one per channel
     - ``dc_clk`` to ``clk``
     - Gray code, two flip-flops
   * - Read word pointers, one per channel
     - ``clk`` to ``dc_clk``
     - Gray code, two flip-flops
   * - ``flush_req`` and ``flush_ack``
     - both ways
     - two flip-flops each way (section `Resets`_)
   * - Input reset
     - ``dc_clk`` to ``clk``
     - ``cys_reset_bridge``
   * - Overflow events
     - ``dc_clk`` to ``clk``
     - four-phase request per channel
   * - Register writes and reloads
     - ``pclk`` to ``clk``
     - ``cys_cfg_bridge``, four-phase handshake on held address and data
   * - Status word
     - ``clk`` to ``pclk``
     - ``cys_status_bridge``, four-phase handshake on the held status word


Resets
======

Each reset (``rst_n``, ``dc_rst_n``, ``presetn``) is active low. It is asserted
asynchronously and released through two flip-flops of its domain's clock
(``cys_reset_sync``). No port accepts a transfer while the logic behind it is in reset
or flushing.

Core reset
----------

``rst_n`` resets the ``clk`` registers. Channel contexts, lock flags, sticky flags,
the memory test, the finished words and the output FIFO are cleared, and
``m_axis_tvalid`` is low. ``rst_n`` also sets ``flush_req`` asynchronously, so the
input side stops accepting beats and clears its write pointers. The core registers
return to their reset values, except that every channel is disabled.

When the core leaves reset, the flush completes as described below, and
``cys_cfg_bridge`` reloads all core registers from the APB register file. The reload
sends the per-channel registers first and CTRL last, so every channel stays disabled
until CTRL has arrived and never runs on values that the register file does not
hold. A CTRL transfer that the bridge launched before the reload began, on its view
of the core from before the reset (a CTRL write that meets the fall of ``rst_n``), is
dropped by the core, and the reload delivers the written value. Until then the input of every channel is dropped as for a disabled channel
(section `Channel enable`_). While ``presetn`` is held low no reload takes place, and
the core stays idle. The APB register file keeps its contents and APB accesses
continue. A write to a core register during a core reset is held by the register file
and reaches the core in the reload. The reload delivers the CTRL that software last
wrote, or the reset value if CTRL has not been written since the last APB reset, so
after a core reset alone the channels run as they did before it.

Input reset
-----------

``dc_rst_n`` resets the input registers and write pointers, and ``s_axis_tready`` is
low. The reset reaches the core through ``cys_reset_bridge``, a ``clk`` flip-flop set
asynchronously by ``dc_rst_n`` and followed by two plain ``clk`` flip-flops, so no core
register changes in mid-cycle. The bridge output is a flush cause. The core makes all
slots bubbles until the flush ends, then restarts acquisition on all channels, whose
lock flags clear. Partial output words are dropped, and words already finished are
still delivered. Registers, sticky flags and the output FIFO are kept.

APB reset
---------

``presetn`` returns the register file and the APB slave to their reset values, and
while it is low ``pready`` is 0 and accesses wait (*cyanite-sync Interface*, section
Protocol). When ``presetn`` is released, ``cys_cfg_bridge`` reloads all core
registers from the register file in the same order, so the core runs on the reset
values from then on and readback matches the core. Traffic continues without a
flush.

From release 1.4 CTRL resets to 0x00000000, where release 1.3 reset it to 0x000000FF.
The reload after an APB reset, alone or together with the other resets, therefore
ends with CTRL = 0, and every channel stops when that transfer reaches the core. The
reload sends the 32 channel registers, MBIST_CTRL, FLAGS and the STARVE_LIMIT transfer
(with POLARITY) at their reset values first, and CTRL last (bridge index 35, the 36th
transfer). A channel that was running keeps going until then, with the default loop
settings, starvation limit and lock thresholds and with plain polarity. When ``rst_n``
is low as well, the channels are already disabled and nothing is sent in that window.

Reload window
-------------

The window from the rising edge of ``presetn`` to the arrival of CTRL = 0 in the core
follows from the handshake of ``cys_cfg_bridge``. Every crossing passes two flip-flops
of the receiving clock and is acted on at the next edge. A transfer is launched on a
``pclk`` edge, captured in ``clk`` after the request has crossed, and the next launch
waits until the core's ready has gone low, the request has fallen and the ready has
come back, so each transfer takes two ``pclk`` and two ``clk`` crossings. The steps are
listed below in ``pclk`` cycles (20 ns) with ``clk`` at 7.142 ns. The first column
assumes that every synchronizer takes its input at the first edge, and the second that
each one resolves an edge late.

==========================================  ===============  ===============
Step                                        Cycles           Cycles, every
                                                             synchronizer late
==========================================  ===============  ===============
Release to the first launch (reset and      4 to 5           7
ready synchronizers, launch edge)
Each further transfer (2 to 3 ``clk`` and   6 to 8           10
2 to 3 ``pclk`` cycles each way)
35 transfers up to CTRL's launch            210 to 280       350
CTRL's launch to the core's enables         1.1 to 1.5       1.8
(3 to 4 ``clk`` cycles)
Total                                       215 to 287       359
                                            (5.74 us)        (7.18 us)
==========================================  ===============  ===============

At the nominal rate a channel finishes one 32-bit word every 256 ``clk`` cycles
(1.83 us). In 7.18 us (3.93 word periods) it finishes at most 4 words, and with
``m_axis_tready`` high at most one more, finished before the release, can still wait
in the output FIFO. A trace in progress when CTRL = 0 arrives is dropped, and a word
already finished is still sent. The window is stated with a margin: each running
channel sends at most 5 words after the rising edge of ``presetn``, the last of them
within 7.5 us (375 ``pclk`` cycles) of it, and none after that until software sets its
enable bit again. The bound assumes ``pclk`` at 50 MHz and ``clk`` at 140 MHz,
``presetn`` low for at least two ``pclk`` cycles and released asynchronously, the
window counted from its rising edge at the port, and no APB write to a core register
during the reload. A write to a register below CTRL's index marks it again and delays
CTRL by up to one transfer, and a write to CTRL itself is sent in CTRL's transfer with
the written value. With ``clk`` at 150 MHz the bound is 6 words (section `Reload
window at 150 MHz`_).

A simulation of the ``apb_reset`` run of the release 1.3 bench (commit 4873b69), with
the bridge's launches, the core's transfers and the output FIFO's writes traced,
launched the first transfer on the fifth ``pclk`` edge after the release and the
others 6 or 7 cycles apart (6.66 on average). CTRL's transfer reached the core
4.77 us (238.3 ``pclk`` cycles) after the release, and each of the seven running
channels wrote 3 words into the FIFO in that time. The bench's clocks hold nearly the
same phase over the window (five ``pclk`` cycles are 14.0014 ``clk`` cycles), so a
single run does not reach the 8-cycle spacing of other phases.

Software after a reset
----------------------

Channels start disabled. Software writes CTRL after power-on and after each APB reset.
It may write the channel registers, STARVE_LIMIT and POLARITY first, since CTRL
crosses last. After a core reset alone or an input reset, CTRL need not be written
again.

Flush handshake
---------------

The core and the input side are joined by a four-phase handshake. Neither side clears
the other asynchronously.

1. ``flush_req`` is a ``clk`` flip-flop. It is set asynchronously while ``rst_n`` is
   low, so a reset pulse of any length is caught. It is set synchronously by a flush
   cause, which is the input reset seen through ``cys_reset_bridge`` or a memory test,
   held from its start to its end.
2. The input side passes ``flush_req`` through two ``dc_clk`` flip-flops to
   ``flush_ack``. While ``flush_ack`` is high, it holds ``s_axis_tready`` low, discards
   beats and clears the write pointers. ``s_axis_tready`` is registered, so it changes
   only on a ``dc_clk`` edge.
3. The core sees ``flush_ack`` through two ``clk`` flip-flops. It clears ``flush_req``
   only after it has seen ``flush_ack`` high and no cause is left.
4. The core leaves the flush after it has seen ``flush_ack`` low again. It then clears
   its read pointers and the context of each channel, and each channel restarts
   acquisition.

After ``rst_n`` falls, ``s_axis_tready`` is low by the third ``dc_clk`` edge at the
latest. Beats accepted on those edges are discarded by the flush.

The port behaviour while each reset is asserted is summarized below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - ``rst_n`` low
     - ``dc_rst_n`` low
     - ``presetn`` low
   * - ``s_axis_tready``
     - low within three ``dc_clk`` edges, until the flush ends
     - low, until the flush ends
     - unchanged
   * - ``m_axis_tvalid``
     - low
     - unchanged
     - unchanged
   * - APB
     - normal, core writes reach the core in the reload
     - normal
     - ``pready`` is 0 and accesses wait, ``prdata`` = 0


Modes
=====

Two modes are signed off. Their settings are given in the following table.

=========  ===========  =============  ===========================================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ===========================================================
``func``   0            0              as in section `Clocks`_
``shift``  1            1              all three at 25 MHz (40 ns, setup uncertainty 1.2 ns)
=========  ===========  =============  ===========================================================

``test_mode`` forces the clock gates on and bypasses the reset synchronizers.


Throughput
==========

Rate limit
----------

The core takes one bit of each channel in eight cycles, so the rate of a channel
cannot exceed f_clk/8. At the period of the 140 MHz grade, 7.142 ns, f_clk is
140.0168 MHz and f_clk/8 is 17.5021 Mb/s, which is 120 ppm above the nominal 17.5 Mb/s.
The actual ``clk`` frequency, with its oscillator error, must be at least eight times
the bit rate of the fastest channel. The rate offset of the transmitters and the error
of the ``clk`` oscillator must therefore stay within about 120 ppm together.

At 17.5 Mb/s and two samples per bit, a channel sends 8.75 million beats per second,
and the eight channels together occupy 87.5% of the ``dc_clk`` cycles.

A channel's sample buffer holds 31 words ahead of the read word (124 samples, 62 bits,
3.5 us at full rate). It absorbs bubbles for a while, but at full rate the core wins
back lost slots only at the channel's margin below f_clk/8.

The figures of this section are those of the 140 MHz grade. Section `The 150 MHz
grade`_ gives them with ``clk`` at 150 MHz.

Output hold-off
---------------

At full rate the eight channels together finish one 32-bit word every 32 cycles. The
output FIFO holds 16 words, and the traceback of each channel holds one finished word
besides. A hold-off of ``m_axis_tready`` of 3 us lasts 420 cycles, in which 13.1 words
are finished, and an empty FIFO takes them with three words to spare. A hold-off of
up to 3 us at full rate therefore makes no bubble. When ``m_axis_tready`` returns, the
FIFO drains at one word per cycle and is empty again about 13 cycles later. A bubble
for lack of room occurs only when a channel's finished word still waits and its next
block is due, 256 cycles after the previous one.


Pipeline
========

Slots and bubbles
-----------------

Slot t serves channel t mod 8. A valid bit travels with each slot, and a restart token
(not valid) tells each unit to clear the channel's context as it passes. A slot is a
bubble when its channel is not running (reset, flush, memory test, channel disabled),
when fewer than four samples from m are present, or when the channel's traceback
cannot take another step. Every slot of a disabled channel carries a restart token
(section `Channel enable`_). A bubble changes no context anywhere, including the NCO,
integrator, pending queue, interpolator and filter history, per-state phases and
metrics, survivor memory and traceback counters. The datapath never stalls as a whole.

Timing recursion
----------------

The timing recursion runs through sixteen stages, listed below. Stage Sn of a slot
that starts in cycle t falls in cycle t+n.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Unit
     - Work
   * - S0
     - timing recovery
     - pop pending correction, base index m and offset mu, bubble decision, sample
       buffer read request; the position sum completes over the next two cycles
   * - S1
     - sample buffer
     - port B read of all four macros, ``DOUT`` registered beside the pins
   * - S2
     - interpolator
     - window in sample order, x(m-1) from context, a2 and s2 - s1 (a1 is not formed,
       since a1 = 2(s2 - s1) - a2)
   * - S3
     - interpolator
     - product a2 * mu and q
   * - S4
     - interpolator
     - product q * mu, z_half and z_on saturated to 14 bits
   * - S5
     - matched filters
     - sums of the new interpolants with history sums formed a cycle earlier
   * - S6
     - matched filters
     - y0, y1 and ym, shifted and saturated to 16 bits
   * - S7
     - detector R0
     - filter outputs scaled to 9 bits, sine and cosine of each state's phase
       registered as Booth digits, restart context
   * - S8
     - detector R1
     - rotation, Booth digits of the previous best state's cosine and sine, midpoint
       difference and sum
   * - S9
     - detector R2
     - branch metrics and candidates, both signs of the timing error product, bias
       term of the previous best state
   * - S10
     - detector R3
     - add-compare-select, phase errors, timing error decision, bias added to both
       timing errors and both saturated
   * - S11
     - detector R4
     - phase update, timing error selected (valid during S12), first level of the
       best-state search
   * - S12
     - detector R5, timing recovery
     - rest of the best-state search, lock averages, survivor token out (valid during
       S13), timing error scaled by the loop gains
   * - S13
     - detector R6, timing recovery
     - lock flags, integrator update
   * - S14
     - detector R7, timing recovery
     - context back to R0, correction formed and clamped
   * - S15
     - timing recovery
     - correction pushed into the channel's pending queue, next increment formed

Detector ring
-------------

The carrier phase and path metric recursion closes in eight stages, R0 to R7, which
are pipeline stages S7 to S14. All NUM_STATES states are processed in parallel. The
split is as follows.

=====  =====  ==============================================================================
Ring   Stage  Work
=====  =====  ==============================================================================
R0     S7     scaling of y0, y0 + y1 and ym, sine and cosine of each state's phase as
              Booth digits, restart context inserted
R1     S8     rotation by each state's phase
R2     S9     branch metrics and the two candidate metrics of each state, timing error
              products for both decisions of the previous best state, bias term
R3     S10    add-compare-select, decision bits, phase error of each state, timing error
              decision, bias and saturation
R4     S11    phase update, timing error selected, first level of the best-state search
R5     S12    rest of the best-state search, lock averages, survivor token out
R6     S13    lock flags
R7     S14    context back to the ring head
=====  =====  ==============================================================================

No stage normalizes the path metrics, because they are compared modulo 2^13 (section
`Detector`_).

Timing loop
-----------

Each channel has one NCO position and one PI integrator. Both recirculate with the
channel's context every eight cycles. Only the path from a timing error to its
correction takes sixteen stages. Corrections wait in a two-entry pending queue in the
channel's context. A valid slot pops the oldest entry at S0 and adds it, with the
nominal rate, to the NCO position. The correction of bit k is pushed at S15, in cycle
t+15, and bit k+2 reaches S0 in cycle t+16 at the earliest. The queue starts with two
zero entries after a restart. Correction k therefore steers bit k+2, whatever
bubbles fall in between.


Arithmetic
==========

The model and the RTL follow the arithmetic below bit for bit. The operator ``>>>`` is
an arithmetic right shift (floor). Products are full width and nothing is rounded
unless written. The symbol mapping of the branches, the sine and cosine tables, the
phase and timing error detectors, the lock detectors, the restart phases, the filter
taps and the loop defaults are defined by the reference model.

NCO and bubble decision
-----------------------

The NCO position p has 24 bits, p[23:16] being the sample index modulo 256 and p[15:0]
the fraction. In a valid slot of channel c::

    m         = p[23:16]
    mu        = p[15:8]
    base_step = m - m_prev (mod 256), 0 on the first bit after a restart
    inc       = clamp(RATE_c + pop(pending), 0x10000, 0x2FFFF)
    p         = p + inc (mod 2^24)
    m_prev    = m

The slot is valid when the channel is running and enabled, ``tb_room[c]`` is high, and
samples m to m+3 are present, that is when (``wr_word`` - ((m+3) >> 2)) mod 64 lies in
1 to 32. A restart sets p = {``wr_word``, 2'b00, 16'h0000}, clears the integrator and
the starvation count, fills the pending queue with two zeros and marks m_prev invalid.

The PI filter works on a valid timing error e (signed, 12 bits)::

    integ = sat24(integ + ((e <<< 8) >>> ki_shift))
    corr  = clamp(((e <<< 8) >>> kp_shift) + integ, -0x8000, 0x8000)

The correction is signed, 17 bits, in units of 2^-16 sample.

Interpolator
------------

For I and Q separately, with 12-bit samples xm1 = x(m-1), x0 = x(m), x1 = x(m+1),
x2 = x(m+2) and mu from 0 to 255::

    a2 = xm1 - x0 - x1 + x2
    a1 = -xm1 - x0 + 3*x1 - x2
    q  = ((a2 * mu) >>> 8) + a1
    z  = sat14(((q * mu) >>> 8) + 2*x0)

z is the interpolant at m + mu/256 in units of half an input LSB. z_half uses x(m-1)
to x(m+2) and z_on uses x(m) to x(m+3) with the same mu. x(m-1) is sample
base_step - 1 of the channel's previous window, kept in context, and 0 on the first
bit after a restart.

Matched filters
---------------

The interpolant stream of a channel is u[2n] = z_half and u[2n+1] = z_on of bit n. With
the taps of ``cys_coeff_pkg``, for I and Q::

    y0[n] = sat16((sum_k D0_TAPS[k] * u[2n+1-k])          >>> MF_SHIFT)
    y1[n] = sat16((sum_k D1_TAPS[k] * u[2n+1-D1_DELAY-k]) >>> MF_SHIFT)
    ym[n] = sat16((sum_k D0_TAPS[k] * u[2n-k])            >>> MF_SHIFT)

History older than the restart is 0.

Trellis conventions
-------------------

Bit b stands for the symbol a = 2b - 1. With k = log2(NUM_STATES), the state after step
n is {b_n, ..., b_(n-k+1)} with b_n in the MSB. From state s, deciding b_n gives
s' = {b_n, s[k-1:1]}. The two predecessors of s' are {s'[k-2:0], d} for d = 0 and 1
(for k = 1, simply {d}), and ``sv_bits[s']`` is the d of the surviving predecessor.
The decided bit of a step is the MSB of its state.

Detector
--------

The detector works on the two-pulse PAM approximation of SOQPSK-TG. With the
precoded symbols alpha_n in {-1, 0, +1}, the two pseudo-symbols are::

    b0[n] = exp(j pi/2 sum_{i<=n} alpha_i)
    b1[n] = j alpha_n exp(j pi/2 sum_{i<n} alpha_i)

With real pulses D0 and D1 this pair fits SOQPSK-TG to -28 dB, against -16 dB for
the form of b1 without the factor j. Each state carries its own phase, which holds
the carrier phase and the data phase up to the previous step. Before the rotation the
filter outputs are scaled to 9 bits, for I and Q::

    y0d = sat9(y0 >>> 6)
    vd  = sat9((y0 + y1) >>> 6)
    ymd = sat9(ym >>> 6)

With Y0 and Y1 the filter outputs rotated by the phase of the predecessor state, a
branch with symbol alpha has the metric::

    Re{Y0 exp(-j pi alpha/2)} + alpha Im{Y1}

This is Re{Y0} for alpha = 0 and alpha Im{Y0 + Y1} otherwise, so each state needs
one rotation of y0d and one of vd. Path metrics have 13 bits and wrap modulo 2^13. A
metric x is greater than a metric y when (x - y) mod 2^13 lies in 1 to 4095.

Input level
-----------

The input level A is the magnitude of the signal in one complex input sample, in
input LSB, without the noise. The block accepts levels from 300 to 1,000 (16.7 to
6.2 dB below full scale) with noise at the workload's 6 dB Eb/N0, which adds A/2 rms
to each component at two samples per bit. The register defaults serve levels from 660
up. The testbench runs at A = 819 (0.4 of full scale) unless a run says otherwise.

Every value from the interpolants to the detector input is proportional to A. The
peaks of a noiseless signal are listed below with the level at which each one
saturates. The detector input vd = sat9((y0 + y1) >>> 6), formed with the held y1,
saturates first.

==========================  ==========  ==========  =================
Value                       Width       Peak        Saturates from A
==========================  ==========  ==========  =================
Input sample, I or Q        12 bits     A           2,047
z_half, z_on                14 bits     2.13A       3,850
y0, ym                      16 bits     10.5A       3,120
y1 held, y1 >>> 6           8 bits      0.078A      1,620
y0d, ymd                    9 bits      0.165A      1,550
vd                          9 bits      0.237A      1,080
==========================  ==========  ==========  =================

The top of the range is set by vd. At A = 1,000 with noise at 6 dB, 9.0% of the vd
values and 1.4% of the input samples saturate, and the model's bit error rate is
9.2e-3 against 6.6e-3 at A = 600. At A = 1,100 it is 9.6e-3, too close to the bench
bound of 1e-2 to count as accepted.

The bottom of the range is set by the two level-dependent settings. The lock averages,
compared with LOCK_LEVEL, are proportional to A. Locked at 6 dB, the timing average is
5.2A and the phase average 3.3A, and they dip to 0.90 and 0.84 of that. The default
thresholds (2,880 and 1,600) therefore hold lock from A = 660 with about 7% and 12% to
spare, and at A = 600 the model's timing flag already drops in 0.2% of its steps.
Below A = 660 software sets TIMING_LEVEL to 4.4A and PHASE_LEVEL to 2.4A, which keeps
the same margins. The carrier phase error is also proportional to A, so the gain of
each state's phase loop is A/2^PHASE_SHIFT. PHASE_SHIFT 0 restores the gain of the
default shift of 1 at A = 600 down to A = 300, and below that it can only fall. At
A = 300, y0d peaks at about 50 and the model's bit error rate is 7.0e-3. The model still
decodes further down (8.2e-3 at A = 150), but with the phase loops below their
designed gain, so the range ends at 300. The timing loop gains stay at their defaults
over the whole range, so the timing loop bandwidth follows A. In the model's eight
runs a level, both lock flags were set by step 322 at A = 300 and by step 137 at
A = 1,000. These are typical figures, not a bound, and no bound on acquisition time
is specified. In simulation of the RTL at 6 dB most restarts lock within a few words,
but some take up to 14 words at A = 1,000 and 29 words (about 1,000 steps) at
A = 300. At A = 819 without noise some restarts spend over 1,000 bits with the timing
flag alone, their words about 3% slower than the bit rate, before both flags are set.

The settings for each part of the range are given below.

==============  ======================================  ===========
Level A         LOCK_LEVEL                              PHASE_SHIFT
==============  ======================================  ===========
300 to 425      PHASE_LEVEL 2.4A, TIMING_LEVEL 4.4A     0
425 to 660      PHASE_LEVEL 2.4A, TIMING_LEVEL 4.4A     1
660 to 1,000    0x06400B40 (default)                    1
==============  ======================================  ===========

The figures are those of *Model input level range*, eight runs of 6,000 bits at each
level with ``model/levels.py``.


Special cases
=============

Carrier phase ambiguity
-----------------------

The detector resolves the carrier phase only to a quarter turn, and the block does
not resolve the rest. After each restart the decided bits may come out as sent,
inverted, or with alternate bits inverted (the even or the odd steps). The frame
synchronizer downstream resolves this from its frame marker. The model's bit error
rate run and the testbench compare the bits with the payload in the same way.

Starvation
----------

A running channel that lacks samples in its slot gets a bubble, and its starvation
count advances. A valid slot clears the count. In the (STARVE_LIMIT+1)th slot
without samples since its last valid slot (65 slots or 3.71 us at full rate by
default), the channel clears both lock flags, drops its partial output word, which is
not sent, sets its sticky STARVED flag and restarts. A channel that stays without
input therefore restarts every STARVE_LIMIT+1 of its slots, and software sees one
STARVED flag. Acquisition starts again when samples return.

Input overflow
--------------

A beat for a channel whose buffer is full is discarded and sets the channel's sticky
OVERFLOW flag. ``s_axis_tready`` stays high, so only that channel slips. Its samples
then have a gap of four samples per discarded beat, and its decisions around the gap
may be wrong.

Channel enable
--------------

A channel whose CTRL enable bit is 0 is not running, and each of its slots carries
a restart token. The restart moves the channel's read word to the word being written,
clears its lock flags and drops its partial output word. Its beats are therefore
accepted and dropped without setting OVERFLOW. A change of the bit from 0 to 1
restarts the channel at the next word to be written, and acquisition starts from
there. Writing 1 to a set bit changes nothing. From release 1.4 CTRL resets to 0, so
after power-on every channel is disabled in this way until software sets its bit, and
no word of an unconfigured channel is sent.

Data polarity
-------------

Range units receive transmitters of both precoding conventions. With the other
convention every decided bit of a channel comes out inverted, and the frame
synchronizer cannot find its marker. Bit c of POLARITY (INVERT, address 0x01C, reset 0)
inverts every data bit of channel c's output words. ``m_axis_tid`` and ``m_axis_tuser``
are not changed. A change of INVERT does not restart the channel, and its lock flags,
its partial word and its place in the payload are kept. POLARITY is added in release
1.2.

INVERT is applied to whole words, at the write data of the output FIFO. A word takes
the value of INVERT that the core holds in the cycle in which the word is written into
the FIFO. Words already in the FIFO and in the output register keep the polarity they
were written with, and the ``m_axis_tready`` path and the output register are those of
release 1.1. INVERT is not applied at the output register, because up to 17 words of a
channel (16 FIFO entries and the output register) can wait there behind a low
``m_axis_tready``.

The write crosses to the core in the STARVE_LIMIT transfer of the configuration
bridge (bridge index 34, one below CTRL's), bits [23:16], so INVERT reaches the core
like the other core registers and ahead of a CTRL written with it. The words of a
channel that can still leave with the old polarity after the access phase of the write
are the words queued in the FIFO and the output register, at most 17, and the words
that the channel writes into the FIFO before the new value reaches the core. The
traceback engine holds one finished word in its word register and at most one more in
its result register, and at the peak workload a channel closes one word in 256 core cycles
(1.83 us). The bound therefore follows from the time the transfer takes.

=====================================  =================  ===================
Writes waiting in the bridge           INVERT in the      Old-polarity words
                                       core after         of a channel, most
=====================================  =================  ===================
None                                   16 ``pclk``        20 (17 + 2 + 1)
All 34 registers below index 34, and   576 ``pclk``       26 (17 + 2 + 7)
one transfer in flight                 (11.52 us)
=====================================  =================  ===================

The second row allows 16 ``pclk`` cycles for each of the 36 transfers and assumes
that no further write arrives meanwhile. A write to a register below index 34 that
arrives while POLARITY waits crosses first. With ``m_axis_tready`` held low and the
FIFO full, no word is written while the transfer crosses, so exactly the 17 queued
words leave with the old polarity and every later word of every channel with the new
one. The ``pacing`` and ``vectors`` runs check this case word by word.

The core copy of INVERT is cleared by a core reset and reloaded from the register
file with the other core registers when the core leaves reset. Channels stay disabled
until the reload has delivered CTRL, after POLARITY, so no word is written with a
stale INVERT after a core reset. An APB reset clears the register file's copy, and
the reload that follows its release clears the core's in the STARVE_LIMIT transfer,
within 36 transfers (576 ``pclk`` cycles) of the release. The channels keep running
meanwhile, and words written before that transfer keep the old polarity, as after a
write. From release 1.4 the CTRL transfer that follows stops every channel (section
`Reload window`_).

Bus errors
----------

From release 1.4 a write to a read-only register (ID, LOCK_STATUS or MBIST_STATUS)
ends with ``pslverr``, as an access to an unmapped address does, and is still
ignored. Reads of these registers, and writes to the read-only fields of writable
registers, end without error as before.

BUS_ERROR (FLAGS bit 16) records that a transfer ended with ``pslverr``. It is set at
the end of the access phase of every such transfer, cleared by a FLAGS write with bit
16 set, and reset to 0 by ``presetn``. It is held in the APB register file alone and
is not sent to the core, so a clear shows in the next read, and a core reset leaves it
unchanged. A FLAGS write never ends with an error, so a set and a clear never meet.
The core flags in bits [15:0], their W1C clear and their read mask are those of
release 1.3, and a FLAGS write with only bit 16 set clears none of them.


Memories
========

The block contains twelve SRAM macros, all instantiated through ``cys_sram_2p`` and
``cys_sram_1p``.

================  ================================  =====  ================  ==============================
Use               Macro                             Count  Size (um)         Ports
================  ================================  =====  ================  ==============================
Sample buffer     RM_IHPSG13_2P_256x32_c2_bm_bist   4      702.83 x 136.97   A write on ``dc_clk``,
                                                                             B read on ``clk``
Survivor memory   RM_IHPSG13_1P_256x16_c2_bm_bist   8      236.80 x 118.78   one port on ``clk``
================  ================================  =====  ================  ==============================

Read access at the slow corner is 5.3 ns (2P) and 5.0 ns (1P) of the 7.142 ns period
of the 140 MHz grade, and of 6.666 ns in the 150 MHz grade, so ``DOUT`` goes straight
into flip-flops beside the pins. All ``*_DLY`` pins are tied to 1. A macro does not define a read and a write of one address in the same cycle, and
the rules below keep them apart.

Sample buffer
-------------

The four macros SB0 to SB3 hold 32 words of four samples for each channel, at address
{channel[2:0], word[4:0]}. Word w of a channel's beats goes to word w of every macro,
sample j of the beat to macro j, stored as {8'h00, Q[11:0], I[11:0]}. Four consecutive
samples of a channel therefore lie in four different macros, and one read of all four
returns a window. For the window x(m) to x(m+3), macro j reads sample
s_j = m + ((j - m) mod 4) at word s_j >> 2. That is word m >> 2 when j >= m mod 4 and
word (m >> 2) + 1 otherwise.

Word pointers count modulo 64 and sample indices modulo 256 (128 samples a channel).
The write side accepts a beat for a channel when (``wr_word`` - ``rd_word``) mod 64 is
less than 31, where ``rd_word`` is m >> 2 of the channel's last valid read, or of the
restart point after a restart. The write pointer advances only after its word has been
written. The read side takes a window only when it has been written completely
(section `NCO and bubble decision`_). Each side sees the other's pointer late through
a synchronizer, which only makes its test stricter. A read therefore touches words 1
to 30 behind the word being written, and the one word of guard keeps a read from ever
entering it.

Survivor memory
---------------

Each channel has one macro, TB0 to TB7. A trellis step leaves NUM_STATES decision
bits (``sv_bits``), and a word holds STEPS_PER_WORD = 16/NUM_STATES steps. Step j,
counted from the channel's restart, goes to word (j / STEPS_PER_WORD) mod 256, field
f = j mod STEPS_PER_WORD, bits [NUM_STATES*(f+1)-1 : NUM_STATES*f], written with a
bit mask. The write takes the channel's own slot at the macro, and traceback reads use
the other seven. The macro is enabled only for the step write and for trace reads, and
``A_REN`` is low in a write cycle, so a write does not change ``DOUT``.

Traceback
---------

The traceback block is 32 steps, one output word, and the depth is 64 steps. Block b
is traced as soon as steps 0 to 95+32b exist. The trace starts from the best state of
step 95+32b and runs back to step 32b, reading 96/STEPS_PER_WORD complete words (12 at
NUM_STATES 2) from the newest down. It issues exactly that many reads, none after its
last word, and the macro is not read between traces. The
decided bits of steps 32b to 32b+31 form the word, bit 31 being step 32b. The word's
lock flags are those of the channel when its trace starts. The first word after a
restart thus covers the first 32 bits and leaves after bit 96. The finished word waits
in the channel's traceback until the output FIFO takes it. The FIFO takes finished
words round robin over the channels, and words of one channel leave in order.


Sizing parameter
================

NUM_STATES, the survivor state count in ``cys_pkg``, may be 2, 4 or 8. It changes the
detector and the survivor word packing, not the throughput of one bit per cycle. It
was chosen after the first synthesis as the value whose cell count lies nearest
31,000. The counts of that synthesis (*Sizing of NUM_STATES from the first
synthesis*) and the survivor memory at each value are given below.

==========  ==========  ==============  =================  ===================  ======
NUM_STATES  State bits  STEPS_PER_WORD  Steps per channel  Words per traceback  Cells
==========  ==========  ==============  =================  ===================  ======
2           1           8               2,048              12                   39,035
4           2           4               1,024              24                   43,595
8           3           2               512                48                   52,973
==========  ==========  ==============  =================  ===================  ======

NUM_STATES is 2. The two-state trellis keeps the oldest precoder bit of each survivor
beside its state instead of in it, and this costs detection performance. With the
loop defaults, the model's bit error rate at 6 dB Eb/N0 is 6.85e-3 at two states
against 4.73e-3 at four (*Model bit error rate at 6 dB Eb/N0*).


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, long side east-west, sized from the first area
estimate at a starting utilization of 53%. The estimate is 0.600 mm2 of standard
cells and 0.610 mm2 of macros (4 x 96,267 um2 and 8 x 28,127 um2). Utilization counts
both against the core area less the keep-out, which takes a twentieth of the outline.
The first estimate gave 1.210 / 0.53 / 0.95 = 2.403 mm2, about 1,899 x 1,266 um. The
outline is fixed at RTL freeze from the synthesized netlist of the frozen RTL: 776,521
um2 of standard cells (40,635 cells) and 610,083 um2 of macros over a free core area of
2,621,341 um2 give a starting utilization of 52.90%, the floorplan script having rounded
the outline up to the placement grid. The frozen figures are given below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Outline W x H                      2,052.00 x 1,368.36 um
Core                               (7.68, 7.56) to (2,044.32, 1,360.80) um
Keep-out (northeast, W/5 x H/4)    x >= 1,641.60, y >= 1,026.27 um
Centerline                         y = 684.18 um
Core margin                        7.56 um (two rows) on each side
Macro halo                         20 um, neighbouring macros share it
Starting utilization               52.90%
=================================  ==========================================

The keep-out holds the sample-clock PLL. It carries placement and routing blockages on
all layers and no supply straps.

Placement
---------

The floorplan follows the data flow from west to east. Its regions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Region
     - Place
     - Contents
   * - Input strip
     - west edge, 90 um wide, about the centerline
     - AXI input registers, write pointers, ``dc_clk`` logic
   * - Sample buffer column
     - x 78 to 821, y 350 to 1,102 (with halos)
     - SB0 to SB3 and their channels
   * - Datapath
     - center, east of the column
     - interpolator at the channels' east mouths, matched filters, detector ring,
       timing recovery
   * - Survivor block
     - southeast, flush with the south and east edges
     - TB0 to TB7 and the registers beside their pins
   * - Traceback
     - north of TB4 to TB7
     - traceback engines and word delivery
   * - Output
     - east edge, between the survivor block and the keep-out
     - output FIFO and ``m_axis`` registers
   * - Control
     - southwest, below the column
     - APB, registers, crossings, memory test, reset synchronizers

Macros are placed R0 or MX only, with their pins (on the lower edge in R0) facing
their channel. The macro places follow from the outline and are given below as the
lower-left corner of each placed macro.

=======  ===========  ======================  ====================
Macro    Orientation  Lower-left corner (um)  Pins face
=======  ===========  ======================  ====================
SB0      MX           97.92, 370.44           up, channel A
SB1      R0           97.92, 578.34           down, channel A
SB2      MX           97.92, 737.10           up, channel B
SB3      R0           97.92, 945.00           down, channel B
TB0      MX           1,036.80, 7.56          up, survivor channel
TB1      MX           1,293.60, 7.56          up, survivor channel
TB2      MX           1,550.40, 7.56          up, survivor channel
TB3      MX           1,807.20, 7.56          up, survivor channel
TB4      R0           1,036.80, 207.90        down, survivor channel
TB5      R0           1,293.60, 207.90        down, survivor channel
TB6      R0           1,550.40, 207.90        down, survivor channel
TB7      R0           1,807.20, 207.90        down, survivor channel
=======  ===========  ======================  ====================

The column bottom at y = 370.44 keeps its halo (y >= 350.44) clear of the survivor
block's halo (y <= 346.68). The survivor block spans x 1,036.8 to 2,044.0 at the core's
south-east corner, with its halo reaching x = 1,016.8, east of the column's halo at
x = 820.75.

Channels
--------

The channel widths are derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Channel
     - Width
     - Derivation
   * - A (SB0, SB1) and B (SB2, SB3)
     - 70 um
     - About 210 signals of each macro pair run along the channel, the write side from
       the input strip and the read side from the east mouth. Metal3 and Metal5
       (horizontal, 0.42 um pitch) give about 330 tracks in 70 um, about 64% used
       before the Metal5 stripes. The channel also holds the write drivers and the
       read registers of its two macros.
   * - Survivor (TB0-TB3, TB4-TB7)
     - 80 um
     - The registers beside the pins, about 460 flip-flops, fill about 30% of the
       80 x 1,007 um channel. The 3,000-cell traceback would take it past 100% after
       scan and repair, so the engines are placed north of TB4 to TB7.

Soft placement blockages are placed at the channel mouths.

Pins
----

Release 1.3 is a pin-for-pin drop-in for release 1.2, so its floorplan takes the die,
the core, the rows, the macro places and every pin from the 1.2 layout of commit
8efb829. They are held in a pins-and-outline DEF, flow/pins_outline.def, which
scripts/pins_def.py writes from that layout (``make pins_def``). The floorplan script
reads the DEF first, and every pin, ``clk`` included, is then FIRM at its layer, shape
and place. The macros are placed again by the rule of section `Placement`_, and the
stage stops unless each lands on the DEF's place and orientation. No later stage
places a pin.

The pins lie on three edges, as listed below, on Metal2 on the south edge and on
Metal3 on the west and east edges. Signal routing uses Metal2 to TopMetal1.

=====  ===================================================  =====  ==========================
Edge   Ports                                                Pins   Span (um)
=====  ===================================================  =====  ==========================
West   ``dc_clk``, ``dc_rst_n``, ``s_axis_*``               103    about the centerline
East   ``m_axis_*``                                         39     y 338 to 949
South  ``clk``, ``rst_n``, APB, ``test_mode``, ``scan_*``   103    x 28 to 1,017, west of TB0
North  none                                                 0
=====  ===================================================  =====  ==========================

The floorplan check compares the die, the core (the rows' bounding box), the rows, the
macro places and the set, direction, layers and shapes of the pins, VDD and VSS
included, with the DEF, and fails on any difference. Sign-off's frozen comparison
holds the ports, pins, pin order and outline of the layout to the same DEF (table
``[frozen]`` of signoff/cyanite_sync.toml). The DEF passes that comparison against the
1.2 layout itself (runs/pins_def.rst).


Spare cells
===========

The layout carries 84 groups of spare cells for later metal-only changes (section
`Spare cells of release 1.5`_ for the release 1.5 layout). Each group holds the
cells below, packed into a block of four rows, 25.92 x 15.12 um.

==================  =====  ======================================================
Cell                Count  Inputs
==================  =====  ======================================================
sg13g2_sdfrbpq_1    2      D, SCD and SCE low, RESET_B high, CLK from the gate
sg13g2_slgcp_1      1      GATE and SCE low, CLK on a leaf net of the clock that
                           its neighbours use
sg13g2_mux2_1       2      A0, A1 and S low
sg13g2_nand2_1      4      A and B low
sg13g2_nor2_1       4      A and B low
sg13g2_inv_1        4      A low
sg13g2_buf_4        2      A low
sg13g2_tielo        5      36 inputs, at most 8 on each
sg13g2_tiehi        1      2 inputs
==================  =====  ======================================================

Every logic input is tied, with at most 8 inputs on a tie cell (the Liberty fanout
limit), and every output but the gate's is open. The 84 groups hold 2,100 cells, of
which 1,512 are spare logic cells, 84 are clock gates and 504 are tie cells. Cells
are named ``spare_NN_KIND_N`` (``spare_07_nand2_3``), the gate ``spare_NN_gate``, the
tie nets ``spare_NN_low_N`` and ``spare_NN_high_N``, and the gated clock
``spare_NN_clock``.

The spare stage runs between the power grid and global placement. It places the
groups FIRM on the free rows, which the floorplan has already cut at the keep-out and
the macro halos, and marks every spare cell and net dont_touch, so that no later
repair, sizing or tie fanout repair changes them. The first 56 groups are seeded
farthest first from the core's centre and then moved towards the farthest row point
that each serves, so that every point of every row lies within 150 um of a group's
centre. The farthest row point lies 142.2 um from a group, and so does the farthest
placed cell (runs/spares.rst).

Most later changes land in the control logic, so 28 more groups go into three control
areas, found in the placement of the grade. The first, from (150, 7.56) to
(1,010, 460) um, holds the APB register file, the configuration and status bridges,
the core registers, the memory test, the reset synchronizers of ``rst_n`` and
``presetn`` and the flush control. The second, from (1,540, 400) to (1,880, 680) um,
holds the output unit's pointers, counter and grant. The third, from (990, 560) to
(1,060, 620) um, covers the core registers' north corner. Each added group goes to
the area's row point that lies farthest from every group so far, so that every row
point of the areas and every cell of those units lies within 100 um of a group. On
the placement of 9eb7965 the farthest row point lies 90.2 um and the farthest control
cell 79.1 um from a group (runs/spares_150.rst).

Metal2 is not obstructed over the spares. Obstructions over every spare cell, with a
clearing around each wired pin, kept every other net off the spare inputs on a routed
sample, but on the whole layout the detailed router's fourth pass stalled on Metal2
around them (3,188 violations at 70% of the pass, against 166 without them), so the
flow leaves ``SPARE_OBSTRUCTION_LAYER`` empty (runs/spares_150.rst). Other nets'
wires may therefore cross spare inputs on Metal1 and Metal2, and a metal-only change
must reroute those nets where it uses such an input. flow/spare_obstructions.tcl
keeps the obstructions, with the clearings of one cell joined where they come closer
than 0.6 um, for a later flow that routes them.

The gate's GATE and SCE are tied low, so its GCLK stays low and the group's flip-flops
never see an edge, while their clock pins stay on a clock network behind it. The
timer lists them as registers without an arrival, and every arrival figure of the
flow and its checks leaves out cells named ``spare_*``. Until the trees are built the
gate's CLK sits on the ``clk`` port net. The clock tree script then hangs each gate on
the clock that most of its 16 nearest registers use. A gate that the ``clk`` tree took
into a leaf cluster stays there when the leaf's nearest other pin lies within 50 um,
and otherwise moves to the nearest leaf of its clock with a free slot, if that is
nearer. A gate of ``pclk`` or ``dc_clk`` is taken off the clock while that tree is
built and hung on one of its leaves as soon as the tree builder returns, because the
builder clusters a lone gate with registers far away. Where every leaf within 50 um is
full, the gate gets a leaf of its own: a buffer like a near leaf's, beside the gate
and driven by the same net, so that the gate arrives with its neighbours. The nearest
leaf whose driving net has a free slot is taken. Gates are hung 5 um inside the
reach, since repair and legalisation move leaf pins after the tree. A spare gate does
not make its leaf net a trunk. The spare flip-flops are in no scan chain, and the
scan, floorplan and clock checks skip them by name. A later change brings a flip-flop into
use by tying its gate's GATE high in metal, without touching the tree. Release 1.4
instead moved the clock pin of the flop that it used to a ``pclk`` leaf net (section
`Metal-only ECO`_).

A metal-only change must clear dont_touch on each spare cell that it uses and on each
net that it rewires before the edit, because the database refuses any change to the
connections of a dont_touch cell or net.

``make check_spares`` holds any later database to these rules: the cells of each
group, their FIRM status and dont_touch, each input on a tie cell of the right level,
the tie fanout, the open outputs, the flip-flops behind their own gate, the gate's CLK
on the ``clk`` port net before the trees and after them on a leaf net of its
neighbours' clock within 50 um of the leaf's nearest other pin, no cell in the
keep-out or a macro halo, every row point and placed standard cell within 150 um of a
group, every row point of the control areas and every cell of the control units within
100 um, every spare input closed in by the Metal2 obstructions where the flow sets
them, and on a routed layout no other net's Metal1 or Metal2 over a spare input. A
gate whose 16 nearest registers split evenly between two clocks may hang on either.
``make check_spares_bad`` shows it failing on a group that has lost an inverter, a
group moved out of reach, the control-area groups removed and a gate on another
clock, and on a cell without its obstructions where the flow sets them.


Clock tree
==========

The ``clk`` pin stands on the south edge at x = 1,016.16 um, where the pins-and-outline
DEF of section `Pins`_ holds it. That place was given by the rule of the earlier
releases, which put the pin below the centroid of the clock sinks as far east as the
south pin span reaches. The centroid, estimated from the row area and the macro clock
pins, lies at x = 1,045 um, east of the span's end at the survivor block's halo. The
pin is twice the Metal2 width and 1.44 um deep, so a trunk of double width can land on
it.

The tree is built by the clock tree script from the sinks upwards, one level at a
time. Registers and the spare clock gates are cut into clusters of at most 8, no wider
than 150 um, by even cuts across the longer side, and each cluster is driven by a leaf
buffer at its middle. The clock pins of each macro get a leaf buffer of their own.
Clock nets keep to Metal3 and Metal4, which the macros block, so a wide cluster would
detour round them. Each higher level cuts the drivers below it into groups of at most
8 through the middle of their longer side, so that a group in a sparse area holds
fewer drivers rather than reaching further, and drives each group from a trunk buffer
at its middle. The last group is the root, and a ``sg13g2_buf_16`` beside the pin
drives the wire to it. Every register therefore lies behind the same number of
drivers, and no net above the leaf buffers clocks a register or macro.

Every tree buffer is built large, ``sg13g2_buf_8`` at the ``clk`` leaves and
``sg13g2_buf_16`` in the ``clk`` trunk and in the ``dc_clk`` and ``pclk`` trees. It is
then sized down by name to the smallest of its allowed sizes (CLOCK_SIZES in
flow/settings.mk) that keeps the slew at each of its loads within 0.16 ns at the slow
corner (CLOCK_SIZE_SLEW). The slews are judged on a global route of the tree, and the
leaves are sized first, since a smaller leaf lightens the net above it. The third and
higher trunk levels, the root and the pin buffer keep ``sg13g2_buf_16``, because a
weaker buffer there adds insertion delay that the bar cannot spare. The sizes allowed
are listed below, with the cells that the trial of the 1.3 tree chose (clock tree
script of commit b6d978e on the placement of release 1.1, without spare cells).

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 28

   * - Buffers
     - Names
     - Sizes
     - Trial
   * - ``clk`` leaves and gated leaves
     - ``clock_leaf_*``, ``clock_gated_*``
     - ``buf_1``, ``buf_2``, ``buf_4``
     - 66 ``buf_1``, 877 ``buf_2``, 165 ``buf_4``
   * - ``clk`` macro leaves
     - ``clock_macro_*``
     - ``buf_4``
     - 12 ``buf_4``
   * - ``clk`` trunk levels 1 and 2
     - ``clock_trunk1_*``, ``clock_trunk2_*``
     - ``buf_8``
     - 237 ``buf_8``
   * - ``clk`` trunk levels 3 and up, pin buffer
     - ``clock_trunk3_*`` and above, ``clock_pin_buffer``
     - ``buf_16``, not sized
     - 19 ``buf_16``
   * - ``dc_clk`` and ``pclk`` trees
     - ``clkbuf_*``
     - ``buf_2``, ``buf_4``, ``buf_8``
     - 150 ``buf_2``, 19 ``buf_4``, 2 left at ``buf_16``
   * - ``dc_clk`` and ``pclk`` delay buffers
     - ``delaybuf_*``
     - ``buf_16``, not sized
     - 4 ``buf_16``
   * - Registers lifted off a trunk net
     - ``clock_sink_buffer_*``
     - ``buf_2``
     - 3 ``buf_2``

The ``dc_clk`` and ``pclk`` trees are built by the tree builder with the same fanout
limit and without dummy loads (``-dont_use_dummy_load``). The tree builder leaves a
few registers on nets that also drive the next level's buffers or clock gates (two
``dc_clk`` nets with two registers each and five ``pclk`` nets with one at b0c1672).
Such a register sees the slew of a trunk net, which antenna diodes can raise further,
so the clock tree script gives each group of them a buffer of its own. That also puts
them one buffer later, level with the other registers of their tree.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``cys_clock_gate``. Their test enable
is high when ``scan_en`` or ``test_mode`` is high. Each gate drives one leaf buffer
and at most 8 registers behind it, and stands in place of a first trunk buffer. A
gate with more registers, or with registers spread wider than a leaf cluster, is
cloned by location, and every clone keeps the gate's enable and test enable.

The detector's timing error products (``u_detector.u_ted.s10_product_*``) and the S11
error registers (``u_detector.u_ted.s11_error_*``) are clocked about 0.4 ns late. In
1.4 the products took the whole stage from S9 to S10 and the error sum filled its
stage. The 1.5 arithmetic shortens both stages, and the late branches stay, since the
stages after them have 0.7 ns and 5.7 ns to spare. They form leaf clusters of their
own, each behind a ``sg13g2_dlygate4sd1_1`` delay cell and a ``sg13g2_buf_4``, and
hold into them is repaired with the rest. These cells are not sized, and the delay
cell is no pad, because the branch's delay is part of the design. The late branch is
excluded from the skew figure of the tree.

Branches in dense areas have short wires and arrive early. After the tree is built and
sized, each first trunk buffer or gate, and then each leaf buffer, whose registers
arrive more than 0.22 ns ahead of the latest register gets a pad ahead of it, within
the room that its own latest register leaves. A pad is a chain of one to three
``sg13g2_buf_1`` (0.12, 0.24 or 0.36 ns at the slow corner), the shortest that lifts
the branch's earliest register to that floor. At the slow corner a ``sg13g2_buf_1``
into one buffer or gate input delays as much as a ``sg13g2_buf_2``, at less power, so
pads are buffers only and no delay cell is used. The arrivals are judged on a global
route of the tree, which the clock tree script makes with the layers and adjustments
of the global route stage and then discards. The placement model of clock wires is a
single fit over all clock nets, leaf nets included, and it overstates the delay of
the long double-width trunks by up to 0.13 ns, so pads chosen on it leave the eastern
half of the tree early.

The insertion budget of the ``clk`` tree is given below for the slow corner before
derate, wire included, with the cells of release 1.3 and a line of its own for skew.
Budget and bars are those of the 140 MHz grade, and the bars of the 150 MHz grade are
given in section `Clock tree, power and supply`_.
The measured figures of each level in the 1.3 layout are kept in its run record
(runs/pass_1p3.rst).

=================  ==================================  =============  ===========
Level              Cell                                Loads at most  Budget (ns)
=================  ==================================  =============  ===========
Port and pin       ``buf_16``                          1              0.21
Root               ``buf_16``                          8              0.22
Trunk 4            ``buf_16``                          8              0.28
Trunk 3            ``buf_16``                          8              0.34
Trunk 2            ``buf_8``                           8              0.28
Trunk 1 or gate    ``buf_8``, gate                     8, 1           0.18
Leaf               ``buf_1``, ``buf_2`` or ``buf_4``   8              0.19
Total                                                                  1.70
Skew                                                                   0.357
=================  ==================================  =============  ===========

The budget of 1.70 ns is 1.785 ns with the late derate of 5%, at the insertion bar of
1.786 ns (25% of the period). Five levels follow the root at the fanout limit of 8,
and a gate with its leaf buffer takes the place of a first trunk buffer and a leaf
buffer. The levels that keep ``buf_16`` keep the budget of the 1.1 and 1.2 tree, and
the three sized levels share what is left under the bar, 0.65 ns against 0.59 ns with
``buf_16`` trunks and ``buf_8`` leaves. The 1.2 budget of 1.64 ns therefore grows by
0.06 ns, which was its margin under the bar. Pads stand only on branches that arrive
early and take no part of the budget. The skew bar of 0.357 ns (5% of the period) is
held by the equal depth and the pads.

The arrivals of the trial of the 1.3 tree (clock tree script of b6d978e on the
placement of release 1.1, without spare cells) are given below at the slow corner for
the 8,146 register clock pins without the late branch and the macros. The global
route is the clock tree script's own route of the tree, and the last row is the
stage's placement estimate after its repair.

==========================  ============  ========  =========  ========  ===========
Step                        Parasitics    Min (ns)  Mean (ns)  Max (ns)  Spread (ns)
==========================  ============  ========  =========  ========  ===========
Sized, before pads          global route  1.238     n/a        1.755     0.517
After 593 pads              global route  1.536     1.621      1.755     0.219
End of the stage            placement     1.448     1.654      1.785     0.336
==========================  ============  ========  =========  ========  ===========

The worst register clock pin slew of that trial is 0.172 ns at the slow corner and
106.9 ps at the typical corner. At the workload activity of the 1.2 sign-off and on
placement parasitics, scripts/power_estimate.tcl gives the whole block 122.6 mW with
this tree, against 135.1 mW with the tree of release 1.1 on the same placement.

The tree of releases 1.1 and 1.2, with ``buf_16`` trunks, ``buf_8`` leaves and pads of
``sg13g2_buf_2`` and delay cells, read 1.655 ns on its latest path at its clock tree
stage (placement of commit ab4b253, tree of commit 579c5b2) and a spread of 0.229 ns
(1.426 to 1.655 ns). With the parasitics of a global route of the same database the
spread was 0.317 ns (1.418 to 1.736 ns), where the tree of 274e66a read 0.424 ns
against 0.409 ns at its sign-off.

The spread of the ``clk`` arrivals of earlier layouts, all with that tree, is kept
below at the slow corner for the layout of ff167f3, for the tree of commit df8548b and
for the layouts of b0c1672 and 280d50d built on it, without the late branch and the
macros (8,146 register clock pins). The rows of df8548b come from its clock tree and
global route stages, run on the placement of ff167f3. The global route row of each stage is
a fresh global route of that stage's database.

=====================  ==================  ========  =========  ========  ===========
Database               Parasitics          Min (ns)  Mean (ns)  Max (ns)  Spread (ns)
=====================  ==================  ========  =========  ========  ===========
ff167f3, clock tree    placement           1.450     1.571      1.711     0.261
ff167f3, clock tree    global route        1.367     1.513      1.685     0.319
ff167f3, final         sign-off            1.359     1.511      1.761     0.402
df8548b, clock tree    global route        1.468     1.588      1.704     0.236
df8548b, global route  global route        1.468     1.587      1.708     0.240
b0c1672, final         sign-off            1.392     1.529      1.678     0.285
280d50d, final         sign-off            1.389     1.534      1.687     0.299
=====================  ==================  ========  =========  ========  ===========

Per register, the sign-off arrivals of ff167f3 lie 0.147 ns below to 0.089 ns above
the placement estimate of its clock tree stage, and 0.084 ns below to 0.098 ns above
the global route estimate. The tree of df8548b carries 417 pad cells.

Every clock net that drives a buffer, a delay cell or a clock gate is routed with a
non-default rule of double width and double spacing, the clock gates' own output nets
included, with trunks on Metal3 and Metal4. The clock tree script finds these nets by
walking each tree down from its port.

Power grid
==========

Structure
---------

VDD and VSS run on Metal1 rails, horizontal Metal5 stripes and vertical TopMetal1
stripes. The Metal1 rails are tied by via stacks to each TopMetal1 stripe of their
net that crosses them. The Metal5 stripes cross the Metal4 supply pins of the SRAMs.
Over the logic they are narrow enough to leave most Metal5 tracks to signals. No
stripe enters the keep-out.

The chip's TopMetal2 straps feed each rail at five taps on the east-west centerline,
at x = (2i+1)W/10 for i = 0 to 4, with VDD just west and VSS just east of each point.
The TopMetal1 pitch of each rail is therefore W/50, and each VDD and VSS stripe pair is
placed from the tap points, so that a stripe of each rail lies on every tap. The grid
script derives both from the outline. The taps are given to sign-off as the supply
sources on TopMetal1. The figures at the frozen outline are given below.

=====================  =================================================
Item                   Value
=====================  =================================================
Tap x (um)             205.2, 615.6, 1,026.0, 1,436.4, 1,846.8
Tap y (um)             684.18
TopMetal1              5 um wide, 41.04 um pitch per rail (W/50)
TopMetal1 pair         VDD and VSS 2 um apart, straddling each tap
Metal5 over logic      1.2 um wide, 22.68 um pitch per rail (six rows)
Metal5 over SRAMs      2 um wide, 12 um pitch
Metal5 in windows      6.4 um wide, centred on a rail of its own net
Metal1 rails           0.44 um, along the rows
=====================  =================================================

Metal5 over the logic stays under the 1.4 um at which a via needs two cuts, and each
stripe lies between two rails, so that the rails' via stacks to TopMetal1 pass beside
it. Its narrower width is made up by the closer pitch.

Tap windows
-----------

Each tap feeds its own TopMetal1 stripe directly. The other nine stripes of its rail in
its span draw their current from it through the horizontal metal, four or five on
either side. Metal1 and Metal5 meet only at the TopMetal1 stripes, so between two
stripes they share that lateral current by their conductance. Over one Metal5 pitch
(22.68 um) each rail has three Metal1 rails (0.102 ohm/um together at 0.135 ohm/sq) and
one narrow Metal5 stripe (0.086 ohm/um at 0.103 ohm/sq), so the Metal1 rails carry
about 46% of it. The first pass measured up to 1.073 mA/um on the rails beside the
taps, against the derated limit of 0.5 mA/um.

The grid script therefore opens a window around each tap that lies over the logic.
Within it the rails are not stacked onto the tap's own two stripes, so they are fed
from the stripes one pitch away, and Metal5 is widened to 6.4 um over three TopMetal1
pitches either side of the tap's stripes. A wide stripe (0.016 ohm/um) leaves the
rails about 14% of the lateral current. It is centred on a rail of its own net, whose
neighbours of the other net lie 3.78 um away and keep their via stacks with Metal5
pads 0.62 um high. With the Metal5 spacing of 0.24 um the stripe can be at most
2 x (3.78 - 0.31 - 0.24) = 6.46 um wide. Each crossing of a wide stripe with a
TopMetal1 stripe of its net carries a TopVia1 array of 7 by 5 cuts in place of the
narrow stripe's 5.

The half-height of each window is taken from its own tap's current in the first pass.
It is the distance from the centerline of the farthest rail within three pitches of
the tap that carried more than 0.45 mA/um (the derated limit less 10%), plus two
rows. Taps 0 and 1 lie over the sample-buffer macro SB1, with no rail within 126 um,
and their current spreads on the macro grid, so they have no window. The windows are
given below, with each tap's current at the workload power.

====  ============  ==============  ===================  ============
Tap   x (um)        First pass      Farthest rail over   Half-height
                    VDD / VSS (mA)  0.45 mA/um (um)      (um)
====  ============  ==============  ===================  ============
0     205.2         26.9 / 26.6     none                 no window
1     615.6         27.2 / 26.5     none                 no window
2     1,026.0       25.0 / 25.8     71.8                 80
3     1,436.4       22.3 / 22.9     68.0, 102.1 in 1.2   110
4     1,846.8       18.7 / 17.4     68.0                 76
====  ============  ==============  ===================  ============

Tap 3's window was raised from 76 to 110 um for release 1.3. In the 1.2 sign-off two
VSS rails just outside its south-west corner read 0.457 and 0.446 mA/um at 1.25 times
the workload current, and the same rule on those currents (the farthest such rail at
102.1 um from the centerline, plus two rows) gives 109.6 um.

Two other places carry lateral current on their rails. The rows in the channels
between the macros of the sample-buffer column carry tap 0's current west to the input
strip, and the rows below the keep-out carry current west and around its corner,
because the TopMetal1 stripes under the keep-out end at its south edge and carry less
load than those west of it. In each channel Metal5 is widened from the core's west
edge to tap 0's stripe pair. Below the keep-out it is widened in a band 96 um high
(four Metal5 pitches) under the whole south edge, from three TopMetal1 pitches west of
the corner to the east edge, so that four wide stripes of each net share the current.
Both are built in the same way as the tap windows and take no rails off a stripe.

At the power of the 150 MHz grade the widened rows of the SB0 and SB1 channel leave its
rails too little margin, and their stripes are already as wide as the rails' via
stacks allow. Two more wide stripes therefore lie in each macro halo on either side of
a column channel's rows, where neither rails nor via stacks lie. They alternate nets
outwards from the rows' outermost Metal5, 0.24 um apart, and run from the column's
halo edge to tap 0's stripe pair. Where the halo edge cuts a TopMetal1 stripe of their
net, they reach across it unless Metal5 of the other net is in the way, so that they
also carry the current that the channel passes to the input strip. Each carries a
TopVia1 array of 7 by 5 cuts at every TopMetal1 stripe of its net that it spans. The
SB0 and SB1 channel then holds three wide stripes of VDD and four of VSS
(runs/grid_150.rst).

Up to release 1.2 the window below the keep-out was 24 um high and reached three
pitches either side of its west edge, so one wide stripe of each net carried the
current around the corner. The least Metal1 margin of the 1.2 sign-off, 4.7% at 1.25
times the peak current, lay on a VDD rail 9.45 um below the keep-out's south edge,
under that one stripe. With the band and tap 3's taller window, the same currents on
the 1.2 placement leave that rail 17% and every Metal1 segment at least 11.7%
(runs/em_keepout.rst).

The wide Metal5 takes about 88,000 um2 of Metal5 tracks from signal routing, mostly in
the three tap windows and the band below the keep-out. The band and the taller window
add about 26,000 um2 to the earlier 62,000 um2, which is 1.4% of the Metal5 tracks that
the global router counts. The halo stripes of the two column channels add about
6,900 um2.

Static drop
-----------

The static drop is held to 2% of the supply per rail at 1.25 times the peak-workload
power. The drop is linear in current, so the limit at the workload's own power is
1.6%, or 19.2 mV at 1.20 V. The block is one level, and the whole limit belongs to its
grid from the taps down. A first resistive estimate of the top grid gives about 5 mV at
75 mA. The measured power and drop are those of the run records.

Electromigration
----------------

Supply electromigration is checked for 125 C and 15 years of continuous duty against
half the technology LEF's DC limits. The project's check scales the per-segment
currents of sign-off by 1.25. The limits and the first estimate at 1.25 times the
estimated current are given below.

================  ==============  ==============  ========================================
Layer             LEF DC limit    Derated limit   First estimate
================  ==============  ==============  ========================================
Metal1            1 mA/um         0.5 mA/um
Metal2 to Metal5  2 mA/um         1 mA/um         Metal5: 2.0 mA in 3 um, 0.67 mA/um
TopMetal1         15 mA/um        7.5 mA/um       7.9 mA in 5 um, 1.58 mA/um
Via1 to Via4      0.4 mA a cut    0.2 mA a cut
TopVia1           1.4 mA a cut    0.7 mA a cut    3.9 mA at a tap, at least 6 cuts
================  ==============  ==============  ========================================

Current crowds at the taps and along the keep-out edge, where the TopMetal1 stripes
end. The via arrays there are sized for current. The checked figures are those of the
run records.


Timing closure
==============

Every stage of the flow times the standard cells with the Liberty files that sign-off
reads, the installed flow's copy of the kit's files, and the SRAMs with the kit's own
models, as sign-off does. The extraction sets the kit's cut resistances and derives
the slow and fast corners from the nominal extraction by the capacitance unit, again
as sign-off does. On the 1.2 layout the flow then reads the same worst setup slack at
slow as sign-off, +0.158 ns, where the kit's own Liberty, whose capacitance ranges
load late paths more heavily, had read -0.051 ns (runs/correlation.rst). The repair
steps therefore work on the slack that sign-off will measure, and the flow's final
slack is held to sign-off's by the target of section `Targets of release 1.3`_.

The margins of each repair step are listed below. Slew and capacitance margins are
percentages of the Liberty limits, and setup and hold margins are slack. The last
column names the cells that a step leaves out besides those that the flow never uses
(clock gates outside their wrapper, latches and tri-state drivers among them).

=========================  ===========  =========  ========  ======================
Step                       Slew and     Setup      Hold      Cells also left out
                           capacitance  (ns)       (ns)
=========================  ===========  =========  ========  ======================
Placement, clock tree      none         0          0.03      none
Global route, two rounds   15%          0.05       0.05      none
Power recovery             none         0.05       none      none
Global route, third round  15%          0.05       0.05      none
Routed rounds 1 to 3       20%          0.05       0.05      ``buf_1``, ``buf_2``,
                                                             delay cells
=========================  ===========  =========  ========  ======================

Setup is repaired to a guard band of 50 ps at global route and in the routed rounds
(GROUTE_SETUP_MARGIN and ECO_SETUP_MARGIN). After the two repair rounds of the global
route stage, a power recovery step (``repair_timing -recover_power 100``) sizes down
cells on paths with more slack than the guard band. It does so without regard to slew
(a fanout buffer into 255 fF went from ``buf_4`` to ``buf_1``), so a third round of
electrical, setup and hold repair follows it. Every round runs inside the global
router's incremental mode, which reroutes only the nets that it touched. Routing every
net again after each round moved the long state nets of the traceback engines, which
cross their survivor macros, by up to 1.3 ns of slack from one round to the next. Buffer
removal is left out of these rounds, since with it the incremental router stopped on an
edge usage that had wrapped below zero (GRT-0229). The repairs after placement may size
a scan flip-flop up to ``sg13g2_sdfrbpq_2`` (REPAIR_FLOPS), because a traceback state
register drives about 0.2 pF of multiplexer selects.

A routed repair round times the nets that it adds without extracted wires, so it
sees only their pin loads and would choose the smallest buffer for them. Every routed
round therefore leaves out ``sg13g2_buf_1`` and ``sg13g2_buf_2`` (ECO_DONT_USE), so
that no round adds a buffer that a later round must upsize. The delay cells
(ECO_HOLD_CELLS) are left out while slew and setup are repaired, because sizing would
take them as fanout buffers, and are used by hold repair alone. Up to release 1.2
only the third round left out the small buffers.


Scan
====

Full scan uses eight chains, each within one clock domain. They are listed below.

=======  ==============  ===============  ==========
Chain    ``scan_in``     ``scan_out``     Clock
=======  ==============  ===============  ==========
0 to 5   [5:0]           [5:0]            ``clk``
6        [6]             [6]              ``dc_clk``
7        [7]             [7]              ``pclk``
=======  ==============  ===============  ==========

The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are
stitched after placement, balanced within each domain. Each chain walks its own band
of the domain's registers and ends on the last register of the walk that is not a
synchronizer's first stage. Chain lengths are those of the run records. Each
``scan_out[k]`` is driven by an AND gate of the chain's last register and
``test_mode``, so it is low in the functional mode from power-up on, whatever the
last register holds after reset. In shift mode ``test_mode`` passes the chain to
``scan_out``, forces the clock gates on and bypasses the reset synchronizers. The
implementation constraints leave ``test_mode`` free and do not time its path through
the gates to ``scan_out``, because the functional and shift modes both hold
``test_mode`` constant, so the path exists in neither. The macros are not on
a chain and are tested by the memory test. Release 1.2 adds eight flops to chain 1
and eight to chain 7 (section `Polarity ECO`_), and release 1.4 adds the BUS_ERROR
flop to chain 7, which grows from 737 to 738 flops (section `Metal-only ECO`_).


Memory test
===========

``cys_mbist`` on ``clk`` tests all twelve macros in parallel through their BIST ports,
256 words each, with March C-::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); down(r0)

The 0 and 1 data backgrounds are all zeros and all ones. Each macro has a fail bit,
set on any mismatch. The 2P macros are written through ``A_BIST_*`` and read
through ``B_BIST_*``, because port A's ``DOUT`` is timed only against ``A_CLK``. The 1P
macros use ``A_BIST_*``. All BIST clock pins are driven from ``clk``.

A test is started through MBIST_CTRL. The start is a flush cause held for the whole
test, so ``s_axis_tready`` is low and all slots are bubbles. The controller switches
the BIST enables only after the input side acknowledges (``flush_ack`` high, so all
``A_MEN`` pins of the sample buffer are low) and the pipeline has drained. When the
test ends, the controller switches the BIST enables off, sets DONE and PASS and
releases the flush, and all channels restart. When INJECT is set at the start, bit 0 of
the write data of SB0 is inverted during the test, so that the comparator path can be
shown to catch a fault.

The controller's bus registers drive the survivor macros directly. The sample buffer
macros take every BIST pin, ``A_BIST_EN`` and ``B_BIST_EN`` included, through one
register set for each macro pair (SB0 and SB1, SB2 and SB3), placed beside the pair,
so address, data and enables reach each macro one cycle later but in their original
order. Each macro's read data is compared with the expected background beside the
macro and the result is registered there as the macro's flag. The flags are combined
into the fail bits one cycle later.

The pair registers and the per-macro flags are a change of the RTL after freeze, and
its reason is the sign-off report of *Second pass to GDS: routed repair in two rounds and
the mend stage*, section Sign-off: the compare across all four sample buffer macros
into one fail register missed setup at the slow corner by 0.318 ns, and the shared
BIST address net broke the slew limit at the macro pins at the typical and fast
corners. The register names below are those of the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Register
     - Function
   * - ``u_sample_buffer.g_pair[P].bist_en_q``, ``bist_wr_en_q``, ``bist_rd_en_q``,
       ``bist_addr_q[7:0]``, ``bist_data_q``
     - BIST enable, write, read, address and write data of pair P (0 or 1)
   * - ``u_sample_buffer.g_pair[0].g_inject.bist_data_sb0_q``
     - write data of SB0, which carries INJECT
   * - ``u_mbist.sb_flag[3:0]``, ``u_mbist.sv_flag[7:0]``
     - mismatch flag of each sample buffer and survivor macro

Synthesis merges the bits of a write data word that always carry the same value, so
``bist_data_q[0]`` stands for the whole word of its pair and
``bist_data_sb0_q[1]`` for bits 31 to 1 of SB0's. The pair registers need hold
buffers, because the BIST address hold time at the macro is longer than a register's
clock-to-output.

The timing at the end of a test is given below in ``clk`` edges after the edge at
which the bus registers issue the last read of ``down(r0)``. DONE is set two cycles
after BIST_EN has fallen at the last macro, and five cycles after the last fail bit
has settled, so PASS and the fail bits are final when DONE is read.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - Survivor macros
     - Sample buffer macros
   * - Last read taken by the macro
     - 1
     - 2
   * - Read data registered beside the macro
     - 2
     - 3
   * - Flag set
     - 3
     - 4
   * - Fail bit settled
     - 4
     - 5
   * - BIST_EN low at the macro
     - 7
     - 8
   * - DONE and PASS set, flush released
     - 10
     - 10

A test takes three ``clk`` cycles longer than at freeze, when DONE came seven edges
after the last read. The registers and their behaviour as seen from APB are unchanged.



Power
=====

Release 1.2
-----------

The power of the block is sign-off's figure at the typical corner (1.20 V, 25 C),
with the activity of the bench run ``workload`` over its measurement window (37,345 to
337,345 ns, all eight channels at full rate). The figures of release 1.2 come from the
power check of ``make signoff`` at 8efb829, split by scripts/power_breakdown.py from
sign-off's report, its per-instance power table and its netlist of the layout. The
full tables and the lines they rest on are kept in runs/budget_1p3.rst. The power by
sign-off group is given below. Leakage is 14.9 uW in all at this corner.

=============  =============  ==============  ==========
Group          Internal (mW)  Switching (mW)  Total (mW)
=============  =============  ==============  ==========
Clock          17.515         11.480          28.997
Sequential     55.255         4.670           59.931
Combinational  8.311          13.194          21.510
Macro          25.494         0.083           25.578
Total          106.575        29.427          136.016
=============  =============  ==============  ==========

Sign-off's sequential group holds every flip-flop together with the internal power
of its clock pin. Its clock group holds only the tree's buffers, pads and dummy loads
and the clock gates. The power by cell kind is given below. Tie, antenna and fill
cells take no power.

=================================================  =======  ==========
Cell kind                                          Cells    Total (mW)
=================================================  =======  ==========
Flip-flops on free-running ``clk`` leaves          6,501    57.111
Flip-flops behind ``clk`` gates                    1,715    0.176
Flip-flops on ``dc_clk`` and ``pclk``              1,019    2.644
Sample buffer macros, 2P                           4        22.668
Survivor macros, 1P                                8        2.910
``clk`` leaf buffers, ``buf_8``                    851      14.821
``clk`` trunk buffers, ``buf_16``                  255      8.847
``clk`` pads, ``buf_2``                            272      1.082
``clk`` pads, delay cells                          151      0.828
Other ``clk`` tree cells                           296      0.430
``dc_clk`` and ``pclk`` trees                      197      2.438
Clock gates                                        257      0.550
Repair buffers                                     6,247    5.122
Hold buffers                                       633      0.509
Port and macro pin buffers                         290      0.059
Logic of the detector, filters and interpolator    21,292   14.700
Other logic                                        8,839    1.121
Total                                                       136.016
=================================================  =======  ==========

Every flip-flop is ``sg13g2_sdfrbpq_1``. Before this split, typical Liberty tables
had put the twelve macros at about 27.5 mW and the context flip-flops at about 39 mW,
plus about 5 mW at their clock pins. The macros take 25.6 mW, of which the four sample buffer macros, read in nearly
every cycle, take 22.7 mW. The flip-flops take 59.9 mW. The Liberty gives a clock
pin of ``sg13g2_sdfrbpq_1`` 0.0107 pJ on each edge at a 30 ps slew while its data is
held, 3.0 uW at 140.02 MHz, so the clock pins of the 6,501 free-running ``clk``
flip-flops take about 19.5 mW and those on ``dc_clk`` and ``pclk`` 1.3 mW. The
flip-flops therefore take about 20.8 mW at their clock pins and 39.1 mW for their
data and outputs. Without a change of the RTL, about 85.5 mW of macros and flip-flops
is out of reach, and the saving must come from the 50.5 mW of the clock and
combinational groups.

Budget of release 1.3
---------------------

Release 1.3 changes no RTL. Its levers and their estimated savings are listed below,
largest first, from the 1.2 sign-off figures above. They take the block to 124.9 mW,
within the target of 125.0 mW.

====================  ================================================  ===========  ==========
Lever                 Change                                            Saving (mW)  Power (mW)
====================  ================================================  ===========  ==========
Release 1.2           sign-off at 8efb829                                            136.0
Clock tree            ``clk`` leaf buffers sized to load, ``buf_8`` to   5.3          130.8
                      ``buf_4`` (851 leaves and 12 macro leaves)
Clock tree            ``clk`` trunk levels 1 and 2 sized to load,        2.8          128.0
                      ``buf_16`` to ``buf_8`` (237 buffers)
Clock tree            ``dc_clk`` and ``pclk`` trees sized to load, no    1.2          126.8
                      dummy loads
Clock tree            no delay cell as a pad (151 cells)                 0.8          125.9
Clock tree            about 57 fewer trunk buffers at levels 1 and 2     0.7          125.2
Sizing and buffering  correlated timing, 50 ps setup guard band, power  0.5          124.8
                      recovery
Scan flip-flop        none: every flip-flop of 1.2 has Q only            0.0          124.8
Spare cells           clock pins of 50 closed spare gates, leakage       -0.2         124.9
Total                                                                    11.1         124.9
====================  ================================================  ===========  ==========

The estimates rest on the measured split of each instance's power and on the
internal power tables and input capacitances of the typical Liberty
(``sg13g2_stdcell_typ_1p20V_25C``, as sign-off reads it). A load is taken from an
instance's measured switching power as P / (V^2 f), and energies are given for
one clock cycle (rising and falling output) at 1.20 V and 140.02 MHz unless stated.

- Leaf buffers. A leaf drives 35.2 fF on average (eight clock pins of 2.94 fF and
  13 fF of wire) from a 33 ps slew. There ``buf_8`` takes 73.8 fJ, 10.3 uW (the leaves
  measure 10.3 uW each), and ``buf_4`` 37.2 fJ, 5.2 uW, so the 863 leaves save
  4.42 mW. The ``buf_4`` input is 3.70 fF against 8.57 fF, which takes 4.86 fF x
  (1.2 V)^2 x 140.02 MHz = 0.98 uW off the trunk net for each leaf, 0.85 mW in
  all. At the heaviest leaf (66 fF) ``buf_4`` gives a transition of 81 ps and adds
  about 21 ps of delay on average.
- Trunk sizing. A level 1 buffer drives 65.6 fF on average, 41 fF once its leaves are
  ``buf_4``, and a level 2 buffer 57 fF. There ``buf_16`` takes 145 fJ (measured
  20.4 uW a buffer) and ``buf_8`` 74 fJ, 10.3 uW, with transitions of at most 50 and
  84 ps, so the 237 buffers save 2.36 mW. Their inputs drop from 17.05 to 8.57 fF,
  another 0.41 mW on the nets above. Levels 3 to 5 drive 166 to 240 fF and keep
  ``buf_16``.
- Fewer trunk buffers. Level 1 carries 872 loads on 160 buffers (5.45 each) and
  level 2 carries 160 buffers and 257 gates on 77. With clusters of seven loads on
  average, level 1 needs 125 buffers and level 2 needs 55, so 57 ``buf_8`` go, each
  10.3 uW inside and 1.7 uW at its input, 0.68 mW. Their wire is counted as kept.
- ``dc_clk`` and ``pclk`` trees. The tree builder used ``buf_16`` at every level of
  both. Their 129 leaves as ``buf_4`` and 46 upper buffers as ``buf_8``, at 80 and
  50 MHz, save 1.20 mW, and dropping the 15 dummy loads saves 0.03 mW.
- Pads. The 151 delay cells take 0.83 mW (5.5 uW each) and are dropped, while the 272
  ``buf_2`` pads (4.0 uW each) are counted as kept. If every branch that had a delay
  cell still needs a ``buf_2`` pad, this line falls to 0.23 mW.
- Sizing and buffering. The flow timed with the kit's Liberty and sign-off with the
  installed flow's copy, and the flow's final slack read -0.051 ns where sign-off read
  +0.158 ns, so the flow repaired paths that sign-off calls met. The repair buffers
  take 5.12 mW, of which 3.88 mW is the switching of the wires they drive, which stays
  whoever drives them. Their own internal power is 1.24 mW: 0.77 mW in ``buf_1`` and
  0.47 mW in 924 buffers of drive 2 and above. The 198 logic cells of drive 2 and
  above take 0.07 mW inside. The estimate takes a quarter of the ``buf_1`` repair
  buffers as removed (0.19 mW) and half the internal power of the cells of drive 2
  and above as recovered by downsizing (0.27 mW), 0.46 mW in all. The 633 hold
  buffers (0.51 mW) are counted as kept.
- Scan flip-flop. All 9,235 flip-flops of 1.2 are ``sg13g2_sdfrbpq_1``, which has no
  inverted output, so this lever saves nothing.
- Spare cells. Each group's spare clock gate hangs on a ``clk`` leaf with its enable
  tied low. Its clock pin takes 15.1 fJ, 2.1 uW (the 257 gates of 1.2 measure 2.13 uW
  each), and its 4.98 fF input adds 1.0 uW on the leaf net. The spare flip-flops'
  clock pins and the tied inputs do not switch, and a group leaks 4.2 nW at typical.
  About 50 groups cost 0.16 mW.

The budget leaves 0.1 mW. Not counted are leaves light enough for ``buf_2`` (286 leaves
stay under an 80 ps transition with it, about 0.7 mW more) and fewer ``buf_2`` pads. A
trial layout with only the tree and sizing changes is measured at the same workload
and window before a full run.

Targets of release 1.3
----------------------

The targets of release 1.3 are listed below. Power and clock-pin slew are goals of
the block's sign-off configuration, and the others are judged by the project's own
checks.

=========================  =============================================  ==========================
Figure                     Target                                         Release 1.2
=========================  =============================================  ==========================
Power, peak workload       at most 125.0 mW, same workload and window     136.0 mW
Clock-pin slew, typical    at most 142.5 ps, with no dummy load           148.4 ps, 15 dummy loads
``clk`` skew, slow         at most 0.357 ns, section `Clock tree`_        0.300 ns
``clk`` insertion, slow    at most 1.786 ns, section `Clock tree`_        1.689 ns
Flow's setup slack, slow   within 0.05 ns of sign-off's                   -0.051 against +0.158 ns
Supply EM least margin     at least 10% on every layer and via at 1.25    4.7%, Metal1, about 10 um
                           times peak current                             south of the keep-out edge
Spare cells                about 1.5% of the cells, in groups of about    none
                           16, every standard cell within 150 um of a
                           group
=========================  =============================================  ==========================

A spare group holds two scan flip-flops, two 2-input multiplexers, four NAND2, four
NOR2, four inverters and two 4x buffers, with a spare clock gate for its flip-flops
and the tie cells of its inputs.


Polarity ECO
============

Release 1.2 adds POLARITY (section `Data polarity`_) as a functional ECO on the
signed-off layout of release 1.1. The RTL, constraints and flow scripts of 1.1 are
not changed, and ``make`` still rebuilds its database. The RTL, model and bench
changes are patches that make applies to a copy of the sources.

The change is a scripted edit of the database of the third routed repair round. It
adds only the new logic and rewires the nets that it cuts: the next state of
``pending[34]``, ``pslverr``, ``prdata[7:0]`` and ``held_data[23:16]``, the STARVE_LIMIT
gate's load strobe, and the head of each FIFO data bit's buffer tree, where an XNOR
with the selected INVERT bit is inserted. The 16 new flip-flops are scan flip-flops,
eight on ``pclk`` in chain 7 and eight on ``clk`` in chain 1, each inserted into one
link between two neighbouring flops of its chain, so those chains are eight flops
longer than in release 1.1. Each group is clocked from a new leaf buffer on a trunk
net of its clock, because no leaf net within 60 um had eight free slots. New pins on
the reset, scan enable and grant trees join a net of the tree with a free slot under
the fanout limit of 8. New cells are placed in free sites near their loads with every
start cell locked, only new cells are sized, and only nets whose pins changed are
routed again. A resynthesis of the changed cones is not used, because the kit has no
enable flip-flop and the cones of the FIFO, ``prdata`` and the bridge's held data run
back through several hundred placed cells.

The targets of the ECO are listed below. They were set from a trial run of the edit
(runs/trial_polarity.rst), which added 107 cells and changed the wires of 546 nets,
with room for antenna diodes and for the buffers that the trial showed at the heads of
the FIFO data trees. The sign-off configuration of the ECO compares the ECO layout with
the final database of release 1.1 and holds these figures as its goals.

================================  ==========  ==========================================
Figure                            Target      Reason
================================  ==========  ==========================================
Cells added                       120 most    107 in the trial, up to 4 drive buffers
Cells removed                     0           the edit only adds
Cells resized                     0           repair sizes new cells only
Cells moved                       0           start cells are locked
Nets rerouted                     600 most    546 in the trial, the router's neighbours
                                              and the trunk mending included
Ports, pins, pin order, outline   unchanged   the chip's view of the block
================================  ==========  ==========================================

Metal-only ECO
==============

Release 1.4 adds the register changes of sections `APB reset`_, `Channel enable`_ and
`Bus errors`_ and the ID 0x43590002 as a metal-only ECO on the signed-off layout of
release 1.3 (SIGNOFF PASS at 2c01b5e, flow of d47a849), so that the base masks of 1.3
are used again. The RTL, model and bench changes are patches in eco/ that make
applies to a copy of the sources, and ``make`` still rebuilds 1.3 unchanged.

Base
----

The edit must land on the base that was signed off. Per-layer digests of the signed-off
1.3 GDS and the places of the cells of its final DEF (name, master, place and
orientation) are committed, and the ECO stage compares the rebuilt 1.3 layout with
them before it changes anything (``scripts/base_digest.py``). It stops on any
difference, so a rebuild that differs from the signed-off layout in one cell or
filler place never receives the new metal.

Edit
----

The edit is a scripted stage on the database of the last routed round of 1.3, with
its own checkpoint, extraction, GDS and views. No cell is added, removed, resized or
moved, and every instance, spares included, keeps its name. The logic comes from the
spare groups nearest the APB register file (inverters, NAND2, NOR2 and multiplexers),
and BUS_ERROR takes one spare scan flip-flop. A spare gate with a pin under another
net's Metal1 or Metal2 wire is passed over, since a new via cannot land on that pin.
The flop is the spare flop with the shortest branch from its clock pin to a wire of a
``pclk`` leaf net with a free slot. No spare flop lies within 50 um of such a leaf on
the 1.3 layout, and the shortest branch is 64.6 um (``spare_29_sdfrbpq_0`` to
``clknet_leaf_21_pclk``, four sinks), so the stage accepts up to 70 um and the leaf's
slew and the ``pclk`` skew are checked. The flop's clock pin moves from its spare gate
to that leaf net and its reset pin from its tie cell to the APB domain's reset net,
and it is stitched into chain 7 between two flops of the same leaf, with its scan
enable on that chain's ``scan_en`` net. The set and clear terms of BUS_ERROR are made
next to the APB response flops and reach the flop, and its output comes back, through
spare buffers. A used spare input leaves its tie net, and the unused ones stay tied.

Each CTRL flip-flop of 1.3 is a reset-to-0 flop that holds the inverse of its bit,
because the kit has no set flop. The edit puts a spare inverter in front of its D
input and moves its Q pin, with the scan input of the next flop in the chain, to a
net of its own. A second spare inverter from that net drives the old output net,
whose wires to the readers stay as they are. The flop then holds the true bit and
resets to 0, the readers see the same polarity as before, and the scan path stays on
the flop's own Q. The registered ``pslverr`` gains the term for a write to a mapped
address that is not writable, and the FLAGS read data gains bit 16.

A net whose pins change keeps its wires, with two exceptions. A connection that is
removed is cut on Metal1 to Metal3 from its pin to the first junction. Where a pin gains
a connection, the Metal1 and Metal2 wires that a spare tie net (within 1 um) or a changed
net (within 0.3 um) has over it are removed to make room for the new via. Pieces left
without a pin are removed, and pieces that still hold pins are joined again by new
branches. New branches are routed on Metal2 and Metal3, with Via1 to the pins, from a
pin of the net, because the router connects pins and not wires. The routing runs in a
scratch session read from the DEF, in which every other wire is held as a special wire,
since the detailed router would otherwise move neighbours and clock trunks, and only the
new branches are spliced into the layout. The wires of a net that gains branches are
held on a special net of their own, because the router routes no net that has wires,
so a branch that lands on them (on the via of the pin where it starts, say) is a short
to the router but one net in the layout. One pin, listed with its reason in
eco/metal_anchors_skipped.txt, is never the start of a branch, because the router's
access to it breaks the Metal2 spacing to a neighbour. The stage stops on any antenna
violation, since a diode would change the base, and on any finding of the router other
than a short between a net and its own held wires.
Where a new link lacks hold at the fast corner, a spare buffer or a pair of spare
inverters is the delay.

Targets of release 1.4
----------------------

The targets of the ECO are listed below. The cell and net figures are goals of the
ECO's sign-off configuration (signoff/cyanite_sync_metal.toml), which compares the ECO
layout with the final database of 1.3. The net and hold targets were set from the trial
run of the edit (runs/trial_1p4.rst): 101 nets change their wiring there, and the least
hold of a path through a used spare at fast is 0.263 ns (the new scan link), and 0.269 ns
on the layout that was signed off.

=================================  ==============================================  ===================================
Figure                             Target                                          Judged by
=================================  ==============================================  ===================================
Cells added, removed, resized      0 each                                          goals of the ECO configuration
Cells moved                        0                                               goals, ``frozen`` base layers
Nets whose wiring changes          at most 101                                     goal of the ECO configuration
Hold of the new paths, fast        at least 0.200 ns in ``func`` and ``shift``     flow report of the new paths,
                                                                                   sign-off ``timing``
Setup of the new ``pclk`` paths    at least 0.05 ns at every corner, both modes    sign-off ``timing``
Masks that change                  at most Metal1, Via1, Metal2, Via2 and          per-layer XOR against the 1.3
                                   Metal3, every layer below Metal1 and from       GDS, ``frozen`` layers
                                   Via3 up identical
Slew on the BUS_ERROR flop's leaf  clock pins at most 142.5 ps at typical, no      sign-off ``clock_slew_ps``
                                   dummy load
``pclk`` skew, slow and fast       at most 1.0 ns (5% of the period), 0.169 ns     ``check_clocks``
                                   at slow in 1.3
Chain 7 (``pclk``)                 738 flops, 737 in 1.3                           ``gate_scan``
Ports, pins, pin order, outline    unchanged                                       ``frozen``
=================================  ==============================================  ===================================

The new paths are ``pclk`` paths (20 ns): from the APB inputs to the ``pslverr`` and
``prdata`` registers, through CTRL into the configuration bridge, and the new scan
link. Release 1.3 has 0.050 ns of hold at fast in both modes, the margin of its hold
repair, and no hold buffer can be added, so the new links take their scan neighbours
from the spare flop's own leaf.


The 150 MHz grade
=================

Release 1.5 is a speed grade of the release 1.4 function with ``clk`` at 150 MHz
(6.666 ns), so that each channel runs at up to 18.75 Mb/s. Releases 1.1 to 1.4 form
the 140 MHz grade, whose figures the other sections give. The function at the ports,
the registers and their reset values are those of release 1.4, and ID reads
0x43590002 as in release 1.4. The grade is a drop-in for release 1.4 at the chip. The
outline, the PLL keep-out, every pin of flow/pins_outline.def, the taps and the macro
places are kept, while synthesis and layout are new, so every mask is cut again.
The figures of this section are the grade's targets. The release 1.5 layout, judged at
9a0d10a, meets every target of the grade but power (143.15 mW against 136.0 mW), the
trunk rule at three segments and the spare rules (runs/pass_3de1399.rst), and it is not
signed off.

Clocks and port budgets
-----------------------

Only ``clk`` changes. The clocks of the grade are given below. Setup uncertainty is
3% of each period and hold uncertainty 50 ps, and hold is met at the fast corner as
well as the slow one (1.08 V, 125 C, with OCV).

==========  =========  ===========  ======================  ==================
Clock       Frequency  Period (ns)  Setup uncertainty (ns)  140 MHz grade
==========  =========  ===========  ======================  ==================
``clk``     150 MHz    6.666        0.200                   7.142 ns, 0.214 ns
``dc_clk``  80 MHz     12.5         0.375                   unchanged
``pclk``    50 MHz     20.0         0.6                     unchanged
==========  =========  ===========  ======================  ==================

The port budgets keep their values in ns, as listed below, so the bit output's 3.2 ns
is now taken from a period of 6.666 ns. The shift mode of section `Modes`_ is
unchanged.

============  ==========  ===============  ===========
Ports         Clock       In and out (ns)  Period (ns)
============  ==========  ===============  ===========
``s_axis_*``  ``dc_clk``  6.0              12.5
``m_axis_*``  ``clk``     3.2              6.666
APB           ``pclk``    8.0              20.0
============  ==========  ===============  ===========

The read access of the sample buffer and survivor macros (5.3 and 5.0 ns at the slow
corner) still ends within the period, and ``DOUT`` still goes straight into
flip-flops beside the pins.

Rate limit and input load
-------------------------

At 6.666 ns, f_clk is 150.015 MHz and f_clk/8 is 18.7519 Mb/s, which is 100 ppm above
the nominal 18.75 Mb/s. The rate limit of the grade is therefore 18.75 Mb/s with
100 ppm of headroom. The rate offset of the transmitters and the error of the ``clk``
oscillator must stay within 100 ppm together, where the 140 MHz grade allows about
120 ppm (section `Rate limit`_). A channel at the limit is served exactly as fast as
its samples arrive and cannot win back a lost slot.

At 18.75 Mb/s and two samples per bit the eight channels send 300 Msample/s, or
75 million beats per second. ``dc_clk`` at 80 MHz with four samples a beat carries
320 Msample/s, so the input takes 93.75% of the ``dc_clk`` cycles. A 160 MHz grade
would need all of them, which makes 150 MHz the fastest grade that the sample input
can feed as it stands.

Figures that follow the core clock
----------------------------------

The figures of the other sections that depend on the ``clk`` period are given below
for both grades. At full rate a channel finishes one word in 256 ``clk`` cycles.

========================================  =================  =================
Figure                                    140 MHz grade      150 MHz grade
========================================  =================  =================
Word period of a channel                  1.83 us            1.707 us
Sample buffer ahead of the read word      3.5 us             3.3 us
(62 bits)
Default starvation limit (65 slots)       3.71 us            3.47 us
Output hold-off of 3 us                   420 cycles,        450 cycles,
                                          13.1 words         14.1 words
Read that cannot yet show a new OVERFLOW  access phase       access phase
                                          within 101 ns      within 99 ns
Old-polarity words of a channel, most     20 and 26          20 and 26
Words of a running channel after an APB   5                  6
reset, most
========================================  =================  =================

A hold-off of up to 3 us at full rate still makes no bubble, since an empty FIFO takes
the 14.1 words with about two to spare. The OVERFLOW bound is one ``dc_clk``, four
``clk`` and three ``pclk`` cycles, 12.5 + 26.7 + 60 = 99.2 ns. The old-polarity counts
of section `Data polarity`_ hold, because the 576 ``pclk`` cycles of its second row
(11.52 us) cover 6.75 word periods, against 6.30 at 140 MHz, and a channel still
finishes at most 7 words in them.

Reload window at 150 MHz
------------------------

The window after an APB reset follows the handshake of section `Reload window`_, and
its steps are counted again below with ``clk`` at 6.666 ns. Only the core's half of
each crossing changes. It takes 2 to 3 ``clk`` cycles, at most 3 x 6.666 =
19.998 ns, and so ends before the next ``pclk`` edge, while at 7.142 ns it took up to
21.4 ns and could cost a further ``pclk`` cycle each way. A transfer then takes
exactly 6 ``pclk`` cycles when every synchronizer takes its input at the first edge. A
ready that misses that edge by the 2 ps left is the case of a late synchronizer, which
the second column counts.

==========================================  ===============  ===============
Step                                        Cycles           Cycles, every
                                                             synchronizer late
==========================================  ===============  ===============
Release to the first launch (reset and      4 to 5           7
ready synchronizers, launch edge)
Each further transfer (2 to 3 ``clk`` and   6                10
2 to 3 ``pclk`` cycles each way)
35 transfers up to CTRL's launch            210              350
CTRL's launch to the core's enables         1.0 to 1.3       1.7
(3 to 4 ``clk`` cycles)
Total                                       215 to 216.3     358.7
                                            (4.33 us)        (7.17 us)
==========================================  ===============  ===============

The window is still set by the ``pclk`` crossings, at most 7.17 us against 7.18 us at
140 MHz, so it does not scale with the core clock. A word now takes
256 x 6.666 ns = 1.707 us, however. In 7.17 us (4.20 word periods) a running channel
finishes at most 5 words, and with ``m_axis_tready`` high at most one more, finished
before the release, can still wait in the output FIFO. In the 150 MHz grade each
running channel therefore sends at most 6 words after the rising edge of ``presetn``,
the last of them within 7.5 us (375 ``pclk`` cycles) of it, and none after that until
software sets its enable bit again. The other conditions of the 140 MHz bound apply,
with ``clk`` at 150 MHz. The software note of section `Software after a reset`_ is
unchanged.

Clock tree, power and supply
----------------------------

The bars of the grade are given below, beside the sign-off figures of the 140 MHz
layouts (release 1.3 at 2c01b5e, release 1.4 at 71e9f3a). Skew and insertion are 5%
and 25% of the period, as ``check_clocks`` holds them. Power and clock-pin slew are
goals of the grade's sign-off configuration, and the EM margin is judged by
``check_em``.

=========================  ===========================================  =============================
Figure                     Bar of the 150 MHz grade                     140 MHz layouts
=========================  ===========================================  =============================
``clk`` skew, slow         at most 0.333 ns                             0.285 ns (1.3, bar 0.357 ns)
``clk`` insertion, slow    at most 1.667 ns                             1.667 ns (1.3, bar 1.786 ns)
Clock-pin slew, typical    at most 142.5 ps, with no dummy load         142.1 ps (1.4)
Power, peak workload       at most 136.0 mW                             123.35 mW (1.4)
Supply EM least margin     at least 10% on every layer and via at       17.0%, Metal1 (1.3)
                           1.25 times peak current
Static drop, worst rail    at most 1.6% at peak power (2% at 1.25       0.484% (1.3 and 1.4)
                           times peak)
=========================  ===========================================  =============================

The 1.3 tree already takes the whole insertion bar of the grade, and a tree upsized
towards that of release 1.2 took 29.0 mW in the clock group where 1.3's takes 16.6 mW.
The ``clk`` tree of the grade is therefore budgeted level by level for insertion and
skew at 6.666 ns, with the clock group's power beside the budget. The budget
(scripts/tree_budget.txt) is set on the clock tree stage's placement estimate and
holds 1.500 ns of insertion and 0.280 ns of skew there, so that the extracted layout
has 0.167 and 0.053 ns to move before it reaches the bars.

The tree is built as in section `Clock tree`_, with the changes below.

- Each buffer stands where the longest wire through it down to a register is
  shortest, rather than at the middle of its loads.
- The groups of the third and fourth trunk levels are held within 500 and 700 um,
  so the root drives four buffers and no fourth-level net crosses the core.
- A first or second trunk buffer whose net spans more than 250 um keeps
  ``sg13g2_buf_16``.
- A branch that still arrives after 1.50 ns on the tree's global route takes the
  next size of its highest driver that has one, up to ``sg13g2_buf_16`` for a trunk
  buffer and ``sg13g2_buf_4`` for a leaf buffer.
- A pad is one ``sg13g2_buf_1``, and no branch into a ``sg13g2_buf_16`` takes one.

Registers whose next stage has time to give are clocked late by design, in the
groups listed below. Each group forms leaf clusters of its own behind a buffer and a
delay cell. Its lateness is its mean clock arrival at the slow corner less the mean
arrival of the registers that launch into it, and the delay cells of each group take
the size (``sg13g2_buf_2`` or ``sg13g2_dlygate4sd1_1`` to ``sd3_1``) that brings it
nearest the group's figure once the tree is balanced. A late group is a planned
branch of the tree, not a multicycle path, so no timing exception is written for it.

=========  ===============================================  =============  ========================
Group      Registers                                        Lateness (ns)  Time taken from
=========  ===============================================  =============  ========================
product    ``u_detector.u_ted.s10_product_*``               0.40           S10 products to S11
error      ``u_detector.u_ted.s11_error_*``                 0.40           error output
recovery   ``u_timing_recovery.s15_*``, ``head_increment``  0.30           S15 queue push, and
                                                                           ``head_increment`` to
                                                                           ``position_step``
=========  ===============================================  =============  ========================

Lateness shortens hold on every link into a group, such as ``s14_valid`` to
``s15_valid``. These links are repaired for hold at the fast corner with the rest, in
the functional mode by the clock tree stage and in the shift mode by its own stage,
and ``make tree_levels`` lists them with their slack in both modes.

Release 1.4 takes 123.35 mW at the peak workload. Leakage is about 15 uW, so nearly
all of it scales with the clock, and the same layout would take 123.35 x 150/140 =
132.2 mW at 150 MHz. The bar adds 3.8 mW (about 3%) to that for the sizing that the
clock tree and the shorter paths need.

The least EM margin of release 1.3 lies on a Metal1 VDD rail at (145.5, 548.1) um, in
the channel between SB0 and SB1. At 136.0 mW the current is 10.4% above the 123.18 mW
of 1.3, which would leave that rail about 8.4% (1 - 0.830 x 1.104). Metal5 in that
channel is already 6.4 um wide, against the 6.46 um that the neighbouring rails allow
(section `Tap windows`_), so the grid of the grade carries the added current on more
stripes, the halo stripes of that section, within the same layers and taps. The static
drop scales in the same way, from 0.484% to about 0.53% at the workload's own power,
against 1.6%. On the grid estimate of a placed database at 136 mW, which reads harsher
than sign-off, the channel's least Metal1 margin rises from -0.6% (VDD) and -29.0%
(VSS) to 37.2% and 31.0% with them, and the drop is 0.44% and 0.50%
(runs/grid_150.rst).

Spare cells of release 1.5
--------------------------

The release 1.5 layout was built with the spare settings of this section: 84 groups,
2,100 cells (1,596 without their ties), no Metal2 obstruction, and the gates hung on
leaves within 45 um where a leaf has a free slot. On that layout (9a0d10a,
runs/pass_3de1399.rst) one control cell, at (1,459.4, 516.0) um, lies 108.6 um from
every group, one gate 50.8 um from its leaf's nearest pin, one gate hangs on ``pclk``
where 9 of its 16 nearest registers use ``clk``, and 59 of 3,444 spare inputs have
another net's Metal2 over them. The flow of main holds the same settings.

Pipeline at 150 MHz
-------------------

The stages of sections `Timing recursion`_ and `Detector ring`_ are kept as they are.
The ring closes in exactly eight cycles, correction k steers bit k+2, and the
testbench counts output words exactly, so no unit gains a stage where a latency or a
word count depends on it. A stage added in S0 to S15 would make correction k steer
bit k+3, which the bit-true model does not do. Long paths are shortened instead by
moving logic between stages, by faster arithmetic, by placement, or by a planned late
clock branch where the next stage has slack, as for S10 and S11. A multicycle path
needs a proof or a testbench assertion.

Testbench at 150 MHz
--------------------

The testbench runs at the period of either grade (``+period_ns``). It paces each
channel at the grade's nominal rate, 17.5 Mb/s at 7.142 ns, so that the stimulus of
release 1.4 is replayed exactly, and 18.75 Mb/s at 6.666 ns, with each run's rate
offsets taken relative to it. Every real-time figure that a run checks follows the
grade, the reload bound above among them. The fast channel of ``pacing`` stays
20 ppm inside the grade's rate limit, so it runs 100 ppm fast at 7.142 ns and 80 ppm
fast at 6.666 ns. The throughput bar of ``workload``, at least 995 bits per 1,000
``clk`` cycles, is the same in both grades.


Reference model
===============

The bit-true model ``model/cyanite_model.py`` computes one channel as the RTL does,
following section `Arithmetic`_ and defining what that section leaves to it. It does
not model slots or bubbles, which change no result. It generates ``cys_coeff_pkg``
with the matched filter taps and the loop defaults, and its bit error rate run measures
the detector at the workload's Eb/N0. ``model/levels.py`` runs it over the input level
range (section `Input level`_).


Test plan
=========

The self-checking testbench ``cyanite_sync_tb`` is written from this specification. It
generates SOQPSK-TG at two samples per bit for all eight channels, with a random
payload, random timing and carrier phase, small rate offsets and noise at 6 dB Eb/N0.
It aligns each channel's words with the payload, in any of the patterns of section
`Carrier phase ambiguity`_, and fails on a slip, a repeated or lost word, or a bit
error rate above 1e-2. Below 20,000 checked bits the bound is 2e-2, because errors
come in bursts and a short count scatters. The ``vectors`` run instead compares every
output word and its ``m_axis_tuser`` exactly with the reference model. Each run is
chosen by ``+test=NAME``, and all runs together take less than 40 s on the RTL. The
release 1.4 bench is the 1.3 bench with the changes of its patch. Its APB master
leaves ``paddr``, ``pwrite`` and ``pwdata`` at random values between transfers, so that
a decode that is not qualified by ``psel`` shows in every run. The runs are listed
below. Each run is made with ``clk`` at the period of either grade, and section
`Testbench at 150 MHz`_ gives what changes at 6.666 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Stimulus and check
   * - ``workload``
     - All eight channels at 17.5 Mb/s within 40 ppm, in real time. All channels lock,
       no beat is held off and no flag is set. Prints ``FIGURE bits_per_kcycle N``
       (delivered bits per 1,000 core cycles over 300 us, between output beat
       boundaries, at least 995) and gives the activity for power. From release 1.2
       POLARITY is 0x96 from the start, changes to 0x81 in traffic after the
       throughput window and to 0x7E behind a burst of writes to every lower
       register, and each channel switches exactly once within the bound of section
       `Data polarity`_. From release 1.4 the run first writes 0xFF to CTRL.
   * - ``pacing``
     - One channel 100 ppm fast, ``m_axis_tready`` random at 50% for 40 us and then
       held off five times for 3 us. No beat is held off and no flag is set. Two
       channels carry identical samples, one of them in bursts of four beats that put
       bubbles in its slots, and must deliver identical words and lock flags. From
       release 1.2 POLARITY is 0xC3, so the twins' words are exact complements, and
       changes to 0x3C while ``m_axis_tready`` has held the FIFO full for 6 us: the 17
       queued words keep the old polarity and every later word has the new one.
       From release 1.4 the run first writes 0xFF to CTRL.
   * - ``overflow``
     - One channel 10% fast. Only that channel sets OVERFLOW, the flag stays set after
       the channel is back at its rate, a W1C write clears it, and the other channels
       are unaffected. Then, with every buffer full, the output held off and the input
       stopped, 96 single beats of one channel are discarded at known ``dc_clk`` edges
       and FLAGS is read 56 to 244 ns after each. No read whose access phase begins
       within one ``dc_clk``, four ``clk`` and three ``pclk`` cycles of its beat
       (101 ns) may show the flag, and a read 1 us after the beat must show it. From
       release 1.4 CTRL reads 0 at the start, and every channel sends beats for 20 us
       before CTRL is written. At least 1,200 beats are taken in that time and none is
       held off, no word leaves, and FLAGS and LOCK_STATUS read 0. Once the fast
       channel has set OVERFLOW, an unmapped read sets BUS_ERROR, and FLAGS reads
       exactly these two flags. The W1C write that clears OVERFLOW leaves BUS_ERROR
       set, and a FLAGS write with bit 16 set then clears it.
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, 2 ns and 5 us long. ``s_axis_tready`` falls
       within three ``dc_clk`` edges, all channels re-acquire without setting a flag,
       a written register survives, and a beat and an APB read are presented in the
       first cycle after the release. From release 1.2 the first read is of POLARITY,
       set before the reset, and after re-lock its complement is written and every
       channel must switch, which shows that the reload brought the core copy back.
       From release 1.4 the run first writes 0xFF to CTRL. Before the 5 us pulse CTRL
       is written to 0xBF (channel 6 off) and an unmapped read sets BUS_ERROR. Among
       the first reads after the release CTRL must read 0xBF. The other channels
       re-acquire, channel 6 sends no word and its lock flags stay clear, and
       BUS_ERROR is still set until it is cleared. CTRL = 0xFF then enables channel 6,
       which locks. The run ends with eight writes of 0xFF to CTRL, each met by a
       200 ns ``rst_n`` pulse that falls from 20 ns before to 36 ns after the end of
       the write's access phase, in steps of 8 ns. No channel may send a word within
       200 ``pclk`` cycles and 90 steps of the release, and every channel locks after
       the last pulse.
   * - ``dc_reset``
     - ``dc_rst_n`` alone in mid-traffic, 3 ns and 5 us long. ``s_axis_tready`` falls
       at once and stays low in the first ``dc_clk`` cycle after the release, all
       channels re-acquire, and an APB read in the first ``pclk`` cycle completes.
       From release 1.2 that read is of POLARITY, and the core copy is shown to have
       stayed in the same way as in ``core_reset``. From release 1.4 the run first
       writes 0xFF to CTRL.
   * - ``apb_reset``
     - Register map, unmapped addresses and read-only registers. Every read-write
       register is written with its own pattern in address order and with the
       complement in reverse order, and all registers are read back after each pass,
       so a write that changes another register is found. A W1C clear of one STARVED
       flag leaves the others set, and a starvation after the clear sets the flag
       again. LOCK_LEVEL 0x7FFF7FFF, the highest, on one channel at a time clears the
       lock flags of that channel only. A disabled channel stops sending and sets no
       flag.
       ``presetn`` alone in mid-traffic then restores the reset values, the core
       follows them (the channel runs again), and a read in the first ``pclk`` cycle
       after the release completes. From release 1.2 POLARITY is in both register
       passes and reads 0 at power-up, the first read after the release is of
       POLARITY, and with 0xD7 set in traffic before the reset, the words of the
       inverted channels return to plain within 26 words of the release. From release
       1.4 ID reads 0x43590002 and CTRL and FLAGS read 0 at power-up. Reads of ID,
       LOCK_STATUS, MBIST_STATUS and POLARITY, a write to the reserved bits of CTRL
       and a FLAGS write of 0 leave BUS_ERROR clear. Each write and each read of an
       unmapped address sets it, FLAGS writes of 0 and of every bit but bit 16 leave
       it set, and a FLAGS write with bit 16 set clears it. A write to each of ID,
       LOCK_STATUS and MBIST_STATUS ends with ``pslverr``, sets BUS_ERROR and changes
       no register. With every channel starved, FLAGS reads BUS_ERROR beside the eight
       STARVED flags, and the clear of BUS_ERROR leaves them set. Before the APB reset
       an unmapped read sets BUS_ERROR, and ``presetn`` falls between ``pclk`` edges,
       where ``prdata`` must be 0 within 1 ns. The running channels go on sending
       while ``presetn`` is low (at least 2 words each in 6 us). The access in the
       first ``pclk`` cycle after the release is a read of FLAGS instead of POLARITY,
       and it must show BUS_ERROR reset. Each running channel then sends at most 5
       words after the release, the last within 7.5 us of it (section
       `Reload window`_), and none in the next 30 us, so the channels stop instead of
       running again. Words of the inverted channels may keep their inversion only
       among those 5 words. LOCK_STATUS and FLAGS then read 0. CTRL = 0xFF enables
       every channel again, all lock (channel 5 at the default thresholds), and a
       POLARITY write of 0xFF switches every channel once.
   * - ``apb_write_in_core_reset``
     - RATE of one channel written while ``rst_n`` is low and of another in the first
       ``pclk`` cycle after its release. Both channels then run at the written rate.
       From release 1.2 a POLARITY write while ``rst_n`` is low reaches the core in
       the reload. From release 1.4 the run first writes 0xFF to CTRL.
   * - ``starve``
     - A 2 us input gap sets no flag at the default limit and sets STARVED at a limit
       of 16 slots. A channel without input for 30 us loses its lock flags while the
       others keep theirs, and re-acquires when its input returns. From release 1.4
       the run first writes 0xFF to CTRL.
   * - ``mbist_traffic``
     - START during traffic. START reads 1 at once, ``s_axis_tready`` stays low during
       the test, DONE and PASS are set, and all channels re-acquire. Then a test
       passes, a test with INJECT sets only the fail bit of SB0 and clears PASS, and a
       further test without INJECT passes. From release 1.4 the run first writes
       0xFF to CTRL.
   * - ``timing_offset``
     - Two channels whose RATE is 1% away from the true samples per bit, starting a
       quarter and a half sample late. All channels lock within 1.2 ms, with
       ``m_axis_tready`` random at 80%. From release 1.4 the run first writes 0xFF to
       CTRL.
   * - ``input_level``
     - Four channels at A = 300 with LOCK_LEVEL 0x02D00528 and PHASE_SHIFT 0, and four
       at A = 1,000 with the defaults (section `Input level`_). All channels lock
       within 800 us and no flag is set. Over the next 200 us, ten reads of
       LOCK_STATUS show every lock flag set, no word carries a cleared flag, and the
       bit error rate of each group of four (14,000 bits) stays below 2e-2. From
       release 1.4 the run first writes 0xFF to CTRL.
   * - ``vectors``
     - Recorded beats of eight channels, each with its own Eb/N0 (3 to 10 dB), input
       level (300 to 1,000), carrier phase, timing offset, clock offset and values in
       all four channel registers, none of them a reset value. Each LOCK_LEVEL lies at
       the median of the channel's own lock averages, so the flags change often and an
       error in the low bits of the detector shows in ``m_axis_tuser``. STARVE_LIMIT
       is 0xFFFF, so each channel starts at its first beat. The beats arrive 3% below
       the core's rate, with jitter and pauses of up to 1.5 us, and ``m_axis_tready``
       is random with holds of up to 3 us and an occasional hold of up to 4.5 us, so
       bubbles for lack of input and of room fall at random. Every word and its lock
       flags equal the model's, no other word is sent, no flag is set, and LOCK_STATUS
       ends with the flags of each channel's last step. From release 1.2 POLARITY and
       then CTRL are written back to back with CTRL 0 through the power-up reload,
       POLARITY changes from 0x69 to 0x96 behind a full FIFO and back in traffic, and
       every word equals the model's word with the channel's INVERT applied. In
       release 1.4 CTRL is already 0 at power-up, so that first write leaves it
       unchanged.

Sign-off's mutants check runs these runs on mutants of the RTL. Two mutants of the
traceback of channel 5 change nothing that a port can see, so no run catches them.
They are listed below with the reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port sees it
   * - ``read_enable`` of the survivor macro wrapper stuck at 1
     - ``A_REN`` is then also high in write cycles, and the macro writes through to
       ``DOUT``. A write is issued only in the channel's own slot, which issues no trace
       read, so the written word reaches the register beside the pins in a cycle whose
       data the trace does not take, and the next read replaces it. In idle cycles
       ``A_MEN`` is low and ``A_REN`` has no effect, and during a memory test the BIST
       port drives the macro.
   * - bit 0 of the trace's remaining read count stuck at 1
     - The count never reaches zero, so the trace goes on reading until its last word
       has arrived, up to three reads beyond its 12. These reads go to older words,
       their data arrives after the trace has ended and is not taken, and the next
       trace reloads the count and its first word.

Both are of the kinds that the check sets aside once its analysis finishes (a RAM's
pins while idle, reads that no output uses), which it does not do on this design, so
they count as survivors.

The files of the ``vectors`` run, ``tests/cases/tb_vectors_beats.hex``,
``tb_vectors_words.hex`` and ``tb_vectors_setup.hex``, are written by the reference
model with ``python3 model/gen_vectors.py`` from the project's root. It runs the
transmitter of ``model/soqpsk.py`` and the bit-true receiver from its restart state,
and must be run again whenever the model, the coefficient package or NUM_STATES
changes. The word of block b carries the lock flags after step 95+32b, the step
that starts its trace.

The ``vectors`` run checks, under random bubbles, that correction k steers bit k+2,
since the model applies each correction exactly so. The bench's input port watch fails
any change of ``s_axis_tready`` off a rising ``dc_clk`` edge outside the input reset;
it was seen to fail on the deliberate fault ``tests/faults/async_ready.patch``. The
``input_level`` run was seen to fail outside the range, with ``+level_high=1400`` (the
high group slips) and with ``+low_lock_level=06400B40`` (the default thresholds, which
the low group never reaches). The status timing check of ``overflow`` fails on the
status bridge sampling again while its request is open, and the ``vectors`` run on a
stuck low bit in the matched filter trees or in the rotator sums.
Sign-off runs the testbench on the synthesized and final netlists, so the memory test
pass and fail sequence of ``mbist_traffic`` also runs on the final netlist.

``make mbist_faults`` checks the memory test's compare and its DONE timing at every
macro, which the testbench can't do because INJECT reaches SB0 alone and the
testbench stays outside the design. It runs the RTL in Verilator with the kit's SRAM
models, once without a fault and then once for each macro with bit 0 of that macro's
last read inverted at the compare input. Every run must compare 1,280 reads, the run
without a fault must pass, and each of the others must end with DONE, PASS clear and
exactly the fail bit of its macro. ``make mbist_faults_bad`` applies
``tests/cases/mbist_early_done.patch``, which shortens FINISH to one cycle so that DONE
comes before the sample buffer flags of the last read reach the fail bits, and the
check must then fail on SB0 to SB3.

The project's own checks of the routed design cover what sign-off does not measure.
``make signoff`` runs them after the sign-off command, each on the final netlist or
database, and each was seen to fail on a bad input of its own in tests/cases/. The
figures that a check compares with the layout (chain lengths, ID and CTRL reset
values, the count of spares in use) are settings of the run, so the same checks judge
the 1.3 layout and the 1.4 ECO layout. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Method and bar
   * - ``gate_scan``
     - Traces each chain from ``scan_in[k]`` to ``scan_out[k]`` in the netlist, then
       shifts a random pattern through all eight chains in Icarus with ``scan_en`` and
       ``test_mode`` high and all clocks at 25 MHz. Every ``scan_out[k]`` must repeat
       its input after exactly the traced length, with no unknown bit and no net with
       two drivers. Each traced length must equal the length given for the layout
       (1,369, 1,369, 1,370, 1,369, 1,369, 1,370, 282 and 737 flops on 1.3, chain 7
       738 on 1.4).
   * - ``gate_xcheck``
     - Four-state Icarus run from power-up through the three resets with idle inputs.
       No control output (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tid``,
       ``m_axis_tuser``, ``pready``, ``pslverr``, ``scan_out``) may be unknown after
       reset. The run uses a copy of the gate-level bench with the layout's ID and a
       read of CTRL after the read of ID, and both must read the values given for the
       layout (0x43590001 and 0x000000FF on 1.3, 0x43590002 and 0x00000000 on 1.4).
   * - ``gate_mbist``
     - The March test through APB only on the final netlist with the kit's SRAM models.
       It must end with PASS and no fail bit, and a second test with INJECT must clear
       PASS and set only the fail bit of SB0.
   * - ``check_em``
     - Every supply wire and via current of sign-off's drop analysis, times 1.25,
       against half the technology LEF's DC current limit (section `Electromigration`_),
       with at least 10% of margin on every layer and via.
   * - ``check_clocks``
     - Starting utilization within 0.5 points of 53%. For each clock at the slow and
       fast corners, the spread of register clock arrivals at most 5% of the period and
       the latest arrival at most 25% of the period, macros and the late branch of
       section `Clock tree`_ reported but not judged. A spare flip-flop whose clock pin
       is still on its spare gate is skipped. A spare flip-flop in use, clocked from a
       leaf net, is judged as a sink like any other, and the slews at the clock pins
       of its leaf are reported beside the clock's worst sink slew but not judged,
       since sign-off's clock slew holds that bar. Every trunk net carries the double
       width and spacing rule and is routed at that width.
   * - ``check_floorplan``
     - Die, core, rows, macro places and every pin (layer, shape and place) equal to
       flow/pins_outline.def, pins on their edges, scan chains within one clock each
       and every scan flop in exactly one chain. A spare flip-flop still clocked from
       its spare gate must be in no chain. A spare flip-flop in use is listed with its
       leaf net and clock and held to the rules of every other flop.
   * - ``check_correlation``
     - The final stage's worst setup slack at slow in the functional mode within
       0.05 ns of sign-off's.
   * - ``check_spares``
     - Count and kinds of the spare groups, their places outside the keep-out and
       halos, every standard cell within 150 um of a group, tie fanout at most 8,
       outputs open, flip-flops behind a spare gate with its enable tied low, the gate
       on a clk leaf net, no spare in a scan chain. A spare is in use when an input
       other than its clock has left its tie net, a flop's clock has left its group's
       gate, or an output drives a load. The spares in use are listed by name, master
       and output net, and their count must equal the count given for the layout
       (none on 1.3). They are exempt from the rules of unused spares, and a flop in
       use must sit on a ``pclk`` leaf net within the fanout limit, linked into its
       chain between two flops of that leaf and on their reset and scan enable nets.
   * - Base check
     - ``scripts/base_digest.py``, at the start of the ECO stage. The per-layer
       digests of the rebuilt 1.3 GDS and the cell places of its final DEF must equal
       the committed digests of the signed-off 1.3 layout, and the stage stops on any
       difference.
   * - Mask list
     - ``scripts/mask_list.py``, a per-layer XOR of the 1.4 GDS against the 1.3 GDS.
       Only Metal1, Via1, Metal2, Via2 and Metal3 may differ, and every layer below
       Metal1 and from Via3 up must be identical. The changed layers make the mask
       list of the hand-off.

The skew bar keeps the spread within the margin that a stage has left after its 5.8 ns
of logic. The insertion bar holds the cost of the 5% derates on the unshared part of a
tree to about 2.5% of the period.

The base check and the mask list run in the build of the ECO, and each must first be
seen to fail on a bad input of its own in tests/cases/. Both move the ``ctrl[0]`` flop
of the APB register file by one site, in a copy of the signed-off DEF for the base
check and in a copy of the 1.3 GDS for the mask list, which must then report a
changed layer below Metal1.
