// ---------------------------------------------------------------------------
// cys_detector_dot.sv   Two-term signed dot product, Dadda tree
// ---------------------------------------------------------------------------

module cys_detector_dot #(
  parameter int A_BITS   = 9,
  parameter int B_BITS   = 8,
  parameter int C_BITS   = 1,
  parameter int SUM_BITS = 20,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [A_BITS-1:0]     a0,
  input  logic [(B_BITS+1)/2-1:0][2:0] digits0,
  input  logic signed [A_BITS-1:0]     a1,
  input  logic [(B_BITS+1)/2-1:0][2:0] digits1,
  input  logic signed [C_BITS-1:0]     addend0,
  input  logic signed [C_BITS-1:0]     addend1,
  input  logic signed [C_BITS-1:0]     addend2,
  output logic signed [SUM_BITS-1:0]   sum
);

  localparam int DIGITS   = (B_BITS + 1) / 2;
  localparam int ROW_BITS = A_BITS + 1;
  localparam int ADDENDS  = 3;

  // Every bit of both products and the addends is summed in one Dadda tree
  // of full and half adders, column by column, and the two words left are
  // added by a Kogge-Stone adder. Both are written out gate by gate, because
  // synthesis maps a sum of plain additions to rippling carries.
  //
  // The multipliers come as Booth digits {negative, two, one} (see
  // cys_detector_booth), so a registered encoding can be shared. SUBTRACT
  // negates the second product by flipping the sign of its digits. A
  // negative row is inverted, and the one that completes its two's
  // complement is added in the row's lowest column. Both products' ones of a
  // digit enter that column and the next as their two-bit sum.
  //
  // Rows and addends enter with their sign bit inverted, which adds
  // 2^(width-1) to each. SIGN_OFFSET takes all of that back as one constant.

  // ---------------------------------------------------------------------------
  // Tree inputs
  // ---------------------------------------------------------------------------

  function automatic logic [SUM_BITS-1:0] sign_offset();
    logic [SUM_BITS-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      value = value - (SUM_BITS'(2) << (2 * j + ROW_BITS - 1));
    end
    value = value - (SUM_BITS'(ADDENDS) << (C_BITS - 1));
    return value;
  endfunction

  localparam logic [SUM_BITS-1:0] SIGN_OFFSET = sign_offset();

  // Sources of tree bits, in the order in which each column takes them: the
  // constant, the addends, the digits' corrections, then the rows digit by
  // digit. The earliest bits come first, so the first adders take them.
  localparam int FIRST_ADDEND = 1;
  localparam int FIRST_PAIR   = FIRST_ADDEND + ADDENDS;
  localparam int FIRST_ROW    = FIRST_PAIR + DIGITS;
  localparam int SOURCES      = FIRST_ROW + 2 * DIGITS;

  function automatic int present(input int source, input int column);
    int digit;
    if (source == 0) begin
      return int'(SIGN_OFFSET[column]);
    end else if (source < FIRST_PAIR) begin
      return int'(column < C_BITS);
    end else if (source < FIRST_ROW) begin
      return int'(column / 2 == source - FIRST_PAIR);
    end
    digit = (source - FIRST_ROW) / 2;
    return int'(column >= 2 * digit && column < 2 * digit + ROW_BITS);
  endfunction

  function automatic int position(input int source, input int column);
    position = 0;
    for (int earlier = 0; earlier < source; earlier++) begin
      position = position + present(earlier, column);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Dadda schedule
  // ---------------------------------------------------------------------------

  // Stage s leaves at most target(s) bits in each column, the targets being
  // 2, 3, 4, 6, 9, 13 from the last stage back. Each column uses just enough
  // full adders, and a half adder for an odd excess, to meet the target with
  // the carries that arrive from the column below.
  function automatic int tallest();
    tallest = 2;
    for (int column = 0; column < SUM_BITS; column++) begin
      if (position(SOURCES, column) > tallest) begin
        tallest = position(SOURCES, column);
      end
    end
  endfunction

  localparam int HEIGHT = tallest();

  function automatic int stage_count();
    int limit;
    stage_count = 0;
    limit       = 2;
    while (limit < HEIGHT) begin
      stage_count = stage_count + 1;
      limit       = limit * 3 / 2;
    end
  endfunction

  localparam int STAGES = stage_count();

  function automatic int target(input int stage);
    target = 2;
    for (int later = stage + 1; later < STAGES; later++) begin
      target = target * 3 / 2;
    end
  endfunction

  localparam int BITS_IN    = 0;
  localparam int FULL_COUNT = 1;
  localparam int HALF_COUNT = 2;

  function automatic int schedule(input int kind, input int stage, input int column);
    int bits [SUM_BITS];
    int full [SUM_BITS];
    int half [SUM_BITS];
    int carries;
    int excess;
    for (int c = 0; c < SUM_BITS; c++) begin
      bits[c] = position(SOURCES, c);
    end
    for (int s = 0; s <= stage && s < STAGES; s++) begin
      carries = 0;
      for (int c = 0; c < SUM_BITS; c++) begin
        excess  = bits[c] + carries - target(s);
        full[c] = (excess > 0) ? excess / 2 : 0;
        half[c] = (excess > 0) ? excess % 2 : 0;
        carries = full[c] + half[c];
      end
      if (s < stage) begin
        for (int c = SUM_BITS - 1; c >= 0; c--) begin
          bits[c] = bits[c] - 2 * full[c] - half[c] + ((c > 0) ? full[c-1] + half[c-1] : 0);
        end
      end
    end
    case (kind)
      BITS_IN:    schedule = bits[column];
      FULL_COUNT: schedule = (stage < STAGES) ? full[column] : 0;
      default:    schedule = (stage < STAGES) ? half[column] : 0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  logic [1:0][DIGITS-1:0][ROW_BITS-1:0] rows;
  logic [1:0][DIGITS-1:0]               negative;
  logic [ADDENDS-1:0][C_BITS-1:0]       addends;

  for (genvar p = 0; p < 2; p++) begin : g_product
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0]          digit;
      logic [ROW_BITS-1:0] multiple;
      logic [ROW_BITS-1:0] magnitude;

      assign digit          = (p == 0) ? digits0[j] : digits1[j];
      assign multiple       = (p == 0) ? {a0[A_BITS-1], a0} : {a1[A_BITS-1], a1};
      assign negative[p][j] = digit[2] ^ ((p == 1) && SUBTRACT);

      // once takes priority over twice, as in a sum of products
      assign magnitude      = digit[0] ? multiple : (digit[1] ? multiple << 1 : '0);
      assign rows[p][j]     = magnitude ^ {~negative[p][j], {(ROW_BITS - 1){negative[p][j]}}};
    end
  end

  assign addends = {addend2 ^ (C_BITS'(1) << (C_BITS - 1)),
                    addend1 ^ (C_BITS'(1) << (C_BITS - 1)),
                    addend0 ^ (C_BITS'(1) << (C_BITS - 1))};

  // ---------------------------------------------------------------------------
  // Tree
  // ---------------------------------------------------------------------------

  // g_stage[s].dots[c] holds the bits of column c that stage s takes, with
  // the unused places tied low; the last one holds the two final words.
  for (genvar s = 0; s <= STAGES; s++) begin : g_stage
    logic [SUM_BITS-1:0][HEIGHT-1:0] dots;

    for (genvar c = 0; c < SUM_BITS; c++) begin : g_column
      localparam int FILLED = schedule(BITS_IN, s, c);

      if (s == 0) begin : g_inputs
        if (SIGN_OFFSET[c]) begin : g_offset
          assign dots[c][position(0, c)] = 1'b1;
        end

        for (genvar k = 0; k < ADDENDS; k++) begin : g_addend
          if (present(FIRST_ADDEND + k, c) != 0) begin : g_bit
            assign dots[c][position(FIRST_ADDEND + k, c)] = addends[k][c];
          end
        end

        for (genvar j = 0; j < DIGITS; j++) begin : g_pair
          if (c == 2 * j) begin : g_low
            assign dots[c][position(FIRST_PAIR + j, c)] = negative[0][j] ^ negative[1][j];
          end else if (c == 2 * j + 1) begin : g_high
            assign dots[c][position(FIRST_PAIR + j, c)] = negative[0][j] & negative[1][j];
          end
        end

        for (genvar r = 0; r < 2 * DIGITS; r++) begin : g_row
          if (present(FIRST_ROW + r, c) != 0) begin : g_bit
            assign dots[c][position(FIRST_ROW + r, c)] = rows[r % 2][r / 2][c - 2 * (r / 2)];
          end
        end
      end else begin : g_adders
        localparam int FULL   = schedule(FULL_COUNT, s - 1, c);
        localparam int HALF   = schedule(HALF_COUNT, s - 1, c);
        localparam int PASSED = schedule(BITS_IN, s - 1, c) - 3 * FULL - 2 * HALF;

        logic [HEIGHT-1:0] below;
        logic [HEIGHT-1:0] taken;

        assign taken = g_stage[s-1].dots[c];

        if (c == 0) begin : g_first
          assign below = '0;
        end else begin : g_other
          assign below = g_stage[s-1].dots[c-1];
        end

        for (genvar k = 0; k < PASSED; k++) begin : g_pass
          assign dots[c][k] = taken[3 * FULL + 2 * HALF + k];
        end

        for (genvar k = 0; k < FULL; k++) begin : g_full
          assign dots[c][PASSED + k] = taken[3 * k] ^ taken[3 * k + 1] ^ taken[3 * k + 2];
        end

        for (genvar k = 0; k < HALF; k++) begin : g_half
          assign dots[c][PASSED + FULL + k] = taken[3 * FULL + 2 * k] ^ taken[3 * FULL + 2 * k + 1];
        end

        // carries of the column below
        if (c > 0) begin : g_carries
          localparam int FULL_BELOW = schedule(FULL_COUNT, s - 1, c - 1);
          localparam int HALF_BELOW = schedule(HALF_COUNT, s - 1, c - 1);

          for (genvar k = 0; k < FULL_BELOW; k++) begin : g_full
            assign dots[c][PASSED + FULL + HALF + k] = (below[3 * k] & below[3 * k + 1])
                                                     | (below[3 * k] & below[3 * k + 2])
                                                     | (below[3 * k + 1] & below[3 * k + 2]);
          end

          for (genvar k = 0; k < HALF_BELOW; k++) begin : g_half
            assign dots[c][PASSED + FULL + HALF + FULL_BELOW + k] = below[3 * FULL_BELOW + 2 * k]
                                                                 & below[3 * FULL_BELOW + 2 * k + 1];
          end
        end
      end

      for (genvar k = FILLED; k < HEIGHT; k++) begin : g_unused
        assign dots[c][k] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Final adder
  // ---------------------------------------------------------------------------

  function automatic logic [SUM_BITS-1:0] prefix_sum(input logic [SUM_BITS-1:0] a,
                                                     input logic [SUM_BITS-1:0] b);
    logic [SUM_BITS-1:0] half;
    logic [SUM_BITS-1:0] g;
    logic [SUM_BITS-1:0] p;
    half = a ^ b;
    g    = a & b;
    p    = half;
    for (int span = 1; span < SUM_BITS; span = 2 * span) begin
      for (int i = SUM_BITS - 1; i >= span; i--) begin
        g[i] = g[i] | (p[i] & g[i - span]);
        p[i] = p[i] & p[i - span];
      end
    end
    return half ^ (g << 1);
  endfunction

  logic [SUM_BITS-1:0] first;
  logic [SUM_BITS-1:0] second;

  for (genvar c = 0; c < SUM_BITS; c++) begin : g_final
    assign first[c]  = g_stage[STAGES].dots[c][0];
    assign second[c] = g_stage[STAGES].dots[c][1];
  end

  assign sum = prefix_sum(first, second);

endmodule
