// ---------------------------------------------------------------------------
// cys_detector_lock.sv   Timing and phase lock detectors
// ---------------------------------------------------------------------------

module cys_detector_lock
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // S11 decided amplitudes
  input  logic signed [BRANCH_BITS-1:0]       along,
  input  logic signed [BRANCH_BITS-1:0]       across,

  // S12 leaky averages of the channel
  input  logic                                average_valid,
  input  logic signed [LOCK_AVG_BITS-1:0]     timing_average,
  input  logic signed [LOCK_AVG_BITS-1:0]     phase_average,
  output logic signed [LOCK_AVG_BITS-1:0]     timing_average_next,
  output logic signed [LOCK_AVG_BITS-1:0]     phase_average_next,

  // S13 flags
  input  logic                                flag_valid,
  input  logic                                flag_restart,
  input  logic [2:0]                          flag_channel,
  input  logic signed [LOCK_AVG_BITS-1:0]     flag_timing_average,
  input  logic signed [LOCK_AVG_BITS-1:0]     flag_phase_average,
  input  logic [NUM_CHANNELS*32-1:0]          lock_level,
  output logic [NUM_CHANNELS-1:0]             lock_timing,
  output logic [NUM_CHANNELS-1:0]             lock_phase
);

  localparam int AMPLITUDE_BITS = BRANCH_BITS + 1;
  localparam int DROP = LOCK_AVG_BITS - 16;

  // ---------------------------------------------------------------------------
  // S11 samples
  // ---------------------------------------------------------------------------

  logic signed [AMPLITUDE_BITS-1:0] across_magnitude;
  logic signed [AMPLITUDE_BITS-1:0] s12_timing_sample;
  logic signed [AMPLITUDE_BITS-1:0] s12_phase_sample;

  assign across_magnitude = across[BRANCH_BITS-1] ? -AMPLITUDE_BITS'(across) : AMPLITUDE_BITS'(across);

  always_ff @(posedge clk) begin
    s12_timing_sample <= AMPLITUDE_BITS'(along);
    s12_phase_sample  <= AMPLITUDE_BITS'(along) - across_magnitude;
  end

  // ---------------------------------------------------------------------------
  // S12 averages
  // ---------------------------------------------------------------------------

  // |sample| stays below 2^10, so the averages stay below 2^17 and never wrap.
  always_comb begin
    timing_average_next = timing_average;
    phase_average_next  = phase_average;
    if (average_valid) begin
      timing_average_next = timing_average + LOCK_AVG_BITS'(s12_timing_sample)
                          - (timing_average >>> LOCK_SHIFT);
      phase_average_next  = phase_average + LOCK_AVG_BITS'(s12_phase_sample)
                          - (phase_average >>> LOCK_SHIFT);
    end
  end

  // ---------------------------------------------------------------------------
  // S13 flags
  // ---------------------------------------------------------------------------

  logic [31:0]        level;
  logic signed [15:0] timing_level;
  logic signed [15:0] phase_level;
  logic signed [15:0] timing_value;
  logic signed [15:0] phase_value;

  assign level        = lock_level[32*flag_channel +: 32];
  assign timing_level = level[15:0];
  assign phase_level  = level[31:16];
  assign timing_value = flag_timing_average[DROP +: 16];
  assign phase_value  = flag_phase_average[DROP +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_timing <= '0;
      lock_phase  <= '0;
    end else if (flag_restart) begin
      lock_timing[flag_channel] <= 1'b0;
      lock_phase[flag_channel]  <= 1'b0;
    end else if (flag_valid) begin
      lock_timing[flag_channel] <= timing_value >= timing_level;
      lock_phase[flag_channel]  <= phase_value >= phase_level;
    end
  end

endmodule
