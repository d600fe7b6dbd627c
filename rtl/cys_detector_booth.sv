// ---------------------------------------------------------------------------
// cys_detector_booth.sv   Radix-4 Booth digits of a multiplier
// ---------------------------------------------------------------------------

module cys_detector_booth #(
  parameter int B_BITS = 8
) (
  input  logic signed [B_BITS-1:0]       b,
  output logic [(B_BITS+1)/2-1:0][2:0]   digits
);

  localparam int DIGITS   = (B_BITS + 1) / 2;
  localparam int EXTENDED = 2 * DIGITS + 1;

  // Each digit is {negative, two, one}, the select lines of its row.
  logic [EXTENDED-1:0] multiplier;

  assign multiplier = {(2 * DIGITS)'(b), 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] triplet;

    assign triplet      = multiplier[2*j +: 3];
    assign digits[j][2] = triplet[2] && !(triplet[1] && triplet[0]);
    assign digits[j][1] = (triplet == 3'b011) || (triplet == 3'b100);
    assign digits[j][0] = triplet[1] != triplet[0];
  end

endmodule
