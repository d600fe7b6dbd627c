// ---------------------------------------------------------------------------
// dot_compare.sv   Dot product against its 1.4 form on random operands
// ---------------------------------------------------------------------------

module dot_compare #(
  parameter int A_BITS   = 9,
  parameter int B_BITS   = 8,
  parameter int SUM_BITS = 18,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic clk,
  input  logic check,
  output int   compared,
  output int   failed
);

  localparam int DIGITS = (B_BITS + 1) / 2;

  logic signed [A_BITS-1:0]   a0;
  logic signed [A_BITS-1:0]   a1;
  logic signed [B_BITS-1:0]   b0;
  logic signed [B_BITS-1:0]   b1;
  logic [DIGITS-1:0][2:0]     any0;
  logic [DIGITS-1:0][2:0]     any1;
  logic [DIGITS-1:0][2:0]     booth0;
  logic [DIGITS-1:0][2:0]     booth1;
  logic [DIGITS-1:0][2:0]     digits0;
  logic [DIGITS-1:0][2:0]     digits1;
  logic                       encoded;
  logic [2:0]                 addends;
  logic signed [SUM_BITS-1:0] expected;
  logic signed [SUM_BITS-1:0] sum;

  // Digits are a Booth encoding half of the time and any code otherwise,
  // since both forms must agree on every input.
  cys_detector_booth #(
    .B_BITS (B_BITS)
  ) u_booth0 (
    .b      (b0),
    .digits (booth0)
  );

  cys_detector_booth #(
    .B_BITS (B_BITS)
  ) u_booth1 (
    .b      (b1),
    .digits (booth1)
  );

  assign digits0 = encoded ? booth0 : any0;
  assign digits1 = encoded ? booth1 : any1;

  reference_detector_dot #(
    .A_BITS   (A_BITS),
    .B_BITS   (B_BITS),
    .SUM_BITS (SUM_BITS),
    .SUBTRACT (SUBTRACT)
  ) u_reference (
    .a0      (a0),
    .digits0 (digits0),
    .a1      (a1),
    .digits1 (digits1),
    .addend0 (addends[0]),
    .addend1 (addends[1]),
    .addend2 (addends[2]),
    .sum     (expected)
  );

  cys_detector_dot #(
    .A_BITS   (A_BITS),
    .B_BITS   (B_BITS),
    .SUM_BITS (SUM_BITS),
    .SUBTRACT (SUBTRACT)
  ) u_dot (
    .a0      (a0),
    .digits0 (digits0),
    .a1      (a1),
    .digits1 (digits1),
    .addend0 (addends[0]),
    .addend1 (addends[1]),
    .addend2 (addends[2]),
    .sum     (sum)
  );

  // Uniform, or one of the two extremes one time in eight
  function automatic logic [31:0] operand(input int bits);
    logic [31:0] value;
    value = $urandom();
    if ($urandom_range(7) == 0) begin
      value = $urandom_range(1) ? ~(32'hffff_ffff << (bits - 1)) : (32'hffff_ffff << (bits - 1));
    end
    return value;
  endfunction

  initial begin
    compared = 0;
    failed   = 0;
  end

  always @(posedge clk) begin
    if (check) begin
      compared <= compared + 1;
      if (sum !== expected) begin
        failed <= failed + 1;
        if (failed < 4) begin
          $display("EQUIV FAIL dot %0d %0d %0d %0d: a0 %0d digits0 %h a1 %0d digits1 %h addends %b gives %0d, 1.4 form %0d",
                   A_BITS, B_BITS, SUM_BITS, SUBTRACT, a0, digits0, a1, digits1, addends, sum, expected);
        end
      end
    end

    a0      <= A_BITS'(operand(A_BITS));
    a1      <= A_BITS'(operand(A_BITS));
    b0      <= B_BITS'(operand(B_BITS));
    b1      <= B_BITS'(operand(B_BITS));
    any0    <= (3 * DIGITS)'({$urandom(), $urandom()});
    any1    <= (3 * DIGITS)'({$urandom(), $urandom()});
    encoded <= 1'($urandom());
    addends <= 3'($urandom());
  end

endmodule
