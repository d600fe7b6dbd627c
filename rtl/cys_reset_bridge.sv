// ---------------------------------------------------------------------------
// cys_reset_bridge.sv   Other domain's reset seen in this domain
// ---------------------------------------------------------------------------

module cys_reset_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic other_in_reset
);

  logic caught;
  logic meta;
  logic seen;

  // Capture flop
  // Set asynchronously, so a pulse of any length is caught, and cleared only
  // after the synchronizer has passed it on, so a pulse that ends next to a
  // clock edge is not lost.
  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      caught <= 1'b1;
    end else begin
      caught <= caught & ~seen;
    end
  end

  // Synchronizer
  // Held high while this domain is in reset, so the output is never unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      seen <= 1'b1;
    end else begin
      meta <= caught;
      seen <= meta;
    end
  end

  assign other_in_reset = test_mode ? ~other_rst_n : seen;

endmodule
