// ---------------------------------------------------------------------------
// cys_detector_select.sv   Compare-select and per-state phase error
// ---------------------------------------------------------------------------

module cys_detector_select
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic                                        valid,
  input  logic [NUM_STATES-1:0][1:0][METRIC_BITS-1:0] candidate,
  input  logic [NUM_STATES-1:0][1:0]                  alpha_nonzero,
  input  logic [NUM_STATES-1:0][1:0]                  alpha_negative,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      real0,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      imag01,
  input  logic [NUM_STATES-1:0][PHASE_BITS-1:0]       phase,
  input  logic [NUM_STATES-1:0]                       extra,
  input  logic [NUM_STATES-1:0][LOOK_VALUE_BITS-1:0]  bias,
  output logic [NUM_STATES-1:0]                       decision,
  output logic [NUM_STATES-1:0][METRIC_BITS-1:0]      metric_next,
  output logic [NUM_STATES-1:0][PHASE_BITS-1:0]       phase_base,
  output logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      phase_error,
  output logic [NUM_STATES-1:0]                       extra_next
);

  localparam int K = STATE_BITS;
  localparam logic [PHASE_BITS-1:0] QUARTER = PHASE_BITS'(1) << (PHASE_BITS - 2);

  // Candidate 1 wins when c1 + bias - c0 - 1 is non-negative modulo
  // 2^METRIC_BITS, so one carry-save row and the sign of one sum decide
  // without a zero test. The bias is the two-state look-ahead in units of
  // 2^LOOK_DROP and is zero with more states.
  function automatic logic greater(input logic [METRIC_BITS-1:0]     a,
                                   input logic [METRIC_BITS-1:0]     b,
                                   input logic [LOOK_VALUE_BITS-1:0] offset);
    logic [METRIC_BITS-1:0] inverted;
    logic [METRIC_BITS-1:0] shifted;
    logic [METRIC_BITS-1:0] sum_bits;
    logic [METRIC_BITS-1:0] carry_bits;
    logic [METRIC_BITS-1:0] total;
    inverted   = ~b;
    shifted    = METRIC_BITS'($signed(offset)) << LOOK_DROP;
    sum_bits   = a ^ inverted ^ shifted;
    carry_bits = ((a & inverted) | (a & shifted) | (inverted & shifted)) << 1;
    total      = sum_bits + carry_bits;
    return !total[METRIC_BITS-1];
  endfunction

  for (genvar s = 0; s < NUM_STATES; s++) begin : g_state
    localparam int PREVIOUS0 = (K == 1) ? 0 : ((s % (1 << (K - 1))) << 1);
    localparam int PREVIOUS1 = PREVIOUS0 + 1;

    logic                          choose;
    logic                          nonzero;
    logic                          negative;
    logic [PHASE_BITS-1:0]         phase_previous;
    logic signed [BRANCH_BITS-1:0] real_previous;
    logic signed [BRANCH_BITS-1:0] imag_previous;

    assign choose         = valid && greater(candidate[s][1], candidate[s][0], bias[s]);
    assign nonzero        = alpha_nonzero[s][choose];
    assign negative       = alpha_negative[s][choose];
    assign phase_previous = choose ? phase[PREVIOUS1] : phase[PREVIOUS0];
    assign real_previous  = choose ? real0[PREVIOUS1] : real0[PREVIOUS0];
    assign imag_previous  = choose ? imag01[PREVIOUS1] : imag01[PREVIOUS0];

    assign decision[s]    = choose;
    assign metric_next[s] = candidate[s][choose];

    // zero-delay phase error from the state's own decision
    always_comb begin
      if (!nonzero) begin
        phase_error[s] = imag_previous;
      end else if (negative) begin
        phase_error[s] = real_previous;
      end else begin
        phase_error[s] = -real_previous;
      end
    end

    // predecessor phase advanced by the decided quarter turn
    always_comb begin
      if (!valid) begin
        phase_base[s] = phase[s];
      end else if (!nonzero) begin
        phase_base[s] = phase_previous;
      end else if (negative) begin
        phase_base[s] = phase_previous - QUARTER;
      end else begin
        phase_base[s] = phase_previous + QUARTER;
      end
    end

    always_comb begin
      if (!valid) begin
        extra_next[s] = extra[s];
      end else begin
        extra_next[s] = choose ? PREVIOUS1[K-1] : PREVIOUS0[K-1];
      end
    end
  end

endmodule
