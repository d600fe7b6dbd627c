// ---------------------------------------------------------------------------
// cys_interpolator.sv   Piecewise-parabolic interpolator
// ---------------------------------------------------------------------------

module cys_interpolator
  import cys_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // S1 token and offsets
  input  logic               rd_valid,
  input  logic               rd_restart,
  input  logic [2:0]         rd_channel,
  input  logic [7:0]         mu,
  input  logic [1:0]         base_step,

  // S2 window, x(m) in the low bits
  input  logic [95:0]        win_data,

  // S5 interpolants
  output logic               z_valid,
  output logic               z_restart,
  output logic [2:0]         z_channel,
  output logic signed [13:0] z_half_i,
  output logic signed [13:0] z_half_q,
  output logic signed [13:0] z_on_i,
  output logic signed [13:0] z_on_q
);

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic signed [13:0] coefficient_a2(
    input logic signed [11:0] x0,
    input logic signed [11:0] x1,
    input logic signed [11:0] x2,
    input logic signed [11:0] x3
  );
    coefficient_a2 = 14'(x0) - 14'(x1) - 14'(x2) + 14'(x3);
  endfunction

  function automatic logic signed [14:0] coefficient_a1(
    input logic signed [11:0] x0,
    input logic signed [11:0] x1,
    input logic signed [11:0] x2,
    input logic signed [11:0] x3
  );
    coefficient_a1 = (15'(x2) <<< 1) + 15'(x2) - 15'(x0) - 15'(x1) - 15'(x3);
  endfunction

  // Radix-4 Booth digits of the offset, three bits each (negate, once, twice).
  // The offset is known a stage or more before either multiply, so it is
  // encoded at S1 and both multiplies start from ready digits.
  function automatic logic [14:0] booth_digits(input logic [7:0] offset);
    logic [10:0] padded;
    logic [2:0]  triple;
    padded = {2'b00, offset, 1'b0};
    for (int i = 0; i < 5; i++) begin
      triple                = padded[2*i +: 3];
      booth_digits[3*i]     = triple[2];
      booth_digits[3*i + 1] = triple[1] ^ triple[0];
      booth_digits[3*i + 2] = (triple == 3'b100) || (triple == 3'b011);
    end
  endfunction

  // Product of a and the offset, plus an addend, in 24 bits
  function automatic logic signed [23:0] booth_multiply_add(
    input logic signed [15:0] a,
    input logic [14:0]        digits,
    input logic signed [23:0] addend
  );
    logic signed [23:0] magnitude;
    logic signed [23:0] negate_bits;
    booth_multiply_add = addend;
    negate_bits        = '0;
    for (int i = 0; i < 5; i++) begin
      magnitude = '0;
      if (digits[3*i + 2]) begin
        magnitude = 24'(a) <<< 1;
      end else if (digits[3*i + 1]) begin
        magnitude = 24'(a);
      end
      booth_multiply_add = booth_multiply_add + ((magnitude ^ {24{digits[3*i]}}) <<< (2*i));
      negate_bits[2*i]   = digits[3*i];
    end
    booth_multiply_add = booth_multiply_add + negate_bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Token and offset pipeline
  // ---------------------------------------------------------------------------

  logic        s2_valid;
  logic        s2_restart;
  logic [2:0]  s2_channel;
  logic [14:0] s2_digits;
  logic        s3_valid;
  logic        s3_restart;
  logic [2:0]  s3_channel;
  logic [14:0] s3_digits;
  logic        s4_valid;
  logic        s4_restart;
  logic [2:0]  s4_channel;
  logic [14:0] s4_digits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_restart <= 1'b0;
      s2_channel <= '0;
      s3_valid   <= 1'b0;
      s3_restart <= 1'b0;
      s3_channel <= '0;
      s4_valid   <= 1'b0;
      s4_restart <= 1'b0;
      s4_channel <= '0;
    end else begin
      s2_valid   <= rd_valid;
      s2_restart <= rd_restart;
      s2_channel <= rd_channel;
      s3_valid   <= s2_valid;
      s3_restart <= s2_restart;
      s3_channel <= s2_channel;
      s4_valid   <= s3_valid;
      s4_restart <= s3_restart;
      s4_channel <= s3_channel;
    end
  end

  always_ff @(posedge clk) begin
    s2_digits <= booth_digits(mu);
    s3_digits <= s2_digits;
    s4_digits <= s3_digits;
  end

  // ---------------------------------------------------------------------------
  // Previous window ring
  // ---------------------------------------------------------------------------

  // Samples x(m), x(m+1), x(m+2) of each channel's last valid window. Entry 6
  // belongs to the channel at S1 and entry 7 to the channel at S2. A restart
  // needs no clearing, because the first bit after it has base_step 0 and
  // takes x(m-1) as zero.
  logic [7:0][2:0][1:0][11:0] previous;
  logic [2:0][1:0][11:0]      previous_next;
  logic [3:0][1:0][11:0]      window;
  logic [1:0][11:0]           earlier;
  logic [1:0][11:0]           s2_earlier;

  assign window = win_data;

  always_comb begin
    previous_next = previous[7];
    if (s2_valid) begin
      previous_next = window[2:0];
    end
  end

  always_ff @(posedge clk) begin
    previous[0]   <= previous_next;
    previous[7:1] <= previous[6:0];
  end

  // x(m-1) is picked at S1
  always_comb begin
    earlier = '0;
    if (base_step != 2'd0) begin
      earlier = previous[6][base_step - 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    s2_earlier <= earlier;
  end

  // ---------------------------------------------------------------------------
  // Interpolant lanes
  // ---------------------------------------------------------------------------

  // Lane p = 0 forms the half-bit point from x(m-1) to x(m+2), p = 1 the
  // on-time point from x(m) to x(m+3). Component c = 0 is I, 1 is Q.
  logic [1:0][1:0][13:0] interpolant;

  for (genvar p = 0; p < 2; p++) begin : g_point
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [3:0][11:0]   sample;
      logic [13:0]        s3_a2;
      logic [14:0]        s3_a1;
      logic [11:0]        s3_center;
      logic signed [23:0] first_addend;
      logic [15:0]        s4_q;
      logic [11:0]        s4_center;
      logic signed [23:0] second_addend;

      if (p == 0) begin : g_half
        assign sample = {window[2][c], window[1][c], window[0][c], s2_earlier[c]};
      end else begin : g_on
        assign sample = {window[3][c], window[2][c], window[1][c], window[0][c]};
      end

      // S2 coefficients
      always_ff @(posedge clk) begin
        s3_a2     <= coefficient_a2(sample[0], sample[1], sample[2], sample[3]);
        s3_a1     <= coefficient_a1(sample[0], sample[1], sample[2], sample[3]);
        s3_center <= sample[1];
      end

      // S3 first multiply, floor(a2 * mu / 256) + a1 taken as
      // floor((a2 * mu + 256 * a1) / 256)
      assign first_addend = 24'($signed(s3_a1)) <<< 8;

      always_ff @(posedge clk) begin
        s4_q      <= 16'(booth_multiply_add(16'($signed(s3_a2)), s3_digits, first_addend) >>> 8);
        s4_center <= s3_center;
      end

      // S4 second multiply. The interpolant weights of the four samples add
      // up to at most 1.5 in magnitude, so |z| stays below 6147 and the
      // 14-bit saturation can never act. The sum is formed modulo 2^14.
      assign second_addend     = 24'($signed(s4_center)) <<< 9;
      assign interpolant[p][c] = 14'(booth_multiply_add($signed(s4_q), s4_digits, second_addend) >>> 8);
    end
  end

  // ---------------------------------------------------------------------------
  // S5 outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid   <= 1'b0;
      z_restart <= 1'b0;
      z_channel <= '0;
    end else begin
      z_valid   <= s4_valid;
      z_restart <= s4_restart;
      z_channel <= s4_channel;
    end
  end

  always_ff @(posedge clk) begin
    z_half_i <= interpolant[0][0];
    z_half_q <= interpolant[0][1];
    z_on_i   <= interpolant[1][0];
    z_on_q   <= interpolant[1][1];
  end

endmodule
