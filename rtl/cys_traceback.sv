// ---------------------------------------------------------------------------
// cys_traceback.sv   Survivor memories and traceback engines
// ---------------------------------------------------------------------------

module cys_traceback
  import cys_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_run,
  input  logic                        test_enable,

  // Survivor token at S13
  input  logic                        sv_valid,
  input  logic                        sv_restart,
  input  logic [2:0]                  sv_channel,
  input  logic [NUM_STATES-1:0]       sv_bits,
  input  logic [STATE_BITS-1:0]       sv_best,

  // Lock flags per channel
  input  logic [NUM_CHANNELS-1:0]     lock_timing,
  input  logic [NUM_CHANNELS-1:0]     lock_phase,

  // Step admission to the timing recovery
  output logic [NUM_CHANNELS-1:0]     tb_room,

  // Finished words to the output
  output logic [NUM_CHANNELS-1:0]     word_valid,
  output logic [NUM_CHANNELS*32-1:0]  word_data,
  output logic [NUM_CHANNELS*2-1:0]   word_user,
  input  logic [NUM_CHANNELS-1:0]     word_taken,

  // Memory test bus
  input  logic                        bist_en,
  input  logic                        bist_wr_en,
  input  logic                        bist_rd_en,
  input  logic [7:0]                  bist_addr,
  input  logic [15:0]                 bist_wr_data,
  output logic [NUM_CHANNELS*16-1:0]  sv_bist_rd_data
);

  logic [NUM_STATES-1:0] step_bits;
  logic [STATE_BITS-1:0] step_best;

  // Step data after S13
  always_ff @(posedge clk) begin
    step_bits <= sv_bits;
    step_best <= sv_best;
  end

  // One engine and one macro per channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_engine
    cys_traceback_engine #(
      .CHANNEL (3'(c))
    ) u_engine (
      .clk          (clk),
      .rst_n        (rst_n),
      .core_run     (core_run),
      .test_enable  (test_enable),
      .sv_valid     (sv_valid),
      .sv_restart   (sv_restart),
      .sv_channel   (sv_channel),
      .step_bits    (step_bits),
      .step_best    (step_best),
      .lock_timing  (lock_timing[c]),
      .lock_phase   (lock_phase[c]),
      .room         (tb_room[c]),
      .word_valid   (word_valid[c]),
      .word_data    (word_data[32*c +: 32]),
      .word_user    (word_user[2*c +: 2]),
      .word_taken   (word_taken[c]),
      .bist_en      (bist_en),
      .bist_wr_en   (bist_wr_en),
      .bist_rd_en   (bist_rd_en),
      .bist_addr    (bist_addr),
      .bist_wr_data (bist_wr_data),
      .bist_rd_data (sv_bist_rd_data[16*c +: 16])
    );
  end

endmodule
