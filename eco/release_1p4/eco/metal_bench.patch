diff -ruN a/tb/cyanite_sync_tb.sv b/tb/cyanite_sync_tb.sv
--- a/tb/cyanite_sync_tb.sv
+++ b/tb/cyanite_sync_tb.sv
@@ -27,9 +27,11 @@
   localparam int          PHASE_GAIN       = 'h8;
   localparam int          LOCK_LEVEL       = 'hC;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4359_0001;
+  localparam logic [31:0] ID_VALUE         = 32'h4359_0002;
+  localparam logic [31:0] CTRL_DEFAULT     = 32'h0000_0000;
   localparam logic [31:0] RATE_NOMINAL     = 32'h0002_0000;
   localparam logic [31:0] STARVE_DEFAULT   = 32'd64;
+  localparam logic [31:0] BUS_ERROR        = 32'h0001_0000;
 
   // Old-polarity words of a channel after a POLARITY write: at most 20 when
   // it crosses alone, 26 behind every lower register; exactly the 17 queued
@@ -38,6 +40,11 @@
   localparam int OLD_WORDS_WAITING = 26;
   localparam int QUEUED_WORDS      = 17;
 
+  // Words of a running channel after the rising edge of presetn, the last
+  // of them within RELOAD_NS, when the reload's CTRL = 0 stops it
+  localparam int  RELOAD_WORDS     = 5;
+  localparam real RELOAD_NS        = 7500.0;
+
   localparam real DC_CLK_PERIOD_NS = 12.5;
   localparam real PCLK_PERIOD_NS   = 20.0;
   localparam real WATCHDOG_NS      = 4.0e6;
@@ -239,10 +246,21 @@
   // APB master
   // -------------------------------------------------------------------------
 
-  bit  apb_waits_allowed = 0;
-  real access_at         = 0.0;
-  int  polarity_queued   = 0;
-  int  polarity_limit    = OLD_WORDS_ALONE;
+  bit          apb_waits_allowed = 0;
+  real         access_at         = 0.0;
+  logic [31:0] idle_noise        = 32'h1234_5678;
+  int          polarity_queued   = 0;
+  int          polarity_limit    = OLD_WORDS_ALONE;
+
+  // Address, direction and data are left at random values between
+  // transfers, so that a decode not qualified by psel shows. The generator
+  // is the bench's own, to keep the runs' $urandom sequences.
+  function automatic void idle_bus();
+    idle_noise = idle_noise * 32'd1664525 + 32'd1013904223;
+    paddr      = idle_noise[31:20];
+    pwrite     = idle_noise[19];
+    pwdata     = idle_noise ^ 32'hA5A5_5A5A;
+  endfunction
 
   // One transfer, driven on falling pclk edges; at_once starts the setup
   // phase now instead of at the next falling edge
@@ -278,7 +296,7 @@
     @(negedge pclk);
     psel    = 1'b0;
     penable = 1'b0;
-    pwrite  = 1'b0;
+    idle_bus();
     if (waits > 0 && !apb_waits_allowed)
       fail($sformatf("APB access to %03h took %0d wait states", address, waits));
   endtask
@@ -438,6 +456,26 @@
     apb_expect(REG_FLAGS, {16'h0, expected}, {16'h0, mask}, $sformatf(" (FLAGS, %s)", what));
   endtask
 
