// ---------------------------------------------------------------------------
// cys_flush_ctrl.sv   Core-side flush handshake and run control
// ---------------------------------------------------------------------------

module cys_flush_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic dc_reset_seen,
  input  logic mbist_hold,
  input  logic flush_ack_sync,
  output logic flush_req,
  output logic core_run,
  output logic quiet,
  output logic core_restart
);

  logic cause;
  logic flush_req_next;
  logic run_next;

  assign cause = dc_reset_seen | mbist_hold;

  // Request
  // Set asynchronously by the raw core reset, so a pulse of any length starts
  // a flush. It is dropped only once the input side has acknowledged and no
  // cause is left.
  assign flush_req_next = ~core_rst_n | cause | (flush_req & ~flush_ack_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_req <= 1'b1;
    end else begin
      flush_req <= flush_req_next;
    end
  end

  // Run and restart
  // The core runs again only after the acknowledge has been seen high and
  // then low, so the input side has cleared its pointers and resumed.
  assign run_next = core_run ? ~cause : ~flush_req & ~flush_ack_sync & ~cause;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run     <= 1'b0;
      core_restart <= 1'b0;
      quiet        <= 1'b0;
    end else begin
      core_run     <= run_next;
      core_restart <= run_next & ~core_run;
      quiet        <= flush_req & flush_ack_sync;
    end
  end

endmodule
