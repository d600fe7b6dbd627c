// ---------------------------------------------------------------------------
// cys_detector_phase.sv   First-order per-state phase update
// ---------------------------------------------------------------------------

module cys_detector_phase
  import cys_coeff_pkg::*;
(
  input  logic                          valid,
  input  logic [3:0]                    shift,
  input  logic [PHASE_BITS-1:0]         phase_base,
  input  logic signed [BRANCH_BITS-1:0] phase_error,
  output logic [PHASE_BITS-1:0]         phase_next
);

  logic signed [15:0]    error;
  logic signed [15:0]    step;
  logic                  round_up;

  // Half-up rounding of error >>> shift: the bit just below the cut is the
  // carry into the phase adder, so no separate rounding adder is needed.
  assign error    = 16'(phase_error);
  assign step     = error >>> shift;
  assign round_up = (shift != 4'd0) && error[shift - 4'd1];

  assign phase_next = valid ? phase_base + step[PHASE_BITS-1:0] + PHASE_BITS'(round_up)
                            : phase_base;

endmodule
