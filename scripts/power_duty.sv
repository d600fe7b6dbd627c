// ---------------------------------------------------------------------------
// power_duty.sv   Time high of a group of netlist nets
// ---------------------------------------------------------------------------

module power_duty #(
  parameter int WIDTH = 64,
  parameter int BASE  = 0
) (
  input wire [WIDTH-1:0] level
);

  real              high  [WIDTH];
  real              since [WIDTH];
  logic [WIDTH-1:0] last  = '0;
  bit               start = 1'b0;
  string            path;

  // The first pass at time 0 takes the nets' starting levels, which need
  // not differ from the simulator's own starting values and so raise no
  // event of the nets
  initial begin
    foreach (high[i]) begin
      high[i]  = 0.0;
      since[i] = 0.0;
    end
    start = 1'b1;
  end

  // A change and its return within one time step add nothing
  always @(level or start) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (level[i] !== last[i]) begin
        if (last[i] === 1'b1)
          high[i] += $realtime - since[i];
        since[i] = $realtime;
      end
    end
    last = level;
  end

  // One line a net: its number and its time high in ns
  final begin
    int handle;
    if ($value$plusargs("duty=%s", path)) begin
      handle = $fopen(path, "a");
      for (int i = 0; i < WIDTH; i++)
        $fdisplay(handle, "%0d %0.3f", BASE + i, high[i] + (last[i] === 1'b1 ? $realtime - since[i] : 0.0));
      $fclose(handle);
    end
  end

endmodule
