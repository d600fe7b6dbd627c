// ---------------------------------------------------------------------------
// cys_detector_ted.sv   Decision-directed timing error detector
// ---------------------------------------------------------------------------

module cys_detector_ted
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // S10 inputs
  input  logic                                        valid,
  input  logic [2:0]                                  channel,
  input  logic [STATE_BITS-1:0]                       best,
  input  logic [NUM_STATES-1:0][1:0][METRIC_BITS-1:0] candidate,
  input  logic [NUM_STATES-1:0][1:0]                  alpha_nonzero,
  input  logic [NUM_STATES-1:0][1:0]                  alpha_negative,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      real0,
  input  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      imag01,
  input  logic signed [SINCOS_BITS-1:0]               best_cosine,
  input  logic signed [SINCOS_BITS-1:0]               best_sine,
  input  logic signed [DET_BITS-1:0]                  mid_i,
  input  logic signed [DET_BITS-1:0]                  mid_q,

  // S11 decided amplitudes for the lock detectors
  output logic signed [BRANCH_BITS-1:0]               along,
  output logic signed [BRANCH_BITS-1:0]               across,

  // S12 timing error
  output logic                                        ted_valid,
  output logic [2:0]                                  ted_channel,
  output logic signed [TED_BITS-1:0]                  ted_error
);

  localparam int K = STATE_BITS;
  localparam int WEIGHT_BITS = SINCOS_BITS + 1;
  localparam int RAW_BITS = DET_BITS + WEIGHT_BITS + 2;

  function automatic logic greater(input logic [METRIC_BITS-1:0] a,
                                   input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[METRIC_BITS-1];
  endfunction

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
  logic signed [WEIGHT_BITS-1:0] real_weight;
  logic signed [WEIGHT_BITS-1:0] imag_weight;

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

  // Re{ym exp(-j phase) (1 + j alpha)} as a two-term dot product. The three
  // weight sums are formed before the decision is known.
  logic signed [WEIGHT_BITS-1:0] cosine_plus_sine;
  logic signed [WEIGHT_BITS-1:0] cosine_minus_sine;
  logic signed [WEIGHT_BITS-1:0] sine_minus_cosine;

  assign cosine_plus_sine  = WEIGHT_BITS'(best_cosine) + WEIGHT_BITS'(best_sine);
  assign cosine_minus_sine = WEIGHT_BITS'(best_cosine) - WEIGHT_BITS'(best_sine);
  assign sine_minus_cosine = WEIGHT_BITS'(best_sine) - WEIGHT_BITS'(best_cosine);
  assign real_weight       = negative ? cosine_minus_sine : cosine_plus_sine;
  assign imag_weight       = negative ? cosine_plus_sine : sine_minus_cosine;

  logic                          s11_valid;
  logic [2:0]                    s11_channel;
  logic                          s11_nonzero;
  logic signed [WEIGHT_BITS-1:0] s11_real_weight;
  logic signed [WEIGHT_BITS-1:0] s11_imag_weight;
  logic signed [DET_BITS-1:0]    s11_mid_i;
  logic signed [DET_BITS-1:0]    s11_mid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
    end else begin
      s11_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    s11_channel     <= channel;
    s11_nonzero     <= nonzero;
    s11_real_weight <= real_weight;
    s11_imag_weight <= imag_weight;
    s11_mid_i       <= mid_i;
    s11_mid_q       <= mid_q;
    along           <= along_next;
    across          <= across_next;
  end

  // ---------------------------------------------------------------------------
  // S11 error
  // ---------------------------------------------------------------------------

  // The D0 filter also sees the D1 part of the signal, which biases the
  // midpoint on every transition. 21/64 of the decided on-time amplitude
  // (TED_KAPPA) cancels it and leaves the S-curve without a mean while the
  // timing slips.
  logic signed [RAW_BITS-1:0] raw;
  logic signed [RAW_BITS-1:0] scaled;
  logic signed [TED_BITS-1:0] error_next;

  // 42 along = 32 along + 8 along + 2 along, fed to the tree as three rows
  localparam int KAPPA_SHIFT = ROT_SHIFT - 6;

  logic signed [RAW_BITS-1:0] along_wide;

  assign along_wide = RAW_BITS'(along);

  cys_detector_dot #(
    .A_BITS   (DET_BITS),
    .B_BITS   (WEIGHT_BITS),
    .C_BITS   (RAW_BITS),
    .SUM_BITS (RAW_BITS)
  ) u_dot (
    .a0      (s11_mid_i),
    .b0      (s11_real_weight),
    .a1      (s11_mid_q),
    .b1      (s11_imag_weight),
    .addend0 (along_wide <<< (4 + KAPPA_SHIFT)),
    .addend1 (along_wide <<< (2 + KAPPA_SHIFT)),
    .addend2 (along_wide <<< KAPPA_SHIFT),
    .sum     (raw)
  );

  assign scaled = raw >>> TED_SHIFT;

  always_comb begin
    if (!s11_nonzero) begin
      error_next = '0;
    end else if (scaled > RAW_BITS'((1 << (TED_BITS - 1)) - 1)) begin
      error_next = {1'b0, {(TED_BITS - 1){1'b1}}};
    end else if (scaled < -RAW_BITS'(1 << (TED_BITS - 1))) begin
      error_next = {1'b1, {(TED_BITS - 1){1'b0}}};
    end else begin
      error_next = scaled[TED_BITS-1:0];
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
