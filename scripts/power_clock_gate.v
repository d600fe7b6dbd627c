// ---------------------------------------------------------------------------
// power_clock_gate.v   Two-state model of the kit's clock gate
// ---------------------------------------------------------------------------

// The Liberty of the kit gives the gate's latch as a state table, which
// read_liberty does not turn into a model, so the cell is written here.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
