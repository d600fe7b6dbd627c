--- a/tb/cyanite_sync_tb.sv
+++ b/tb/cyanite_sync_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_FLAGS        = 12'h010;
   localparam logic [11:0] REG_MBIST_CTRL   = 12'h014;
   localparam logic [11:0] REG_MBIST_STATUS = 12'h018;
+  localparam logic [11:0] REG_POLARITY     = 12'h01C;
   localparam int          CHANNEL_BASE     = 'h100;
   localparam int          CHANNEL_STRIDE   = 'h20;
   localparam int          RATE             = 'h0;
@@ -30,6 +31,13 @@
   localparam logic [31:0] RATE_NOMINAL     = 32'h0002_0000;
   localparam logic [31:0] STARVE_DEFAULT   = 32'd64;
 
+  // Old-polarity words of a channel after a POLARITY write: at most 20 when
+  // it crosses alone, 26 behind every lower register; exactly the 17 queued
+  // words when the held output keeps the FIFO full
+  localparam int OLD_WORDS_ALONE   = 20;
+  localparam int OLD_WORDS_WAITING = 26;
+  localparam int QUEUED_WORDS      = 17;
+
   localparam real DC_CLK_PERIOD_NS = 12.5;
   localparam real PCLK_PERIOD_NS   = 20.0;
   localparam real WATCHDOG_NS      = 4.0e6;
@@ -233,6 +241,8 @@
 
   bit  apb_waits_allowed = 0;
   real access_at         = 0.0;
+  int  polarity_queued   = 0;
+  int  polarity_limit    = OLD_WORDS_ALONE;
 
   // One transfer, driven on falling pclk edges; at_once starts the setup
   // phase now instead of at the next falling edge
@@ -263,6 +273,8 @@
     end
     read_data = prdata;
     error     = pslverr;
+    if (write && address == REG_POLARITY && presetn)
+      u_monitor.polarity_change(data[7:0], polarity_queued, polarity_limit);
     @(negedge pclk);
     psel    = 1'b0;
     penable = 1'b0;
@@ -426,6 +438,56 @@
     apb_expect(REG_FLAGS, {16'h0, expected}, {16'h0, mask}, $sformatf(" (FLAGS, %s)", what));
   endtask
 
