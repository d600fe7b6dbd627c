// ---------------------------------------------------------------------------
// cys_sample_buffer.sv   Dual-clock per-channel sample buffer
// ---------------------------------------------------------------------------

module cys_sample_buffer (
  input  logic             dc_clk,
  input  logic             dc_rst_n,
  input  logic [95:0]      s_axis_tdata,
  input  logic [2:0]       s_axis_tid,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush_req,
  output logic             flush_ack_sync,
  input  logic             rd_req_valid,
  input  logic             rd_req_restart,
  input  logic [2:0]       rd_req_channel,
  input  logic [7:0]       rd_req_base,
  output logic [3:0][23:0] win_data,
  output logic [7:0][5:0]  sb_wr_word,
  output logic [7:0]       overflow_event,

  input  logic             bist_en,
  input  logic             bist_wr_en,
  input  logic             bist_rd_en,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_wr_data,
  input  logic [31:0]      bist_wr_data_sb0,
  output logic [3:0][31:0] sb_bist_rd_data
);

  // ---------------------------------------------------------------------------
  // Gray code
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] code);
    logic [5:0] value;
    value[5] = code[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // Input side
  logic             flush_ack;
  logic             flushed;
  logic             in_valid;
  logic [95:0]      in_data;
  logic [2:0]       in_channel;
  logic [7:0][5:0]  wr_gray;
  logic [7:0][5:0]  rd_gray_dc;
  logic [5:0]       wr_word_sel;
  logic [5:0]       wr_word_next;
  logic [5:0]       rd_word_sel;
  logic [5:0]       fill;
  logic             has_room;
  logic             write_en;
  logic             discard;
  logic [7:0]       ovf_pending;
  logic [7:0]       ovf_req;
  logic [7:0]       ovf_ack_dc;

  // Macros
  logic [3:0][7:0]  rd_addr;
  logic [3:0][31:0] rd_data;
  logic [7:0]       wr_addr;
  logic [3:0]       wrap;

  // Core side
  logic [7:0][5:0]  wr_gray_sync;
  logic             s1_valid;
  logic             s1_restart;
  logic [2:0]       s1_channel;
  logic [5:0]       s1_word;
  logic [5:0]       s1_restart_word;
  logic [1:0]       s1_rotation;
  logic [3:0][31:0] dout_q;
  logic [3:0][1:0][3:0] s2_select;
  logic [7:0][5:0]  rd_target;
  logic [7:0][5:0]  rd_gray;
  logic [7:0][5:0]  rd_word;
  logic [7:0]       ovf_req_sync;
  logic [7:0]       ovf_ack;
  logic [7:0]       rd_step;

  // ---------------------------------------------------------------------------
  // Input side (dc_clk)
  // ---------------------------------------------------------------------------

  // Flush acknowledge
  cys_sync_flop #(.WIDTH(1)) u_flush_sync (
    .clk   (dc_clk),
    .rst_n (dc_rst_n),
    .d     (flush_req),
    .q     (flush_ack)
  );

  // Ready
  // After its own reset the input side waits for a whole flush, which the
  // core always runs because it sees this reset through its reset bridge.
  always_ff @(posedge dc_clk or negedge dc_rst_n) begin
    if (!dc_rst_n) begin
      flushed       <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      flushed       <= flushed | flush_ack;
      s_axis_tready <= flushed & ~flush_ack;
    end
  end

  // Input registers
  always_ff @(posedge dc_clk or negedge dc_rst_n) begin
    if (!dc_rst_n) begin
      in_valid   <= 1'b0;
      in_channel <= '0;
    end else begin
      in_valid   <= s_axis_tvalid & s_axis_tready;
      in_channel <= s_axis_tid;
    end
  end

  always_ff @(posedge dc_clk) begin
    in_data <= s_axis_tdata;
  end

  // Acceptance
  // One word of guard: a beat is written only while fewer than 31 words are
  // held, so the read side never enters the word being written.
  assign wr_word_sel = from_gray(wr_gray[in_channel]);
  assign rd_word_sel = from_gray(rd_gray_dc[in_channel]);
  assign fill        = wr_word_sel - rd_word_sel;
  assign has_room    = fill < 6'd31;
  assign write_en    = in_valid & ~flush_ack & has_room;
  assign discard     = in_valid & ~flush_ack & ~has_room;

  // Write pointers
  // Kept in Gray code only and converted for the one channel in use
  assign wr_word_next = wr_word_sel + 6'd1;

  always_ff @(posedge dc_clk or negedge dc_rst_n) begin
    if (!dc_rst_n) begin
      wr_gray <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (flush_ack) begin
          wr_gray[c] <= '0;
        end else if (write_en && in_channel == 3'(c)) begin
          wr_gray[c] <= to_gray(wr_word_next);
        end
      end
    end
  end

  // Read pointers from the core
  cys_sync_flop #(.WIDTH(48)) u_rd_sync (
    .clk   (dc_clk),
    .rst_n (dc_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_dc)
  );

  // Overflow request per channel
  // Four-phase: a new request starts only after the acknowledge has fallen.
  // Discards during a handshake are kept in the pending bit and make one
  // further request.
  cys_sync_flop #(.WIDTH(8)) u_ovf_ack_sync (
    .clk   (dc_clk),
    .rst_n (dc_rst_n),
    .d     (ovf_ack),
    .q     (ovf_ack_dc)
  );

  always_ff @(posedge dc_clk or negedge dc_rst_n) begin
    if (!dc_rst_n) begin
      ovf_pending <= '0;
      ovf_req     <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (!ovf_req[c] && !ovf_ack_dc[c]) begin
          ovf_req[c]     <= ovf_pending[c] | (discard && in_channel == 3'(c));
          ovf_pending[c] <= 1'b0;
        end else begin
          ovf_req[c]     <= ovf_req[c] & ~ovf_ack_dc[c];
          ovf_pending[c] <= ovf_pending[c] | (discard && in_channel == 3'(c));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  assign wr_addr = {in_channel, wr_word_sel[4:0]};

  // Read address
  // The request comes from the S0 logic before its output register, because
  // the macro's own input register is the S0/S1 boundary and its access time
  // fills S1. Sample j of a window starting at m lies in macro j at sample
  // m + ((j - m) mod 4), which is one word beyond m >> 2 when j < m mod 4.
  assign wrap = (4'b0001 << rd_req_base[1:0]) - 4'd1;

  // BIST bus per macro pair
  // One register set beside each pair of macros, so that no net carries the
  // bus along the whole column. Pair 0 also holds the write data of SB0. The
  // keep attribute on the process stops synthesis from merging the two sets
  // again, and on the nets it gives the registers these names.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    (* keep *) logic        bist_en_q;
    (* keep *) logic        bist_wr_en_q;
    (* keep *) logic        bist_rd_en_q;
    (* keep *) logic [7:0]  bist_addr_q;
    (* keep *) logic [31:0] bist_data_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_en_q    <= 1'b0;
        bist_wr_en_q <= 1'b0;
        bist_rd_en_q <= 1'b0;
        bist_addr_q  <= '0;
        bist_data_q  <= '0;
      end else begin
        bist_en_q    <= bist_en;
        bist_wr_en_q <= bist_wr_en;
        bist_rd_en_q <= bist_rd_en;
        bist_addr_q  <= bist_addr;
        bist_data_q  <= bist_wr_data;
      end
    end

    if (p == 0) begin : g_inject
      (* keep *) logic [31:0] bist_data_sb0_q;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bist_data_sb0_q <= '0;
        end else begin
          bist_data_sb0_q <= bist_wr_data_sb0;
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_macro
    logic [4:0]  word;
    logic [31:0] bist_data;

    assign word       = rd_req_base[6:2] + 5'(wrap[j]);
    assign rd_addr[j] = {rd_req_channel, word};

    if (j == 0) begin : g_inject
      assign bist_data = g_pair[0].g_inject.bist_data_sb0_q;
    end else begin : g_plain
      assign bist_data = g_pair[j/2].bist_data_q;
    end

    cys_sram_2p u_sram (
      .wr_clk       (dc_clk),
      .wr_en        (write_en),
      .wr_addr      (wr_addr),
      .wr_data      ({8'h00, in_data[24*j +: 24]}),
      .rd_clk       (clk),
      .rd_en        (rd_req_valid),
      .rd_addr      (rd_addr[j]),
      .rd_data      (rd_data[j]),
      .bist_clk     (clk),
      .bist_en      (g_pair[j/2].bist_en_q),
      .bist_wr_en   (g_pair[j/2].bist_wr_en_q),
      .bist_rd_en   (g_pair[j/2].bist_rd_en_q),
      .bist_addr    (g_pair[j/2].bist_addr_q),
      .bist_wr_data (bist_data)
    );
  end

  // ---------------------------------------------------------------------------
  // Core side (clk)
  // ---------------------------------------------------------------------------

  cys_sync_flop #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_ack),
    .q     (flush_ack_sync)
  );

  // Write pointers to the core
  cys_sync_flop #(.WIDTH(48)) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_wr_word <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        sb_wr_word[c] <= from_gray(wr_gray_sync[c]);
      end
    end
  end

  // Read request, S0 to S1
  // The restart word is taken in the same cycle as the timing recovery
  // takes its new position from sb_wr_word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid        <= 1'b0;
      s1_restart      <= 1'b0;
      s1_channel      <= '0;
      s1_word         <= '0;
      s1_restart_word <= '0;
      s1_rotation     <= '0;
    end else begin
      s1_valid        <= rd_req_valid;
      s1_restart      <= rd_req_restart;
      s1_channel      <= rd_req_channel;
      s1_word         <= rd_req_base[7:2];
      s1_restart_word <= sb_wr_word[rd_req_channel];
      s1_rotation     <= rd_req_base[1:0];
    end
  end

  // Read data, S1 to S2
  // DOUT goes straight into these flops beside the macro pins. The window
  // is put in order after them, because the four macros lie far apart.
  always_ff @(posedge clk) begin
    dout_q <= rd_data;
  end

  assign sb_bist_rd_data = dout_q;

  // Window order
  // Each window sample and component has its own one-hot macro select,
  // decoded at S1, so that a select flop drives only twelve data bits. The
  // keep attribute stops synthesis from merging the copies again.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_select <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int c = 0; c < 2; c++) begin
          s2_select[i][c] <= 4'b0001 << 2'(s1_rotation + 2'(i));
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_window
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [11:0] picked;

      always_comb begin
        picked = '0;
        for (int j = 0; j < 4; j++) begin
          picked = picked | (dout_q[j][12*c +: 12] & {12{s2_select[i][c][j]}});
        end
      end

      assign win_data[i][12*c +: 12] = picked;
    end
  end

  // Read pointers
  // The published word follows its target one step per cycle and only
  // forward, so the Gray code changes one bit at a time even when a restart
  // moves the target by many words.
  for (genvar c = 0; c < 8; c++) begin : g_ahead
    logic [5:0] ahead;

    assign rd_word[c] = from_gray(rd_gray[c]);
    assign ahead      = rd_target[c] - rd_word[c];
    assign rd_step[c] = ahead != 6'd0 && !ahead[5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_target <= '0;
      rd_gray   <= '0;
    end else if (flush_req) begin
      rd_target <= '0;
      rd_gray   <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (s1_valid && s1_channel == 3'(c)) begin
          rd_target[c] <= s1_word;
        end else if (s1_restart && s1_channel == 3'(c)) begin
          rd_target[c] <= s1_restart_word;
        end

        if (rd_step[c]) begin
          rd_gray[c] <= to_gray(rd_word[c] + 6'd1);
        end
      end
    end
  end

  // Overflow events
  cys_sync_flop #(.WIDTH(8)) u_ovf_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ovf_req),
    .q     (ovf_req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_ack        <= '0;
      overflow_event <= '0;
    end else begin
      ovf_ack        <= ovf_req_sync;
      overflow_event <= ovf_req_sync & ~ovf_ack;
    end
  end

endmodule
