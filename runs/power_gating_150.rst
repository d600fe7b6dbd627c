Clock gating of holding registers at 150 MHz
============================================

The step 2 database reads 143.710 mW on its own workload (runs/step2_150.rst, section
Power), 144.310 mW with the offset to sign-off, so 8.31 mW must go to meet the grade's
136.0 mW. Registers are the largest group at 66.372 mW. This record measures how much
of that a clock gate per bank of holding registers would save, without changing the RTL.

Source: commit 1e3fe58. Inputs: the activity and instance power of the step 2
estimate (``make power_estimate`` on the step 2 global route database, 51,950 ``clk``
cycles of the ``workload`` run at 6.666 ns), and that database. Command::

    make power_gating GATING_ESTIMATE=<step 2 estimate folder> GATING_DB=<step 2 database>

OpenROAD ran at 2 threads, and the target took 19 s.

1 Method
--------

The register clock-pin power and the hold of each register are found as follows.

====  ==============================================================================
Step  What is done
====  ==============================================================================
1     scripts/power_gating.tcl opens the estimate's power session (typical corner,
      placement parasitics, the estimate's SAIF) and takes every flip-flop's power.
      It then sets zero transitions at every flip-flop ``CLK`` pin and takes it
      again. The difference is the clock-pin internal power of that flip-flop.
2     scripts/power_gating.py checks each flip-flop's first figure against the
      estimate's instance table, so a register table from another database stops it.
3     A bit holds in a cycle when ``Q`` does not change at the edge. With activity
      from a run without cell delays, ``Q`` changes at most once a cycle, so the held
      fraction is one less the ``Q`` transitions over the cycles of its root clock.
4     A bit has a coded hold when its ``Q`` comes back to its ``D`` within three
      cells. When that cell is a ``mux2`` with ``Q`` on one data input, the enabled
      fraction is read from the time high of its select. Otherwise the bit is taken
      as disabled in every held cycle, which is an upper bound.
5     Coded-hold bits form one bank per select net, or per RTL register (bit indices
      stripped) where no select was read. A bank needs one gate per 8 bits, the tree's
      cluster size, as flow/cts.tcl clones a gate per cluster.
6     Saving of a bank: clock-pin power times the disabled fraction, plus the muxes
      removed, less a gate and its leaf buffer for each 8 bits. The gate costs 0.0023 mW
      (median ``sg13g2_slgcp_1`` of the 387 functional gates, clones included) and the leaf 0.0135 mW
      (median ungated leaf buffer at the full ``clk`` rate), 0.0158 mW together, scaled
      by the clock rate on ``dc_clk`` and ``pclk``.
====  ==============================================================================

2 Result
--------

The clock pins take 36.998 mW of the 66.372 mW of the registers. The remaining 29.4 mW
follows the data at ``D`` and ``Q`` and does not change with gating. Of the 9,257
functional registers, 7,542 sit on ungated clocks with 36.946 mW at their clock pins.
The three figures below bound the saving.

=================================================================  ===========  ======
Case                                                               Bits         (mW)
=================================================================  ===========  ======
Every held cycle of every ungated register gated, at no cost       7,542        24.599
Every coded hold gated on every disabled cycle, at no cost         1,560        5.759
Coded-hold banks with a positive saving, gate and full-rate leaf   1,382        2.635
Same banks, each gated leaf taking over an ungated leaf            1,382        5.058
=================================================================  ===========  ======

The banks give 2.635 mW with 216 gates. None of the cases with a real enable reaches
8.31 mW. The first line is out of reach: the datapath runs every cycle at the
workload's 999.9 bits per 1,000 cycles, and its wide registers hold only because a
random bit repeats half the time (``u_matched_filters.history`` 868 bits held 0.507,
``u_interpolator.previous`` 576 bits 0.507, the detector's ``sN_context`` stages
0.56). No enable selects those cycles.

The best banks are listed below, from the script's table. ``On`` is the enabled
fraction, or the mean changed fraction of its bits where no select was read.

==  =========================================  =====  ====  =====  ======  ======  =====  ======  ======
N   Registers                                  Clock  Bits  On     Pins    Muxes   Gates  Cost    Saving
                                                                   (mW)    (mW)           (mW)    (mW)
