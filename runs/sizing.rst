Sizing of NUM_STATES from the first synthesis
=============================================

The survivor state count NUM_STATES is set to the value whose synthesized cell count
lies nearest the planned 31,000 cells. Each count comes from the project's synthesis
script (flow/synth.tcl, slow-corner library, macros as black boxes) on the full RTL,
with only NUM_STATES changed in a copy of the package. Command::

    bash scripts/sizing.sh

The counts are given in the table below (working tree on top of commit aa54e85, before
scan insertion, the tree and repair).

==========  ======  ===============  ==================
NUM_STATES  Cells   Cell area (um2)  Distance to 31,000
==========  ======  ===============  ==================
2           39,035  771,160          8,035
4           43,595  845,090          12,595
8           52,973  994,659          21,973
==========  ======  ===============  ==================

NUM_STATES is therefore 2. All three counts lie above the plan's figure, because about
9,000 flip-flops carry the channel context and the flop is the largest common cell of
the kit. The detector alone is 7,382 cells at two states and 11,683 at four.

The choice costs detection performance. The model gives a bit error rate of 1.36e-2 at
6 dB Eb/N0 with two states, against 4.75e-3 with four (runs/model_ber.rst), because the
two-state trellis keeps the oldest precoder bit per survivor instead of in the state.
