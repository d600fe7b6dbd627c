// ---------------------------------------------------------------------------
// cys_detector_dot.sv   Two-term signed dot product, one carry chain
// ---------------------------------------------------------------------------

module cys_detector_dot #(
  parameter int A_BITS   = 9,
  parameter int B_BITS   = 8,
  parameter int C_BITS   = 1,
  parameter int SUM_BITS = 20,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [A_BITS-1:0]     a0,
  input  logic [(B_BITS+1)/2-1:0][2:0] digits0,
  input  logic signed [A_BITS-1:0]     a1,
  input  logic [(B_BITS+1)/2-1:0][2:0] digits1,
  input  logic signed [C_BITS-1:0]     addend0,
  input  logic signed [C_BITS-1:0]     addend1,
  input  logic signed [C_BITS-1:0]     addend2,
  output logic signed [SUM_BITS-1:0]   sum
);

  localparam int DIGITS = (B_BITS + 1) / 2;

  // Radix-4 Booth rows of both products and the addends are summed in one
  // expression, so synthesis builds a single carry-save tree with one final
  // adder instead of a carry chain per product. The multipliers come as Booth
  // digits (cys_detector_booth), so a registered encoding can be shared.
  // SUBTRACT negates the second product by flipping the sign of its digits.
  function automatic logic signed [SUM_BITS-1:0] row(input logic signed [A_BITS-1:0] a,
                                                     input logic [2:0]               digit,
                                                     input logic                     flip,
                                                     input int                       position);
    logic signed [SUM_BITS-1:0] magnitude;
    magnitude = '0;
    if (digit[0]) begin
      magnitude = SUM_BITS'(a);
    end else if (digit[1]) begin
      magnitude = SUM_BITS'(a) <<< 1;
    end
    if (digit[2] != flip) begin
      magnitude = ~magnitude;
    end
    return magnitude <<< (2 * position);
  endfunction

  function automatic logic [SUM_BITS-1:0] corrections(input logic [DIGITS-1:0][2:0] digits,
                                                      input logic                   flip);
    logic [SUM_BITS-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      value[2*j] = digits[j][2] != flip;
    end
    return value;
  endfunction

  always_comb begin
    logic signed [SUM_BITS-1:0] total;
    total = SUM_BITS'(addend0) + SUM_BITS'(addend1) + SUM_BITS'(addend2);
    for (int j = 0; j < DIGITS; j++) begin
      total = total + row(a0, digits0[j], 1'b0, j)
                    + row(a1, digits1[j], SUBTRACT, j);
    end
    sum = total + $signed(corrections(digits0, 1'b0))
                + $signed(corrections(digits1, SUBTRACT));
  end

endmodule
