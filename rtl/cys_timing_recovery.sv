// ---------------------------------------------------------------------------
// cys_timing_recovery.sv   Slot generator, NCO and timing loop filter
// ---------------------------------------------------------------------------

module cys_timing_recovery
  import cys_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Control and configuration
  input  logic                        core_run,
  input  logic                        core_restart,
  input  logic [NUM_CHANNELS-1:0]     chan_enable,
  input  logic [15:0]                 starve_limit,
  input  logic [NUM_CHANNELS*18-1:0]  rate,
  input  logic [NUM_CHANNELS*4-1:0]   kp_shift,
  input  logic [NUM_CHANNELS*4-1:0]   ki_shift,

  // Buffer and traceback state
  input  logic [NUM_CHANNELS*6-1:0]   sb_wr_word,
  input  logic [NUM_CHANNELS-1:0]     tb_room,

  // Timing error at S12
  input  logic                        ted_valid,
  input  logic [2:0]                  ted_channel,
  input  logic signed [11:0]          ted_error,

  // Read request in S0, into the sample buffer macros' input registers
  output logic                        rd_req_valid,
  output logic                        rd_req_restart,
  output logic [2:0]                  rd_req_channel,
  output logic [7:0]                  rd_req_base,

  // Token and offsets at S1
  output logic                        rd_valid,
  output logic                        rd_restart,
  output logic [2:0]                  rd_channel,
  output logic [7:0]                  mu,
  output logic [1:0]                  base_step,
  output logic [NUM_CHANNELS-1:0]     starved_event
);

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  // Loop sums use a Kogge-Stone adder written out gate by gate. Synthesis
  // keeps this structure, whereas a plain addition is mapped to a rippling
  // carry that fills the whole stage before any wire.
  function automatic logic [24:0] prefix_sum(
    input logic [24:0] a,
    input logic [24:0] b,
    input logic        carry_in
  );
    logic [24:0] half;
    logic [24:0] g;
    logic [24:0] p;
    half = a ^ b;
    g    = a & b;
    p    = half;
    g[0] = g[0] | (p[0] & carry_in);
    for (int level = 0; level < 5; level++) begin
      for (int i = 24; i >= (1 << level); i--) begin
        g[i] = g[i] | (p[i] & g[i - (1 << level)]);
        p[i] = p[i] & p[i - (1 << level)];
      end
    end
    prefix_sum = half ^ {g[23:0], carry_in};
  endfunction

  // ---------------------------------------------------------------------------
  // Channel context ring
  // ---------------------------------------------------------------------------

  // The ring holds one context per channel and turns once every eight
  // cycles. Entry 7 is read at S0 and its successor enters entry 0, the
  // position step of S0 is added between entries 0 and 2, the loop integral
  // is updated between entries 4 and 5 (S13), and corrections are pushed
  // between entries 6 and 7 (S15). The ring has no reset, because every
  // channel restarts before its first valid slot.
  typedef struct packed {
    logic [23:0]        position;
    logic [1:0]         last_base;
    logic               first_bit;
    logic [1:0]         queue_count;
    logic signed [16:0] queue_head;
    logic signed [16:0] queue_tail;
    logic signed [23:0] integral;
    logic [15:0]        starve_count;
  } context_t;

  context_t [7:0] ring;
  context_t       slot_context;
  context_t       stepped_context;
  context_t       raised_context;
  context_t       integral_context;
  context_t       queue_context;

  always_ff @(posedge clk) begin
    ring[0]   <= slot_context;
    ring[1]   <= stepped_context;
    ring[2]   <= raised_context;
    ring[4:3] <= ring[3:2];
    ring[5]   <= integral_context;
    ring[6]   <= ring[5];
    ring[7]   <= queue_context;
  end

  // ---------------------------------------------------------------------------
  // S0 slot decision
  // ---------------------------------------------------------------------------

  logic [2:0]              slot;
  logic [NUM_CHANNELS-1:0] slot_select;
  logic [NUM_CHANNELS-1:0] next_select;
  logic [NUM_CHANNELS-1:0] restart_pending;
  logic [NUM_CHANNELS-1:0] pending_next;
  context_t                head;
  logic                    head_present;
  logic                    head_starve_due;
  logic [5:0]              write_word;
  logic [17:0]             head_increment;
  logic                    enabled;
  logic                    pending;
  logic                    room;
  logic                    running;
  logic                    restart_request;
  logic                    lacking;
  logic                    starve_restart;
  logic                    slot_restart;
  logic                    idle_restart;
  logic                    slot_valid;

  // The one-hot copy of the slot counter picks each slot's own bits with
  // AND-OR terms, which are shallower than the counter's mux trees.
  assign next_select = {slot_select[NUM_CHANNELS-2:0], slot_select[NUM_CHANNELS-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      slot_select <= NUM_CHANNELS'(1);
    end else begin
      slot        <= slot + 3'd1;
      slot_select <= next_select;
    end
  end

  always_comb begin
    write_word = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      write_word = write_word | (sb_wr_word[6*c +: 6] & {6{slot_select[c]}});
    end
  end

  assign head            = ring[7];
  assign enabled         = |(chan_enable & slot_select);
  assign pending         = |(restart_pending & slot_select);
  assign room            = |(tb_room & slot_select);
  assign running         = core_run && enabled;
  assign restart_request = running && (pending || core_restart);
  assign lacking         = running && !restart_request && !head_present;
  assign starve_restart  = lacking && head_starve_due;

  // A disabled channel restarts in every one of its slots, so its read
  // pointer follows the write pointer and its input is dropped without an
  // overflow, and its lock flags and partial word are cleared.
  assign idle_restart    = core_run && !enabled;
  assign slot_restart    = restart_request || starve_restart || idle_restart;
  assign slot_valid      = running && !restart_request && head_present && room;

  // Pending restarts
  assign pending_next = (restart_pending | ~chan_enable | {NUM_CHANNELS{core_restart}})
                        & ~(slot_select & {NUM_CHANNELS{restart_request}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= '1;
    end else begin
      restart_pending <= pending_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Head preparation
  // ---------------------------------------------------------------------------

  // The next slot's tests are made on entry 6 one cycle ahead of S0, so S0
  // itself only combines flags. Samples m to m+3 are present when the write
  // pointer is 1 to 32 words past the word of m+3.
  logic [5:0] next_write_word;
  logic [5:0] next_window_end;
  logic [5:0] next_words_ahead;

  always_comb begin
    next_write_word = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      next_write_word = next_write_word | (sb_wr_word[6*c +: 6] & {6{next_select[c]}});
    end
  end

  assign next_window_end  = 6'((ring[6].position[23:16] + 8'd3) >> 2);
  assign next_words_ahead = next_write_word - next_window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_present    <= 1'b0;
      head_starve_due <= 1'b0;
    end else begin
      head_present    <= (next_words_ahead != 6'd0) && (next_words_ahead <= 6'd32);
      head_starve_due <= ring[6].starve_count >= starve_limit;
    end
  end

  // ---------------------------------------------------------------------------
  // S0 NCO step
  // ---------------------------------------------------------------------------

  // S0 only chooses the step. The position takes its low half between
  // entries 0 and 1 and its high half between entries 1 and 2, because
  // nothing reads the position before entry 6.
  logic [17:0] position_step;
  logic [24:0] low_position;
  logic [5:0]  upper_step;
  logic        upper_carry;

  always_comb begin
    slot_context = head;
    if (slot_restart) begin
      slot_context.position     = {write_word, 18'h00000};
      slot_context.first_bit    = 1'b1;
      slot_context.queue_count  = 2'd2;
      slot_context.queue_head   = '0;
      slot_context.queue_tail   = '0;
      slot_context.integral     = '0;
      slot_context.starve_count = '0;
    end else if (slot_valid) begin
      slot_context.last_base    = head.position[17:16];
      slot_context.first_bit    = 1'b0;
      slot_context.queue_count  = head.queue_count - 2'd1;
      slot_context.queue_head   = head.queue_tail;
      slot_context.starve_count = '0;
    end else if (lacking) begin
      slot_context.starve_count = head.starve_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    position_step <= slot_valid ? head_increment : '0;
  end

  assign low_position = prefix_sum(25'(ring[0].position[11:0]), 25'(position_step[11:0]), 1'b0);

  always_comb begin
    stepped_context                = ring[0];
    stepped_context.position[11:0] = low_position[11:0];
  end

  always_ff @(posedge clk) begin
    upper_step  <= position_step[17:12];
    upper_carry <= low_position[12];
  end

  always_comb begin
    raised_context                 = ring[1];
    raised_context.position[23:12] = 12'(prefix_sum(25'(ring[1].position[23:12]), 25'(upper_step), upper_carry));
  end

  // ---------------------------------------------------------------------------
  // S0 outputs
  // ---------------------------------------------------------------------------

  // The read request leaves before the S0 register, because the macros'
  // input registers form the S0/S1 boundary. A restart takes the same
  // write word as the read side does in this cycle.
  assign rd_req_valid   = slot_valid;
  assign rd_req_restart = slot_restart;
  assign rd_req_channel = slot;
  assign rd_req_base    = head.position[23:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid      <= 1'b0;
      rd_restart    <= 1'b0;
      rd_channel    <= '0;
      starved_event <= '0;
    end else begin
      rd_valid      <= slot_valid;
      rd_restart    <= slot_restart;
      rd_channel    <= slot;
      starved_event <= slot_select & {NUM_CHANNELS{starve_restart}};
    end
  end

  always_ff @(posedge clk) begin
    mu        <= head.position[15:8];
    base_step <= head.first_bit ? 2'd0 : head.position[17:16] - head.last_base;
  end

  // ---------------------------------------------------------------------------
  // S12 error scaling
  // ---------------------------------------------------------------------------

  // A restart at S0 meets the channel's previous bit at S8, and that bit's
  // error reaches S12 when the restart is at S4. The error is dropped, so no
  // correction from before a restart enters the fresh queue.
  logic [2:0]         restart_delay;
  logic               ted_accept;
  logic [3:0]         integral_shift;
  logic [3:0]         proportional_shift;
  logic signed [19:0] error_scaled;
  logic signed [19:0] integral_step;
  logic [24:0]        low_integral;
  logic               s13_valid;
  logic [11:0]        s13_integral_low;
  logic               s13_integral_carry;
  logic signed [7:0]  s13_step_upper;
  logic signed [19:0] s13_proportional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_delay <= '0;
    end else begin
      restart_delay <= {restart_delay[1:0], rd_restart};
    end
  end

  assign ted_accept         = ted_valid && !restart_delay[2];
  assign integral_shift     = ki_shift[4*ted_channel +: 4];
  assign proportional_shift = kp_shift[4*ted_channel +: 4];
  assign error_scaled       = {ted_error, 8'h00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s13_valid <= 1'b0;
    end else begin
      s13_valid <= ted_accept;
    end
  end

  // The low twelve bits of the integral are added here, from entry 3,
  // which holds the same integral as entry 4 does at S13.
  assign integral_step = error_scaled >>> integral_shift;
  assign low_integral  = prefix_sum(25'(ring[3].integral[11:0]), 25'(integral_step[11:0]), 1'b0);

  always_ff @(posedge clk) begin
    s13_integral_low   <= low_integral[11:0];
    s13_integral_carry <= low_integral[12];
    s13_step_upper     <= integral_step[19:12];
    s13_proportional   <= error_scaled >>> proportional_shift;
  end

  // ---------------------------------------------------------------------------
  // S13 integral
  // ---------------------------------------------------------------------------

  logic signed [12:0] integral_upper;
  logic signed [23:0] integral_next;
  logic               s14_valid;
  logic signed [23:0] s14_integral;
  logic signed [19:0] s14_proportional;

  // High bits 24:12 of the 25-bit sum
  assign integral_upper = 13'(prefix_sum(25'($signed(ring[4].integral[23:12])), 25'(s13_step_upper), s13_integral_carry));

  always_comb begin
    if (integral_upper[12] != integral_upper[11]) begin
      integral_next = integral_upper[12] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      integral_next = {integral_upper[11:0], s13_integral_low};
    end
  end

  always_comb begin
    integral_context = ring[4];
    if (s13_valid) begin
      integral_context.integral = integral_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s14_valid <= 1'b0;
    end else begin
      s14_valid <= s13_valid;
    end
  end

  always_ff @(posedge clk) begin
    s14_integral     <= integral_next;
    s14_proportional <= s13_proportional;
  end

  // ---------------------------------------------------------------------------
  // S14 correction
  // ---------------------------------------------------------------------------

  logic signed [24:0] loop_sum;
  logic signed [16:0] correction;
  logic               s15_valid;
  logic               s15_to_head;
  logic signed [16:0] s15_correction;

  assign loop_sum = prefix_sum(25'(s14_proportional), 25'(s14_integral), 1'b0);

  always_comb begin
    if (loop_sum > 25'sh0008000) begin
      correction = 17'sh08000;
    end else if (loop_sum < -25'sh0008000) begin
      correction = -17'sh08000;
    end else begin
      correction = loop_sum[16:0];
    end
  end

  // Whether the correction becomes the queue head is decided here, from
  // entry 5, which holds the queue count that entry 6 has at S15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s15_valid   <= 1'b0;
      s15_to_head <= 1'b0;
    end else begin
      s15_valid   <= s14_valid;
      s15_to_head <= s14_valid && ring[5].queue_count == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    s15_correction <= correction;
  end

  // ---------------------------------------------------------------------------
  // S15 queue push and next increment
  // ---------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0] upcoming_select;
  logic [17:0]             upcoming_rate;
  logic [17:0]             rate_picked;
  logic signed [19:0]      rate_sum;

  always_comb begin
    queue_context = ring[6];
    if (s15_to_head) begin
      queue_context.queue_head = s15_correction;
    end else if (s15_valid) begin
      queue_context.queue_tail = s15_correction;
    end
    if (s15_valid) begin
      queue_context.queue_count = ring[6].queue_count + 2'd1;
    end
  end

  // The increment of the next slot is formed here from the queue head, one
  // cycle ahead of S0, so that S0 only chooses the step. The rate is
  // selected a further cycle earlier.
  assign upcoming_select = {slot_select[NUM_CHANNELS-3:0], slot_select[NUM_CHANNELS-1:NUM_CHANNELS-2]};

  always_comb begin
    rate_picked = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      rate_picked = rate_picked | (rate[18*c +: 18] & {18{upcoming_select[c]}});
    end
  end

  always_ff @(posedge clk) begin
    upcoming_rate <= rate_picked;
  end

  assign rate_sum = 20'(prefix_sum(25'({2'b00, upcoming_rate}), 25'(queue_context.queue_head), 1'b0));

  always_ff @(posedge clk) begin
    if (rate_sum < 20'sh10000) begin
      head_increment <= 18'h10000;
    end else if (rate_sum > 20'sh2ffff) begin
      head_increment <= 18'h2ffff;
    end else begin
      head_increment <= rate_sum[17:0];
    end
  end

endmodule
