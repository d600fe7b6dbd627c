// ---------------------------------------------------------------------------
// cys_pkg.sv   Block-wide parameters and register map
// ---------------------------------------------------------------------------

package cys_pkg;

  // Sizing
  localparam int NUM_CHANNELS  = 8;
  localparam int NUM_STATES    = 2;
  localparam int STATE_BITS    = $clog2(NUM_STATES);
  localparam int STEPS_PER_WORD = 16 / NUM_STATES;

  // Samples and buffers
  localparam int SAMPLE_BITS   = 12;
  localparam int BUFFER_WORDS  = 32;
  localparam int BLOCK_BITS    = 32;
  localparam int TRACE_DEPTH   = 64;
  localparam int OUTPUT_DEPTH  = 16;

  // Register map (word addresses, paddr[11:2])
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STARVE_LIMIT = 10'h002;
  localparam logic [9:0] ADDR_LOCK_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_FLAGS        = 10'h004;
  localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h005;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h006;
  localparam logic [9:0] ADDR_POLARITY     = 10'h007;
  localparam logic [9:0] ADDR_CHANNEL_BASE = 10'h040;

  // Per-channel registers: word offset within the 8-word channel window
  localparam logic [2:0] CH_RATE        = 3'd0;
  localparam logic [2:0] CH_TIMING_GAIN = 3'd1;
  localparam logic [2:0] CH_PHASE_GAIN  = 3'd2;
  localparam logic [2:0] CH_LOCK_LEVEL  = 3'd3;

  localparam logic [31:0] ID_VALUE      = 32'h4359_0002;
  localparam logic [17:0] RATE_DEFAULT  = 18'h2_0000;

endpackage
