// ---------------------------------------------------------------------------
// cys_detector_branch.sv   Branch metrics and candidate path metrics
// ---------------------------------------------------------------------------

module cys_detector_branch
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic                                     valid,
  input  logic                                     odd,
  input  logic [NUM_STATES-1:0]                    extra,
  input  logic [NUM_STATES-1:0][METRIC_BITS-1:0]   metric,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]   real0,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]   imag01,
  output logic [NUM_STATES-1:0][1:0][METRIC_BITS-1:0] candidate,
  output logic [NUM_STATES-1:0][1:0]               alpha_nonzero,
  output logic [NUM_STATES-1:0][1:0]               alpha_negative
);

  localparam int K = STATE_BITS;

  for (genvar s = 0; s < NUM_STATES; s++) begin : g_state
    for (genvar d = 0; d < 2; d++) begin : g_branch
      localparam int PREVIOUS = (K == 1) ? d : (((s % (1 << (K - 1))) << 1) | d);
      localparam bit NEW_BIT  = 1'((s >> (K - 1)) & 1);
      localparam bit LAST_BIT = 1'((PREVIOUS >> (K - 1)) & 1);

      logic                          earlier;
      logic                          nonzero;
      logic                          negative;

      if (K == 1) begin : g_survivor_bit
        assign earlier = extra[PREVIOUS];
      end else begin : g_state_bit
        assign earlier = PREVIOUS[K-2];
      end

      // IRIG 106 precoder: alpha is zero when the bit repeats b(n-2)
      assign nonzero  = NEW_BIT != earlier;
      assign negative = nonzero && ((NEW_BIT == LAST_BIT) != odd);

      // metric + branch as one sum: the operand is inverted and a carry added
      // for a negative alpha, which keeps a single carry chain
      logic [BRANCH_BITS-1:0] operand;
      logic [BRANCH_BITS-1:0] flipped;

      assign operand = nonzero ? imag01[PREVIOUS] : real0[PREVIOUS];
      assign flipped = operand ^ {BRANCH_BITS{negative}};

      // A bubble keeps the state's own metric in candidate 0.
      always_comb begin
        if (!valid && d == 0) begin
          candidate[s][d] = metric[s];
        end else begin
          candidate[s][d] = metric[PREVIOUS] + METRIC_BITS'($signed(flipped))
                          + METRIC_BITS'(negative);
        end
      end

      assign alpha_nonzero[s][d]  = nonzero;
      assign alpha_negative[s][d] = negative;
    end
  end

endmodule
