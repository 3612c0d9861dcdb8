# ============================================================================
# bench_spec.patch
# ECO 1 testbench: exact irq bound, revision 0x01 model
# ============================================================================

diff -ruN a/tb/damietta_eq_tb.sv b/tb/damietta_eq_tb.sv
--- a/tb/damietta_eq_tb.sv
+++ b/tb/damietta_eq_tb.sv
@@ -21,10 +21,12 @@
   localparam int AXI_RESET_CYCLES  = 4;
   localparam int BURST_STEPS       = 122;
 
-  // aclk cycles after a last word by which its bits are 1, and from a
-  // register change to irq
+  // aclk cycles from the first aclk edge after a last word to the edge
+  // from which its bits and irq are 1
   localparam int DONE_ACLK_CYCLES  = 2;
-  localparam int IRQ_ACLK_CYCLES   = 1;
+
+  // clk cycles irq is recorded past the edge from which it must hold
+  localparam int WATCH_CYCLES      = 10;
 
   localparam logic [11:0] ID_ADDRESS         = 12'h000;
   localparam logic [11:0] CTRL_ADDRESS       = 12'h004;
@@ -236,7 +238,7 @@
     if (dec_valid_seen === 1'b1 && sink.ready === 1'b1) begin
       decision_progress = cycle;
       if (scoreboard.word_accepted(dec_carrier_seen, dec_half_seen, dec_word_seen, dec_data_seen, cycle))
-        registers.completion(cycle, int'(dec_carrier_seen));
+        registers.completion(cycle, int'(dec_carrier_seen), done_deadline(cycle));
     end
 
     // Core reset taking effect and ending. The pins are low from time 0, where
@@ -1599,12 +1601,11 @@
     return at_edge + ((at_edge % 2 == aclk_parity) ? 2 : 1);
   endfunction
 
-  // Edge from which irq must show the bits of a last word taken on at_edge.
-  // The aclk cycles are counted from the first aclk edge after it, and the
-  // bits may load on the edge that ends the second cycle, which is the
-  // latest reading of the bound.
+  // Edge from which irq must show the bits of a last word taken on at_edge,
+  // the third rising edge of aclk after it. irq changes on the edge on which
+  // the bits load, so no cycle is added for it.
   function automatic longint done_deadline(input longint at_edge);
-    return next_aclk_edge(at_edge) + 2 * (DONE_ACLK_CYCLES + IRQ_ACLK_CYCLES);
+    return next_aclk_edge(at_edge) + 2 * DONE_ACLK_CYCLES;
   endfunction
 
   function automatic logic [31:0] done_mask(input int carrier);
@@ -1659,7 +1660,7 @@
                                     operation.read_data, value));
   endtask
 
-  // A write whose effect on irq must show one aclk cycle after its response
+  // A write whose effect on irq must show by the edge of its response
   task automatic write_watched(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input bit old_level, input bit new_level, input string what);
     axi_operation operation;
@@ -1667,11 +1668,10 @@
     wait_aclk_point();
     operation = master.write(address, data, strobe);
     wait_operation(operation);
-    wait_cycles(2 * IRQ_ACLK_CYCLES + 8);
+    wait_cycles(WATCH_CYCLES);
     irq_recording = 0;
     if (operation.finished)
-      void'(judge_irq(operation.accepted_edge - 1, operation.finished_edge + 2 * IRQ_ACLK_CYCLES, old_level,
-                      new_level, what));
+      void'(judge_irq(operation.accepted_edge - 1, operation.finished_edge, old_level, new_level, what));
     else
       error("completion", $sformatf("%s: write dropped", what));
   endtask
@@ -1692,7 +1692,7 @@
     while (scoreboard.bursts_done == done)
       wait_cycles(1);
     taken = scoreboard.done_last[$];
-    while (cycle < done_deadline(taken) + 8)
+    while (cycle < done_deadline(taken) + WATCH_CYCLES)
       wait_cycles(1);
     irq_recording = 0;
     changed = judge_irq(taken, done_deadline(taken), old_level, new_level, what);
@@ -1737,7 +1737,7 @@
     longint      first_taken;
 
     completion_start(fresh);