==  =========================================  =====  ====  =====  ======  ======  =====  ======  ======
1   ``u_status_bridge.held``                   clk    46    0.056  0.291   0.006   6      0.095   0.186
2   ``u_sample_buffer.rd_target``              clk    48    0.020  0.233   0.000   6      0.095   0.134
3   ``cfg_data``, ``cfg_addr``                 clk    27    0.001  0.170   0.000   4      0.063   0.106
4   ``u_apb_regs.lock_level``                  pclk   72    0.000  0.152   0.000   9      0.047   0.105
5   ``m_axis_tdata``, ``tid``, ``tuser``       clk    37    0.030  0.187   0.002   5      0.079   0.104
6   ``u_sample_buffer.rd_gray``                clk    38    0.007  0.184   0.000   5      0.079   0.104
7   ``status_word``                            clk    16    0.000  0.102   0.000   2      0.032   0.070
8   ``status_apb``                             pclk   46    0.167  0.097   0.006   6      0.032   0.055
9   ``u_cfg_bridge.pending``                   pclk   36    0.000  0.077   0.000   5      0.026   0.050
10  ``prdata``                                 pclk   31    0.000  0.065   0.000   4      0.021   0.044
==  =========================================  =====  ====  =====  ======  ======  =====  ======  ======

The first 10 banks give 0.959 mW, the first 25 give 1.440 mW and all 124 positive ones
2.635 mW. The tail is made of the eight traceback engines' ``read_word`` and
``mem_addr`` (0.022 to 0.025 mW each) and the per-channel APB registers on ``pclk``.

Registers that hold in at least 90% of cycles without a coded hold would need a new
enable. The only one of weight is the traceback engines' DOUT register (``dout`` of
``cys_traceback_engine``, 128 bits, held 0.977, 0.625 mW at the clock pins, 0.357 mW
after 16 gates if its enable were the macro's read one cycle earlier). The 48-bit
``u_wr_sync`` and ``u_rd_sync`` synchronizer stages (0.99) must see every edge and are
left out.

3 Plan for the next step
------------------------

The first six banks and the traceback DOUT register would save about 1.1 mW (0.739 and
0.357 mW). The module, register and enable of each are given below.

=====================  ======================  =============================================
Module                 Register                Enable
=====================  ======================  =============================================
cys_status_bridge      ``held``                ``sample``
cys_sample_buffer      ``rd_target[c]``        ``(s1_valid | s1_restart) & s1_channel == c``,
                                               and ``flush_req``
cys_cfg_bridge         ``cfg_addr``,           ``capture``
                       ``cfg_data``
cys_apb_regs           ``lock_level[c]`` and   the channel write decode (``pclk``)
                       the channel gains
cys_output             ``m_axis_tdata``,       ``pop``
                       ``m_axis_tid``,
                       ``m_axis_tuser``
cys_sample_buffer      ``rd_gray[c]``          ``rd_step[c]``, and ``flush_req``
cys_traceback_engine   ``dout``                read of the survivor macro, one cycle later
=====================  ======================  =============================================

Each gate goes through ``cys_clock_gate``, whose ``SCE`` takes ``test_enable``
(``scan_en | test_mode``), so gated registers shift in scan as the present ones do and
the chains are unchanged. flow/cts.tcl clones a gate per cluster of 8 within the leaf
reach and hangs its clock pin on the second trunk level, so the enable must settle one
trunk level before the registers' clock, by the delay of the gate and its leaf. These
decodes start at registers and are short. The gated branches are balanced by leaf size and place like
the present 387. Hold from gated to ungated registers and back is to be checked at
the fast corner in both modes. ``rd_target`` and ``rd_gray`` need one gate per channel
of 6 bits, so their cost per bit is higher than the table's.

Gating alone will not close the 8.31 mW. The clock group (25.231 mW, 5.9 mW above the
trial's after the speed rounds, runs/step2_150.rst) and the 29.4 mW of data-driven
register power remain the larger terms.

4 What was not covered
----------------------

- The disabled fraction is measured only for the 751 coded-hold bits behind a ``mux2``.
  For the other 809 it is the held fraction, an upper bound. The enable logic of those
  bits is not credited as removed.
- The gate's cost is taken from gates that are almost never enabled. Their Liberty
  ``GCLK`` arc adds up to about 0.002 mW at full enable, which the full-rate leaf in
  the cost covers. The enable's own fanout tree is not credited either.
- The wire and pin switching of a gated leaf net falls with its enable. The estimate
  gives it to the leaf buffer, which the fourth line of the first table counts.
- The tree was not rebuilt and no timing was run. Figures rest on the estimate's
  placement parasitics, at typical, with the SRAM models' clocked arcs read as
  combinational.
- The step 2 global route database was rebuilt after its estimate. The register
  figures of the rebuilt database differ for 105 registers (0.41 mW), and the script
  stops on it. The run above used the database that the estimate was taken on.
- ``make power_gating_bad`` stops on a register table that holds one register, with
  ``power_gating: 9257 flops in the netlist, 1 in tests/cases/power_gating_bad/registers.tsv``.
