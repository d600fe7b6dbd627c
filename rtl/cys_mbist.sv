// ---------------------------------------------------------------------------
// cys_mbist.sv   March C- controller for all twelve macros
// ---------------------------------------------------------------------------

module cys_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             start,
  input  logic             inject,
  output logic             mbist_hold,
  input  logic             quiet,
  output logic             bist_en,
  output logic             bist_wr_en,
  output logic             bist_rd_en,
  output logic [7:0]       bist_addr,
  output logic [31:0]      bist_wr_data,
  output logic [31:0]      bist_wr_data_sb0,
  input  logic [3:0][31:0] sb_bist_rd_data,
  input  logic [7:0][15:0] sv_bist_rd_data,
  output logic             done,
  output logic             pass,
  output logic [11:0]      fail,
  output logic             running
);

  // FINISH lasts until the last sample buffer flag has reached fail, five
  // edges after the last read leaves the bus flops, plus the original margin.
  // LEAVE has one cycle more than ENTER for the pair registers' bist_en.
  localparam int DRAIN_CYCLES  = 64;
  localparam int SETTLE_CYCLES = 2;
  localparam int FINISH_CYCLES = 6;
  localparam int LEAVE_CYCLES  = 3;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    FINISH,
    LEAVE
  } state_t;

  state_t      state;
  logic        start_q;
  logic        start_edge;
  logic        gated_clk;
  logic        inject_q;
  logic [6:0]  count;
  logic        count_done;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        gap;
  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic        op_write;
  logic        op_read;
  logic        write_bit;
  logic        expect_bit;
  logic        read_d1;
  logic        read_d2;
  logic        read_d3;
  logic        expect_q;
  logic        expect_d1;
  logic        expect_d2;
  logic        expect_d3;
  logic [3:0]  sb_mismatch;
  logic [7:0]  sv_mismatch;
  logic [3:0]  sb_flag;
  logic [7:0]  sv_flag;

  // ---------------------------------------------------------------------------
  // Start and clock gate
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  assign start_edge = start & ~start_q;

  // Everything below is clocked only while a test runs or is about to start
  cys_clock_gate u_gate (
    .clk         (clk),
    .enable      (running | start_edge),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  assign count_done = count == 7'd0;

  // Hold, drain, enable, test, disable, release. The drain count starts over
  // while quiet is low, so the BIST enables switch only after the input side
  // has held every port A enable low for the whole count.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      running    <= 1'b0;
      mbist_hold <= 1'b0;
      bist_en    <= 1'b0;
      done       <= 1'b0;
      pass       <= 1'b0;
      inject_q   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            state      <= DRAIN;
            count      <= 7'(DRAIN_CYCLES - 1);
            running    <= 1'b1;
            mbist_hold <= 1'b1;
            done       <= 1'b0;
            pass       <= 1'b0;
            inject_q   <= inject;
          end
        end
        DRAIN: begin
          if (!quiet) begin
            count <= 7'(DRAIN_CYCLES - 1);
          end else if (count_done) begin
            state   <= ENTER;
            count   <= 7'(SETTLE_CYCLES - 1);
            bist_en <= 1'b1;
          end else begin
            count <= count - 7'd1;
          end
        end
        ENTER: begin
          if (count_done) begin
            state <= MARCH;
          end else begin
            count <= count - 7'd1;
          end
        end
        MARCH: begin
          if (gap && element == 3'd5) begin
            state <= FINISH;
            count <= 7'(FINISH_CYCLES - 1);
          end
        end
        FINISH: begin
          if (count_done) begin
            state   <= LEAVE;
            count   <= 7'(LEAVE_CYCLES - 1);
            bist_en <= 1'b0;
          end else begin
            count <= count - 7'd1;
          end
        end
        LEAVE: begin
          if (count_done) begin
            state      <= IDLE;
            running    <= 1'b0;
            mbist_hold <= 1'b0;
            done       <= 1'b1;
            pass       <= ~|fail;
          end else begin
            count <= count - 7'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------

  // Elements 0 to 5: up w0, up r0w1, up r1w0, down r0w1, down r1w0, down r0.
  // A gap cycle follows every element, so no read meets a write of the same
  // word in the cycle before.
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element >= 3'd3;
  assign last_address = descending ? address == 8'h00 : address == 8'hFF;
  assign op_write     = ~gap & (element == 3'd0 | (two_ops & second));
  assign op_read      = ~gap & (element == 3'd5 | (two_ops & ~second));
  assign write_bit    = element[0];
  assign expect_bit   = ~element[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      second  <= 1'b0;
      gap     <= 1'b0;
    end else if (state != MARCH) begin
      element <= '0;
      address <= '0;
      second  <= 1'b0;
      gap     <= 1'b0;
    end else if (gap) begin
      gap     <= 1'b0;
      element <= element + 3'd1;
      address <= element >= 3'd2 ? 8'hFF : 8'h00;
    end else if (two_ops && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (last_address) begin
        gap <= 1'b1;
      end else if (descending) begin
        address <= address - 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_wr_en <= 1'b0;
      bist_rd_en <= 1'b0;
      expect_q   <= 1'b0;
    end else begin
      bist_wr_en <= state == MARCH && op_write;
      bist_rd_en <= state == MARCH && op_read;
      expect_q   <= expect_bit;
    end
  end

  // INJECT flips bit 0 of every word written to sample buffer macro 0
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr        <= '0;
      bist_wr_data     <= '0;
      bist_wr_data_sb0 <= '0;
    end else begin
      bist_addr        <= address;
      bist_wr_data     <= {32{write_bit}};
      bist_wr_data_sb0 <= {{31{write_bit}}, write_bit ^ inject_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // A survivor macro takes a read from the bus flops one edge later and its
  // DOUT is registered beside the pins one edge after that, so its expected
  // value is delayed by two cycles. The sample buffer macros take the bus
  // through their own pair registers, one edge later again.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1   <= 1'b0;
      read_d2   <= 1'b0;
      read_d3   <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
      expect_d3 <= 1'b0;
    end else begin
      read_d1   <= bist_rd_en;
      read_d2   <= read_d1;
      read_d3   <= read_d2;
      expect_d1 <= expect_q;
      expect_d2 <= expect_d1;
      expect_d3 <= expect_d2;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_sample_compare
    assign sb_mismatch[k] = sb_bist_rd_data[k] != {32{expect_d3}};
  end

  for (genvar k = 0; k < 8; k++) begin : g_survivor_compare
    assign sv_mismatch[k] = sv_bist_rd_data[k] != {16{expect_d2}};
  end

  // Flags
  // One flag register per macro, so that each compare stays beside its own
  // macro's read registers and only twelve single bits travel to fail.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_flag <= '0;
      sv_flag <= '0;
    end else begin
      sb_flag <= sb_mismatch & {4{read_d3}};
      sv_flag <= sv_mismatch & {8{read_d2}};
    end
  end

  // Fail bits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start_edge) begin
      fail <= '0;
    end else begin
      fail <= fail | {sv_flag, sb_flag};
    end
  end

endmodule
