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

  // Every sum is a carry-save tree and one Kogge-Stone adder, written out
  // gate by gate. Synthesis keeps this structure, whereas plain additions are
  // mapped to rippling carries that fill the whole stage before any wire.
  // Booth rows are sign-extended by the usual prefix bits (~s s s on the
  // first row, 1 ~s on the others), which make up the whole extension modulo
  // the sum width.

  // Word-level 3:2 compressor
  function automatic logic [1:0][23:0] compress(
    input logic [23:0] a,
    input logic [23:0] b,
    input logic [23:0] c
  );
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Kogge-Stone sum of two words and a carry
  function automatic logic [23:0] prefix_sum(
    input logic [23:0] a,
    input logic [23:0] b,
    input logic        carry_in
  );
    logic [23:0] half;
    logic [23:0] g;
    logic [23:0] p;
    half = a ^ b;
    g    = a & b;
    p    = half;
    g[0] = g[0] | (p[0] & carry_in);
    for (int level = 0; level < 5; level++) begin
      for (int i = 23; i >= (1 << level); i--) begin
        g[i] = g[i] | (p[i] & g[i - (1 << level)]);
        p[i] = p[i] & p[i - (1 << level)];
      end
    end
    prefix_sum = half ^ {g[22:0], carry_in};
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

  // Booth row of a 17-bit multiplicand, before the negate bit is added
  function automatic logic [16:0] booth_row(
    input logic [16:0] multiplicand,
    input logic [2:0]  digit
  );
    logic [16:0] magnitude;
    magnitude = '0;
    if (digit[2]) begin
      magnitude = multiplicand << 1;
    end else if (digit[1]) begin
      magnitude = multiplicand;
    end
    booth_row = magnitude ^ {17{digit[0]}};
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
  logic        s4_valid;
  logic        s4_restart;
  logic [2:0]  s4_channel;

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
      logic [1:0][14:0]   s3_digits;
      logic [1:0][14:0]   s4_digits;
      logic [1:0][23:0]   a2_partial;
      logic [1:0][23:0]   a2_vectors;
      logic [23:0]        a2_sum;
      logic [23:0]        difference;
      logic [13:0]        s3_a2;
      logic [12:0]        s3_difference;
      logic [11:0]        s3_center;
      logic [5:0][23:0]   q_rows;
      logic [1:0][23:0]   q_first;
      logic [1:0][23:0]   q_second;
      logic [1:0][23:0]   q_third;
      logic [1:0][23:0]   q_vectors;
      logic [23:0]        q_sum;
      logic [15:0]        s4_q;
      logic [11:0]        s4_center;
      logic [5:0][23:0]   z_rows;
      logic [1:0][23:0]   z_first;
      logic [1:0][23:0]   z_second;
      logic [1:0][23:0]   z_third;
      logic [1:0][23:0]   z_vectors;
      logic [23:0]        z_sum;

      if (p == 0) begin : g_half
        assign sample = {window[2][c], window[1][c], window[0][c], s2_earlier[c]};
      end else begin : g_on
        assign sample = {window[3][c], window[2][c], window[1][c], window[0][c]};
      end

      // S2 a2 = s0 - s1 - s2 + s3, each negation an inversion plus one. The
      // linear coefficient is not formed, because a1 = 2 (s2 - s1) - a2.
      assign a2_partial = compress(24'($signed(sample[0])), ~24'($signed(sample[1])), ~24'($signed(sample[2])));
      assign a2_vectors = compress(a2_partial[0], a2_partial[1], 24'($signed(sample[3])));
      assign a2_sum     = prefix_sum(a2_vectors[0], a2_vectors[1] | 24'd1, 1'b1);
      assign difference = prefix_sum(24'($signed(sample[2])), ~24'($signed(sample[1])), 1'b1);

      always_ff @(posedge clk) begin
        s3_a2         <= a2_sum[13:0];
        s3_difference <= difference[12:0];
        s3_center     <= sample[1];
      end

      // Each lane keeps two copies of the digits, one for the low and one for
      // the high half of every row, because a single copy would drive all
      // the row bits of all four lanes. The keep attribute stops synthesis
      // from merging the copies again.
      (* keep *)
      always_ff @(posedge clk) begin
        s3_digits <= {2{s2_digits}};
        s4_digits <= s3_digits;
      end

      // S3 q = floor(a2 * mu / 256) + a1, taken as bits 23:8 of
      // a2 * (mu - 256) + 512 (s2 - s1). The multiplier mu - 256 has the
      // digits of mu but for the top one, mu[7] - 1. The negate bits of the
      // Booth rows fill the low bits of the difference row.
      for (genvar i = 0; i < 5; i++) begin : g_q_row
        logic [1:0][2:0] digit;
        logic [16:0]     low_row;
        logic [16:0]     high_row;
        logic [16:0]     row;

        for (genvar h = 0; h < 2; h++) begin : g_half
          if (i == 4) begin : g_top
            assign digit[h] = {1'b0, ~s3_digits[h][13], 1'b1};
          end else begin : g_lower
            assign digit[h] = s3_digits[h][3*i +: 3];
          end
        end

        assign low_row  = booth_row(17'($signed(s3_a2)), digit[0]);
        assign high_row = booth_row(17'($signed(s3_a2)), digit[1]);
        assign row      = {high_row[16:8], low_row[7:0]};

        if (i == 0) begin : g_first
          assign q_rows[i] = 24'({~row[15], row[15], row[15], row[14:0]});
        end else begin : g_other
          assign q_rows[i] = 24'({1'b1, ~row[15], row[14:0]}) << (2*i);
        end
      end

      assign q_rows[5] = {15'($signed(s3_difference)), 1'b1, 1'b0, s3_digits[0][9], 1'b0, s3_digits[0][6], 1'b0,
                          s3_digits[0][3], 1'b0, s3_digits[0][0]};
      assign q_first   = compress(q_rows[0], q_rows[1], q_rows[2]);
      assign q_second  = compress(q_rows[3], q_rows[4], q_rows[5]);
      assign q_third   = compress(q_first[0], q_first[1], q_second[0]);
      assign q_vectors = compress(q_third[0], q_third[1], q_second[1]);
      assign q_sum     = prefix_sum(q_vectors[0], q_vectors[1], 1'b0);

      always_ff @(posedge clk) begin
        s4_q      <= q_sum[23:8];
        s4_center <= s3_center;
      end

      // S4 z = floor(q * mu / 256) + 2 x0, bits 21:8 of q * mu + 512 x0. The
      // interpolant weights of the four samples add up to at most 1.5 in
      // magnitude, so |z| stays below 6147 and the 14-bit saturation can
      // never act. The sum is formed modulo 2^22.
      for (genvar i = 0; i < 5; i++) begin : g_z_row
        logic [16:0] low_row;
        logic [16:0] high_row;
        logic [16:0] row;

        assign low_row  = booth_row(17'($signed(s4_q)), s4_digits[0][3*i +: 3]);
        assign high_row = booth_row(17'($signed(s4_q)), s4_digits[1][3*i +: 3]);
        assign row      = {high_row[16:8], low_row[7:0]};

        if (i == 0) begin : g_first
          assign z_rows[i] = 24'({~row[16], row[16], row[16], row[15:0]});
        end else begin : g_other
          assign z_rows[i] = 24'({1'b1, ~row[16], row[15:0]}) << (2*i);
        end
      end

      assign z_rows[5]         = {15'($signed(s4_center)), s4_digits[0][12], 1'b0, s4_digits[0][9], 1'b0,
                                  s4_digits[0][6], 1'b0, s4_digits[0][3], 1'b0, s4_digits[0][0]};
      assign z_first           = compress(z_rows[0], z_rows[1], z_rows[2]);
      assign z_second          = compress(z_rows[3], z_rows[4], z_rows[5]);
      assign z_third           = compress(z_first[0], z_first[1], z_second[0]);
      assign z_vectors         = compress(z_third[0], z_third[1], z_second[1]);
      assign z_sum             = prefix_sum(z_vectors[0], z_vectors[1], 1'b0);
      assign interpolant[p][c] = z_sum[21:8];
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
