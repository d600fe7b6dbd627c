// ---------------------------------------------------------------------------
// cys_status_bridge.sv   Status word sampled in clk, loaded in pclk
// ---------------------------------------------------------------------------

module cys_status_bridge #(
  parameter int WIDTH = 47
) (
  // Core side
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] status_in,

  // APB side
  input  logic             pclk,
  input  logic             presetn,
  output logic [WIDTH-1:0] status_out,
  output logic             status_load
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             sample;
  logic [3:0]       settle;
  logic             apb_ready;
  logic             apb_ready_seen;
  logic             request_seen;
  logic             load;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  cys_sync_flop #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_ready),
    .q     (apb_ready_seen)
  );

  // After a core reset the first sample waits sixteen cycles, so that a
  // request cut short by the reset has been taken by pclk before the held
  // word changes.
  assign sample = ~request & apb_ready_seen & (settle == 4'hF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      settle  <= '0;
    end else begin
      if (settle != 4'hF) begin
        settle <= settle + 4'd1;
      end
      if (sample) begin
        request <= 1'b1;
      end else if (!apb_ready_seen) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      held <= status_in;
    end
  end

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  cys_sync_flop #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (request),
    .q     (request_seen)
  );

  // The held word is read only under the synchronized request
  assign load = request_seen & apb_ready;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_ready   <= 1'b1;
      status_load <= 1'b0;
      status_out  <= '0;
    end else begin
      status_load <= load;
      if (load) begin
        apb_ready  <= 1'b0;
        status_out <= held;
      end else if (!request_seen) begin
        apb_ready <= 1'b1;
      end
    end
  end

endmodule
