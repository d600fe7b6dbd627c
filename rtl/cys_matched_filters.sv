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

  // ---------------------------------------------------------------------------
  // Signed-digit arithmetic
  // ---------------------------------------------------------------------------

  // Constant coefficients are expanded into signed digits, so every tap is a
  // few shifted additions and subtractions.
  function automatic logic signed [SUM_BITS-1:0] tap_product(
    input logic signed [13:0] sample,
    input int                 coefficient
  );
    logic signed [SUM_BITS-1:0] extended;
    int                         remaining;
    extended    = SUM_BITS'(sample);
    remaining   = coefficient;
    tap_product = '0;
    for (int b = 0; b < SUM_BITS; b++) begin
      if (remaining[1:0] == 2'b01) begin
        tap_product = tap_product + (extended <<< b);
        remaining   = remaining - 1;
      end else if (remaining[1:0] == 2'b11) begin
        tap_product = tap_product - (extended <<< b);
        remaining   = remaining + 1;
      end
      remaining = remaining >>> 1;
    end
  endfunction

  function automatic int digit_count(input int coefficient);
    int remaining;
    remaining   = coefficient;
    digit_count = 0;
    for (int b = 0; b < 32; b++) begin
      if (remaining[0]) begin
        digit_count = digit_count + 1;
        remaining   = remaining[1] ? remaining + 1 : remaining - 1;
      end
      remaining = remaining >>> 1;
    end
  endfunction

  // Largest history distance of the near group. The far group takes the
  // oldest taps while it holds at most one digit more than the near group,
  // which also adds the far sum.
  function automatic int split_distance(input int filter);
    int total;
    int far;
    total = 0;
    for (int r = 2; r <= MAX_DISTANCE; r++) begin
      total = total + digit_count(tap(filter, r));
    end
    far            = 0;
    split_distance = MAX_DISTANCE;
    for (int r = MAX_DISTANCE; r >= 2; r--) begin
      far = far + digit_count(tap(filter, r));
      if (far <= total - far + 1) begin
        split_distance = r - 1;
      end
    end
  endfunction

  function automatic logic signed [15:0] scale(input logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-1:0] shifted;
    shifted = sum >>> MF_SHIFT;
    if (shifted > SUM_BITS'(32767)) begin
      scale = 16'sh7fff;
    end else if (shifted < -SUM_BITS'(32768)) begin
      scale = -16'sh8000;
    end else begin
      scale = shifted[15:0];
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

  // The history part of every sum is formed ahead of S5 while the channel's
  // entry passes through the ring, the far taps from entry 5 and the near taps
  // from entry 6, so S5 adds only the two new interpolants. S6 scales and
  // saturates.
  logic [2:0][1:0][15:0] filtered;

  for (genvar f = 0; f < 3; f++) begin : g_filter
    localparam int NEAR_LIMIT = split_distance(f);

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [MAX_DISTANCE:1][SUM_BITS-1:0] far_partial;
      logic [MAX_DISTANCE:1][SUM_BITS-1:0] near_partial;
      logic [SUM_BITS-1:0]                 far_sum;
      logic [SUM_BITS-1:0]                 past_sum;
      logic [SUM_BITS-1:0]                 s6_sum;
      logic [15:0]                         scaled;

      assign far_partial[1]  = '0;
      assign near_partial[1] = far_sum;

      for (genvar r = 2; r <= MAX_DISTANCE; r++) begin : g_distance
        if (r > NEAR_LIMIT) begin : g_far
          assign far_partial[r]  = far_partial[r-1] + tap_product(history[5][c][r-2], tap(f, r));
          assign near_partial[r] = near_partial[r-1];
        end else begin : g_near
          assign far_partial[r]  = far_partial[r-1];
          assign near_partial[r] = near_partial[r-1] + tap_product(history[6][c][r-2], tap(f, r));
        end
      end

      always_ff @(posedge clk) begin
        far_sum  <= far_partial[MAX_DISTANCE];
        past_sum <= near_partial[MAX_DISTANCE];
      end

      // S5 sum
      always_ff @(posedge clk) begin
        s6_sum <= past_sum + tap_product(on_time[c], tap(f, 0)) + tap_product(half_bit[c], tap(f, 1));
      end

      // S6 scaling
      always_ff @(posedge clk) begin
        scaled <= scale(s6_sum);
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
