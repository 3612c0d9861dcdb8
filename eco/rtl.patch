# ============================================================================
# rtl.patch
# ECO 1 RTL change: completion bit per carrier
# ============================================================================

diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -31,11 +31,12 @@
   // Core side, levels between the clock domains
   input  logic             core_rst_n,
   input  logic [15:0]      core_status,
+  input  logic [3:0]       core_done,
   output logic [3:0][15:0] lambda,
   output logic [3:0][25:0] tsc
 );
 
-  localparam logic [31:0] ID_VALUE      = 32'hDA3E0100;
+  localparam logic [31:0] ID_VALUE      = 32'hDA3E0101;
   localparam logic [15:0] LAMBDA_RESET  = 16'hF800;
   localparam logic [15:0] LAMBDA_MIN    = 16'hE000;
 
@@ -154,15 +155,21 @@
   endfunction
 
   logic             ctrl_q;
+  logic [3:0]       carrier_enable_q;
   logic             irq_status_q;
+  logic [3:0]       carrier_status_q;
   logic             irq_q;
   logic             done_seen_q;
+  logic [3:0]       carrier_seen_q;
   logic [3:0][15:0] lambda_q;
   logic [3:0][25:0] tsc_q;
 
   logic             ctrl_next;
+  logic [3:0]       carrier_enable_next;
   logic             irq_status_next;
+  logic [3:0]       carrier_status_next;
   logic             burst_done_event;
+  logic [3:0]       carrier_done_event;
   logic [3:0][15:0] lambda_next;
   logic [3:0][25:0] tsc_next;
 
@@ -170,31 +177,43 @@
   // so the edge is ignored while the core is in reset.
   assign burst_done_event = core_rst_n && (core_status[8] != done_seen_q);
 
+  // Each carrier's toggle likewise, cleared by a core reset
+  assign carrier_done_event = {4{core_rst_n}} & (core_done ^ carrier_seen_q);
+
   always_ff @(posedge aclk) begin
-    done_seen_q <= core_status[8];
+    done_seen_q    <= core_status[8];
+    carrier_seen_q <= core_done;
   end
 
   always_comb begin
     logic [31:0] merged;
     merged          = 32'd0;
-    ctrl_next       = ctrl_q;
-    irq_status_next = irq_status_q;
+    ctrl_next           = ctrl_q;
+    carrier_enable_next = carrier_enable_q;
+    irq_status_next     = irq_status_q;
+    carrier_status_next = carrier_status_q;
     lambda_next     = lambda_q;
     tsc_next        = tsc_q;
 
     if (write_go && (aw_address_q == ADDR_CTRL)) begin
-      merged    = merge({31'd0, ctrl_q}, w_data_q, w_strobe_q);
-      ctrl_next = merged[0];
+      merged              = merge({20'd0, carrier_enable_q, 7'd0, ctrl_q}, w_data_q, w_strobe_q);
+      ctrl_next           = merged[0];
+      carrier_enable_next = merged[11:8];
     end
 
     if (write_go && (aw_address_q == ADDR_IRQ_STATUS) && w_strobe_q[0] && w_data_q[0]) begin
       irq_status_next = 1'b0;
     end
 
+    if (write_go && (aw_address_q == ADDR_IRQ_STATUS) && w_strobe_q[1]) begin
+      carrier_status_next = carrier_status_q & ~w_data_q[11:8];
+    end
+
     // A new completion wins over a clear in the same cycle
     if (burst_done_event) begin
       irq_status_next = 1'b1;
     end
+    carrier_status_next = carrier_status_next | carrier_done_event;
 
     for (int carrier = 0; carrier < 4; carrier++) begin
       if (write_go && (aw_address_q == 10'(4 + 4 * carrier))) begin
@@ -214,15 +233,19 @@
 
   always_ff @(posedge aclk or negedge aresetn) begin
     if (!aresetn) begin
-      ctrl_q       <= 1'b0;
-      irq_status_q <= 1'b0;
-      irq_q        <= 1'b0;
+      ctrl_q           <= 1'b0;
+      carrier_enable_q <= 4'd0;
+      irq_status_q     <= 1'b0;
+      carrier_status_q <= 4'd0;
+      irq_q            <= 1'b0;
       lambda_q     <= {4{LAMBDA_RESET}};
       tsc_q        <= '0;
     end else begin
-      ctrl_q       <= ctrl_next;
-      irq_status_q <= irq_status_next;
-      irq_q        <= ctrl_next && irq_status_next;
+      ctrl_q           <= ctrl_next;
+      carrier_enable_q <= carrier_enable_next;
+      irq_status_q     <= irq_status_next;
+      carrier_status_q <= carrier_status_next;
+      irq_q            <= (ctrl_next && irq_status_next) || |(carrier_enable_next & carrier_status_next);
       lambda_q     <= lambda_next;
       tsc_q        <= tsc_next;
     end
@@ -242,9 +265,9 @@
     read_value = 32'd0;
     case (ar_address_q)
       ADDR_ID:         read_value = ID_VALUE;
-      ADDR_CTRL:       read_value = {31'd0, ctrl_q};
+      ADDR_CTRL:       read_value = {20'd0, carrier_enable_q, 7'd0, ctrl_q};
       ADDR_STATUS:     read_value = {16'd0, core_status};
-      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status_q};
+      ADDR_IRQ_STATUS: read_value = {20'd0, carrier_status_q, 7'd0, irq_status_q};
       default:         read_value = 32'd0;
     endcase
     for (int carrier = 0; carrier < 4; carrier++) begin
diff -ruN a/rtl/damietta_eq.sv b/rtl/damietta_eq.sv
--- a/rtl/damietta_eq.sv
+++ b/rtl/damietta_eq.sv
@@ -175,6 +175,7 @@
   logic [1:0][15:0] svmem_rdata;
   logic             survivor_free;
   logic             burst_done;
+  logic [3:0]       carrier_done;
 
   // --------------------------------------------------------------------------
   // Control registers
@@ -204,6 +205,7 @@
     .irq            (irq),
     .core_rst_n     (core_rst_n),
     .core_status    (core_status),
+    .core_done      (carrier_done),
     .lambda         (lambda),
     .tsc            (tsc)
   );
@@ -506,7 +508,8 @@
     .dec_half       (dec_half),
     .dec_word       (dec_word),
     .survivor_free  (survivor_free),
-    .burst_done     (burst_done)
+    .burst_done     (burst_done),
+    .carrier_done   (carrier_done)
   );
 
   sram_256x16 u_svmem0 (
diff -ruN a/rtl/traceback.sv b/rtl/traceback.sv
--- a/rtl/traceback.sv
+++ b/rtl/traceback.sv
@@ -34,7 +34,8 @@
 
   // Sequencer
   output logic             survivor_free,
-  output logic             burst_done
+  output logic             burst_done,
+  output logic [3:0]       carrier_done
 );
 
   localparam logic [5:0] LAST_STEP = 6'd60;
@@ -323,6 +324,16 @@
     end
   end
 
+  // Completion toggles, one a carrier. Each is a level held until that
+  // carrier's next burst ends, so the aclk domain samples it safely.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      carrier_done <= 4'd0;
+    end else if (dec_valid && dec_ready && dec_last_q) begin
+      carrier_done[dec_carrier] <= !carrier_done[dec_carrier];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!output_free && push) begin
       skid_data_q    <= push_data;
