// ---------------------------------------------------------------------------
// cys_apb_regs.sv   APB3 slave and software register file
// ---------------------------------------------------------------------------

module cys_apb_regs
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  // APB3
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Transfers to the core copy
  output logic        write_pulse,
  output logic [5:0]  write_index,
  input  logic [5:0]  send_index,
  output logic [11:2] send_addr,
  output logic [31:0] send_data,
  input  logic        send_launch,
  input  logic        send_done,

  // Status word from the core
  input  logic [46:0] status_word,
  input  logic        status_load
);

  // Transfer index of each core register. Channel registers come first, so
  // settings written together with CTRL reach the core ahead of the enable.
  // POLARITY travels in the STARVE_LIMIT transfer (bits [23:16]), so its
  // index lies below CTRL's and a write of either sends both.
  localparam logic [5:0] INDEX_MBIST_CTRL   = 6'd32;
  localparam logic [5:0] INDEX_FLAGS        = 6'd33;
  localparam logic [5:0] INDEX_STARVE_LIMIT = 6'd34;
  localparam logic [5:0] INDEX_CTRL         = 6'd35;

  logic [9:0]  word;
  logic        access;
  logic        capture;
  logic        is_channel;
  logic        mapped;
  logic        writable;
  logic [5:0]  index;
  logic [31:0] read_value;
  logic        write_ctrl;
  logic        write_starve;
  logic        write_flags;
  logic        write_mbist;
  logic        write_polarity;
  logic        launch_flags;
  logic        launch_mbist;

  logic [7:0]  ctrl;
  logic [15:0] starve_limit;
  logic        inject;
  logic [NUM_CHANNELS-1:0] polarity;
  logic        start_pending;
  logic        start_inflight;
  logic [1:0]  start_settle;
  logic        start_busy;
  logic [15:0] clear_pending;
  logic        flags_inflight;
  logic [1:0]  flags_settle;
  logic [15:0] flags_mask;
  logic        flags_quiet;
  logic        bus_error;
  logic [17:0] rate [NUM_CHANNELS];
  logic [3:0]  kp_shift [NUM_CHANNELS];
  logic [3:0]  ki_shift [NUM_CHANNELS];
  logic [3:0]  phase_shift [NUM_CHANNELS];
  logic [31:0] lock_level [NUM_CHANNELS];

  logic [2:0]  send_channel;
  logic [1:0]  send_register;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign word       = paddr;
  assign access     = psel & penable;

  // Read data and error are loaded in the setup phase and again in every wait
  // state. A transfer that starts while the reset synchronizer still holds the
  // slave waits for pready and then gets its data, instead of stale zeros.
  assign capture    = psel & ~(penable & pready);
  assign is_channel = word[9:6] == ADDR_CHANNEL_BASE[9:6] && word[2] == 1'b0;
  assign mapped     = word <= ADDR_POLARITY || is_channel;
  assign writable   = is_channel
                    || word == ADDR_CTRL
                    || word == ADDR_STARVE_LIMIT
                    || word == ADDR_FLAGS
                    || word == ADDR_MBIST_CTRL
                    || word == ADDR_POLARITY;

  always_comb begin
    if (is_channel) begin
      index = {1'b0, word[5:3], word[1:0]};
    end else if (word == ADDR_MBIST_CTRL) begin
      index = INDEX_MBIST_CTRL;
    end else if (word == ADDR_FLAGS) begin
      index = INDEX_FLAGS;
    end else if (word == ADDR_STARVE_LIMIT || word == ADDR_POLARITY) begin
      index = INDEX_STARVE_LIMIT;
    end else begin
      index = INDEX_CTRL;
    end
  end

  // Every accepted write to a core register marks it for transfer in the
  // same edge that updates the file, so a launch in that edge is repeated.
  assign write_pulse  = access & pready & pwrite & writable;
  assign write_index  = index;
  assign write_ctrl   = write_pulse & (word == ADDR_CTRL);
  assign write_starve = write_pulse & (word == ADDR_STARVE_LIMIT);
  assign write_flags  = write_pulse & (word == ADDR_FLAGS);
  assign write_mbist  = write_pulse & (word == ADDR_MBIST_CTRL);
  assign write_polarity = write_pulse & (word == ADDR_POLARITY);

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl         <= '0;
      starve_limit <= 16'd64;
      inject       <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl <= pwdata[7:0];
      end
      if (write_starve) begin
        starve_limit <= pwdata[15:0];
      end
      if (write_mbist) begin
        inject <= pwdata[1];
      end
    end
  end

  // INVERT, one bit a channel
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      polarity <= '0;
    end else if (write_polarity) begin
      polarity <= pwdata[NUM_CHANNELS-1:0];
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic write_channel;

    assign write_channel = write_pulse & is_channel & (word[5:3] == 3'(c));

    always_ff @(posedge pclk or negedge presetn) begin
      if (!presetn) begin
        rate[c]        <= RATE_DEFAULT;
        kp_shift[c]    <= 4'(32'(TIMING_GAIN_DEFAULT));
        ki_shift[c]    <= 4'(32'(TIMING_GAIN_DEFAULT) >> 8);
        phase_shift[c] <= 4'(32'(PHASE_GAIN_DEFAULT));
        lock_level[c]  <= 32'(LOCK_LEVEL_DEFAULT);
      end else if (write_channel) begin
        case (word[2:0])
          CH_RATE: begin
            rate[c] <= pwdata[17:0];
          end
          CH_TIMING_GAIN: begin
            kp_shift[c] <= pwdata[3:0];
            ki_shift[c] <= pwdata[11:8];
          end
          CH_PHASE_GAIN: begin
            phase_shift[c] <= pwdata[3:0];
          end
          default: begin
            lock_level[c] <= pwdata;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-one actions
  // ---------------------------------------------------------------------------

  // FLAGS clears and START are sent once each. A read masks the cleared
  // flags, and START reads as set, until two status words have arrived after
  // the transfer, because the first of them may have been sampled before it.
  assign launch_flags = send_launch & (send_index == INDEX_FLAGS);
  assign launch_mbist = send_launch & (send_index == INDEX_MBIST_CTRL);
  assign flags_quiet  = clear_pending == '0 && !flags_inflight && flags_settle == '0;
  assign start_busy   = start_pending | start_inflight | (start_settle != '0);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      clear_pending  <= '0;
      flags_inflight <= 1'b0;
      flags_settle   <= '0;
      flags_mask     <= '0;
      start_pending  <= 1'b0;
      start_inflight <= 1'b0;
      start_settle   <= '0;
    end else begin
      // Flags
      if (launch_flags) begin
        clear_pending  <= write_flags ? pwdata[15:0] : 16'h0000;
        flags_inflight <= 1'b1;
      end else if (write_flags) begin
        clear_pending  <= clear_pending | pwdata[15:0];
      end
      if (send_done && flags_inflight) begin
        flags_inflight <= 1'b0;
        flags_settle   <= 2'd2;
      end else if (status_load && flags_settle != '0) begin
        flags_settle   <= flags_settle - 2'd1;
      end
      if (write_flags) begin
        flags_mask <= flags_mask | pwdata[15:0];
      end else if (flags_quiet) begin
        flags_mask <= '0;
      end

      // Memory test start
      if (launch_mbist) begin
        start_pending  <= write_mbist & pwdata[0];
        start_inflight <= start_pending;
      end else if (write_mbist && pwdata[0]) begin
        start_pending  <= 1'b1;
      end
      if (send_done && start_inflight) begin
        start_inflight <= 1'b0;
        start_settle   <= 2'd2;
      end else if (status_load && start_settle != '0) begin
        start_settle   <= start_settle - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer source
  // ---------------------------------------------------------------------------

  assign send_channel  = send_index[4:2];
  assign send_register = send_index[1:0];

  always_comb begin
    send_addr = ADDR_CTRL;
    send_data = '0;
    if (!send_index[5]) begin
      send_addr = ADDR_CHANNEL_BASE | {4'b0000, send_channel, 1'b0, send_register};
      case (send_register)
        2'd0: begin
          send_data[17:0] = rate[send_channel];
        end
        2'd1: begin
          send_data[3:0]  = kp_shift[send_channel];
          send_data[11:8] = ki_shift[send_channel];
        end
        2'd2: begin
          send_data[3:0]  = phase_shift[send_channel];
        end
        default: begin
          send_data       = lock_level[send_channel];
        end
      endcase
    end else begin
      case (send_index)
        INDEX_MBIST_CTRL: begin
          send_addr       = ADDR_MBIST_CTRL;
          send_data[1:0]  = {inject, start_pending};
        end
        INDEX_FLAGS: begin
          send_addr       = ADDR_FLAGS;
          send_data[15:0] = clear_pending;
        end
        INDEX_STARVE_LIMIT: begin
          send_addr       = ADDR_STARVE_LIMIT;
          send_data[15:0] = starve_limit;
          send_data[23:16] = polarity;
        end
        default: begin
          send_addr       = ADDR_CTRL;
          send_data[7:0]  = ctrl;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (is_channel) begin
      case (word[2:0])
        CH_RATE: begin
          read_value[17:0] = rate[word[5:3]];
        end
        CH_TIMING_GAIN: begin
          read_value[3:0]  = kp_shift[word[5:3]];
          read_value[11:8] = ki_shift[word[5:3]];
        end
        CH_PHASE_GAIN: begin
          read_value[3:0]  = phase_shift[word[5:3]];
        end
        default: begin
          read_value       = lock_level[word[5:3]];
        end
      endcase
    end else begin
      case (word)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end
        ADDR_CTRL: begin
          read_value[7:0] = ctrl;
        end
        ADDR_STARVE_LIMIT: begin
          read_value[15:0] = starve_limit;
        end
        ADDR_LOCK_STATUS: begin
          read_value[15:0] = status_word[15:0];
        end
        ADDR_FLAGS: begin
          read_value[16]   = bus_error;
          read_value[15:0] = status_word[31:16] & ~flags_mask;
        end
        ADDR_MBIST_CTRL: begin
          read_value[1:0] = {inject, start_busy | status_word[34]};
        end
        ADDR_MBIST_STATUS: begin
          read_value[27:16] = status_word[46:35];
          read_value[1:0]   = status_word[33:32] & {2{~start_busy}};
        end
        ADDR_POLARITY: begin
          read_value[NUM_CHANNELS-1:0] = polarity;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= 1'b1;
      // A write to a read-only register ends with an error and is ignored
      pslverr <= capture & (~mapped | (pwrite & ~writable));
      if (capture) begin
        prdata <= (pwrite || !mapped) ? 32'h0000_0000 : read_value;
      end
    end
  end

  // BUS_ERROR stays on the APB side and is not sent to the core. A FLAGS
  // write never ends with an error, so the set and the clear never meet.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      bus_error <= 1'b0;
    end else if (access && pready && pslverr) begin
      bus_error <= 1'b1;
    end else if (write_flags && pwdata[16]) begin
      bus_error <= 1'b0;
    end
  end

endmodule
