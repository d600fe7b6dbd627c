diff -ruN a/rtl/cyanite_sync.sv b/rtl/cyanite_sync.sv
--- a/rtl/cyanite_sync.sv
+++ b/rtl/cyanite_sync.sv
@@ -135,6 +135,7 @@
   logic [NUM_CHANNELS*32-1:0] lock_level;
   logic                       mbist_start;
   logic                       mbist_inject;
+  logic [NUM_CHANNELS-1:0]    invert;
   logic [NUM_CHANNELS-1:0]    overflow_event;
   logic [NUM_CHANNELS-1:0]    starved_event;
   logic [NUM_CHANNELS-1:0]    lock_timing;
@@ -209,6 +210,7 @@
     .lock_level     (lock_level),
     .mbist_start    (mbist_start),
     .mbist_inject   (mbist_inject),
+    .invert         (invert),
     .overflow_event (overflow_event),
     .starved_event  (starved_event),
     .lock_timing    (lock_timing),
@@ -469,6 +471,7 @@
     .clk           (clk),
     .rst_n         (core_rst_n),
     .test_enable   (test_enable),
+    .invert        (invert),
     .word_valid    (word_valid),
     .word_data     (word_data),
     .word_user     (word_user),
diff -ruN a/rtl/cys_apb_regs.sv b/rtl/cys_apb_regs.sv
--- a/rtl/cys_apb_regs.sv
+++ b/rtl/cys_apb_regs.sv
@@ -35,6 +35,8 @@
 
   // Transfer index of each core register. Channel registers come first, so
   // settings written together with CTRL reach the core ahead of the enable.
+  // POLARITY travels in the STARVE_LIMIT transfer (bits [23:16]), so its
+  // index lies below CTRL's and a write of either sends both.
   localparam logic [5:0] INDEX_MBIST_CTRL   = 6'd32;
   localparam logic [5:0] INDEX_FLAGS        = 6'd33;
   localparam logic [5:0] INDEX_STARVE_LIMIT = 6'd34;
@@ -52,12 +54,14 @@
   logic        write_starve;
   logic        write_flags;
   logic        write_mbist;
+  logic        write_polarity;
   logic        launch_flags;
   logic        launch_mbist;
 
   logic [7:0]  ctrl;
   logic [15:0] starve_limit;
   logic        inject;
+  logic [NUM_CHANNELS-1:0] polarity;
   logic        start_pending;
   logic        start_inflight;
   logic [1:0]  start_settle;
@@ -88,12 +92,13 @@
   // slave waits for pready and then gets its data, instead of stale zeros.
   assign capture    = psel & ~(penable & pready);
   assign is_channel = word[9:6] == ADDR_CHANNEL_BASE[9:6] && word[2] == 1'b0;
-  assign mapped     = word <= ADDR_MBIST_STATUS || is_channel;
+  assign mapped     = word <= ADDR_POLARITY || is_channel;
   assign writable   = is_channel
                     || word == ADDR_CTRL
                     || word == ADDR_STARVE_LIMIT
                     || word == ADDR_FLAGS
-                    || word == ADDR_MBIST_CTRL;
+                    || word == ADDR_MBIST_CTRL
+                    || word == ADDR_POLARITY;
 
   always_comb begin
     if (is_channel) begin
@@ -102,7 +107,7 @@
       index = INDEX_MBIST_CTRL;
     end else if (word == ADDR_FLAGS) begin
       index = INDEX_FLAGS;
-    end else if (word == ADDR_STARVE_LIMIT) begin
+    end else if (word == ADDR_STARVE_LIMIT || word == ADDR_POLARITY) begin
       index = INDEX_STARVE_LIMIT;
     end else begin
       index = INDEX_CTRL;
@@ -117,6 +122,7 @@
   assign write_starve = write_pulse & (word == ADDR_STARVE_LIMIT);
   assign write_flags  = write_pulse & (word == ADDR_FLAGS);
   assign write_mbist  = write_pulse & (word == ADDR_MBIST_CTRL);
+  assign write_polarity = write_pulse & (word == ADDR_POLARITY);
 
   // ---------------------------------------------------------------------------
   // Register file
@@ -140,6 +146,15 @@
     end
   end
 
+  // INVERT, one bit a channel
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      polarity <= '0;
+    end else if (write_polarity) begin
+      polarity <= pwdata[NUM_CHANNELS-1:0];
+    end
+  end
+
   for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
     logic write_channel;
 
@@ -269,6 +284,7 @@
         INDEX_STARVE_LIMIT: begin
           send_addr       = ADDR_STARVE_LIMIT;
           send_data[15:0] = starve_limit;
