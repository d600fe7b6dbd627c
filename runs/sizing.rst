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

The choice costs detection performance. With the one-step D1 look-ahead that was
added for two states afterwards, the model gives a bit error rate of 6.85e-3 at 6 dB
Eb/N0 with two states, against 4.73e-3 with four, which is about 0.5 dB (runs/model_ber.rst).
The look-ahead grew the detector from 7,382 to 8,057 cells and took one history entry
from the matched filters, so the total at two states moved by about 100 cells.
