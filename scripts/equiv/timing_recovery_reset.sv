// ---------------------------------------------------------------------------
// timing_recovery_reset.sv   Timing recovery held in reset in its first cycle
// ---------------------------------------------------------------------------

module timing_recovery_reset
  import cys_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_run,
  input  logic                        core_restart,
  input  logic [NUM_CHANNELS-1:0]     chan_enable,
  input  logic [15:0]                 starve_limit,
  input  logic [NUM_CHANNELS*18-1:0]  rate,
  input  logic [NUM_CHANNELS*4-1:0]   kp_shift,
  input  logic [NUM_CHANNELS*4-1:0]   ki_shift,
  input  logic [NUM_CHANNELS*6-1:0]   sb_wr_word,
  input  logic [NUM_CHANNELS-1:0]     tb_room,
  input  logic                        ted_valid,
  input  logic [2:0]                  ted_channel,
  input  logic signed [11:0]          ted_error
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  cys_timing_recovery u_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_run       (core_run),
    .core_restart   (core_restart),
    .chan_enable    (chan_enable),
    .starve_limit   (starve_limit),
    .rate           (rate),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .sb_wr_word     (sb_wr_word),
    .tb_room        (tb_room),
    .ted_valid      (ted_valid),
    .ted_channel    (ted_channel),
    .ted_error      (ted_error),
    .rd_req_valid   (),
    .rd_req_restart (),
    .rd_req_channel (),
    .rd_req_base    (),
    .rd_valid       (),
    .rd_restart     (),
    .rd_channel     (),
    .mu             (),
    .base_step      (),
    .starved_event  ()
  );

endmodule
