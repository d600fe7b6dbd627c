// ---------------------------------------------------------------------------
// timing_recovery_invariant.sv   Slot one-hot invariant, bound into the unit
// ---------------------------------------------------------------------------

module timing_recovery_invariant
  import cys_pkg::*;
(
  input  logic                    rst_n,
  input  logic [2:0]              slot,
  input  logic [NUM_CHANNELS-1:0] slot_select
);

  always_comb begin
    if (rst_n) begin
      assert (slot_select == NUM_CHANNELS'(1) << slot);
    end
  end

endmodule

bind cys_timing_recovery timing_recovery_invariant u_invariant (
  .rst_n       (rst_n),
  .slot        (slot),
  .slot_select (slot_select)
);
