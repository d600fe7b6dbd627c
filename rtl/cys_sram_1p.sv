// ---------------------------------------------------------------------------
// cys_sram_1p.sv   Single-port 256x16 SRAM wrapper
// ---------------------------------------------------------------------------

module cys_sram_1p (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [15:0] wr_data,
  input  logic [15:0] wr_mask,
  output logic [15:0] rd_data,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_wr_data
);

  logic read_enable;
  logic bist_enable;

  // Reads only when not writing, so DOUT keeps the last read word
  assign read_enable = ~wr_en;
  assign bist_enable = bist_wr_en | bist_rd_en;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (wr_en),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_wr_en),
    .A_BIST_REN  (bist_rd_en),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wr_data),
    .A_BIST_BM   ({16{1'b1}})
  );

endmodule
