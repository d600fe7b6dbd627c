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

  // Kogge-Stone sum of two words and a carry, written out gate by gate so
  // that synthesis keeps the parallel carries
  function automatic logic [PHASE_BITS-1:0] prefix_sum(input logic [PHASE_BITS-1:0] a,
                                                       input logic [PHASE_BITS-1:0] b,
                                                       input logic                  carry_in);
    logic [PHASE_BITS-1:0] half;
    logic [PHASE_BITS-1:0] g;
    logic [PHASE_BITS-1:0] p;
    half = a ^ b;
    g    = a & b;
    p    = half;
    g[0] = g[0] | (p[0] & carry_in);
    for (int span = 1; span < PHASE_BITS; span = 2 * span) begin
      for (int i = PHASE_BITS - 1; i >= span; i--) begin
        g[i] = g[i] | (p[i] & g[i - span]);
        p[i] = p[i] & p[i - span];
      end
    end
    return half ^ {g[PHASE_BITS-2:0], carry_in};
  endfunction

  logic signed [15:0]    error;
  logic signed [15:0]    step;
  logic                  round_up;

  // Half-up rounding of error >>> shift: the bit just below the cut is the
  // carry into the phase adder, so no separate rounding adder is needed.
  assign error    = 16'(phase_error);
  assign step     = error >>> shift;
  assign round_up = (shift != 4'd0) && error[shift - 4'd1];

  assign phase_next = valid ? prefix_sum(phase_base, step[PHASE_BITS-1:0], round_up) : phase_base;

endmodule