-    expect_register(ID_ADDRESS, IDENTIFIER, "start");
+    expect_register(ID_ADDRESS, ID_VALUE, "start");
     program_all(16'hF000);
     master.max_delay   = 0;
     sink.ready_percent = 100;
@@ -1817,7 +1817,7 @@
         wait_cycles(1);
       first_taken = scoreboard.done_last[$ - 1];
       taken       = scoreboard.done_last[$];
-      while (cycle < done_deadline(taken) + 8)
+      while (cycle < done_deadline(taken) + WATCH_CYCLES)
         wait_cycles(1);
       irq_recording = 0;
       note($sformatf("last words %0d clk cycles apart", taken - first_taken));
@@ -1895,7 +1895,7 @@
       while (scoreboard.bursts_done == done)
         wait_cycles(1);
       taken = scoreboard.done_last[$];
-      while (cycle < done_deadline(taken) + 8 || cycle < operation.finished_edge + 8)
+      while (cycle < done_deadline(taken) + WATCH_CYCLES || cycle < operation.finished_edge + 8)
         wait_cycles(1);
       irq_recording = 0;
 
@@ -1983,7 +1983,7 @@
       while (scoreboard.bursts_done == done)
         wait_cycles(1);
       taken = scoreboard.done_last[$];
-      while (cycle < done_deadline(taken) + 8 || cycle < operation.finished_edge + 8)
+      while (cycle < done_deadline(taken) + WATCH_CYCLES || cycle < operation.finished_edge + 8)
         wait_cycles(1);
       irq_recording = 0;
 
@@ -2074,7 +2074,7 @@
     note($sformatf("carrier 2 ended %0d cycles after aresetn fell", taken - axi_fall));
     if (!in_axi_reset(taken))
       error("stimulus", "carrier 2 did not end inside the AXI reset");
-    while (cycle < done_deadline(taken) + 4 || cycle - axi_fall < 2 * AXI_RESET_CYCLES)
+    while (cycle < done_deadline(taken) + 6 || cycle - axi_fall < 2 * AXI_RESET_CYCLES)
       wait_cycles(1);
     operations = {master.read(IRQ_STATUS_ADDRESS), master.read(CTRL_ADDRESS)};
     axi_reset_release();
diff -ruN a/tb/eq_scoreboard_pkg.sv b/tb/eq_scoreboard_pkg.sv
--- a/tb/eq_scoreboard_pkg.sv
+++ b/tb/eq_scoreboard_pkg.sv
@@ -18,11 +18,6 @@
   // The AXI4-Lite domain counts them in aclk cycles.
   localparam int RESET_DELAY = 3;
 
-  // Register map revision 0x01
-  localparam logic [31:0] IDENTIFIER  = 32'hDA3E0101;
-  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0F01;
-  localparam logic [31:0] DONE_FIELDS = 32'h0000_0F01;
-
   // ==========================================================================
   // Decisions
   // ==========================================================================
@@ -268,36 +263,13 @@
   // Registers
   // ==========================================================================
 
-  // The model's map with the identifier and CTRL fields of revision 0x01
-  class register_model extends reg_model;
-    function void write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
-      logic [31:0] merged;
-
-      if (address[11:2] != 10'h001) begin
-        super.write(address, data, strobe);
-        return;
-      end
-      merged = ctrl;
-      for (int byte_index = 0; byte_index < 4; byte_index++)
-        if (strobe[byte_index])
-          merged[8 * byte_index +: 8] = data[8 * byte_index +: 8];
-      ctrl = merged & CTRL_FIELDS;
-    endfunction
-
-    function logic [31:0] read(input logic [11:0] address);
-      if (address[11:2] == 10'h000)
-        return IDENTIFIER;
-      return super.read(address);
-    endfunction
-  endclass
-
   // Bits of IRQ_STATUS, BURST_DONE first
   function automatic int done_bit(input int index);
     return (index == 0) ? 0 : 7 + index;
   endfunction
 
   class register_checker;
-    register_model      model;
+    reg_model           model;
     snapshot_history    history;
     decision_scoreboard decisions;
 
@@ -312,11 +284,14 @@
     // Offsets that the completed count may carry after an AXI reset
     int                 count_offsets [$];
 
-    // IRQ_STATUS as predicted, one entry a bit
+    // IRQ_STATUS as predicted, one entry a bit, with the write that last
+    // changed each bit and CTRL
     bit                 status_known   [12];
     bit                 status_value   [12];
     longint             status_settled [12];
+    axi_operation       status_write   [12];
     longint             ctrl_settled;
+    axi_operation       ctrl_write;
 
     int                 reads_checked;
     int                 status_reads_judged;
@@ -359,13 +334,17 @@
     // Interrupt prediction
     // ------------------------------------------------------------------------
 
-    function void status_event(input int position, input bit value, input longint at_edge);
-      if (at_edge < status_settled[position] && value != status_value[position])
+    // A change of a bit that lands on an edge from first to last. The bit is
+    // unknown when the change may land no later than the one before it.
+    function void status_event(input int position, input bit value, input longint first, input longint last,
+                               input axi_operation operation = null);
+      if (first <= status_settled[position] && value != status_value[position])
         status_known[position] = 0;
       else
         status_known[position] = 1;
       status_value[position]   = value;
-      status_settled[position] = at_edge + LAG;
+      status_settled[position] = last;
+      status_write[position]   = operation;
     endfunction
 
     function void forget_status(input int position);
@@ -380,14 +359,15 @@
       return value;
     endfunction
 
-    function void completion(input longint at_edge, input int carrier);
+    // The bits of a last word taken on at_edge are 1 from edge deadline
+    function void completion(input longint at_edge, input int carrier, input longint deadline);
       if (axi_in_reset) begin
         forget_status(0);
         forget_status(8 + carrier);
       end
       else begin
-        status_event(0, 1, at_edge);
-        status_event(8 + carrier, 1, at_edge);
+        status_event(0, 1, at_edge + 1, deadline);
+        status_event(8 + carrier, 1, at_edge + 1, deadline);
       end
     endfunction
 
@@ -424,7 +404,8 @@
     // ------------------------------------------------------------------------
 
     function void write_accepted(input axi_operation operation, input longint at_edge);
-      int carrier;
+      logic [31:0] cleared;
+      int          carrier;
 
       trace($sformatf("AXI %s accepted", operation.describe()));
       model.write(operation.address, operation.data, operation.strobe);
@@ -434,20 +415,28 @@
       carrier = register_carrier(operation.address);
       if (carrier >= 0)
         operation.change = history.add(carrier, at_edge, NEVER, lambda(carrier), tsc(carrier));
-      if (operation.address[11:2] == 10'h001)
+      if (operation.address[11:2] == 10'h001) begin
         ctrl_settled = at_edge + LAG;
+        ctrl_write   = operation;
+      end
       if (operation.address[11:2] == 10'h003) begin
-        if (operation.strobe[0] && operation.data[0])
-          status_event(0, 0, at_edge);
-        for (int carrier = 0; carrier < 4; carrier++)
-          if (operation.strobe[1] && operation.data[8 + carrier])
-            status_event(8 + carrier, 0, at_edge);
+        cleared = reg_model::cleared_bits(operation.data, operation.strobe);
+        for (int index = 0; index < 5; index++)
+          if (cleared[done_bit(index)])
+            status_event(done_bit(index), 0, at_edge, at_edge + LAG, operation);
       end
     endfunction
 
+    // The register bits of a write have changed by its response, and irq
+    // changes on the same edge
     function void write_responded(input axi_operation operation, input longint at_edge);
       trace($sformatf("AXI %s responded", operation.describe()));
       history.close(operation.change, at_edge);
+      if (ctrl_write == operation && ctrl_settled > at_edge)
+        ctrl_settled = at_edge;
+      for (int index = 0; index < 5; index++)
+        if (status_write[done_bit(index)] == operation && status_settled[done_bit(index)] > at_edge)
+          status_settled[done_bit(index)] = at_edge;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -512,7 +501,7 @@
 
     function void check_irq_status(input axi_operation operation, input logic [31:0] data);
       int position;
-      if ((data & ~DONE_FIELDS) != 0)
+      if ((data & ~IRQ_STATUS_FIELDS) != 0)
         error("register", $sformatf("IRQ_STATUS 0x%08h has reserved bits set", data));
       if (axi_in_reset || reset_near(operation.accepted_edge - LAG, operation.finished_edge))
         return;
@@ -574,7 +563,9 @@
       status_value   = '{default: 1'b0};
       status_known   = '{default: 1'b1};
       status_settled = '{default: at_edge + LAG};
+      status_write   = '{default: null};
       ctrl_settled   = at_edge + LAG;
+      ctrl_write     = null;
 
       // The completed count may restart or carry on
       completed = decisions.completions.size();
