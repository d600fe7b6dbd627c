diff -ruN a/rtl/cys_apb_regs.sv b/rtl/cys_apb_regs.sv
--- a/rtl/cys_apb_regs.sv
+++ b/rtl/cys_apb_regs.sv
@@ -71,6 +71,7 @@
   logic [1:0]  flags_settle;
   logic [15:0] flags_mask;
   logic        flags_quiet;
+  logic        bus_error;
   logic [17:0] rate [NUM_CHANNELS];
   logic [3:0]  kp_shift [NUM_CHANNELS];
   logic [3:0]  ki_shift [NUM_CHANNELS];
@@ -130,7 +131,7 @@
 
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
-      ctrl         <= '1;
+      ctrl         <= '0;
       starve_limit <= 16'd64;
       inject       <= 1'b0;
     end else begin
@@ -331,6 +332,7 @@
           read_value[15:0] = status_word[15:0];
         end
         ADDR_FLAGS: begin
+          read_value[16]   = bus_error;
           read_value[15:0] = status_word[31:16] & ~flags_mask;
         end
         ADDR_MBIST_CTRL: begin
@@ -356,11 +358,24 @@
       prdata  <= '0;
     end else begin
       pready  <= 1'b1;
-      pslverr <= capture & ~mapped;
+      // A write to a read-only register ends with an error and is ignored
+      pslverr <= capture & (~mapped | (pwrite & ~writable));
       if (capture) begin
         prdata <= (pwrite || !mapped) ? 32'h0000_0000 : read_value;
       end
     end
   end
 
+  // BUS_ERROR stays on the APB side and is not sent to the core. A FLAGS
+  // write never ends with an error, so the set and the clear never meet.
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      bus_error <= 1'b0;
+    end else if (access && pready && pslverr) begin
+      bus_error <= 1'b1;
+    end else if (write_flags && pwdata[16]) begin
+      bus_error <= 1'b0;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/cys_pkg.sv b/rtl/cys_pkg.sv
--- a/rtl/cys_pkg.sv
+++ b/rtl/cys_pkg.sv
@@ -34,7 +34,7 @@
   localparam logic [2:0] CH_PHASE_GAIN  = 3'd2;
   localparam logic [2:0] CH_LOCK_LEVEL  = 3'd3;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4359_0001;
+  localparam logic [31:0] ID_VALUE      = 32'h4359_0002;
   localparam logic [17:0] RATE_DEFAULT  = 18'h2_0000;
 
 endpackage
