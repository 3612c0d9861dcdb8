# ============================================================================
# checks.patch
# ECO 1 change of the reset simulation: ID revision
# ============================================================================

diff -ruN a/tests/reset_sim/reset_sim_tb.sv b/tests/reset_sim/reset_sim_tb.sv
--- a/tests/reset_sim/reset_sim_tb.sv
+++ b/tests/reset_sim/reset_sim_tb.sv
@@ -15,7 +15,7 @@
   localparam int          READ_CYCLES       = 32;
   localparam int          REPORT_LIMIT      = 20;
   localparam logic [11:0] ID_ADDRESS        = 12'h000;
-  localparam logic [31:0] ID_VALUE          = 32'hDA3E0100;
+  localparam logic [31:0] ID_VALUE          = 32'hDA3E0101;
 
   // --------------------------------------------------------------------------
   // Design
