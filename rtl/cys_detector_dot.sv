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
  input  logic signed [A_BITS-1:0]   a0,
  input  logic signed [B_BITS-1:0]   b0,
  input  logic signed [A_BITS-1:0]   a1,
  input  logic signed [B_BITS-1:0]   b1,
  input  logic signed [C_BITS-1:0]   addend0,
  input  logic signed [C_BITS-1:0]   addend1,
  input  logic signed [C_BITS-1:0]   addend2,
  output logic signed [SUM_BITS-1:0] sum
);

  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int EXTENDED = 2 * DIGITS + 1;

  // Radix-4 Booth rows of both products and the addends are summed in one
  // expression, so synthesis builds a single carry-save tree with one final
  // adder instead of a carry chain per product. SUBTRACT negates the second
  // product by flipping the sign of its digits.
  function automatic logic negative_digit(input logic [2:0] triplet, input logic flip);
    return (triplet[2] && !(triplet[1] && triplet[0])) != flip;
  endfunction

  function automatic logic signed [SUM_BITS-1:0] row(input logic signed [A_BITS-1:0] a,
                                                     input logic [2:0]               triplet,
                                                     input logic                     flip,
                                                     input int                       digit);
    logic signed [SUM_BITS-1:0] magnitude;
    logic                       negative;
    negative = negative_digit(triplet, flip);
    case (triplet)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = SUM_BITS'(a);
      3'b011, 3'b100:                 magnitude = SUM_BITS'(a) <<< 1;
      default:                        magnitude = '0;
    endcase
    if (negative) begin
      magnitude = ~magnitude;
    end
    return magnitude <<< (2 * digit);
  endfunction

  function automatic logic [SUM_BITS-1:0] corrections(input logic [EXTENDED-1:0] multiplier,
                                                      input logic                flip);
    logic [SUM_BITS-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      value[2*j] = negative_digit(multiplier[2*j +: 3], flip);
    end
    return value;
  endfunction

  logic [EXTENDED-1:0] multiplier0;
  logic [EXTENDED-1:0] multiplier1;

  assign multiplier0 = {(2 * DIGITS)'(b0), 1'b0};
  assign multiplier1 = {(2 * DIGITS)'(b1), 1'b0};

  always_comb begin
    logic signed [SUM_BITS-1:0] total;
    total = SUM_BITS'(addend0) + SUM_BITS'(addend1) + SUM_BITS'(addend2);
    for (int j = 0; j < DIGITS; j++) begin
      total = total + row(a0, multiplier0[2*j +: 3], 1'b0, j)
                    + row(a1, multiplier1[2*j +: 3], SUBTRACT, j);
    end
    sum = total + $signed(corrections(multiplier0, 1'b0))
                + $signed(corrections(multiplier1, SUBTRACT));
  end

endmodule
