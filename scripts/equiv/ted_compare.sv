// ---------------------------------------------------------------------------
// ted_compare.sv   Timing error detector against its 1.4 form, cycle by cycle
// ---------------------------------------------------------------------------

module ted_compare
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check,
  output int   compared,
  output int   failed
);

  // S8 and S9 inputs
  logic signed [SINCOS_BITS-1:0]               best_cosine;
  logic signed [SINCOS_BITS-1:0]               best_sine;
  logic signed [DET_BITS-1:0]                  mid_i;
  logic signed [DET_BITS-1:0]                  mid_q;
  logic [STATE_BITS-1:0]                       best_ahead;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      imag01_ahead;

  // S10 inputs. The best state and imaginary parts are the S9 ones a cycle
  // later, as the detector registers them.
  logic                                        valid;
  logic [2:0]                                  channel;
  logic [STATE_BITS-1:0]                       best;
  logic [NUM_STATES-1:0][1:0][METRIC_BITS-1:0] candidate;
  logic [NUM_STATES-1:0][1:0]                  alpha_nonzero;
  logic [NUM_STATES-1:0][1:0]                  alpha_negative;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      real0;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      imag01;

  always @(posedge clk) begin
    best   <= best_ahead;
    imag01 <= imag01_ahead;
  end

  // Outputs of both forms
  logic signed [BRANCH_BITS-1:0] along;
  logic signed [BRANCH_BITS-1:0] across;
  logic                          ted_valid;
  logic [2:0]                    ted_channel;
  logic signed [TED_BITS-1:0]    ted_error;
  logic signed [BRANCH_BITS-1:0] expected_along;
  logic signed [BRANCH_BITS-1:0] expected_across;
  logic                          expected_valid;
  logic [2:0]                    expected_channel;
  logic signed [TED_BITS-1:0]    expected_error;

  reference_detector_ted u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .best_cosine    (best_cosine),
    .best_sine      (best_sine),
    .mid_i          (mid_i),
    .mid_q          (mid_q),
    .valid          (valid),
    .channel        (channel),
    .best           (best),
    .candidate      (candidate),
    .alpha_nonzero  (alpha_nonzero),
    .alpha_negative (alpha_negative),
    .real0          (real0),
    .imag01         (imag01),
    .along          (expected_along),
    .across         (expected_across),
    .ted_valid      (expected_valid),
    .ted_channel    (expected_channel),
    .ted_error      (expected_error)
  );

  cys_detector_ted u_ted (
    .clk            (clk),
    .rst_n          (rst_n),
    .best_cosine    (best_cosine),
    .best_sine      (best_sine),
    .mid_i          (mid_i),
    .mid_q          (mid_q),
    .best_ahead     (best_ahead),
    .imag01_ahead   (imag01_ahead),
    .valid          (valid),
    .channel        (channel),
    .best           (best),
    .candidate      (candidate),
    .alpha_nonzero  (alpha_nonzero),
    .alpha_negative (alpha_negative),
    .real0          (real0),
    .imag01         (imag01),
    .along          (along),
    .across         (across),
    .ted_valid      (ted_valid),
    .ted_channel    (ted_channel),
    .ted_error      (ted_error)
  );

  // Uniform, or one of the two extremes one time in eight
  function automatic logic [31:0] operand(input int bits);
    logic [31:0] value;
    value = $urandom();
    if ($urandom_range(7) == 0) begin
      value = $urandom_range(1) ? ~(32'hffff_ffff << (bits - 1)) : (32'hffff_ffff << (bits - 1));
    end
    return value;
  endfunction

  initial begin
    compared = 0;
    failed   = 0;
  end

  always @(posedge clk) begin
    if (check) begin
      compared <= compared + 1;
      if ({along, across, ted_valid, ted_channel, ted_error}
          !== {expected_along, expected_across, expected_valid, expected_channel, expected_error}) begin
        failed <= failed + 1;
        if (failed < 4) begin
          $display("EQUIV FAIL ted: along %0d across %0d valid %b channel %0d error %0d, 1.4 form %0d %0d %b %0d %0d",
                   along, across, ted_valid, ted_channel, ted_error,
                   expected_along, expected_across, expected_valid, expected_channel, expected_error);
        end
      end
    end

    best_cosine <= SINCOS_BITS'(operand(SINCOS_BITS));
    best_sine   <= SINCOS_BITS'(operand(SINCOS_BITS));
    mid_i       <= DET_BITS'(operand(DET_BITS));
    mid_q       <= DET_BITS'(operand(DET_BITS));
    best_ahead  <= STATE_BITS'($urandom());
    for (int s = 0; s < NUM_STATES; s++) begin
      imag01_ahead[s] <= BRANCH_BITS'(operand(BRANCH_BITS));
      real0[s]        <= BRANCH_BITS'(operand(BRANCH_BITS));
      for (int d = 0; d < 2; d++) begin
        candidate[s][d] <= METRIC_BITS'($urandom());
      end
    end
    valid          <= 1'($urandom());
    channel        <= 3'($urandom());
    alpha_nonzero  <= (2 * NUM_STATES)'($urandom());
    alpha_negative <= (2 * NUM_STATES)'($urandom());
  end

endmodule