+          send_data[23:16] = polarity;
         end
         default: begin
           send_addr       = ADDR_CTRL;
@@ -324,6 +340,9 @@
           read_value[27:16] = status_word[46:35];
           read_value[1:0]   = status_word[33:32] & {2{~start_busy}};
         end
+        ADDR_POLARITY: begin
+          read_value[NUM_CHANNELS-1:0] = polarity;
+        end
         default: begin
         end
       endcase
diff -ruN a/rtl/cys_core_regs.sv b/rtl/cys_core_regs.sv
--- a/rtl/cys_core_regs.sv
+++ b/rtl/cys_core_regs.sv
@@ -25,6 +25,7 @@
   output logic [NUM_CHANNELS*32-1:0]  lock_level,
   output logic                        mbist_start,
   output logic                        mbist_inject,
+  output logic [NUM_CHANNELS-1:0]     invert,
 
   // Events and status sources
   input  logic [NUM_CHANNELS-1:0]     overflow_event,
@@ -106,6 +107,16 @@
     end
   end
 
+  // INVERT arrives in the STARVE_LIMIT transfer, bits [23:16]. It is loaded
+  // through an enable on the free-running clock, not a gate of its own.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invert <= '0;
+    end else if (write_starve) begin
+      invert <= cfg_data[16 +: NUM_CHANNELS];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Channel registers, one clock gate each
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/cys_output.sv b/rtl/cys_output.sv
--- a/rtl/cys_output.sv
+++ b/rtl/cys_output.sv
@@ -9,6 +9,9 @@
   input  logic                        rst_n,
   input  logic                        test_enable,
 
+  // Data polarity per channel, applied as a word enters the FIFO
+  input  logic [NUM_CHANNELS-1:0]     invert,
+
   // Finished words from the traceback
   input  logic [NUM_CHANNELS-1:0]     word_valid,
   input  logic [NUM_CHANNELS*32-1:0]  word_data,
@@ -84,7 +87,10 @@
 
   assign incoming.user    = word_user[2*grant +: 2];
   assign incoming.channel = grant;
-  assign incoming.data    = word_data[32*grant +: 32];
+  // A word's polarity is decided as it is written into the FIFO: the words
+  // already queued and the output register keep the polarity they were
+  // written with.
+  assign incoming.data    = word_data[32*grant +: 32] ^ {32{invert[grant]}};
 
   for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_entry
     entry_t value;
diff -ruN a/rtl/cys_pkg.sv b/rtl/cys_pkg.sv
--- a/rtl/cys_pkg.sv
+++ b/rtl/cys_pkg.sv
@@ -25,6 +25,7 @@
   localparam logic [9:0] ADDR_FLAGS        = 10'h004;
   localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h005;
   localparam logic [9:0] ADDR_MBIST_STATUS = 10'h006;
+  localparam logic [9:0] ADDR_POLARITY     = 10'h007;
   localparam logic [9:0] ADDR_CHANNEL_BASE = 10'h040;
 
   // Per-channel registers: word offset within the 8-word channel window
diff -ruN a/model/cyanite_model.py b/model/cyanite_model.py
--- a/model/cyanite_model.py
+++ b/model/cyanite_model.py
@@ -475,7 +475,8 @@
 
 class Receiver:
     def __init__(self, num_states=4, rate=0x20000,
-                 timing_gain=None, phase_gain=None, lock_level=None, open_loop=False):
+                 timing_gain=None, phase_gain=None, lock_level=None, open_loop=False,
+                 invert=False):
         if timing_gain is None:
             timing_gain = f.timing_gain_default()
         if phase_gain is None:
@@ -487,6 +488,14 @@
         self.loop = LoopFilter(timing_gain & 0xF, (timing_gain >> 8) & 0xF)
         self.traceback = Traceback(num_states)
         self.open_loop = open_loop
+        # POLARITY's INVERT bit of this channel: every data bit of a word is
+        # inverted as the word is closed (the block applies it at the output
+        # FIFO's write). It may be changed between calls of run(), or between
+        # words through set_invert(), and does not restart the channel.
+        self.invert = bool(invert)
+
+    def set_invert(self, invert):
+        self.invert = bool(invert)
 
     def restart(self, start_sample=1):
         self.front.restart(start_sample)
@@ -507,6 +516,8 @@
             ted, survivors, best = self.detector.step(y0, y1, ym, record)
             self.loop.push(0 if self.open_loop else ted)
             word = self.traceback.push(survivors, best)
+            if word is not None and self.invert:
+                word = [b ^ 1 for b in word]
             if word is not None:
                 decided.extend(word)
             locks.append((self.detector.timing_lock, self.detector.phase_lock))