+  // POLARITY write, announced to the monitor at its access phase
+  task automatic write_polarity(logic [7:0] value, int limit = OLD_WORDS_ALONE, int queued = 0);
+    polarity_limit  = limit;
+    polarity_queued = queued;
+    apb_write(REG_POLARITY, {24'h0, value});
+    polarity_limit  = OLD_WORDS_ALONE;
+    polarity_queued = 0;
+  endtask
+
+  function automatic bit polarity_shown(logic [7:0] mask);
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      if (mask[c] && (u_monitor.change_open[c] || u_monitor.new_words[c] == 0))
+        return 0;
+    return 1;
+  endfunction
+
+  // Channels in mask must each send a word of the new polarity that
+  // continues their stream
+  task automatic wait_polarity(logic [7:0] mask, real timeout_us, string what);
+    real   deadline;
+    string counts;
+    deadline = $realtime + timeout_us * 1000.0;
+    while (!polarity_shown(mask) && $realtime < deadline && !run_over)
+      #200;
+    counts = "";
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      if (mask[c])
+        counts = {counts, $sformatf(" %0d:%0d/%0d", c, u_monitor.old_words[c], u_monitor.new_words[c])};
+    if (!polarity_shown(mask))
+      fail($sformatf("%s: channels %08b show no word of INVERT %08b within %0.0f us (old/new words%s)",
+                     what, mask, u_monitor.invert, timeout_us, counts));
+    else
+      note($sformatf("%s: INVERT %08b shown, old/new words%s", what, u_monitor.invert, counts));
+  endtask
+
+  // POLARITY changed while the held output keeps the FIFO full. Each channel
+  // closes at least three words in 768 cycles, so 6 us fill the 17 places.
+  // The output is released 16 pclk cycles after the access phase, the
+  // latest time at which INVERT may reach the core.
+  task automatic polarity_behind_hold(logic [7:0] value, string what);
+    u_monitor.ready_hold = 1;
+    wait_us(6.0);
+    write_polarity(value, OLD_WORDS_ALONE, QUEUED_WORDS);
+    #(15.5 * PCLK_PERIOD_NS);
+    u_monitor.ready_hold = 0;
+    wait_polarity(value ^ u_monitor.invert_old, 40.0, what);
+    if (u_monitor.queued_left != 0)
+      fail($sformatf("%s: only %0d words left after the change", what, QUEUED_WORDS - u_monitor.queued_left));
+  endtask
+
   // Core reset pulse; s_axis_tready must fall within three dc_clk edges
   task automatic core_reset_pulse(real width_ns);
     fork
@@ -452,6 +514,7 @@
     real        figure;
     real        window_start;
     all = 8'hFF;
+    write_polarity(8'h96);
     standard_channels();
     start_channels(all);
     wait_locked(all, 800.0, "workload acquisition");
@@ -474,6 +537,35 @@
     check_sources(all, "workload");
     check_flags(16'h0000, 16'hFFFF, "workload");
     apb_expect(REG_LOCK_STATUS, 32'h0000_FFFF, 32'h0000_FFFF, " (LOCK_STATUS)");
+
+    // POLARITY changes in traffic, alone and behind the lower registers
+    write_polarity(8'h81);
+    wait_polarity(8'h17, 40.0, "workload, POLARITY written alone");
+    rewrite_lower_registers();
+    write_polarity(8'h7E, OLD_WORDS_WAITING);
+    wait_polarity(8'hFF, 60.0, "workload, POLARITY behind the lower registers");
+    wait_us(5.0);
+    apb_expect(REG_POLARITY, 32'h0000_007E, 32'hFFFF_FFFF, " (POLARITY)");
+    check_sources(all, "workload polarity");
+    check_flags(16'h0000, 16'hFFFF, "workload polarity");
+    if (locked_mask() != all)
+      fail($sformatf("workload: channels %08b lost their position over the POLARITY changes", ~locked_mask()));
+  endtask
+
+  // Every register below POLARITY's bridge index written back to back with
+  // its present value, so that a POLARITY write waits behind them
+  task automatic rewrite_lower_registers();
+    logic [31:0] value [4 * NUM_CHANNELS];
+    logic [31:0] limit;
+    for (int k = 0; k < 4 * NUM_CHANNELS; k++)
+      apb_read(channel_register(k / 4, 4 * (k % 4)), value[k]);
+    apb_read(REG_STARVE_LIMIT, limit);
+    @(negedge pclk);
+    for (int k = 0; k < 4 * NUM_CHANNELS; k++)
+      apb_write(channel_register(k / 4, 4 * (k % 4)), value[k], 0, 1);
+    apb_write(REG_MBIST_CTRL, 32'h0, 0, 1);
+    apb_write(REG_FLAGS, 32'h0, 0, 1);
+    apb_write(REG_STARVE_LIMIT, limit, 0, 1);
   endtask
 
   task automatic run_pacing();
@@ -494,6 +586,10 @@
     u_monitor.pair_first       = 1;
     u_monitor.pair_second      = 2;
 
+    // Channel 1 inverted and channels 0 and 2 not, so the pair's words are
+    // complements, and would not be if INVERT went to a neighbouring channel
+    write_polarity(8'hC3);
+
     // The pair starts well after the reload has enabled the channels, so
     // both take their first beats at word 0 and have set STARVED meanwhile
     start_channels(8'hF9);
@@ -513,6 +609,9 @@
       wait_us(3.0);
       u_monitor.ready_hold = 0;
     end
+
+    // Every channel changes polarity behind a full FIFO, the pair swapping
+    polarity_behind_hold(8'h3C, "pacing, POLARITY changed behind a full FIFO");
     wait_us(30.0);
 
     if (u_monitor.pair_compared < 60)
@@ -614,6 +713,10 @@
     start_channels(8'hFF);
     wait_locked(8'hFF, 800.0, "core_reset acquisition");
     check_flags(16'h0000, 16'hFFFF, "core_reset start-up");
+
+    // STARVE_LIMIT shares POLARITY's transfer and must carry it unchanged
+    write_polarity(8'h3C);
+    wait_polarity(8'h3C, 40.0, "core_reset, POLARITY written");
     apb_write(REG_STARVE_LIMIT, 32'd100);
     wait_us(10.0);
 
@@ -627,6 +730,10 @@
     wait_locked(8'hFF, 800.0, "after a 2 ns core reset");
     expect_restart(8'h00);
     check_flags(16'h0000, 16'hFFFF, "after a 2 ns core reset");
+
+    // The reload restored INVERT, so its complement changes every channel
+    write_polarity(8'hC3);
+    wait_polarity(8'hFF, 40.0, "after a 2 ns core reset");
     wait_us(10.0);
 
     // Long pulse with a beat and an APB access in the first cycle after it
@@ -639,9 +746,12 @@
     rst_n = 1'b1;
     fork
       begin
-        apb_read(REG_ID, data, 0, 1);
+        apb_read(REG_POLARITY, data, 0, 1);
+        if (data != 32'h0000_00C3)
+          fail($sformatf("POLARITY read in the first pclk cycle after a core reset returned %08h", data));
+        apb_read(REG_ID, data);
         if (data != ID_VALUE)
-          fail($sformatf("ID read in the first pclk cycle after a core reset returned %08h", data));
+          fail($sformatf("ID read after a core reset returned %08h", data));
         apb_expect(REG_STARVE_LIMIT, 32'd100, 32'h0000_FFFF, " (STARVE_LIMIT kept over a core reset)");
       end
       begin
@@ -655,6 +765,8 @@
     wait_locked(8'hFF, 800.0, "after a 5 us core reset");
     expect_restart(8'h00);
     check_flags(16'h0000, 16'hFFFF, "after a 5 us core reset");
+    write_polarity(8'h3C);
+    wait_polarity(8'hFF, 40.0, "after a 5 us core reset");
     wait_us(20.0);
     check_flags(16'h0000, 16'hFFFF, "core_reset");
   endtask
@@ -674,6 +786,8 @@
     start_channels(8'hFF);
     wait_locked(8'hFF, 800.0, "dc_reset acquisition");
     check_flags(16'h0000, 16'hFFFF, "dc_reset start-up");
+    write_polarity(8'hA5);
+    wait_polarity(8'hA5, 40.0, "dc_reset, POLARITY written");
     wait_us(10.0);
 
     // Short pulse
@@ -685,6 +799,10 @@
     expect_ready = 1;
     wait_locked(8'hFF, 800.0, "after a 3 ns input reset");
     expect_restart(8'h00);
+
+    // INVERT stays over an input reset, so its complement changes every channel
+    write_polarity(8'h5A);
+    wait_polarity(8'hFF, 40.0, "after a 3 ns input reset");
     wait_us(10.0);
     check_flags(16'h0000, 16'hFFFF, "after a 3 ns input reset");
 
@@ -695,9 +813,12 @@
     dc_reset_pulse(5000.0);
     fork
       begin
-        apb_read(REG_ID, data, 0, 1);
+        apb_read(REG_POLARITY, data, 0, 1);
+        if (data != 32'h0000_005A)
+          fail($sformatf("POLARITY read in the first pclk cycle after an input reset returned %08h", data));
+        apb_read(REG_ID, data);
         if (data != ID_VALUE)
-          fail($sformatf("ID read in the first pclk cycle after an input reset returned %08h", data));
+          fail($sformatf("ID read after an input reset returned %08h", data));
       end
       begin
         @(posedge dc_clk);
@@ -712,6 +833,8 @@
     expect_ready = 1;
     wait_locked(8'hFF, 800.0, "after a 5 us input reset");
     expect_restart(8'h00);
+    write_polarity(8'hA5);
+    wait_polarity(8'hFF, 40.0, "after a 5 us input reset");
     wait_us(20.0);
     check_flags(16'h0000, 16'hFFFF, "dc_reset");
   endtask
@@ -727,6 +850,7 @@
     apb_expect(REG_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, " (MBIST_CTRL)");
     apb_expect(REG_LOCK_STATUS, 32'h0, 32'hFFFF_FFFF, " (LOCK_STATUS before any input)");
     apb_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, " (MBIST_STATUS)");
+    apb_expect(REG_POLARITY, 32'h0, 32'hFFFF_FFFF, " (POLARITY)");
     for (int c = 0; c < NUM_CHANNELS; c++) begin
       apb_expect(channel_register(c, RATE), RATE_NOMINAL, 32'hFFFF_FFFF, " (RATE)");
       for (int offset = TIMING_GAIN; offset <= LOCK_LEVEL; offset += 4) begin
@@ -741,6 +865,7 @@
     apb_expect(REG_CTRL, 32'h0000_00FF, 32'hFFFF_FFFF, $sformatf(" (CTRL, %s)", what));
     apb_expect(REG_STARVE_LIMIT, STARVE_DEFAULT, 32'hFFFF_FFFF, $sformatf(" (STARVE_LIMIT, %s)", what));
     apb_expect(REG_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf(" (MBIST_CTRL, %s)", what));
+    apb_expect(REG_POLARITY, 32'h0, 32'hFFFF_FFFF, $sformatf(" (POLARITY, %s)", what));
     for (int c = 0; c < NUM_CHANNELS; c++) begin
       apb_expect(channel_register(c, RATE), RATE_NOMINAL, 32'hFFFF_FFFF, $sformatf(" (RATE_%0d, %s)", c, what));
       for (int offset = TIMING_GAIN; offset <= LOCK_LEVEL; offset += 4)
@@ -751,8 +876,9 @@
 
   task automatic check_register_map();
     logic [31:0] data;
-    logic [11:0] unmapped [8];
-    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h110, 12'h11C, 12'h1F0, 12'h200, 12'hFFC};
+    logic [11:0] unmapped [13];
+    unmapped = '{12'h020, 12'h03C, 12'h05C, 12'h09C, 12'h0FC, 12'h110, 12'h11C, 12'h1F0, 12'h200,
+                 12'h21C, 12'h41C, 12'h81C, 12'hFFC};
 
     // Unmapped addresses
     foreach (unmapped[k]) begin
@@ -763,6 +889,9 @@
     // Read-only registers ignore writes
     apb_write(REG_ID, 32'h0);
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID after a write)");
+    apb_write(REG_LOCK_STATUS, 32'hFFFF_FFFF);
+    apb_write(REG_MBIST_STATUS, 32'hFFFF_FFFF);
+    apb_expect(REG_POLARITY, 32'h0, 32'hFFFF_FFFF, " (POLARITY after writes to the status registers)");
 
     // Writable bits, two passes in opposite orders
     check_writable(0);
@@ -772,6 +901,7 @@
     apb_write(REG_CTRL, 32'h0000_00FF);
     apb_write(REG_STARVE_LIMIT, STARVE_DEFAULT);
     apb_write(REG_MBIST_CTRL, 32'h0);
+    apb_write(REG_POLARITY, 32'h0);
     for (int c = 0; c < NUM_CHANNELS; c++) begin
       apb_write(channel_register(c, RATE), RATE_NOMINAL);
       for (int offset = TIMING_GAIN; offset <= LOCK_LEVEL; offset += 4)
@@ -780,8 +910,8 @@
   endtask
 
   // Read-write registers with their writable bits. MBIST_CTRL is written
-  // with START at 0, because a 1 starts a memory test.
-  localparam int RW_COUNT = 3 + 4 * NUM_CHANNELS;
+  // with START at 0, because a 1 starts a memory test. POLARITY comes last.
+  localparam int RW_COUNT = 4 + 4 * NUM_CHANNELS;
 
   function automatic logic [11:0] rw_address(int k);
     if (k == 0)
@@ -790,10 +920,14 @@
       return REG_STARVE_LIMIT;
     if (k == 2)
       return REG_MBIST_CTRL;
+    if (k == RW_COUNT - 1)
+      return REG_POLARITY;
     return channel_register((k - 3) / 4, 4 * ((k - 3) % 4));
   endfunction
 
   function automatic logic [31:0] rw_mask(int k);
+    if (k == RW_COUNT - 1)
+      return 32'h0000_00FF;
     if (k < 3)
       return k == 0 ? 32'h0000_00FF : (k == 1 ? 32'h0000_FFFF : 32'h0000_0002);
     case ((k - 3) % 4)
@@ -810,7 +944,7 @@
   function automatic logic [31:0] rw_pattern(int k, bit inverted);
     logic [31:0] value;
     value = 32'h9E37_79B9 * (k + 1);
-    if (k >= 3)
+    if (k >= 3 && k < RW_COUNT - 1)
       value[3:0] = 4'(4 * ((k - 3) % 4) + (k - 3) / 4);
     return (inverted ? ~value : value) & rw_mask(k);
   endfunction
@@ -917,6 +1051,10 @@
     check_flags(16'h0000, 16'hFFFF, "after W1C");
     check_lock_levels();
 
+    // Inverted words on six channels, which the APB reset must undo
+    write_polarity(8'hD7);
+    wait_polarity(8'hD7, 40.0, "apb_reset, POLARITY written");
+
     // Channel 3 switched off, so it must stop sending; channel 5 can never
     // reach the highest lock thresholds, so its flags must clear
     expect_restart(8'h28);
@@ -940,15 +1078,20 @@
     wait_us(0.5);
     off_edge();
     presetn = 1'b1;
+    u_monitor.polarity_change(8'h00, 0, OLD_WORDS_WAITING);
     apb_waits_allowed = 1;
-    apb_read(REG_ID, data, 0, 1);
+    apb_read(REG_POLARITY, data, 0, 1);
     apb_waits_allowed = 0;
+    if (data != 32'h0)
+      fail($sformatf("POLARITY read in the first pclk cycle after an APB reset returned %08h", data));
+    apb_read(REG_ID, data);
     if (data != ID_VALUE)
-      fail($sformatf("ID read in the first pclk cycle after an APB reset returned %08h", data));
+      fail($sformatf("ID read after an APB reset returned %08h", data));
 
     // The register file is back to its reset values, and the core follows:
     // channel 3 runs again and channel 5 locks at the default thresholds
     check_reset_values("after an APB reset");
+    wait_polarity(8'hD7, 40.0, "after an APB reset");
     wait_locked(8'h28, 800.0, "channels 3 and 5 after an APB reset");
     expect_restart(8'h00);
     wait_us(20.0);
@@ -979,6 +1122,7 @@
     wait_us(1.0);
     apb_write(channel_register(5, RATE), 32'h0003_0000);
     apb_expect(channel_register(5, RATE), 32'h0003_0000, 32'hFFFF_FFFF, " (RATE_5 written in a core reset)");
+    write_polarity(8'h0F);
     wait_us(1.0);
     off_edge();
     rst_n = 1'b1;
@@ -989,6 +1133,10 @@
     expect_restart(8'h00);
     check_flags(16'h0000, {others, others}, "after the core reset");
 
+    // POLARITY written in the reset reached the core in the reload
+    write_polarity(8'hF0);
+    wait_polarity(others, 40.0, "POLARITY written in a core reset, then its complement");
+
     // Three samples a bit: channels 5 and 6 deliver two thirds of the bits
     u_monitor.clear_window_words();
     wait_us(150.0);
@@ -1297,13 +1445,27 @@
     return 1;
   endfunction
 
+  function automatic int vector_words_min();
+    int fewest;
+    fewest = VECTOR_WORDS;
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      if (u_monitor.expect_next[c] - u_monitor.expect_first[c] < fewest)
+        fewest = u_monitor.expect_next[c] - u_monitor.expect_first[c];
+    return fewest;
+  endfunction
+
   task automatic run_vectors();
     logic [31:0] flags;
     logic [15:0] final_lock;
     real         deadline;
     bit          replay_over;
+    bit          changed_in_traffic;
+    bit          changed_in_hold;
     load_vectors();
 
+    // Channels off until POLARITY and CTRL are written together
+    apb_write(REG_CTRL, 32'h0);
+
     // Every channel register gets its own value; STARVE_LIMIT at its top so
     // that the start stays on the first fed beat
     for (int c = 0; c < NUM_CHANNELS; c++)
@@ -1318,6 +1480,11 @@
     wait_us(2.0);
     check_flags(16'h0000, 16'hFFFF, "before the vectors");
 
+    // The channels that this CTRL write enables start with INVERT set
+    write_polarity(8'h96);
+    apb_write(REG_CTRL, 32'h0000_00FF);
+    wait_us(2.0);
+
     // Replay 3% below the core's rate with jittered beats, so that starved
     // slots fall at random and a channel's buffer soon drains again
     for (int c = 0; c < NUM_CHANNELS; c++) begin
@@ -1334,14 +1501,27 @@
     // word waits when their next block is due, so bubbles for lack of room
     // fall as well. Each stall leaves its input in the buffer until the slower
     // input has drained it, so closer stalls could fill the buffer.
-    replay_over = 0;
-    deadline    = $realtime + 400.0e3;
+    replay_over        = 0;
+    changed_in_traffic = 0;
+    changed_in_hold    = 0;
+    deadline           = $realtime + 400.0e3;
     fork
       begin
         while (!vectors_done() && $realtime < deadline && !run_over)
           #500;
         replay_over = 1;
       end
+
+      // Every channel inverted and then plain again, in traffic
+      begin
+        while (vector_words_min() < 15 && !replay_over)
+          #500;
+        if (!replay_over) begin
+          write_polarity(8'h69);
+          wait_polarity(8'hFF, 60.0, "vectors, POLARITY changed in traffic");
+          changed_in_traffic = 1;
+        end
+      end
       begin
         int channel;
         while (!replay_over) begin
@@ -1358,6 +1538,15 @@
         while (!replay_over) begin
           u_monitor.ready_percent = $urandom_range(100, 20);
           wait_us(real'($urandom_range(8000, 2000)) / 1000.0);
+
+          // The 6 us hold of the POLARITY change stands in for a long hold
+          if (changed_in_traffic && !changed_in_hold && vector_words_min() >= 30
+              && $realtime - long_hold_at > 30.0e3) begin
+            long_hold_at = $realtime;
+            polarity_behind_hold(8'h96, "vectors, POLARITY changed behind a full FIFO");
+            changed_in_hold = 1;
+            continue;
+          end
           u_monitor.ready_hold = 1;
           if ($realtime - long_hold_at > 30.0e3 && $urandom_range(1) == 1) begin
             long_hold_at = $realtime;
@@ -1381,6 +1570,10 @@
                        u_monitor.expect_end[c] - u_monitor.expect_first[c]));
     check_sources(8'hFF, "vectors");
     check_flags(16'h0000, 16'hFFFF, "after the vectors");
+    if (!changed_in_traffic || !changed_in_hold)
+      fail($sformatf("vectors: the replay ended before both POLARITY changes (in traffic %0d, behind a hold %0d)",
+                     changed_in_traffic, changed_in_hold));
+    apb_expect(REG_POLARITY, 32'h0000_0096, 32'hFFFF_FFFF, " (POLARITY after the vectors)");
 
     // Lock flags of each channel's last step
     for (int c = 0; c < NUM_CHANNELS; c++) begin
--- a/tb/cys_tb_monitor.sv
+++ b/tb/cys_tb_monitor.sv
@@ -46,6 +46,16 @@
   int          expect_end   [NUM_CHANNELS];
   logic [33:0] expected     [EXPECT_SIZE];
 
+  // Output polarity. invert is the INVERT value that every word of a channel
+  // carries once a change has passed; invert_old the one before the change.
+  logic [7:0] invert;
+  logic [7:0] invert_old;
+  bit         change_open   [NUM_CHANNELS];
+  int         old_words     [NUM_CHANNELS];
+  int         new_words     [NUM_CHANNELS];
+  int         old_limit;
+  int         queued_left;
+
   // -------------------------------------------------------------------------
   // Alignment and counts
   // -------------------------------------------------------------------------
@@ -166,6 +176,7 @@
     end
     aligned[channel]      = 1;
     ever_aligned[channel] = 1;
+    change_open[channel]  = 0;
     reading[channel]      = reading_of;
     alignments[channel]++;
     next_index[channel]   = index;
@@ -174,20 +185,98 @@
   endfunction
 
   // -------------------------------------------------------------------------
+  // Output polarity
+  // -------------------------------------------------------------------------
+
+  // Word as the channel's stream would carry it without inversion
+  function automatic bit continues(int channel, logic [31:0] plain, logic [1:0] user);
+    if (exact[channel])
+      return expect_next[channel] < expect_end[channel] && {user, plain} == expected[expect_next[channel]];
+    if (ignore[channel] || !aligned[channel] || user != 2'b11)
+      return 0;
+    return word_errors(source_of[channel], next_index[channel], reading[channel], plain, MATCH_LIMIT) <= MATCH_LIMIT;
+  endfunction
+
+  function automatic bit trackable(int channel);
+    if (exact[channel])
+      return expect_next[channel] < expect_end[channel];
+    return aligned[channel] && !ignore[channel];
+  endfunction
+
+  // INVERT value of the next word. Queued words keep the old value; after a
+  // change in traffic a channel may send old words until its first new one.
+  function automatic bit word_invert(int channel, logic [31:0] data, logic [1:0] user);
+    if (queued_left > 0) begin
+      queued_left--;
+      old_words[channel]++;
+      return invert_old[channel];
+    end
+    if (change_open[channel]) begin
+      if (continues(channel, data ^ {32{invert_old[channel]}}, user)) begin
+        old_words[channel]++;
+        if (old_words[channel] > old_limit)
+          fail($sformatf("channel %0d sent %0d words with the old polarity after the POLARITY change, at most %0d",
+                         channel, old_words[channel], old_limit));
+        return invert_old[channel];
+      end
+      if (!continues(channel, data ^ {32{invert[channel]}}, user))
+        return invert[channel];
+      change_open[channel] = 0;
+      note($sformatf("channel %0d takes INVERT %0d after %0d old words", channel, invert[channel], old_words[channel]));
+    end
+    if (invert_old[channel] != invert[channel] && continues(channel, data ^ {32{invert[channel]}}, user))
+      new_words[channel]++;
+    return invert[channel];
+  endfunction
+
+  // A new INVERT value from its access phase on. queued is the number of
+  // words that still leave with the old value, in port order, when the
+  // change crosses while the output is held; limit bounds each channel's
+  // old words after a change in traffic.
+  function automatic void polarity_change(logic [7:0] value, int queued, int limit);
+    if (queued_left > 0 || changes_open() != 8'h00)
+      fail("POLARITY changed again before the last change was seen on every channel");
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      change_open[c] = queued == 0 && value[c] != invert[c] && trackable(c);
+      old_words[c]   = 0;
+      new_words[c]   = 0;
+    end
+    invert_old  = invert;
+    invert      = value;
+    queued_left = queued;
+    old_limit   = limit;
+  endfunction
+
+  function automatic logic [7:0] changes_open();
+    logic [7:0] mask;
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      mask[c] = change_open[c];
+    return mask;
+  endfunction
+
+  // -------------------------------------------------------------------------
   // Word handling
   // -------------------------------------------------------------------------
 
-  function automatic void compare_exact(int channel, logic [31:0] data, logic [1:0] user);
-    int k;
-    k = expect_next[channel];
+  // data has the word's expected inversion undone
+  function automatic void compare_exact(int channel, logic [31:0] data, logic [1:0] user, bit inverted);
+    int          k;
+    logic [31:0] sent;
+    logic [31:0] model;
+    k    = expect_next[channel];
+    sent = data ^ {32{inverted}};
     if (k >= expect_end[channel]) begin
       fail($sformatf("channel %0d sent word %08h with flags %b after all its %0d expected words",
-                     channel, data, user, expect_end[channel] - expect_first[channel]));
+                     channel, sent, user, expect_end[channel] - expect_first[channel]));
       return;
     end
-    if ({user, data} != expected[k])
+    model = expected[k][31:0] ^ {32{inverted}};
+    if ({user, ~data} == expected[k])
+      fail($sformatf("channel %0d word %0d is %08h, the inverse of the expected %08h with INVERT %0d",
+                     channel, k - expect_first[channel], sent, model, inverted));
+    else if ({user, data} != expected[k])
       fail($sformatf("channel %0d word %0d is %08h with flags %b, the model expects %08h with flags %b",
-                     channel, k - expect_first[channel], data, user, expected[k][31:0], expected[k][33:32]));
+                     channel, k - expect_first[channel], sent, user, model, expected[k][33:32]));
     expect_next[channel] = k + 1;
   endfunction
 
@@ -204,7 +293,7 @@
     if (k < PAIR_WORDS && pair_count[1 - side] > k) begin
       pair_compared++;
       if (pair_store[0][int'(k)] != pair_store[1][int'(k)])
-        fail($sformatf("channels %0d and %0d take the same samples but their word %0d differs: %09h and %09h",
+        fail($sformatf("channels %0d and %0d take the same samples but their word %0d differs, INVERT undone: %09h and %09h",
                        pair_first, pair_second, k, pair_store[0][int'(k)], pair_store[1][int'(k)]));
     end
   endfunction
@@ -214,11 +303,14 @@
     int     errors;
     longint index;
     int     reading_of;
+    bit     inverted;
+    inverted = word_invert(channel, data, user);
+    data     = data ^ {32{inverted}};
     words[channel]++;
     window_words[channel]++;
     pair_record(channel, data, user);
     if (exact[channel]) begin
-      compare_exact(channel, data, user);
+      compare_exact(channel, data, user, inverted);
       return;
     end
     if (ignore[channel])
@@ -235,6 +327,9 @@
           accept(channel, data);
           return;
         end
+        if (word_errors(source_of[channel], next_index[channel], reading[channel], ~data, MATCH_LIMIT) <= MATCH_LIMIT)
+          fail($sformatf("channel %0d sent word %08h inverted, against INVERT %0d", channel, data ^ {32{inverted}},
+                         inverted));
         aligned[channel]       = 0;
         pending_valid[channel] = 1;
         pending_word[channel]  = data;
@@ -291,6 +386,7 @@
   function automatic void forget(int channel);
     aligned[channel]       = 0;
     pending_valid[channel] = 0;
+    change_open[channel]   = 0;
   endfunction
 
   function automatic void clear_counts();
@@ -355,6 +451,10 @@
     held_beat     = 0;
     reset_seen    = 0;
     m_axis_tready = 0;
+    invert        = 8'h00;
+    invert_old    = 8'h00;
+    old_limit     = 0;
+    queued_left   = 0;
     for (int c = 0; c < NUM_CHANNELS; c++) begin
       source_of[c]     = c;
       allow_restart[c] = 0;
@@ -382,6 +482,9 @@
       expect_first[c]  = 0;
       expect_next[c]   = 0;
       expect_end[c]    = 0;
+      change_open[c]   = 0;
+      old_words[c]     = 0;
+      new_words[c]     = 0;
     end
   end
 
