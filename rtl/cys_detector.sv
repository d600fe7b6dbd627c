// ---------------------------------------------------------------------------
// cys_detector.sv   Reduced-state detector ring with per-state phases
// ---------------------------------------------------------------------------

module cys_detector
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // S7 filter outputs
  input  logic                            y_valid,
  input  logic                            y_restart,
  input  logic [2:0]                      y_channel,
  input  logic signed [Y_BITS-1:0]        y0_i,
  input  logic signed [Y_BITS-1:0]        y0_q,
  input  logic signed [Y_BITS-1:0]        y1_i,
  input  logic signed [Y_BITS-1:0]        y1_q,
  input  logic signed [Y_BITS-1:0]        ym_i,
  input  logic signed [Y_BITS-1:0]        ym_q,

  // Configuration
  input  logic [NUM_CHANNELS*4-1:0]       phase_shift,
  input  logic [NUM_CHANNELS*32-1:0]      lock_level,

  // S12 timing error
  output logic                            ted_valid,
  output logic [2:0]                      ted_channel,
  output logic signed [TED_BITS-1:0]      ted_error,

  // S13 survivor token
  output logic                            sv_valid,
  output logic                            sv_restart,
  output logic [2:0]                      sv_channel,
  output logic [NUM_STATES-1:0]           sv_bits,
  output logic [STATE_BITS-1:0]           sv_best,

  // Lock flags
  output logic [NUM_CHANNELS-1:0]         lock_timing,
  output logic [NUM_CHANNELS-1:0]         lock_phase
);

  localparam int K = STATE_BITS;

  typedef struct packed {
    logic       valid;
    logic       restart;
    logic [2:0] channel;
  } token_t;

  typedef struct packed {
    logic [NUM_STATES-1:0][PHASE_BITS-1:0]  phase;
    logic [NUM_STATES-1:0][METRIC_BITS-1:0] metric;
    logic [NUM_STATES-1:0]                  extra;
    logic [HOLD_BITS-1:0]                   held_i;
    logic [HOLD_BITS-1:0]                   held_q;
    logic                                   odd;
    logic [STATE_BITS-1:0]                  best;
    logic [LOCK_AVG_BITS-1:0]               timing_average;
    logic [LOCK_AVG_BITS-1:0]               phase_average;
  } context_t;

  // ---------------------------------------------------------------------------
  // Restart context
  // ---------------------------------------------------------------------------

  // Every state starts on the absolute data phase of its own bits, so a state
  // and its complement never tie. With four or more states the odd states add
  // a quarter turn, which gives every state two predecessors 90 degrees apart
  // and so a fast pull-in whatever the bit parity.
  function automatic logic [PHASE_BITS-1:0] start_phase(input int state);
    logic [1:0] quadrant;
    logic       last;
    logic       earlier;
    last     = state[K-1];
    earlier  = (K == 1) ? 1'b0 : state[(K > 1) ? K - 2 : 0];
    quadrant = {~last, last ^ earlier};
    if (K > 1) begin
      quadrant = quadrant + 2'(state[0]);
    end
    return PHASE_BITS'(quadrant) << (PHASE_BITS - 2);
  endfunction

  function automatic context_t start_context();
    context_t value;
    value = '0;
    for (int s = 0; s < NUM_STATES; s++) begin
      value.phase[s] = start_phase(s);
    end
    return value;
  endfunction

  localparam context_t START = start_context();

  // ---------------------------------------------------------------------------
  // Ring registers
  // ---------------------------------------------------------------------------

  token_t   s8_token;
  token_t   s9_token;
  token_t   s10_token;
  token_t   s11_token;
  token_t   s12_token;
  token_t   s13_token;
  context_t s8_context;
  context_t s9_context;
  context_t s10_context;
  context_t s11_context;
  context_t s12_context;
  context_t s13_context;
  context_t s14_context;
  context_t ring_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_token  <= '0;
      s9_token  <= '0;
      s10_token <= '0;
      s11_token <= '0;
      s12_token <= '0;
      s13_token <= '0;
    end else begin
      s8_token  <= '{valid: y_valid, restart: y_restart, channel: y_channel};
      s9_token  <= s8_token;
      s10_token <= s9_token;
      s11_token <= s10_token;
      s12_token <= s11_token;
      s13_token <= s12_token;
    end
  end

  // ---------------------------------------------------------------------------
  // S7 input scaling and sine lookup
  // ---------------------------------------------------------------------------

  localparam int SINCOS_DIGITS = (SINCOS_BITS + 1) / 2;

  function automatic logic signed [DET_BITS-1:0] scale(input logic signed [Y_BITS:0] value);
    logic signed [Y_BITS:0] shifted;
    shifted = value >>> DET_SHIFT;
    if (shifted > (Y_BITS+1)'((1 << (DET_BITS - 1)) - 1)) begin
      return {1'b0, {(DET_BITS - 1){1'b1}}};
    end else if (shifted < -(Y_BITS+1)'(1 << (DET_BITS - 1))) begin
      return {1'b1, {(DET_BITS - 1){1'b0}}};
    end
    return shifted[DET_BITS-1:0];
  endfunction

  function automatic logic signed [HOLD_BITS-1:0] hold(input logic signed [Y_BITS-1:0] value);
    logic signed [Y_BITS-1:0] shifted;
    shifted = value >>> DET_SHIFT;
    if (shifted > Y_BITS'((1 << (HOLD_BITS - 1)) - 1)) begin
      return {1'b0, {(HOLD_BITS - 1){1'b1}}};
    end else if (shifted < -Y_BITS'(1 << (HOLD_BITS - 1))) begin
      return {1'b1, {(HOLD_BITS - 1){1'b0}}};
    end
    return shifted[HOLD_BITS-1:0];
  endfunction

  function automatic logic signed [DET_BITS-1:0] add(input logic signed [DET_BITS-1:0]  a,
                                                     input logic signed [HOLD_BITS-1:0] b);
    logic signed [DET_BITS:0] sum;
    sum = (DET_BITS+1)'(a) + (DET_BITS+1)'(b);
    if (sum[DET_BITS] != sum[DET_BITS-1]) begin
      return {sum[DET_BITS], {(DET_BITS - 1){!sum[DET_BITS]}}};
    end
    return sum[DET_BITS-1:0];
  endfunction

  function automatic logic signed [LOOK_BITS-1:0] shorten(input logic signed [HOLD_BITS-1:0] value);
    logic signed [HOLD_BITS-1:0] shifted;
    shifted = value >>> LOOK_SHIFT;
    if (shifted > HOLD_BITS'((1 << (LOOK_BITS - 1)) - 1)) begin
      return {1'b0, {(LOOK_BITS - 1){1'b1}}};
    end else if (shifted < -HOLD_BITS'(1 << (LOOK_BITS - 1))) begin
      return {1'b1, {(LOOK_BITS - 1){1'b0}}};
    end
    return shifted[LOOK_BITS-1:0];
  endfunction

  context_t                                     head_context;
  logic signed [DET_BITS-1:0]                   head_y0_i;
  logic signed [DET_BITS-1:0]                   head_y0_q;
  logic signed [HOLD_BITS-1:0]                  head_y1_i;
  logic signed [HOLD_BITS-1:0]                  head_y1_q;
  logic [NUM_STATES-1:0][SINCOS_BITS-1:0]       head_cosine;
  logic [NUM_STATES-1:0][SINCOS_BITS-1:0]       head_sine;
  logic [NUM_STATES-1:0][SINCOS_DIGITS-1:0][2:0] head_cosine_digits;
  logic [NUM_STATES-1:0][SINCOS_DIGITS-1:0][2:0] head_sine_digits;
  logic signed [DET_BITS-1:0]                   s8_y0_i;
  logic signed [DET_BITS-1:0]                   s8_y0_q;
  logic signed [DET_BITS-1:0]                   s8_sum_i;
  logic signed [DET_BITS-1:0]                   s8_sum_q;
  logic signed [DET_BITS-1:0]                   s8_mid_i;
  logic signed [DET_BITS-1:0]                   s8_mid_q;
  logic [NUM_STATES-1:0][SINCOS_DIGITS-1:0][2:0] s8_cosine_digits;
  logic [NUM_STATES-1:0][SINCOS_DIGITS-1:0][2:0] s8_sine_digits;
  logic signed [SINCOS_BITS-1:0]                s8_best_cosine;
  logic signed [SINCOS_BITS-1:0]                s8_best_sine;
  logic [3:0]                                   s8_shift;

  assign head_context = y_restart ? START : ring_context;

  // The rotators take the sine and cosine as registered Booth digits, which
  // keeps the encoding and its fanout out of the S8 products.
  for (genvar s = 0; s < NUM_STATES; s++) begin : g_lookup
    cys_detector_sincos u_sincos (
      .phase  (head_context.phase[s]),
      .cosine (head_cosine[s]),
      .sine   (head_sine[s])
    );

    cys_detector_booth #(
      .B_BITS (SINCOS_BITS)
    ) u_cosine (
      .b      (head_cosine[s]),
      .digits (head_cosine_digits[s])
    );

    cys_detector_booth #(
      .B_BITS (SINCOS_BITS)
    ) u_sine (
      .b      (head_sine[s]),
      .digits (head_sine_digits[s])
    );
  end

  // y1 arrives one bit early. It is held in the context and added to the
  // next bit's y0, and the two-state look-ahead uses the early value.
  assign head_y0_i = scale((Y_BITS+1)'(y0_i));
  assign head_y0_q = scale((Y_BITS+1)'(y0_q));
  assign head_y1_i = hold(y1_i);
  assign head_y1_q = hold(y1_q);

  always_ff @(posedge clk) begin
    s8_context <= head_context;
    if (y_valid) begin
      s8_context.held_i <= head_y1_i;
      s8_context.held_q <= head_y1_q;
    end
    s8_y0_i    <= head_y0_i;
    s8_y0_q    <= head_y0_q;
    s8_sum_i   <= add(head_y0_i, head_context.held_i);
    s8_sum_q   <= add(head_y0_q, head_context.held_q);
    s8_mid_i   <= scale((Y_BITS+1)'(ym_i));
    s8_mid_q   <= scale((Y_BITS+1)'(ym_q));
    s8_cosine_digits <= head_cosine_digits;
    s8_sine_digits   <= head_sine_digits;
    s8_best_cosine   <= head_cosine[head_context.best];
    s8_best_sine     <= head_sine[head_context.best];
    s8_shift         <= phase_shift[4*y_channel +: 4];
  end

  // ---------------------------------------------------------------------------
  // S8 rotation
  // ---------------------------------------------------------------------------

  logic [NUM_STATES-1:0][BRANCH_BITS-1:0] rotated_real;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0] rotated_imag;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0] s9_real0;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0] s9_imag01;
  logic [3:0]                             s9_shift;

  for (genvar s = 0; s < NUM_STATES; s++) begin : g_rotate
    cys_detector_rotator u_rotator (
      .y0_i   (s8_y0_i),
      .y0_q   (s8_y0_q),
      .sum_i  (s8_sum_i),
      .sum_q  (s8_sum_q),
      .cosine (s8_cosine_digits[s]),
      .sine   (s8_sine_digits[s]),
      .real0  (rotated_real[s]),
      .imag01 (rotated_imag[s])
    );
  end

  always_ff @(posedge clk) begin
    s9_context     <= s8_context;
    s9_real0       <= rotated_real;
    s9_imag01      <= rotated_imag;
    s9_shift       <= s8_shift;
  end

  // ---------------------------------------------------------------------------
  // S9 branch metrics
  // ---------------------------------------------------------------------------

  logic [NUM_STATES-1:0][1:0][METRIC_BITS-1:0] candidate;
  logic [NUM_STATES-1:0][1:0]                  alpha_nonzero;
  logic [NUM_STATES-1:0][1:0]                  alpha_negative;
  logic [NUM_STATES-1:0][1:0][METRIC_BITS-1:0] s10_candidate;
  logic [NUM_STATES-1:0][1:0]                  s10_alpha_nonzero;
  logic [NUM_STATES-1:0][1:0]                  s10_alpha_negative;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      s10_real0;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0]      s10_imag01;
  logic [3:0]                                  s10_shift;

  logic [NUM_STATES-1:0][LOOK_VALUE_BITS-1:0]  look_bias;
  logic [NUM_STATES-1:0][LOOK_VALUE_BITS-1:0]  s10_look_bias;

  cys_detector_branch u_branch (
    .valid          (s9_token.valid),
    .odd            (s9_context.odd),
    .extra          (s9_context.extra),
    .metric         (s9_context.metric),
    .real0          (s9_real0),
    .imag01         (s9_imag01),
    .candidate      (candidate),
    .alpha_nonzero  (alpha_nonzero),
    .alpha_negative (alpha_negative)
  );

  // ---------------------------------------------------------------------------
  // S8 and S9 two-state look-ahead
  // ---------------------------------------------------------------------------

  // With two states the survivors into a state differ in b(n-1), and the D1
  // term of the next step, present only when b(n+1) leaves b(n-1), would come
  // after the choice. Each candidate's compare gets the larger of 0 and that
  // term for b(n+1) = not b(n-1), from the early y1. It never enters a metric.
  if (K == 1) begin : g_look
    localparam int MAGNITUDE_BITS = LOOK_VALUE_BITS - 1;
    localparam int LOOK_DIGITS    = (LOOK_SINCOS_BITS + 1) / 2;

    logic signed [LOOK_SINCOS_BITS-1:0] short_cosine;
    logic signed [LOOK_SINCOS_BITS-1:0] short_sine;
    logic signed [LOOK_SUM_BITS-1:0]    rotated_real;
    logic signed [LOOK_SUM_BITS-1:0]    rotated_imag;
    logic signed [LOOK_VALUE_BITS-1:0]  s9_look_real;
    logic signed [LOOK_VALUE_BITS-1:0]  s9_look_imag;

    // S8 rotation of the early y1 by the best state's phase
    assign short_cosine = s8_best_cosine[SINCOS_BITS-1 -: LOOK_SINCOS_BITS];
    assign short_sine   = s8_best_sine[SINCOS_BITS-1 -: LOOK_SINCOS_BITS];

    logic [LOOK_DIGITS-1:0][2:0] cosine_digits;
    logic [LOOK_DIGITS-1:0][2:0] sine_digits;

    cys_detector_booth #(
      .B_BITS (LOOK_SINCOS_BITS)
    ) u_cosine (
      .b      (short_cosine),
      .digits (cosine_digits)
    );

    cys_detector_booth #(
      .B_BITS (LOOK_SINCOS_BITS)
    ) u_sine (
      .b      (short_sine),
      .digits (sine_digits)
    );

    cys_detector_dot #(
      .A_BITS   (LOOK_BITS),
      .B_BITS   (LOOK_SINCOS_BITS),
      .SUM_BITS (LOOK_SUM_BITS)
    ) u_look_real (
      .a0      (shorten(s8_context.held_i)),
      .digits0 (cosine_digits),
      .a1      (shorten(s8_context.held_q)),
      .digits1 (sine_digits),
      .addend0 (1'b0),
      .addend1 (1'b0),
      .addend2 (1'b0),
      .sum     (rotated_real)
    );

    cys_detector_dot #(
      .A_BITS   (LOOK_BITS),
      .B_BITS   (LOOK_SINCOS_BITS),
      .SUM_BITS (LOOK_SUM_BITS),
      .SUBTRACT (1'b1)
    ) u_look_imag (
      .a0      (shorten(s8_context.held_q)),
      .digits0 (cosine_digits),
      .a1      (shorten(s8_context.held_i)),
      .digits1 (sine_digits),
      .addend0 (1'b0),
      .addend1 (1'b0),
      .addend2 (1'b0),
      .sum     (rotated_imag)
    );

    always_ff @(posedge clk) begin
      s9_look_real <= rotated_real[LOOK_SUM_BITS-1:LOOK_DROP];
      s9_look_imag <= rotated_imag[LOOK_SUM_BITS-1:LOOK_DROP];
    end

    // At S9 the other state is referred to the best one in whole quarter
    // turns, from the top OFFSET_BITS of both phases, so one rotation serves
    // both predecessors.
    logic [OFFSET_BITS-1:0] difference;
    logic [1:0]             offset;

    assign difference = s9_context.phase[!s9_context.best][PHASE_BITS-1 -: OFFSET_BITS]
                      - s9_context.phase[s9_context.best][PHASE_BITS-1 -: OFFSET_BITS]
                      + OFFSET_BITS'(1 << (OFFSET_BITS - 3));
    assign offset     = difference[OFFSET_BITS-1 -: 2];

    // max(0, w) and max(0, ~w) are the ones' complement magnitude of w or zero,
    // depending on the sign of w, so each candidate only selects a magnitude.
    logic                      real_negative;
    logic                      imag_negative;
    logic [MAGNITUDE_BITS-1:0] real_magnitude;
    logic [MAGNITUDE_BITS-1:0] imag_magnitude;

    assign real_negative  = s9_look_real[LOOK_VALUE_BITS-1];
    assign imag_negative  = s9_look_imag[LOOK_VALUE_BITS-1];
    assign real_magnitude = s9_look_real[MAGNITUDE_BITS-1:0] ^ {MAGNITUDE_BITS{real_negative}};
    assign imag_magnitude = s9_look_imag[MAGNITUDE_BITS-1:0] ^ {MAGNITUDE_BITS{imag_negative}};

    for (genvar s = 0; s < 2; s++) begin : g_state
      logic [1:0][LOOK_VALUE_BITS-1:0] value;

      for (genvar p = 0; p < 2; p++) begin : g_previous
        logic [1:0] turn;
        logic       flip;
        logic       negative;

        always_comb begin
          turn = (p == s9_context.best) ? 2'd0 : offset;
          if (alpha_nonzero[s][p]) begin
            turn = alpha_negative[s][p] ? turn - 2'd1 : turn + 2'd1;
          end
        end

        // The next step's alpha for b(n+1) = not b(n-1) is negative exactly
        // when (b(n-1) == b(n)) differs from the parity.
        assign flip     = (turn == 2'd1 || turn == 2'd2) != ((p == s) != s9_context.odd);
        assign negative = turn[0] ? real_negative : imag_negative;

        always_comb begin
          value[p] = '0;
          if (flip == negative) begin
            value[p] = LOOK_VALUE_BITS'(turn[0] ? real_magnitude : imag_magnitude);
          end
        end
      end

      assign look_bias[s] = value[1] - value[0];
    end
  end else begin : g_no_look
    assign look_bias = '0;
  end

  always_ff @(posedge clk) begin
    s10_context        <= s9_context;
    s10_candidate      <= candidate;
    s10_alpha_nonzero  <= alpha_nonzero;
    s10_alpha_negative <= alpha_negative;
    s10_look_bias      <= look_bias;
    s10_real0          <= s9_real0;
    s10_imag01         <= s9_imag01;
    s10_shift          <= s9_shift;
  end

  // ---------------------------------------------------------------------------
  // S10 compare-select
  // ---------------------------------------------------------------------------

  logic [NUM_STATES-1:0]                  decision;
  logic [NUM_STATES-1:0][METRIC_BITS-1:0] metric_next;
  logic [NUM_STATES-1:0][PHASE_BITS-1:0]  phase_base;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0] phase_error;
  logic [NUM_STATES-1:0]                  extra_next;
  logic [NUM_STATES-1:0]                  s11_decision;
  logic [NUM_STATES-1:0][BRANCH_BITS-1:0] s11_phase_error;
  logic [3:0]                             s11_shift;
  logic signed [BRANCH_BITS-1:0]          along;
  logic signed [BRANCH_BITS-1:0]          across;

  cys_detector_select u_select (
    .valid          (s10_token.valid),
    .candidate      (s10_candidate),
    .alpha_nonzero  (s10_alpha_nonzero),
    .alpha_negative (s10_alpha_negative),
    .real0          (s10_real0),
    .imag01         (s10_imag01),
    .phase          (s10_context.phase),
    .extra          (s10_context.extra),
    .bias           (s10_look_bias),
    .decision       (decision),
    .metric_next    (metric_next),
    .phase_base     (phase_base),
    .phase_error    (phase_error),
    .extra_next     (extra_next)
  );

  cys_detector_ted u_ted (
    .clk            (clk),
    .rst_n          (rst_n),
    .best_cosine    (s8_best_cosine),
    .best_sine      (s8_best_sine),
    .mid_i          (s8_mid_i),
    .mid_q          (s8_mid_q),
    .best_ahead     (s9_context.best),
    .imag01_ahead   (s9_imag01),
    .valid          (s10_token.valid),
    .channel        (s10_token.channel),
    .best           (s10_context.best),
    .candidate      (s10_candidate),
    .alpha_nonzero  (s10_alpha_nonzero),
    .alpha_negative (s10_alpha_negative),
    .real0          (s10_real0),
    .imag01         (s10_imag01),
    .along          (along),
    .across         (across),
    .ted_valid      (ted_valid),
    .ted_channel    (ted_channel),
    .ted_error      (ted_error)
  );

  always_ff @(posedge clk) begin
    s11_context        <= s10_context;
    s11_context.metric <= metric_next;
    s11_context.phase  <= phase_base;
    s11_context.extra  <= extra_next;
    s11_context.odd    <= s10_context.odd ^ s10_token.valid;
    s11_decision       <= decision;
    s11_phase_error    <= phase_error;
    s11_shift          <= s10_shift;
  end

  // ---------------------------------------------------------------------------
  // S11 phase update
  // ---------------------------------------------------------------------------

  logic [NUM_STATES-1:0][PHASE_BITS-1:0] phase_next;
  logic [NUM_STATES-1:0]                 s12_decision;
  logic [STATE_BITS-1:0]                 best_found;

  for (genvar s = 0; s < NUM_STATES; s++) begin : g_phase
    cys_detector_phase u_phase (
      .valid       (s11_token.valid),
      .shift       (s11_shift),
      .phase_base  (s11_context.phase[s]),
      .phase_error (s11_phase_error[s]),
      .phase_next  (phase_next[s])
    );
  end

  cys_detector_best u_best (
    .clk    (clk),
    .metric (s11_context.metric),
    .best   (best_found)
  );

  always_ff @(posedge clk) begin
    s12_context       <= s11_context;
    s12_context.phase <= phase_next;
    s12_decision      <= s11_decision;
  end

  // ---------------------------------------------------------------------------
  // S12 best state, lock averages and survivor token
  // ---------------------------------------------------------------------------

  logic signed [LOCK_AVG_BITS-1:0] timing_average_next;
  logic signed [LOCK_AVG_BITS-1:0] phase_average_next;

  cys_detector_lock u_lock (
    .clk                 (clk),
    .rst_n               (rst_n),
    .along               (along),
    .across              (across),
    .average_valid       (s12_token.valid),
    .timing_average      (s12_context.timing_average),
    .phase_average       (s12_context.phase_average),
    .timing_average_next (timing_average_next),
    .phase_average_next  (phase_average_next),
    .flag_valid          (s13_token.valid),
    .flag_restart        (s13_token.restart),
    .flag_channel        (s13_token.channel),
    .flag_timing_average (s13_context.timing_average),
    .flag_phase_average  (s13_context.phase_average),
    .lock_level          (lock_level),
    .lock_timing         (lock_timing),
    .lock_phase          (lock_phase)
  );

  always_ff @(posedge clk) begin
    s13_context                <= s12_context;
    s13_context.best           <= s12_token.valid ? best_found : s12_context.best;
    s13_context.timing_average <= timing_average_next;
    s13_context.phase_average  <= phase_average_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_valid   <= 1'b0;
      sv_restart <= 1'b0;
    end else begin
      sv_valid   <= s12_token.valid;
      sv_restart <= s12_token.restart;
    end
  end

  always_ff @(posedge clk) begin
    sv_channel <= s12_token.channel;
    sv_bits    <= s12_decision;
    sv_best    <= best_found;
  end

  // ---------------------------------------------------------------------------
  // S13 and S14 back to the ring head
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    s14_context  <= s13_context;
    ring_context <= s14_context;
  end

endmodule
