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

  // S9 previous best state and rotated outputs, for the bias term
  input  logic [STATE_BITS-1:0]                       best_ahead,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      imag01_ahead,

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
  localparam int SINCOS_DIGITS = (SINCOS_BITS + 1) / 2;
  localparam int MID_BITS      = DET_BITS + 1;
  localparam int RAW_BITS      = DET_BITS + SINCOS_BITS + 3;
  localparam int BIAS_BITS     = BRANCH_BITS + 5;

  function automatic logic greater(input logic [METRIC_BITS-1:0] a,
                                   input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[METRIC_BITS-1];
  endfunction

  // Kogge-Stone sum of two words and a carry, written out gate by gate so
  // that synthesis keeps the parallel carries
  function automatic logic [RAW_BITS-1:0] prefix_sum(input logic [RAW_BITS-1:0] a,
                                                     input logic [RAW_BITS-1:0] b,
                                                     input logic                carry_in);
    logic [RAW_BITS-1:0] half;
    logic [RAW_BITS-1:0] g;
    logic [RAW_BITS-1:0] p;
    half = a ^ b;
    g    = a & b;
    p    = half;
    g[0] = g[0] | (p[0] & carry_in);
    for (int span = 1; span < RAW_BITS; span = 2 * span) begin
      for (int i = RAW_BITS - 1; i >= span; i--) begin
        g[i] = g[i] | (p[i] & g[i - span]);
        p[i] = p[i] & p[i - span];
      end
    end
    return half ^ {g[RAW_BITS-2:0], carry_in};
  endfunction

  // ---------------------------------------------------------------------------
  // S8 multipliers and midpoint sums
  // ---------------------------------------------------------------------------

  // Re{ym exp(-j phase) (1 + j ahat)} is ym_i (c + s) - ym_q (c - s) for
  // ahat = +1 and ym_i (c - s) + ym_q (c + s) for ahat = -1. Both are formed
  // as c (ym_i - ym_q) + s (ym_i + ym_q) and c (ym_i + ym_q) - s (ym_i - ym_q)
  // instead, which take four Booth digits of the sine and cosine where the
  // weights c + s and c - s would take five. Both signs are formed at S9,
  // ahead of the decision.
  logic [SINCOS_DIGITS-1:0][2:0] cosine_digits;
  logic [SINCOS_DIGITS-1:0][2:0] sine_digits;
  logic [SINCOS_DIGITS-1:0][2:0] s9_cosine_digits;
  logic [SINCOS_DIGITS-1:0][2:0] s9_sine_digits;
  logic signed [MID_BITS-1:0]    s9_mid_difference;
  logic signed [MID_BITS-1:0]    s9_mid_total;

  cys_detector_booth #(
    .B_BITS (SINCOS_BITS)
  ) u_cosine (
    .b      (best_cosine),
    .digits (cosine_digits)
  );

  cys_detector_booth #(
    .B_BITS (SINCOS_BITS)
  ) u_sine (
    .b      (best_sine),
    .digits (sine_digits)
  );

  always_ff @(posedge clk) begin
    s9_cosine_digits  <= cosine_digits;
    s9_sine_digits    <= sine_digits;
    s9_mid_difference <= MID_BITS'(mid_i) - MID_BITS'(mid_q);
    s9_mid_total      <= MID_BITS'(mid_i) + MID_BITS'(mid_q);
  end

  // ---------------------------------------------------------------------------
  // S9 products for both signs of the decided alpha
  // ---------------------------------------------------------------------------

  logic signed [RAW_BITS-1:0] product_positive;
  logic signed [RAW_BITS-1:0] product_negative;
  logic signed [RAW_BITS-1:0] s10_product_positive;
  logic signed [RAW_BITS-1:0] s10_product_negative;

  // ahat = +1: c (ym_i - ym_q) + s (ym_i + ym_q)
  cys_detector_dot #(
    .A_BITS   (MID_BITS),
    .B_BITS   (SINCOS_BITS),
    .SUM_BITS (RAW_BITS)
  ) u_positive (
    .a0      (s9_mid_difference),
    .digits0 (s9_cosine_digits),
    .a1      (s9_mid_total),
    .digits1 (s9_sine_digits),
    .addend0 (1'b0),
    .addend1 (1'b0),
    .addend2 (1'b0),
    .sum     (product_positive)
  );

  // ahat = -1: c (ym_i + ym_q) - s (ym_i - ym_q)
  cys_detector_dot #(
    .A_BITS   (MID_BITS),
    .B_BITS   (SINCOS_BITS),
    .SUM_BITS (RAW_BITS),
    .SUBTRACT (1'b1)
  ) u_negative (
    .a0      (s9_mid_total),
    .digits0 (s9_cosine_digits),
    .a1      (s9_mid_difference),
    .digits1 (s9_sine_digits),
    .addend0 (1'b0),
    .addend1 (1'b0),
    .addend2 (1'b0),
    .sum     (product_negative)
  );

  // ---------------------------------------------------------------------------
  // S9 bias term of the previous best state
  // ---------------------------------------------------------------------------

  // The D0 filter also sees the D1 part of the signal, which biases the
  // midpoint on every transition. 21/64 of the decided on-time amplitude
  // (TED_KAPPA) cancels it and leaves the S-curve without a mean while the
  // timing slips. With alpha nonzero the decided amplitude is ahat times the
  // imaginary part, so the bias is added for one sign and subtracted for the
  // other. 21 imag is formed here, so S10 only adds.
  localparam int KAPPA_SHIFT = ROT_SHIFT - 6;

  logic signed [BRANCH_BITS-1:0] imag_ahead;
  logic [BIAS_BITS-1:0]          bias_sum;
  logic [BIAS_BITS-1:0]          bias_carry;
  logic signed [BIAS_BITS-1:0]   s10_bias;

  assign imag_ahead = imag01_ahead[best_ahead];

  // 21 imag = 16 imag + 4 imag + imag, one carry-save row and one adder
  always_comb begin
    logic [BIAS_BITS-1:0] sixteen;
    logic [BIAS_BITS-1:0] four;
    logic [BIAS_BITS-1:0] once;
    sixteen    = BIAS_BITS'(imag_ahead) << 4;
    four       = BIAS_BITS'(imag_ahead) << 2;
    once       = BIAS_BITS'(imag_ahead);
    bias_sum   = sixteen ^ four ^ once;
    bias_carry = ((sixteen & four) | (sixteen & once) | (four & once)) << 1;
  end

  always_ff @(posedge clk) begin
    s10_product_positive <= product_positive;
    s10_product_negative <= product_negative;
    s10_bias             <= BIAS_BITS'(prefix_sum(RAW_BITS'(bias_sum), RAW_BITS'(bias_carry), 1'b0));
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

  // The error saturates where the bits above TED_BITS after the shift are not
  // all copies of its sign.
  function automatic logic signed [TED_BITS-1:0] saturate(input logic signed [RAW_BITS-1:0] raw);
    logic [RAW_BITS-TED_SHIFT-TED_BITS:0] upper;
    upper = raw[RAW_BITS-1:TED_SHIFT+TED_BITS-1];
    if (upper != '0 && upper != '1) begin
      return {raw[RAW_BITS-1], {(TED_BITS - 1){!raw[RAW_BITS-1]}}};
    end
    return raw[TED_SHIFT +: TED_BITS];
  endfunction

  logic signed [RAW_BITS-1:0] raw_positive;
  logic signed [RAW_BITS-1:0] raw_negative;

  assign raw_positive = prefix_sum(s10_product_positive, RAW_BITS'(s10_bias) << KAPPA_SHIFT, 1'b0);
  assign raw_negative = prefix_sum(s10_product_negative, ~(RAW_BITS'(s10_bias) << KAPPA_SHIFT), 1'b1);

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
