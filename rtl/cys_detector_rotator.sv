// ---------------------------------------------------------------------------
// cys_detector_rotator.sv   Filter outputs rotated by one state phase
// ---------------------------------------------------------------------------

module cys_detector_rotator
  import cys_coeff_pkg::*;
(
  input  logic signed [DET_BITS-1:0]          y0_i,
  input  logic signed [DET_BITS-1:0]          y0_q,
  input  logic signed [DET_BITS-1:0]          sum_i,
  input  logic signed [DET_BITS-1:0]          sum_q,
  input  logic [(SINCOS_BITS+1)/2-1:0][2:0]   cosine,
  input  logic [(SINCOS_BITS+1)/2-1:0][2:0]   sine,
  output logic signed [BRANCH_BITS-1:0]       real0,
  output logic signed [BRANCH_BITS-1:0]       imag01
);

  localparam int PRODUCT_BITS = DET_BITS + SINCOS_BITS + 1;

  logic signed [PRODUCT_BITS-1:0] real_sum;
  logic signed [PRODUCT_BITS-1:0] imag_sum;

  // Re{y0 exp(-j phase)}, with the sine and cosine as Booth digits
  cys_detector_dot #(
    .A_BITS   (DET_BITS),
    .B_BITS   (SINCOS_BITS),
    .SUM_BITS (PRODUCT_BITS)
  ) u_real (
    .a0      (y0_i),
    .digits0 (cosine),
    .a1      (y0_q),
    .digits1 (sine),
    .addend0 (1'b0),
    .addend1 (1'b0),
    .addend2 (1'b0),
    .sum     (real_sum)
  );

  // Im{(y0 + y1) exp(-j phase)}
  cys_detector_dot #(
    .A_BITS   (DET_BITS),
    .B_BITS   (SINCOS_BITS),
    .SUM_BITS (PRODUCT_BITS),
    .SUBTRACT (1'b1)
  ) u_imag (
    .a0      (sum_q),
    .digits0 (cosine),
    .a1      (sum_i),
    .digits1 (sine),
    .addend0 (1'b0),
    .addend1 (1'b0),
    .addend2 (1'b0),
    .sum     (imag_sum)
  );

  // Both fit the branch width after the shift, because |cos| + |sin| < 181.
  assign real0  = real_sum[ROT_SHIFT +: BRANCH_BITS];
  assign imag01 = imag_sum[ROT_SHIFT +: BRANCH_BITS];

endmodule
