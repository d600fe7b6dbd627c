// ---------------------------------------------------------------------------
// cys_detector_ted.sv   Decision-directed timing error detector
// ---------------------------------------------------------------------------

module cys_detector_ted
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // S8 phase of the previous best state and midpoint sample
  input  logic signed [SINCOS_BITS-1:0]               best_cosine,
  input  logic signed [SINCOS_BITS-1:0]               best_sine,
  input  logic signed [DET_BITS-1:0]                  mid_i,
  input  logic signed [DET_BITS-1:0]                  mid_q,

  // S10 decisions and rotated outputs
  input  logic                                        valid,
  input  logic [2:0]                                  channel,
  input  logic [STATE_BITS-1:0]                       best,
  input  logic [NUM_STATES-1:0][1:0][METRIC_BITS-1:0] candidate,
  input  logic [NUM_STATES-1:0][1:0]                  alpha_nonzero,
  input  logic [NUM_STATES-1:0][1:0]                  alpha_negative,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      real0,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      imag01,

  // S11 decided amplitudes for the lock detectors
  output logic signed [BRANCH_BITS-1:0]               along,
  output logic signed [BRANCH_BITS-1:0]               across,

  // S12 timing error
  output logic                                        ted_valid,
  output logic [2:0]                                  ted_channel,
  output logic signed [TED_BITS-1:0]                  ted_error
);

  localparam int K             = STATE_BITS;
  localparam int WEIGHT_BITS   = SINCOS_BITS + 1;
  localparam int WEIGHT_DIGITS = (WEIGHT_BITS + 1) / 2;
  localparam int RAW_BITS      = DET_BITS + WEIGHT_BITS + 2;

  function automatic logic greater(input logic [METRIC_BITS-1:0] a,
                                   input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[METRIC_BITS-1];
  endfunction

  // ---------------------------------------------------------------------------
  // S8 weights
  // ---------------------------------------------------------------------------

  // Re{ym exp(-j phase) (1 + j ahat)} is a two-term dot product with the
  // weights c + s and c - s in either order. Both orders are formed at S9,
  // ahead of the decision, so S10 and S11 only add, saturate and select.
  logic signed [WEIGHT_BITS-1:0]     cosine_plus_sine;
  logic signed [WEIGHT_BITS-1:0]     cosine_minus_sine;
  logic [WEIGHT_DIGITS-1:0][2:0]     plus_digits;
  logic [WEIGHT_DIGITS-1:0][2:0]     minus_digits;
  logic [WEIGHT_DIGITS-1:0][2:0]     s9_plus_digits;
  logic [WEIGHT_DIGITS-1:0][2:0]     s9_minus_digits;
  logic signed [DET_BITS-1:0]        s9_mid_i;
  logic signed [DET_BITS-1:0]        s9_mid_q;

  assign cosine_plus_sine  = WEIGHT_BITS'(best_cosine) + WEIGHT_BITS'(best_sine);
  assign cosine_minus_sine = WEIGHT_BITS'(best_cosine) - WEIGHT_BITS'(best_sine);

  cys_detector_booth #(
    .B_BITS (WEIGHT_BITS)
  ) u_plus (
    .b      (cosine_plus_sine),
    .digits (plus_digits)
  );

  cys_detector_booth #(
    .B_BITS (WEIGHT_BITS)
  ) u_minus (
    .b      (cosine_minus_sine),
    .digits (minus_digits)
  );

  always_ff @(posedge clk) begin
    s9_plus_digits  <= plus_digits;
    s9_minus_digits <= minus_digits;
    s9_mid_i        <= mid_i;
    s9_mid_q        <= mid_q;
  end

  // ---------------------------------------------------------------------------
  // S9 products for both signs of the decided alpha
  // ---------------------------------------------------------------------------

  logic signed [RAW_BITS-1:0] product_positive;
  logic signed [RAW_BITS-1:0] product_negative;
  logic signed [RAW_BITS-1:0] s10_product_positive;
  logic signed [RAW_BITS-1:0] s10_product_negative;

  // ahat = +1: ym_i (c + s) - ym_q (c - s)
  cys_detector_dot #(
    .A_BITS   (DET_BITS),
    .B_BITS   (WEIGHT_BITS),
    .SUM_BITS (RAW_BITS),
    .SUBTRACT (1'b1)
  ) u_positive (
    .a0      (s9_mid_i),
    .digits0 (s9_plus_digits),
    .a1      (s9_mid_q),
    .digits1 (s9_minus_digits),
    .addend0 (1'b0),
    .addend1 (1'b0),
    .addend2 (1'b0),
    .sum     (product_positive)
  );

  // ahat = -1: ym_i (c - s) + ym_q (c + s)
  cys_detector_dot #(
    .A_BITS   (DET_BITS),
    .B_BITS   (WEIGHT_BITS),
    .SUM_BITS (RAW_BITS)
  ) u_negative (
    .a0      (s9_mid_i),
    .digits0 (s9_minus_digits),
    .a1      (s9_mid_q),
    .digits1 (s9_plus_digits),
    .addend0 (1'b0),
    .addend1 (1'b0),
    .addend2 (1'b0),
    .sum     (product_negative)
  );

  always_ff @(posedge clk) begin
    s10_product_positive <= product_positive;
    s10_product_negative <= product_negative;
  end

  // ---------------------------------------------------------------------------
  // S10 preferred branch of the previous best state
  // ---------------------------------------------------------------------------

  logic [STATE_BITS-1:0]         into0;
  logic [STATE_BITS-1:0]         into1;
  logic                          low;
  logic                          pick;
  logic                          nonzero;
  logic                          negative;
  logic signed [BRANCH_BITS-1:0] best_real;
  logic signed [BRANCH_BITS-1:0] best_imag;
  logic signed [BRANCH_BITS-1:0] along_next;
  logic signed [BRANCH_BITS-1:0] across_next;

  if (K == 1) begin : g_two_states
    assign into0 = 1'b0;
    assign into1 = 1'b1;
    assign low   = best[0];
  end else begin : g_more_states
    assign into0 = {1'b0, best[K-1:1]};
    assign into1 = {1'b1, best[K-1:1]};
    assign low   = best[0];
  end

  assign pick      = greater(candidate[into1][low], candidate[into0][low]);
  assign nonzero   = pick ? alpha_nonzero[into1][low] : alpha_nonzero[into0][low];
  assign negative  = pick ? alpha_negative[into1][low] : alpha_negative[into0][low];
  assign best_real = real0[best];
  assign best_imag = imag01[best];

  always_comb begin
    if (!nonzero) begin
      along_next  = best_real;
      across_next = best_imag;
    end else if (negative) begin
      along_next  = -best_imag;
      across_next = best_real;
    end else begin
      along_next  = best_imag;
      across_next = best_real;
    end
  end

  // ---------------------------------------------------------------------------
  // S10 error for both signs
  // ---------------------------------------------------------------------------

  // The D0 filter also sees the D1 part of the signal, which biases the
  // midpoint on every transition. 21/64 of the decided on-time amplitude
  // (TED_KAPPA) cancels it and leaves the S-curve without a mean while the
  // timing slips. With alpha nonzero the decided amplitude is ahat times the
  // imaginary part, so the bias is added for one sign and subtracted for the
  // other.
  localparam int KAPPA_SHIFT = ROT_SHIFT - 6;

  function automatic logic signed [TED_BITS-1:0] saturate(input logic signed [RAW_BITS-1:0] raw);
    logic signed [RAW_BITS-1:0] scaled;
    scaled = raw >>> TED_SHIFT;
    if (scaled > RAW_BITS'((1 << (TED_BITS - 1)) - 1)) begin
      return {1'b0, {(TED_BITS - 1){1'b1}}};
    end else if (scaled < -RAW_BITS'(1 << (TED_BITS - 1))) begin
      return {1'b1, {(TED_BITS - 1){1'b0}}};
    end
    return scaled[TED_BITS-1:0];
  endfunction

  // 42 imag = 32 imag + 8 imag + 2 imag
  logic signed [RAW_BITS-1:0] imag_wide;
  logic signed [RAW_BITS-1:0] raw_positive;
  logic signed [RAW_BITS-1:0] raw_negative;

  assign imag_wide    = RAW_BITS'(best_imag);
  assign raw_positive = s10_product_positive + (imag_wide <<< (4 + KAPPA_SHIFT))
                      + (imag_wide <<< (2 + KAPPA_SHIFT)) + (imag_wide <<< KAPPA_SHIFT);
  assign raw_negative = s10_product_negative - (imag_wide <<< (4 + KAPPA_SHIFT))
                      - (imag_wide <<< (2 + KAPPA_SHIFT)) - (imag_wide <<< KAPPA_SHIFT);

  logic                       s11_valid;
  logic [2:0]                 s11_channel;
  logic                       s11_nonzero;
  logic                       s11_negative;
  logic signed [TED_BITS-1:0] s11_error_positive;
  logic signed [TED_BITS-1:0] s11_error_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
    end else begin
      s11_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    s11_channel        <= channel;
    s11_nonzero        <= nonzero;
    s11_negative       <= negative;
    s11_error_positive <= saturate(raw_positive);
    s11_error_negative <= saturate(raw_negative);
    along              <= along_next;
    across             <= across_next;
  end

  // ---------------------------------------------------------------------------
  // S11 error select
  // ---------------------------------------------------------------------------

  logic signed [TED_BITS-1:0] error_next;

  always_comb begin
    if (!s11_nonzero) begin
      error_next = '0;
    end else if (s11_negative) begin
      error_next = s11_error_negative;
    end else begin
      error_next = s11_error_positive;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ted_valid <= 1'b0;
    end else begin
      ted_valid <= s11_valid;
    end
  end

  always_ff @(posedge clk) begin
    ted_channel <= s11_channel;
    ted_error   <= error_next;
  end

endmodule
