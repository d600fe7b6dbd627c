// ---------------------------------------------------------------------------
// cys_output.sv   Word arbiter, output FIFO and AXI4-Stream master
// ---------------------------------------------------------------------------

module cys_output
  import cys_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // Data polarity per channel, applied as a word enters the FIFO
  input  logic [NUM_CHANNELS-1:0]     invert,

  // Finished words from the traceback
  input  logic [NUM_CHANNELS-1:0]     word_valid,
  input  logic [NUM_CHANNELS*32-1:0]  word_data,
  input  logic [NUM_CHANNELS*2-1:0]   word_user,
  output logic [NUM_CHANNELS-1:0]     word_taken,

  // Bit output
  output logic [31:0]                 m_axis_tdata,
  output logic [2:0]                  m_axis_tid,
  output logic [1:0]                  m_axis_tuser,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready
);

  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);

  typedef struct packed {
    logic [1:0]  user;
    logic [2:0]  channel;
    logic [31:0] data;
  } entry_t;

  logic [2:0]              last_grant;
  logic [2:0]              grant;
  logic                    grant_any;
  logic                    push;
  logic                    pop;
  logic                    load;
  logic                    full;
  logic                    empty;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  entry_t                  incoming;
  entry_t                  head;
  entry_t                  storage [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0] entry_clk;

  // ---------------------------------------------------------------------------
  // Round robin over finished words
  // ---------------------------------------------------------------------------

  always_comb begin
    grant     = last_grant;
    grant_any = 1'b0;
    for (int i = NUM_CHANNELS; i >= 1; i--) begin
      if (word_valid[3'(last_grant + 3'(i))]) begin
        grant     = 3'(last_grant + 3'(i));
        grant_any = 1'b1;
      end
    end
  end

  assign full = count == (POINTER_BITS + 1)'(OUTPUT_DEPTH);
  assign push = grant_any & ~full;

  always_comb begin
    word_taken = '0;
    word_taken[grant] = push;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 3'd7;
    end else if (push) begin
      last_grant <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO storage, one clock gate per entry
  // ---------------------------------------------------------------------------

  assign incoming.user    = word_user[2*grant +: 2];
  assign incoming.channel = grant;
  // A word's polarity is decided as it is written into the FIFO: the words
  // already queued and the output register keep the polarity they were
  // written with.
  assign incoming.data    = word_data[32*grant +: 32] ^ {32{invert[grant]}};

  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_entry
    entry_t value;

    cys_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= incoming;
    end

    assign storage[e] = value;
  end

  assign head = storage[read_pointer];

  // ---------------------------------------------------------------------------
  // Pointers and output register
  // ---------------------------------------------------------------------------

  // Ready only opens the output register; everything it loads is prepared
  // from flops, to keep the port's input budget.
  assign empty = count == '0;
  assign load  = ~m_axis_tvalid | m_axis_tready;
  assign pop   = load & ~empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tid    <= '0;
      m_axis_tuser  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (load) begin
        m_axis_tvalid <= ~empty;
      end
      if (pop) begin
        m_axis_tdata <= head.data;
        m_axis_tid   <= head.channel;
        m_axis_tuser <= head.user;
      end
    end
  end

endmodule
