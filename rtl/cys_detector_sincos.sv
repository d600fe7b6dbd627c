// ---------------------------------------------------------------------------
// cys_detector_sincos.sv   Cosine and sine of a state phase
// ---------------------------------------------------------------------------

module cys_detector_sincos
  import cys_coeff_pkg::*;
(
  input  logic [PHASE_BITS-1:0]         phase,
  output logic signed [SINCOS_BITS-1:0] cosine,
  output logic signed [SINCOS_BITS-1:0] sine
);

  logic [SINCOS_INDEX_BITS-1:0] index;

  assign index  = phase[PHASE_BITS-1 -: SINCOS_INDEX_BITS];
  assign cosine = COS_TABLE[index];
  assign sine   = SIN_TABLE[index];

endmodule
