// ---------------------------------------------------------------------------
// detector_compare_tb.sv   Detector against its 1.4 form on random inputs
// ---------------------------------------------------------------------------

module detector_compare_tb;

  import cys_pkg::*;
  import cys_coeff_pkg::*;

  // +cycles=N sets the length of the run, +verilator+seed+N the draw
  int unsigned cycles;

  logic clk;
  logic rst_n;
  logic check;
  int   cycle;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
    clk   = 1'b0;
    rst_n = 1'b0;
    check = 1'b0;
    cycle = 0;
    #12 rst_n = 1'b1;
  end

  always #5 clk = ~clk;

  // Every output is compared from cycle 40 on, once both forms have
  // restarted every channel and filled their pipelines.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    check <= cycle >= 40;
  end

  // ---------------------------------------------------------------------------
  // Dot products at every width in use, and at the 1.4 detector's widths
  // ---------------------------------------------------------------------------

  localparam int SETS = 8;

  // A_BITS, B_BITS, SUM_BITS and SUBTRACT of set k
  function automatic int dot_set(input int k, input int field);
    int sets [SETS][4];
    sets = '{'{ 9, 8, 18, 0},
             '{ 9, 8, 18, 1},
             '{10, 8, 20, 0},
             '{10, 8, 20, 1},
             '{ 9, 9, 20, 0},
             '{ 9, 9, 20, 1},
             '{ 4, 4,  9, 0},
             '{ 4, 4,  9, 1}};
    return sets[k][field];
  endfunction

  int dot_compared [SETS];
  int dot_failed   [SETS];

  for (genvar k = 0; k < SETS; k++) begin : g_dot
    dot_compare #(
      .A_BITS   (dot_set(k, 0)),
      .B_BITS   (dot_set(k, 1)),
      .SUM_BITS (dot_set(k, 2)),
      .SUBTRACT (1'(dot_set(k, 3)))
    ) u_compare (
      .clk      (clk),
      .check    (check),
      .compared (dot_compared[k]),
      .failed   (dot_failed[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Timing error detector
  // ---------------------------------------------------------------------------

  int ted_compared;
  int ted_failed;

  ted_compare u_ted (
    .clk      (clk),
    .rst_n    (rst_n),
    .check    (check),
    .compared (ted_compared),
    .failed   (ted_failed)
  );

  // ---------------------------------------------------------------------------
  // Detector unit
  // ---------------------------------------------------------------------------

  logic                       y_valid;
  logic                       y_restart;
  logic [2:0]                 y_channel;
  logic signed [Y_BITS-1:0]   y0_i;
  logic signed [Y_BITS-1:0]   y0_q;
  logic signed [Y_BITS-1:0]   y1_i;
  logic signed [Y_BITS-1:0]   y1_q;
  logic signed [Y_BITS-1:0]   ym_i;
  logic signed [Y_BITS-1:0]   ym_q;
  logic [NUM_CHANNELS*4-1:0]  phase_shift;
  logic [NUM_CHANNELS*32-1:0] lock_level;

  typedef struct packed {
    logic                        ted_valid;
    logic [2:0]                  ted_channel;
    logic signed [TED_BITS-1:0]  ted_error;
    logic                        sv_valid;
    logic                        sv_restart;
    logic [2:0]                  sv_channel;
    logic [NUM_STATES-1:0]       sv_bits;
    logic [STATE_BITS-1:0]       sv_best;
    logic [NUM_CHANNELS-1:0]     lock_timing;
    logic [NUM_CHANNELS-1:0]     lock_phase;
  } outputs_t;

  outputs_t expected;
  outputs_t observed;

  reference_detector u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .y_valid     (y_valid),
    .y_restart   (y_restart),
    .y_channel   (y_channel),
    .y0_i        (y0_i),
    .y0_q        (y0_q),
    .y1_i        (y1_i),
    .y1_q        (y1_q),
    .ym_i        (ym_i),
    .ym_q        (ym_q),
    .phase_shift (phase_shift),
    .lock_level  (lock_level),
    .ted_valid   (expected.ted_valid),
    .ted_channel (expected.ted_channel),
    .ted_error   (expected.ted_error),
    .sv_valid    (expected.sv_valid),
    .sv_restart  (expected.sv_restart),
    .sv_channel  (expected.sv_channel),
    .sv_bits     (expected.sv_bits),
    .sv_best     (expected.sv_best),
    .lock_timing (expected.lock_timing),
    .lock_phase  (expected.lock_phase)
  );

  cys_detector u_detector (
    .clk         (clk),
    .rst_n       (rst_n),
    .y_valid     (y_valid),
    .y_restart   (y_restart),
    .y_channel   (y_channel),
    .y0_i        (y0_i),
    .y0_q        (y0_q),
    .y1_i        (y1_i),
    .y1_q        (y1_q),
    .ym_i        (ym_i),
    .ym_q        (ym_q),
    .phase_shift (phase_shift),
    .lock_level  (lock_level),
    .ted_valid   (observed.ted_valid),
    .ted_channel (observed.ted_channel),
    .ted_error   (observed.ted_error),
    .sv_valid    (observed.sv_valid),
    .sv_restart  (observed.sv_restart),
    .sv_channel  (observed.sv_channel),
    .sv_bits     (observed.sv_bits),
    .sv_best     (observed.sv_best),
    .lock_timing (observed.lock_timing),
    .lock_phase  (observed.lock_phase)
  );

  // Filter outputs of every size, slot t serving channel t mod 8. Each
  // channel restarts in its first two slots and then one slot in 512.
  function automatic logic [Y_BITS-1:0] sample();
    return Y_BITS'($signed(Y_BITS'($urandom())) >>> $urandom_range(9));
  endfunction

  always @(posedge clk) begin
    y_valid     <= $urandom_range(7) != 0;
    y_restart   <= cycle < 16 || $urandom_range(511) == 0;
    y_channel   <= 3'(cycle);
    y0_i        <= sample();
    y0_q        <= sample();
    y1_i        <= sample();
    y1_q        <= sample();
    ym_i        <= sample();
    ym_q        <= sample();
    if (cycle == 0 || $urandom_range(999) == 0) begin
      phase_shift <= {$urandom(), $urandom()};
    end
    if (cycle == 0 || $urandom_range(999) == 0) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        lock_level[32*c +: 32] <= {16'($urandom_range(16'h1800)), 16'($urandom_range(16'h1800))};
      end
    end
  end

  // The ports, and the context and decided amplitudes inside, which the
  // ports show only through the lock averages
  int unit_compared;
  int unit_failed;

  initial begin
    unit_compared = 0;
    unit_failed   = 0;
  end

  always @(posedge clk) begin
    if (check) begin
      unit_compared <= unit_compared + 1;
      if (observed !== expected
          || u_detector.ring_context !== u_reference.ring_context
          || u_detector.along !== u_reference.along
          || u_detector.across !== u_reference.across) begin
        unit_failed <= unit_failed + 1;
        if (unit_failed < 4) begin
          $display("EQUIV FAIL detector at cycle %0d: ports %h, 1.4 form %h", cycle, observed, expected);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (cycle == 41 + cycles) begin
      for (int k = 0; k < SETS; k++) begin
        $display("EQUIV %s dot A_BITS=%0d B_BITS=%0d SUM_BITS=%0d SUBTRACT=%0d: %0d random operand sets, %0d differ",
                 dot_failed[k] == 0 ? "PASS" : "FAIL", dot_set(k, 0), dot_set(k, 1), dot_set(k, 2),
                 dot_set(k, 3), dot_compared[k], dot_failed[k]);
      end
      $display("EQUIV %s timing error detector: %0d random cycles, %0d differ",
               ted_failed == 0 ? "PASS" : "FAIL", ted_compared, ted_failed);
      $display("EQUIV %s detector: %0d random cycles, %0d differ",
               unit_failed == 0 ? "PASS" : "FAIL", unit_compared, unit_failed);
      $finish;
    end
  end

endmodule
