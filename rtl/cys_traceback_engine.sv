// ---------------------------------------------------------------------------
// cys_traceback_engine.sv   Survivor memory and traceback of one channel
// ---------------------------------------------------------------------------

module cys_traceback_engine
  import cys_pkg::*;
#(
  parameter logic [2:0] CHANNEL = 3'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_run,
  input  logic                  test_enable,

  // Survivor token at S13
  input  logic                  sv_valid,
  input  logic                  sv_restart,
  input  logic [2:0]            sv_channel,

  // Step data, registered once after S13
  input  logic [NUM_STATES-1:0] step_bits,
  input  logic [STATE_BITS-1:0] step_best,

  // Lock flags of this channel
  input  logic                  lock_timing,
  input  logic                  lock_phase,

  // Step admission and finished word
  output logic                  room,
  output logic                  word_valid,
  output logic [31:0]           word_data,
  output logic [1:0]            word_user,
  input  logic                  word_taken,

  // Memory test bus
  input  logic                  bist_en,
  input  logic                  bist_wr_en,
  input  logic                  bist_rd_en,
  input  logic [7:0]            bist_addr,
  input  logic [15:0]           bist_wr_data,
  output logic [15:0]           bist_rd_data
);

  localparam int FIELD_BITS  = $clog2(STEPS_PER_WORD);
  localparam int STEP_BITS   = 8 + FIELD_BITS;
  localparam int TRACE_WORDS = (BLOCK_BITS + TRACE_DEPTH) / STEPS_PER_WORD;
  localparam int EMIT_WORDS  = BLOCK_BITS / STEPS_PER_WORD;
  localparam int COUNT_BITS  = $clog2(TRACE_WORDS + 1);
  localparam int HALF_STEPS  = STEPS_PER_WORD / 2;

  logic                       step_in;
  logic                       restart_in;
  logic                       group_end;
  logic [STEP_BITS-1:0]       write_step;
  logic [1:0]                 warm;
  logic                       write_go;
  logic                       restart_seen;
  logic                       block_due;
  logic [7:0]                 write_word;
  logic [FIELD_BITS-1:0]      write_field;
  logic                       abort;

  logic                       tracing;
  logic [COUNT_BITS-1:0]      reads_left;
  logic [COUNT_BITS-1:0]      words_left;
  logic [7:0]                 read_word;
  logic                       read_go;
  logic                       read_issued;
  logic                       read_at_macro;
  logic                       dout_valid;
  logic                       advance;
  logic                       emit;
  logic [STATE_BITS-1:0]      trace_state;
  logic [STATE_BITS-1:0]      middle_state;
  logic [STATE_BITS-1:0]      next_state;
  logic [HALF_STEPS-1:0]      upper_decided;
  logic [STATE_BITS-1:0]      lower_end     [NUM_STATES];
  logic [HALF_STEPS-1:0]      lower_decided [NUM_STATES];
  logic [STEPS_PER_WORD-1:0]  decided;
  logic [31:0]                result;
  logic [31:0]                result_next;
  logic [1:0]                 result_user;
  logic                       result_ready;
  logic                       result_clk;
  logic                       move;
  logic                       word_clk;
  logic                       near_due;

  logic                       mem_en;
  logic                       mem_wr_en;
  logic [7:0]                 mem_addr;
  logic [NUM_STATES-1:0]      mem_wr_bits;
  logic [FIELD_BITS-1:0]      mem_wr_field;
  logic [15:0]                mem_wr_mask;
  logic [15:0]                mem_rd_data;
  logic [15:0]                dout;

  // ---------------------------------------------------------------------------
  // Step counting at S13
  // ---------------------------------------------------------------------------

  // The step counter moves with the S13 token itself, one cycle ahead of the
  // macro write, so that room covers every step that has reached S13.
  assign step_in    = sv_valid & (sv_channel == CHANNEL);
  assign restart_in = sv_restart & (sv_channel == CHANNEL);
  assign group_end  = write_step[4:0] == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_step   <= '0;
      warm         <= '0;
      write_go     <= 1'b0;
      restart_seen <= 1'b0;
      block_due    <= 1'b0;
    end else begin
      write_go     <= step_in;
      restart_seen <= restart_in;
      block_due    <= step_in & group_end & (warm == 2'd2) & core_run;
      if (restart_in) begin
        write_step <= '0;
        warm       <= '0;
      end else if (step_in) begin
        write_step <= write_step + 1'b1;
        if (group_end && warm != 2'd2) begin
          warm <= warm + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_in) begin
      write_word  <= write_step[STEP_BITS-1:FIELD_BITS];
      write_field <= write_step[FIELD_BITS-1:0];
    end
  end

  // Room
  // Steps j and j+1 may already be between S0 and S13, so room drops while
  // either of them would close a block that the engine cannot start.
  assign near_due = (warm == 2'd2) & (write_step[4:1] == 4'hF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= ~(near_due & (tracing | result_ready));
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------

  // The step write owns the port in the channel's own slot; trace reads take
  // the other seven cycles.
  assign abort   = restart_seen | ~core_run;
  assign read_go = tracing & (reads_left != '0) & ~write_go & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en      <= 1'b0;
      mem_wr_en   <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      mem_en      <= write_go | read_go;
      mem_wr_en   <= write_go;
      read_issued <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      mem_addr     <= write_word;
      mem_wr_bits  <= step_bits;
      mem_wr_field <= write_field;
    end else if (read_go) begin
      mem_addr     <= read_word;
    end
  end

  // The step is repeated in every field and the mask selects its own
  always_comb begin
    for (int f = 0; f < STEPS_PER_WORD; f++) begin
      mem_wr_mask[f*NUM_STATES +: NUM_STATES] = {NUM_STATES{mem_wr_field == FIELD_BITS'(f)}};
    end
  end

  cys_sram_1p u_memory (
    .clk          (clk),
    .en           (mem_en),
    .wr_en        (mem_wr_en),
    .addr         (mem_addr),
    .wr_data      ({STEPS_PER_WORD{mem_wr_bits}}),
    .wr_mask      (mem_wr_mask),
    .rd_data      (mem_rd_data),
    .bist_clk     (clk),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_rd_en   (bist_rd_en),
    .bist_addr    (bist_addr),
    .bist_wr_data (bist_wr_data)
  );

  // DOUT register beside the pins
  always_ff @(posedge clk) begin
    dout <= mem_rd_data;
  end

  assign bist_rd_data = dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_macro <= 1'b0;
      dout_valid    <= 1'b0;
    end else begin
      read_at_macro <= read_issued & ~abort;
      dout_valid    <= read_at_macro & ~abort;
    end
  end

  // ---------------------------------------------------------------------------
  // Trace
  // ---------------------------------------------------------------------------

  // The decided bit of a step is the MSB of its state, and the predecessor
  // is the state shifted up with the stored survivor bit entering at the
  // bottom. The upper half of the word is walked from trace_state, while the
  // lower half is walked from every start state at once from DOUT alone, and
  // the upper half's end state selects its result. This halves the chain
  // through trace_state without adding loads to the register.
  always_comb begin
    logic [STATE_BITS-1:0] state;
    state = trace_state;
    for (int f = STEPS_PER_WORD - 1; f >= HALF_STEPS; f--) begin
      upper_decided[f-HALF_STEPS] = state[STATE_BITS-1];
      state                       = STATE_BITS'({state, dout[f*NUM_STATES + int'(state)]});
    end
    middle_state = state;
  end

  always_comb begin
    logic [STATE_BITS-1:0] state;
    for (int s = 0; s < NUM_STATES; s++) begin
      state = STATE_BITS'(s);
      for (int f = HALF_STEPS - 1; f >= 0; f--) begin
        lower_decided[s][f] = state[STATE_BITS-1];
        state               = STATE_BITS'({state, dout[f*NUM_STATES + int'(state)]});
      end
      lower_end[s] = state;
    end
  end

  // Lower half select
  assign next_state = lower_end[middle_state];
  assign decided    = {upper_decided, lower_decided[middle_state]};

  always_comb begin
    result_next = result >> STEPS_PER_WORD;
    for (int f = 0; f < STEPS_PER_WORD; f++) begin
      result_next[31-f] = decided[f];
    end
  end

  assign advance = dout_valid & tracing;
  assign emit    = words_left <= COUNT_BITS'(EMIT_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracing      <= 1'b0;
      reads_left   <= '0;
      words_left   <= '0;
      result_ready <= 1'b0;
    end else begin
      if (abort) begin
        tracing    <= 1'b0;
        reads_left <= '0;
        words_left <= '0;
      end else if (block_due) begin
        tracing    <= 1'b1;
        reads_left <= COUNT_BITS'(TRACE_WORDS);
        words_left <= COUNT_BITS'(TRACE_WORDS);
      end else begin
        if (read_go) begin
          reads_left <= reads_left - 1'b1;
        end
        if (advance) begin
          words_left <= words_left - 1'b1;
          if (words_left == COUNT_BITS'(1)) begin
            tracing <= 1'b0;
          end
        end
      end

      if (advance && words_left == COUNT_BITS'(1) && !abort) begin
        result_ready <= 1'b1;
      end else if (!word_valid) begin
        result_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_due) begin
      read_word   <= write_word;
      trace_state <= step_best;
      result_user <= {lock_phase, lock_timing};
    end else begin
      if (read_go) begin
        read_word <= read_word - 8'd1;
      end
      if (advance) begin
        trace_state <= next_state;
      end
    end
  end

  cys_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance & emit),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

  // ---------------------------------------------------------------------------
  // Finished word
  // ---------------------------------------------------------------------------

  assign move = result_ready & ~word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (move) begin
      word_valid <= 1'b1;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  cys_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= result;
    word_user <= result_user;
  end

endmodule
