// ---------------------------------------------------------------------------
// cys_detector_best.sv   Best state search over two stages
// ---------------------------------------------------------------------------

module cys_detector_best
  import cys_pkg::*;
  import cys_coeff_pkg::*;
(
  input  logic                                   clk,

  // S11 new path metrics
  input  logic [NUM_STATES-1:0][METRIC_BITS-1:0] metric,

  // S12 result
  output logic [STATE_BITS-1:0]                  best
);

  localparam int PAIRS = NUM_STATES / 2;

  function automatic logic greater(input logic [METRIC_BITS-1:0] a,
                                   input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[METRIC_BITS-1];
  endfunction

  // ---------------------------------------------------------------------------
  // S11 first level
  // ---------------------------------------------------------------------------

  logic [PAIRS-1:0][STATE_BITS-1:0]  s12_index;
  logic [PAIRS-1:0][METRIC_BITS-1:0] s12_metric;

  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic upper;

    assign upper = greater(metric[2*j+1], metric[2*j]);

    always_ff @(posedge clk) begin
      s12_index[j]  <= STATE_BITS'(upper ? 2*j + 1 : 2*j);
      s12_metric[j] <= upper ? metric[2*j+1] : metric[2*j];
    end
  end

  // ---------------------------------------------------------------------------
  // S12 remaining levels
  // ---------------------------------------------------------------------------

  always_comb begin
    logic [PAIRS-1:0][STATE_BITS-1:0]  index;
    logic [PAIRS-1:0][METRIC_BITS-1:0] value;
    index = s12_index;
    value = s12_metric;
    for (int width = PAIRS; width > 1; width = width / 2) begin
      for (int j = 0; j < width / 2; j++) begin
        if (greater(value[2*j+1], value[2*j])) begin
          index[j] = index[2*j+1];
          value[j] = value[2*j+1];
        end else begin
          index[j] = index[2*j];
          value[j] = value[2*j];
        end
      end
    end
    best = index[0];
  end

endmodule
