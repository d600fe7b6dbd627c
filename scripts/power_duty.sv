// ---------------------------------------------------------------------------
// power_duty.sv   Time high of the nets at the SRAM pins
// ---------------------------------------------------------------------------

module power_duty #(
  parameter int WIDTH = 1
) (
  input wire [WIDTH-1:0] level
);

  real              high  [WIDTH];
  real              since [WIDTH];
  logic [WIDTH-1:0] last;
  string            path;

  initial begin
    foreach (high[i]) begin
      high[i]  = 0.0;
      since[i] = 0.0;
    end
    last = '0;
  end

  always @(level) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (level[i] !== last[i]) begin
        if (last[i] === 1'b1)
          high[i] += $realtime - since[i];
        since[i] = $realtime;
      end
    end
    last = level;
  end

  // One line a bit: index and time high in ns
  final begin
    int handle;
    if ($value$plusargs("duty=%s", path)) begin
      handle = $fopen(path, "w");
      for (int i = 0; i < WIDTH; i++)
        $fdisplay(handle, "%0d %0.3f", i, high[i] + (last[i] === 1'b1 ? $realtime - since[i] : 0.0));
      $fclose(handle);
    end
  end

endmodule