+  // BUS_ERROR and the reserved bits above it
+  task automatic check_bus_error(bit expected, string what);
+    apb_expect(REG_FLAGS, expected ? BUS_ERROR : 32'h0, 32'hFFFF_0000, $sformatf(" (BUS_ERROR, %s)", what));
+  endtask
+
+  // An access that ends with pslverr, so BUS_ERROR is set
+  task automatic make_bus_error();
+    logic [31:0] data;
+    apb_read(12'h020, data, 1);
+  endtask
+
+  task automatic clear_bus_error();
+    apb_write(REG_FLAGS, BUS_ERROR);
+  endtask
+
+  // Channels start disabled, and software enables them
+  task automatic enable_channels(logic [7:0] mask);
+    apb_write(REG_CTRL, {24'h0, mask});
+  endtask
+
   // POLARITY write, announced to the monitor at its access phase
   task automatic write_polarity(logic [7:0] value, int limit = OLD_WORDS_ALONE, int queued = 0);
     polarity_limit  = limit;
@@ -514,6 +552,7 @@
     real        figure;
     real        window_start;
     all = 8'hFF;
+    enable_channels(all);
     write_polarity(8'h96);
     standard_channels();
     start_channels(all);
@@ -571,6 +610,7 @@
   task automatic run_pacing();
     logic [7:0] all;
     all = 8'hFF;
+    enable_channels(all);
     standard_channels();
 
     // Channel 0 100 ppm fast
@@ -590,7 +630,7 @@
     // complements, and would not be if INVERT went to a neighbouring channel
     write_polarity(8'hC3);
 
-    // The pair starts well after the reload has enabled the channels, so
+    // The pair starts well after CTRL has enabled the channels, so
     // both take their first beats at word 0 and have set STARVED meanwhile
     start_channels(8'hF9);
     u_source.start(1, 20000.0);
@@ -621,6 +661,29 @@
     apb_expect(REG_LOCK_STATUS, 32'h0000_FFFF, 32'h0000_FFFF, " (LOCK_STATUS)");
   endtask
 
+  // Before any CTRL write every channel is disabled. Its beats are taken and
+  // dropped, 20 us being over five times a channel's buffer, and no word
+  // leaves and no flag is set.
+  task automatic check_disabled_input();
+    longint      sent;
+    longint      made;
+    apb_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, " (CTRL before the first write)");
+    wait_us(20.0);
+    sent = 0;
+    made = 0;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      sent += u_monitor.words[c];
+      made += u_source.head[c];
+    end
+    if (sent != 0)
+      fail($sformatf("%0d words left before CTRL enabled any channel", sent));
+    if (made < 8 * 150)
+      fail($sformatf("only %0d beats were transferred with every channel disabled", made));
+    check_sources(8'hFF, "every channel disabled");
+    apb_expect(REG_FLAGS, 32'h0, 32'hFFFF_FFFF, " (FLAGS, every channel disabled)");
+    apb_expect(REG_LOCK_STATUS, 32'h0, 32'hFFFF_FFFF, " (LOCK_STATUS, every channel disabled)");
+  endtask
+
   task automatic run_overflow();
     logic [7:0] others;
     others = 8'hF7;
@@ -628,6 +691,8 @@
     u_source.beat_ppm[3] = 100000.0;
     u_monitor.ignore[3]  = 1;
     start_channels(8'hFF);
+    check_disabled_input();
+    enable_channels(8'hFF);
     wait_locked(others, 800.0, "overflow acquisition");
     check_flags(16'h0000, 16'hFFF7, "overflow start-up");
 
@@ -635,6 +700,10 @@
     wait_us(120.0);
     check_flags(16'h0008, 16'hFFFF, "one channel overflowed");
 
+    // BUS_ERROR beside OVERFLOW, each cleared alone
+    make_bus_error();
+    apb_expect(REG_FLAGS, BUS_ERROR | 32'h0000_0008, 32'hFFFF_FFFF, " (FLAGS, BUS_ERROR beside OVERFLOW)");
+
     // Channel 3 drained and back to its rate; the flag clears by W1C only
     u_source.set_beat_ppm(3, 0.0);
     u_source.muted[3] = 1;
@@ -645,6 +714,9 @@
     apb_write(REG_FLAGS, 32'h0000_0008);
     wait_us(20.0);
     check_flags(16'h0000, 16'hFFFF, "overflow cleared");
+    check_bus_error(1, "OVERFLOW cleared");
+    clear_bus_error();
+    check_bus_error(0, "cleared after OVERFLOW");
     check_sources(8'hFF, "overflow");
     check_ber(others, "overflow, other channels");
     check_status_timing();
@@ -709,6 +781,7 @@
 
   task automatic run_core_reset();
     logic [31:0] data;
+    enable_channels(8'hFF);
     standard_channels();
     start_channels(8'hFF);
     wait_locked(8'hFF, 800.0, "core_reset acquisition");
@@ -736,6 +809,12 @@
     wait_polarity(8'hFF, 40.0, "after a 2 ns core reset");
     wait_us(10.0);
 
+    // Channel 6 switched off and BUS_ERROR set; the reload must bring back
+    // this CTRL, not its reset value, and BUS_ERROR stays
+    enable_channels(8'hBF);
+    make_bus_error();
+    wait_us(10.0);
+
     // Long pulse with a beat and an APB access in the first cycle after it
     expect_restart(8'hFF);
     expect_ready = 0;
@@ -744,6 +823,7 @@
     wait_us(5.0);
     off_edge();
     rst_n = 1'b1;
+    u_monitor.clear_window_words();
     fork
       begin
         apb_read(REG_POLARITY, data, 0, 1);
@@ -753,6 +833,7 @@
         if (data != ID_VALUE)
           fail($sformatf("ID read after a core reset returned %08h", data));
         apb_expect(REG_STARVE_LIMIT, 32'd100, 32'h0000_FFFF, " (STARVE_LIMIT kept over a core reset)");
+        apb_expect(REG_CTRL, 32'h0000_00BF, 32'hFFFF_FFFF, " (CTRL kept over a core reset)");
       end
       begin
         @(posedge dc_clk);
@@ -762,9 +843,18 @@
     join
     wait_ready(3.0, "after a 5 us core reset");
     expect_ready = 1;
-    wait_locked(8'hFF, 800.0, "after a 5 us core reset");
-    expect_restart(8'h00);
+    wait_locked(8'hBF, 800.0, "after a 5 us core reset");
     check_flags(16'h0000, 16'hFFFF, "after a 5 us core reset");
+    check_bus_error(1, "kept over a core reset");
+    clear_bus_error();
+    wait_us(10.0);
+    if (u_monitor.window_words[6] != 0)
+      fail($sformatf("channel 6 sent %0d words after a core reset, although CTRL keeps it off", u_monitor.window_words[6]));
+    apb_expect(REG_LOCK_STATUS, 32'h0000_BFBF, 32'h0000_FFFF, " (LOCK_STATUS, channel 6 off after a core reset)");
+
+    enable_channels(8'hFF);
+    wait_locked(8'h40, 800.0, "channel 6 enabled again");
+    expect_restart(8'h00);
     write_polarity(8'h3C);
     wait_polarity(8'hFF, 40.0, "after a 5 us core reset");
     wait_us(20.0);
@@ -782,6 +872,7 @@
 
   task automatic run_dc_reset();
     logic [31:0] data;
+    enable_channels(8'hFF);
     standard_channels();
     start_channels(8'hFF);
     wait_locked(8'hFF, 800.0, "dc_reset acquisition");
@@ -845,7 +936,8 @@
   task automatic record_reset_values();
     logic [31:0] data;
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID)");
-    apb_expect(REG_CTRL, 32'h0000_00FF, 32'hFFFF_FFFF, " (CTRL)");
+    apb_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, " (CTRL)");
+    apb_expect(REG_FLAGS, 32'h0, 32'hFFFF_FFFF, " (FLAGS)");
     apb_expect(REG_STARVE_LIMIT, STARVE_DEFAULT, 32'hFFFF_FFFF, " (STARVE_LIMIT)");
     apb_expect(REG_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, " (MBIST_CTRL)");
     apb_expect(REG_LOCK_STATUS, 32'h0, 32'hFFFF_FFFF, " (LOCK_STATUS before any input)");
@@ -862,7 +954,7 @@
 
   task automatic check_reset_values(string what);
     apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf(" (ID, %s)", what));
-    apb_expect(REG_CTRL, 32'h0000_00FF, 32'hFFFF_FFFF, $sformatf(" (CTRL, %s)", what));
+    apb_expect(REG_CTRL, CTRL_DEFAULT, 32'hFFFF_FFFF, $sformatf(" (CTRL, %s)", what));
     apb_expect(REG_STARVE_LIMIT, STARVE_DEFAULT, 32'hFFFF_FFFF, $sformatf(" (STARVE_LIMIT, %s)", what));
     apb_expect(REG_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf(" (MBIST_CTRL, %s)", what));
     apb_expect(REG_POLARITY, 32'h0, 32'hFFFF_FFFF, $sformatf(" (POLARITY, %s)", what));
@@ -880,25 +972,56 @@
     unmapped = '{12'h020, 12'h03C, 12'h05C, 12'h09C, 12'h0FC, 12'h110, 12'h11C, 12'h1F0, 12'h200,
                  12'h21C, 12'h41C, 12'h81C, 12'hFFC};
 
-    // Unmapped addresses
+    // Good accesses, a write to the reserved bits of CTRL among them, leave
+    // BUS_ERROR clear
+    apb_read(REG_ID, data);
+    apb_read(REG_LOCK_STATUS, data);
+    apb_read(REG_MBIST_STATUS, data);
+    apb_read(REG_POLARITY, data);
+    apb_write(REG_CTRL, 32'hFFFF_FF00);
+    apb_write(REG_FLAGS, 32'h0);
+    check_bus_error(0, "after good accesses");
+
+    // Unmapped addresses, each access setting BUS_ERROR. Only a FLAGS write
+    // with bit 16 set clears it.
     foreach (unmapped[k]) begin
       apb_write(unmapped[k], 32'hFFFF_FFFF, 1);
+      check_bus_error(1, $sformatf("write to unmapped %03h", unmapped[k]));
+      clear_bus_error();
+      check_bus_error(0, "cleared");
       apb_read(unmapped[k], data, 1);
+      check_bus_error(1, $sformatf("read of unmapped %03h", unmapped[k]));
+      if (k == 0) begin
+        apb_write(REG_FLAGS, 32'h0);
+        check_bus_error(1, "FLAGS written with 0");
+        apb_write(REG_FLAGS, ~BUS_ERROR);
+        check_bus_error(1, "FLAGS written with every bit but 16");
+      end
+      clear_bus_error();
     end
+    check_bus_error(0, "after the unmapped addresses");
 
-    // Read-only registers ignore writes
-    apb_write(REG_ID, 32'h0);
-    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID after a write)");
-    apb_write(REG_LOCK_STATUS, 32'hFFFF_FFFF);
-    apb_write(REG_MBIST_STATUS, 32'hFFFF_FFFF);
-    apb_expect(REG_POLARITY, 32'h0, 32'hFFFF_FFFF, " (POLARITY after writes to the status registers)");
+    // Read-only registers refuse writes with pslverr and keep their values
+    apb_write(REG_ID, 32'h0, 1);
+    check_bus_error(1, "write to ID");
+    clear_bus_error();
+    apb_write(REG_LOCK_STATUS, 32'hFFFF_FFFF, 1);
+    check_bus_error(1, "write to LOCK_STATUS");
+    clear_bus_error();
+    apb_write(REG_MBIST_STATUS, 32'hFFFF_FFFF, 1);
+    check_bus_error(1, "write to MBIST_STATUS");
+    clear_bus_error();
+    apb_expect(REG_LOCK_STATUS, 32'h0, 32'hFFFF_FFFF, " (LOCK_STATUS after writes to the read-only registers)");
+    apb_expect(REG_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, " (MBIST_STATUS after writes to the read-only registers)");
+    apb_expect(REG_FLAGS, 32'h0, 32'hFFFF_FFFF, " (FLAGS after writes to the read-only registers)");
+    check_reset_values("after writes to the read-only registers");
 
     // Writable bits, two passes in opposite orders
     check_writable(0);
     check_writable(1);
 
     // Back to the reset values
-    apb_write(REG_CTRL, 32'h0000_00FF);
+    apb_write(REG_CTRL, CTRL_DEFAULT);
     apb_write(REG_STARVE_LIMIT, STARVE_DEFAULT);
     apb_write(REG_MBIST_CTRL, 32'h0);
     apb_write(REG_POLARITY, 32'h0);
@@ -1004,14 +1127,20 @@
     logic [31:0] data;
     data = '0;
 
-    // Every channel starves without input, once the writes of the register
-    // test have crossed. Channel 0 is switched off, so that its flag can
-    // clear while the others stay set.
+    // Every channel starves without input once enabled. Channel 0 is then
+    // switched off, so that its flag can clear while the others stay set.
+    enable_channels(8'hFF);
     for (int k = 0; k < 40 && data[15:0] != 16'hFF00; k++) begin
       wait_us(0.5);
       apb_read(REG_FLAGS, data);
     end
     check_flags(16'hFF00, 16'hFFFF, "all channels without input");
+
+    // BUS_ERROR beside STARVED; its clear leaves the core flags set
+    make_bus_error();
+    apb_expect(REG_FLAGS, BUS_ERROR | 32'h0000_FF00, 32'hFFFF_FFFF, " (FLAGS, BUS_ERROR beside STARVED)");
+    clear_bus_error();
+    apb_expect(REG_FLAGS, 32'h0000_FF00, 32'hFFFF_FFFF, " (FLAGS right after clearing BUS_ERROR alone)");
     apb_write(REG_CTRL, 32'h0000_00FE);
     wait_us(1.0);
     apb_write(REG_FLAGS, 32'h0000_0100);
@@ -1036,8 +1165,9 @@
 
   task automatic run_apb_reset();
     logic [31:0] data;
-    logic [7:0]  others;
-    others = 8'hF7;
+    logic [7:0]  running;
+    real         released_at;
+    longint      sent [NUM_CHANNELS];
     record_reset_values();
     check_register_map();
     check_flag_clear();
@@ -1057,8 +1187,9 @@
 
     // Channel 3 switched off, so it must stop sending; channel 5 can never
     // reach the highest lock thresholds, so its flags must clear
+    running = 8'hF7;
     expect_restart(8'h28);
-    apb_write(REG_CTRL, 32'h0000_00F7);
+    apb_write(REG_CTRL, {24'h0, running});
     apb_write(REG_STARVE_LIMIT, 32'd500);
     apb_write(channel_register(5, LOCK_LEVEL), 32'h7FFF_7FFF);
     wait_us(20.0);
@@ -1068,42 +1199,85 @@
       fail($sformatf("channel 3 sent %0d words while switched off in CTRL", u_monitor.window_words[3]));
     apb_expect(REG_LOCK_STATUS, 32'h0000_D7D7, 32'h0000_FFFF, " (LOCK_STATUS, channel 3 off, channel 5 at top thresholds)");
     check_flags(16'h0000, 16'hFFFF, "channel 3 switched off");
+    make_bus_error();
+    apb_expect(REG_ID, ID_VALUE);
 
-    // APB reset alone, then an access in its first pclk cycle
-    off_edge();
+    // APB reset alone, asserted between pclk edges, where prdata must clear
+    // at once. The core keeps its registers while presetn is low, so the
+    // running channels go on sending.
+    #3.7;
     presetn = 1'b0;
+    u_monitor.clear_window_words();
+    #1;
+    if (prdata != 32'h0)
+      fail($sformatf("prdata %08h 1 ns after presetn fell", prdata));
     wait_us(0.5);
     if (prdata != 32'h0 || pslverr)
       fail($sformatf("prdata %08h and pslverr %0d while presetn is low", prdata, pslverr));
-    wait_us(0.5);
+    wait_us(5.5);
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      if (running[c] && u_monitor.window_words[c] < 2)
+        fail($sformatf("channel %0d sent %0d words in 6 us of APB reset", c, u_monitor.window_words[c]));
+
+    // Release, then an access in the first pclk cycle. The reload sends the
+    // reset values with CTRL last, and CTRL = 0 stops every channel.
     off_edge();
     presetn = 1'b1;
-    u_monitor.polarity_change(8'h00, 0, OLD_WORDS_WAITING);
+    released_at = $realtime;
+    u_monitor.clear_window_words();
+    u_monitor.polarity_change(8'h00, 0, RELOAD_WORDS);
     apb_waits_allowed = 1;
-    apb_read(REG_POLARITY, data, 0, 1);
+    apb_read(REG_FLAGS, data, 0, 1);
     apb_waits_allowed = 0;
-    if (data != 32'h0)
-      fail($sformatf("POLARITY read in the first pclk cycle after an APB reset returned %08h", data));
+    if (data[31:16] != 16'h0)
+      fail($sformatf("FLAGS read in the first pclk cycle after an APB reset returned %08h, BUS_ERROR not reset", data));
     apb_read(REG_ID, data);
     if (data != ID_VALUE)
       fail($sformatf("ID read after an APB reset returned %08h", data));
-
-    // The register file is back to its reset values, and the core follows:
-    // channel 3 runs again and channel 5 locks at the default thresholds
     check_reset_values("after an APB reset");
-    wait_polarity(8'hD7, 40.0, "after an APB reset");
-    wait_locked(8'h28, 800.0, "channels 3 and 5 after an APB reset");
+
+    // The window closes RELOAD_NS after the release, and nothing follows
+    #(released_at + RELOAD_NS - $realtime);
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      sent[c] = u_monitor.window_words[c];
+      if (sent[c] > RELOAD_WORDS)
+        fail($sformatf("channel %0d sent %0d words in the reload window after an APB reset, more than %0d",
+                       c, sent[c], RELOAD_WORDS));
+    end
+    $display("words in the reload window: %0d %0d %0d %0d %0d %0d %0d %0d",
+             sent[0], sent[1], sent[2], sent[3], sent[4], sent[5], sent[6], sent[7]);
+    wait_us(30.0);
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      if (u_monitor.window_words[c] != sent[c])
+        fail($sformatf("channel %0d sent %0d words more than %0.1f us after an APB reset, with CTRL at its reset value",
+                       c, u_monitor.window_words[c] - sent[c], RELOAD_NS / 1000.0));
+    apb_expect(REG_LOCK_STATUS, 32'h0, 32'hFFFF_FFFF, " (LOCK_STATUS, every channel stopped by an APB reset)");
+    check_flags(16'h0000, 16'hFFFF, "channels stopped by an APB reset");
+    check_bus_error(0, "after an APB reset");
+
+    // Enabled again, the channels run on the reset values: channel 5 locks at
+    // the default thresholds, and INVERT 0 shows when every channel switches.
+    // A channel may have stopped after a single locked word, which no later
+    // word can place, so every stream starts afresh.
+    expect_restart(8'hFF);
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      u_monitor.forget(c);
+    enable_channels(8'hFF);
+    wait_locked(8'hFF, 800.0, "channels enabled after an APB reset");
     expect_restart(8'h00);
+    write_polarity(8'hFF);
+    wait_polarity(8'hFF, 40.0, "after an APB reset");
     wait_us(20.0);
     check_flags(16'h0000, 16'hFFFF, "apb_reset");
     apb_expect(REG_LOCK_STATUS, 32'h0000_FFFF, 32'h0000_FFFF, " (LOCK_STATUS)");
-    check_ber(others, "apb_reset");
+    check_ber(running, "apb_reset");
   endtask
 
   task automatic run_apb_write_in_core_reset();
     real        nominal;
     logic [7:0] others;
     others = 8'h9F;
+    enable_channels(8'hFF);
     standard_channels();
     start_channels(8'hFF);
     wait_locked(8'hFF, 800.0, "apb_write_in_core_reset acquisition");
@@ -1175,6 +1349,7 @@
 
   task automatic run_starve();
     logic [31:0] data;
+    enable_channels(8'hFF);
     standard_channels();
     u_source.queue_depth[2] = 32;
     u_source.queue_depth[4] = 32;
@@ -1248,6 +1423,7 @@
   task automatic run_mbist_traffic();
     logic [31:0] data;
     real         started;
+    enable_channels(8'hFF);
     standard_channels();
     start_channels(8'hFF);
     wait_locked(8'hFF, 800.0, "mbist_traffic acquisition");
@@ -1322,6 +1498,7 @@
     void'($value$plusargs("level_high=%f", level_high));
     void'($value$plusargs("low_lock_level=%h", low_lock_level));
     note($sformatf("levels %0.0f and %0.0f, LOCK_LEVEL %08h at the low end", level_low, level_high, low_lock_level));
+    enable_channels(8'hFF);
     standard_channels();
     for (int c = 0; c < NUM_CHANNELS; c++) begin
       u_source.level[c] = low[c] ? level_low : level_high;
@@ -1349,6 +1526,7 @@
   endtask
 
   task automatic run_timing_offset();
+    enable_channels(8'hFF);
     standard_channels();
 
     // Channel 0: half a sample late, RATE 1% above the true 2 samples a bit
