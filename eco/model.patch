# ============================================================================
# model.patch
# ECO 1 reference model: register map revision 0x01
# ============================================================================

diff -ruN a/model/eq_model_pkg.sv b/model/eq_model_pkg.sv
--- a/model/eq_model_pkg.sv
+++ b/model/eq_model_pkg.sv
@@ -67,7 +67,11 @@
   localparam int          METRIC_START = 1 << 17;
   localparam logic [15:0] LAMBDA_MIN   = 16'hE000;
   localparam logic [15:0] LAMBDA_RESET = 16'hF800;
-  localparam logic [31:0] ID_VALUE     = 32'hDA3E0100;
+  localparam logic [31:0] ID_VALUE     = 32'hDA3E0101;
+
+  // CTRL and IRQ_STATUS fields
+  localparam logic [31:0] CTRL_FIELDS       = 32'h0000_0F01;
+  localparam logic [31:0] IRQ_STATUS_FIELDS = 32'h0000_0F01;
 
   // ==========================================================================
   // Trace of the last equalized burst
@@ -606,6 +610,7 @@
   // Address bits 1:0 are ignored. Unimplemented bits read 0.
   class reg_model;
     logic [31:0] ctrl;
+    logic [31:0] irq_status;
     logic [15:0] lambda [4];
     logic [25:0] tsc    [4];
 
@@ -614,7 +619,8 @@
     endfunction
 
     function void reset();
-      ctrl = '0;
+      ctrl       = '0;
+      irq_status = '0;
       for (int carrier = 0; carrier < 4; carrier++) begin
         lambda[carrier] = LAMBDA_RESET;
         tsc[carrier]    = '0;
@@ -639,14 +645,16 @@
 
       carrier = carrier_of(address);
       if (address[11:2] == 10'h001)
-        ctrl = {31'b0, merged[0]};
+        ctrl = merged & CTRL_FIELDS;
+      else if (address[11:2] == 10'h003)
+        status_cycle(cleared_bits(data, strobe), 4'b0000);
       else if (carrier >= 0 && !address[2])
         lambda[carrier] = lambda_clamp(merged[15:0]);
       else if (carrier >= 0)
         tsc[carrier] = merged[25:0];
     endfunction
 
-    // STATUS and IRQ_STATUS follow the block's traffic and read 0 here
+    // STATUS follows the block's traffic and reads 0 here
     function logic [31:0] read(input logic [11:0] address);
       int carrier;
       carrier = carrier_of(address);
@@ -654,12 +662,45 @@
         return ID_VALUE;
       if (address[11:2] == 10'h001)
         return ctrl;
+      if (address[11:2] == 10'h003)
+        return irq_status;
       if (carrier >= 0 && !address[2])
         return {16'b0, lambda[carrier]};
       if (carrier >= 0)
         return {6'b0, tsc[carrier]};
       return '0;
     endfunction
+
+    // ------------------------------------------------------------------------
+    // Completion bits
+    // ------------------------------------------------------------------------
+
+    // IRQ_STATUS bits that a write clears, each under its own byte strobe
+    static function logic [31:0] cleared_bits(input logic [31:0] data, input logic [3:0] strobe);
+      logic [31:0] bits;
+      bits = '0;
+      for (int byte_index = 0; byte_index < 4; byte_index++)
+        if (strobe[byte_index])
+          bits[8 * byte_index +: 8] = data[8 * byte_index +: 8];
+      return bits & IRQ_STATUS_FIELDS;
+    endfunction
+
+    // One aclk cycle of IRQ_STATUS, with the bits cleared by a write and the
+    // carriers whose last word lands in it. A set wins over a clear of the
+    // same bit, so no completion is lost.
+    function void status_cycle(input logic [31:0] cleared, input logic [3:0] done);
+      logic [31:0] set;
+      set        = (done != 4'b0000) ? {20'b0, done, 8'h01} : '0;
+      irq_status = (irq_status & ~cleared) | set;
+    endfunction
+
+    function void complete(input int carrier);
+      status_cycle('0, 4'b0001 << carrier);
+    endfunction
+
+    function bit irq();
+      return |(ctrl & irq_status);
+    endfunction
   endclass
 
 endpackage
