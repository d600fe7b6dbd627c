// ---------------------------------------------------------------------------
// cys_matched_filters.sv   D0 and D1 pulse matched filters
// ---------------------------------------------------------------------------

module cys_matched_filters
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // S5 interpolants
  input  logic               z_valid,
  input  logic               z_restart,
  input  logic [2:0]         z_channel,
  input  logic signed [13:0] z_half_i,
  input  logic signed [13:0] z_half_q,
  input  logic signed [13:0] z_on_i,
  input  logic signed [13:0] z_on_q,

  // S7 filter outputs
  output logic               y_valid,
  output logic               y_restart,
  output logic [2:0]         y_channel,
  output logic signed [15:0] y0_i,
  output logic signed [15:0] y0_q,
  output logic signed [15:0] y1_i,
  output logic signed [15:0] y1_q,
  output logic signed [15:0] ym_i,
  output logic signed [15:0] ym_q
);

  // ---------------------------------------------------------------------------
  // Tap layout
  // ---------------------------------------------------------------------------

  // Taps are indexed by their distance r from the bit's on-time interpolant
  // u[2n+1]. Distance 0 is z_on, 1 is z_half and r >= 2 is history entry r-2.
  // Filter 0 is y0, 1 is y1 and 2 is ym.
  function automatic int tap(input int filter, input int distance);
    int index;
    tap = 0;
    if (filter == 0) begin
      index = distance;
      if (index >= 0 && index < D0_LEN) begin
        tap = int'($signed(D0_TAPS[index]));
      end
    end else if (filter == 1) begin
      index = distance - D1_DELAY;
      if (index >= 0 && index < D1_LEN) begin
        tap = int'($signed(D1_TAPS[index]));
      end
    end else begin
      index = distance - 1;
      if (index >= 0 && index < D0_LEN) begin
        tap = int'($signed(D0_TAPS[index]));
      end
    end
  endfunction

  function automatic int magnitude_sum(input int filter);
    magnitude_sum = 0;
    for (int r = 0; r <= D0_LEN + D1_DELAY + D1_LEN; r++) begin
      magnitude_sum = magnitude_sum + ((tap(filter, r) < 0) ? -tap(filter, r) : tap(filter, r));
    end
  endfunction

  localparam int MAX_DISTANCE = (D0_LEN > D1_DELAY + D1_LEN - 1) ? D0_LEN : D1_DELAY + D1_LEN - 1;
  localparam int HISTORY      = MAX_DISTANCE - 1;
  localparam int LARGEST_GAIN = (magnitude_sum(0) > magnitude_sum(1)) ? magnitude_sum(0) : magnitude_sum(1);
  localparam int SUM_BITS     = 14 + $clog2(LARGEST_GAIN + 1);

  // Bits of each sum that S5 resolves, the dropped ones and eight more
  localparam int LOW_BITS     = (MF_SHIFT + 8 < SUM_BITS - 1) ? MF_SHIFT + 8 : SUM_BITS - 2;

  // ---------------------------------------------------------------------------
  // Signed-digit arithmetic
  // ---------------------------------------------------------------------------

  // Constant coefficients are recoded into signed digits, so every tap is a
  // few shifted copies of its sample. The copies of a filter are added in a
  // carry-save tree, and a carry-propagate adder follows only once per sum.
  // Synthesis keeps the trees, whereas a chain of plain additions is mapped
  // to rippling carries that fill the whole stage.

  // Digit (-1, 0 or +1) of a coefficient at bit b
  function automatic int digit(input int coefficient, input int b);
    int remaining;
    remaining = coefficient;
    digit     = 0;
    for (int k = 0; k <= b; k++) begin
      if (remaining[1:0] == 2'b01) begin
        digit     = 1;
        remaining = remaining - 1;
      end else if (remaining[1:0] == 2'b11) begin
        digit     = -1;
        remaining = remaining + 1;
      end else begin
        digit = 0;
      end
      remaining = remaining >>> 1;
    end
  endfunction

  // Position of the digit at (r, b) among the nonzero digits of a filter's
  // taps from distance first on, and the count of them up to distance last
  function automatic int digit_index(input int filter, input int first, input int r, input int b);
    digit_index = 0;
    for (int rr = first; rr <= r; rr++) begin
      for (int bb = 0; bb < SUM_BITS; bb++) begin
        if ((rr < r || bb < b) && digit(tap(filter, rr), bb) != 0) begin
          digit_index = digit_index + 1;
        end
      end
    end
  endfunction

  function automatic int digit_count(input int filter, input int first, input int last);
    digit_count = digit_index(filter, first, last + 1, 0);
  endfunction

  // A positive digit enters a tree as its sample with the sign bit inverted,
  // which is the sample plus 2^13. A negative digit inverts the other bits
  // instead, which gives 2^13 - 1 minus the sample. The offsets of all the
  // digits of a filter add up to one constant row.
  function automatic logic [SUM_BITS-1:0] digit_row(input logic [13:0] sample, input int sign, input int b);
    logic [13:0] flipped;
    flipped   = (sign > 0) ? {~sample[13], sample[12:0]} : {sample[13], ~sample[12:0]};
    digit_row = SUM_BITS'(flipped) << b;
  endfunction

  function automatic logic [SUM_BITS-1:0] offset_row(input int filter);
    offset_row = '0;
    for (int r = 0; r <= MAX_DISTANCE; r++) begin
      for (int b = 0; b < SUM_BITS; b++) begin
        if (digit(tap(filter, r), b) != 0) begin
          offset_row = offset_row - (SUM_BITS'(1) << (13 + b));
        end
        if (digit(tap(filter, r), b) < 0) begin
          offset_row = offset_row + (SUM_BITS'(1) << b);
        end
      end
    end
  endfunction

  // Word-level 3:2 compressor
  function automatic logic [1:0][SUM_BITS-1:0] compress(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Kogge-Stone sum of two words and a carry
  function automatic logic [SUM_BITS-1:0] prefix_sum(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic                carry_in
  );
    logic [SUM_BITS-1:0] half;
    logic [SUM_BITS-1:0] g;
    logic [SUM_BITS-1:0] p;
    half = a ^ b;
    g    = a & b;
    p    = half;
    g[0] = g[0] | (p[0] & carry_in);
    for (int level = 0; (1 << level) < SUM_BITS; level++) begin
      for (int i = SUM_BITS - 1; i >= (1 << level); i--) begin
        g[i] = g[i] | (p[i] & g[i - (1 << level)]);
        p[i] = p[i] & p[i - (1 << level)];
      end
    end
    prefix_sum = half ^ {g[SUM_BITS-2:0], carry_in};
  endfunction

  function automatic logic [15:0] scale(input logic [SUM_BITS-1:MF_SHIFT] shifted);
    logic signed [31:0] value;
    value = 32'($signed(shifted));
    if (value > 32767) begin
      scale = 16'h7fff;
    end else if (value < -32768) begin
      scale = 16'h8000;
    end else begin
      scale = value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Token pipeline
  // ---------------------------------------------------------------------------

  logic       s6_valid;
  logic       s6_restart;
  logic [2:0] s6_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid   <= 1'b0;
      s6_restart <= 1'b0;
      s6_channel <= '0;
      y_valid    <= 1'b0;
      y_restart  <= 1'b0;
      y_channel  <= '0;
    end else begin
      s6_valid   <= z_valid;
      s6_restart <= z_restart;
      s6_channel <= z_channel;
      y_valid    <= s6_valid;
      y_restart  <= s6_restart;
      y_channel  <= s6_channel;
    end
  end

  // ---------------------------------------------------------------------------
  // History ring
  // ---------------------------------------------------------------------------

  // Each channel keeps its last HISTORY interpolants per component, newest
  // first. Entry 7 belongs to the channel at S5.
  logic [7:0][1:0][HISTORY-1:0][13:0] history;
  logic [1:0][HISTORY-1:0][13:0]      history_next;
  logic [1:0][13:0]                   on_time;
  logic [1:0][13:0]                   half_bit;

  assign on_time  = {z_on_q, z_on_i};
  assign half_bit = {z_half_q, z_half_i};

  for (genvar c = 0; c < 2; c++) begin : g_shift
    for (genvar j = 0; j < HISTORY; j++) begin : g_entry
      logic [13:0] newer;

      if (j == 0) begin : g_on_time
        assign newer = on_time[c];
      end else if (j == 1) begin : g_half_bit
        assign newer = half_bit[c];
      end else begin : g_older
        assign newer = history[7][c][j-2];
      end

      always_comb begin
        history_next[c][j] = history[7][c][j];
        if (z_restart) begin
          history_next[c][j] = '0;
        end else if (z_valid) begin
          history_next[c][j] = newer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    history[0]   <= history_next;
    history[7:1] <= history[6:0];
  end

  // ---------------------------------------------------------------------------
  // Filter lanes
  // ---------------------------------------------------------------------------

  // The history part of every sum is reduced to two carry-save words from
  // entry 6 while the channel's entry passes through the ring, so S5 only
  // compresses the two new interpolants into them. S5 also adds the low
  // bits of the two words, and S6 adds the rest, scales and saturates.
  // Trees take their rows in order, three at a time, and put the two
  // results at the end.
  logic [2:0][1:0][15:0] filtered;

  for (genvar f = 0; f < 3; f++) begin : g_filter
    localparam int PAST_DIGITS = digit_count(f, 2, MAX_DISTANCE);
    localparam int NEW_DIGITS  = digit_count(f, 0, 1);
    localparam int PAST_ROWS   = (PAST_DIGITS + 1 > 2) ? PAST_DIGITS + 1 : 2;
    localparam int NEW_ROWS    = NEW_DIGITS + 2;
    localparam logic [SUM_BITS-1:0] OFFSET = offset_row(f);

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [3*PAST_ROWS-5:0][SUM_BITS-1:0] past_rows;
      logic [3*NEW_ROWS-5:0][SUM_BITS-1:0]  new_rows;
      logic [SUM_BITS-1:0]                  past_sum;
      logic [SUM_BITS-1:0]                  past_carry;
      logic [SUM_BITS-1:0]                  low_total;
      logic [SUM_BITS-1:LOW_BITS]           s6_sum;
      logic [SUM_BITS-1:LOW_BITS]           s6_carry;
      logic [LOW_BITS-1:MF_SHIFT]           s6_low;
      logic                                 s6_low_carry;
      logic [SUM_BITS-1:0]                  total;
      logic [SUM_BITS-1:MF_SHIFT]           shifted;
      logic [15:0]                          scaled;

      // History rows from entry 6
      for (genvar r = 2; r <= MAX_DISTANCE; r++) begin : g_past_distance
        for (genvar b = 0; b < SUM_BITS; b++) begin : g_bit
          if (digit(tap(f, r), b) != 0) begin : g_digit
            localparam int SIGN  = digit(tap(f, r), b);
            localparam int INDEX = digit_index(f, 2, r, b);

            assign past_rows[INDEX] = digit_row(history[6][c][r-2], SIGN, b);
          end
        end
      end

      assign past_rows[PAST_DIGITS] = OFFSET;

      if (PAST_DIGITS == 0) begin : g_no_past
        assign past_rows[1] = '0;
      end

      for (genvar j = 0; j < PAST_ROWS - 2; j++) begin : g_past_tree
        assign past_rows[PAST_ROWS+2*j +: 2] = compress(past_rows[3*j], past_rows[3*j+1], past_rows[3*j+2]);
      end

      always_ff @(posedge clk) begin
        past_sum   <= past_rows[3*PAST_ROWS-6];
        past_carry <= past_rows[3*PAST_ROWS-5];
      end

      // S5 rows of the two new interpolants, then the history words
      for (genvar r = 0; r < 2; r++) begin : g_new_distance
        for (genvar b = 0; b < SUM_BITS; b++) begin : g_bit
          if (digit(tap(f, r), b) != 0) begin : g_digit
            localparam int SIGN  = digit(tap(f, r), b);
            localparam int INDEX = digit_index(f, 0, r, b);

            assign new_rows[INDEX] = digit_row((r == 0) ? on_time[c] : half_bit[c], SIGN, b);
          end
        end
      end

      assign new_rows[NEW_DIGITS]     = past_sum;
      assign new_rows[NEW_DIGITS + 1] = past_carry;

      for (genvar j = 0; j < NEW_ROWS - 2; j++) begin : g_new_tree
        assign new_rows[NEW_ROWS+2*j +: 2] = compress(new_rows[3*j], new_rows[3*j+1], new_rows[3*j+2]);
      end

      assign low_total = prefix_sum(SUM_BITS'(new_rows[3*NEW_ROWS-6][LOW_BITS-1:0]),
                                    SUM_BITS'(new_rows[3*NEW_ROWS-5][LOW_BITS-1:0]), 1'b0);

      always_ff @(posedge clk) begin
        s6_sum       <= new_rows[3*NEW_ROWS-6][SUM_BITS-1:LOW_BITS];
        s6_carry     <= new_rows[3*NEW_ROWS-5][SUM_BITS-1:LOW_BITS];
        s6_low       <= low_total[LOW_BITS-1:MF_SHIFT];
        s6_low_carry <= low_total[LOW_BITS];
      end

      // S6 sum, scaling and saturation. The low carry enters below the upper
      // bits and passes up through a run of ones.
      assign total   = prefix_sum({s6_sum, {LOW_BITS{1'b1}}}, {s6_carry, {LOW_BITS{1'b0}}}, s6_low_carry);
      assign shifted = {total[SUM_BITS-1:LOW_BITS], s6_low};

      always_ff @(posedge clk) begin
        scaled <= scale(shifted);
      end

      assign filtered[f][c] = scaled;
    end
  end

  assign y0_i = filtered[0][0];
  assign y0_q = filtered[0][1];
  assign y1_i = filtered[1][0];
  assign y1_q = filtered[1][1];
  assign ym_i = filtered[2][0];
  assign ym_q = filtered[2][1];

endmodule
