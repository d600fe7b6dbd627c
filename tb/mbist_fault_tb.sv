// ---------------------------------------------------------------------------
// mbist_fault_tb.sv   Memory test faults at the last read of each macro
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_fault_tb;

  localparam real CLK_PERIOD_NS    = 7.142;
  localparam real DC_CLK_PERIOD_NS = 12.5;
  localparam real PCLK_PERIOD_NS   = 20.0;

  localparam logic [11:0] REG_MBIST_CTRL   = 12'h014;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h018;

  // Reads of one March C- pass: five read elements of 256 words
  localparam int READS = 1280;

  logic        clk      = 1'b0;
  logic        dc_clk   = 1'b0;
  logic        pclk     = 1'b0;
  logic        rst_n    = 1'b0;
  logic        dc_rst_n = 1'b0;
  logic        presetn  = 1'b0;
  logic [11:0] paddr    = 12'h0;
  logic        psel     = 1'b0;
  logic        penable  = 1'b0;
  logic        pwrite   = 1'b0;
  logic [31:0] pwdata   = 32'h0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire  [2:0]  m_axis_tid;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire  [7:0]  scan_out;

  int          failures = 0;

  cyanite_sync dut (
    .dc_clk        (dc_clk),
    .dc_rst_n      (dc_rst_n),
    .s_axis_tdata  (96'h0),
    .s_axis_tid    (3'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0)    clk    = ~clk;
  always #(DC_CLK_PERIOD_NS / 2.0) dc_clk = ~dc_clk;
  always #(PCLK_PERIOD_NS / 2.0)   pclk   = ~pclk;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  // ---------------------------------------------------------------------------
  // Fault at the last read
  // ---------------------------------------------------------------------------

  // The compare inputs are the read registers beside the macros. Bit 0 of
  // macro target's word is inverted for the one cycle in which the last read
  // is compared: a sample buffer macro is compared while read_d3 is high, a
  // survivor macro while read_d2 is high.
  int               target   = -1;
  bit               counting = 0;
  int               reads    = 0;
  bit               forced   = 0;
  logic [3:0][31:0] sample_word;
  logic [127:0]     survivor_word;

  always @(negedge clk) begin
    if (forced) begin
      release dut.sb_bist_rd_data;
      release dut.sv_bist_rd_data;
      forced = 0;
    end
    if (counting && (target >= 0 && target < 4 ? dut.u_mbist.read_d3 : dut.u_mbist.read_d2)) begin
      reads++;
      if (reads == READS && target >= 0) begin
        sample_word   = dut.sb_bist_rd_data;
        survivor_word = dut.sv_bist_rd_data;
        if (target < 4) begin
          sample_word[target][0] = ~sample_word[target][0];
          force dut.sb_bist_rd_data = sample_word;
        end else begin
          survivor_word[16*(target-4)] = ~survivor_word[16*(target-4)];
          force dut.sv_bist_rd_data = survivor_word;
        end
        forced = 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_test(input int macro);
    logic [31:0] status;
    logic [11:0] expected;
    real         started;
    target   = macro;
    counting = 1;
    reads    = 0;
    expected = macro < 0 ? 12'h000 : 12'(1 << macro);
    apb_write(REG_MBIST_CTRL, 32'h1);
    started = $realtime;
    do begin
      #1000.0;
      apb_read(REG_MBIST_STATUS, status);
    end while (status[0] !== 1'b1 && $realtime - started < 100000.0);
    $display("MBIST macro %0d status %h, %0d reads", macro, status, reads);
    if (status[0] !== 1'b1)
      fail($sformatf("macro %0d: no DONE after 100 us", macro));
    else if (reads != READS)
      fail($sformatf("macro %0d: %0d reads compared, not %0d", macro, reads, READS));
    else if (status[1] !== (macro < 0) || status[27:16] !== expected)
      fail($sformatf("macro %0d: PASS %b, fail bits %03h, expected PASS %b and %03h",
                     macro, status[1], status[27:16], macro < 0, expected));
    counting = 0;
  endtask

  initial begin
    #200.3;
    presetn = 1'b1;
    #37.1;
    dc_rst_n = 1'b1;
    #41.3;
    rst_n = 1'b1;
    #1000.0;
    run_test(-1);
    for (int macro = 0; macro < 12; macro++)
      run_test(macro);
    if (failures == 0)
      $display("MBIST FAULTS PASS");
    else
      $display("MBIST FAULTS FAIL");
    $finish;
  end

endmodule

// Two-state model of the kit clock gate, in place of its UDP model
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
