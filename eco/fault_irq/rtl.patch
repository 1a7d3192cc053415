--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -79,6 +79,9 @@
   logic [2:0]  cause;
   logic        done_flag;
   logic        done_enable;
+  logic        fault_flag;
+  logic        fault_enable;
+  logic        status_fault;
   logic [16:0] beats;
   logic [15:0] phase;
   logic [31:0] tap_data [0:7];
@@ -192,6 +195,7 @@
       entry <= 6'd0;
       writeback <= 1'b0;
       done_enable <= 1'b0;
+      fault_enable <= 1'b0;
     end else if (state == ACCESS && data_write) begin
       if (address == LENGTH_ADDRESS) begin
         length <= hwdata[16:0];
@@ -202,6 +206,7 @@
       end
       if (address == IRQ_ENABLE_ADDRESS) begin
         done_enable <= hwdata[0];
+        fault_enable <= hwdata[1];
       end
     end
   end
@@ -230,6 +235,20 @@
     end
   end
 
+  // front-end fault: overflow, adc_rst_n, late start or capture gap
+  assign status_fault = status_cause >= 3'd2 && status_cause <= 3'd5;
+
+  // A set wins over a clear of the same bit at the same edge.
+  always_ff @(posedge hclk) begin
+    if (!reset_n) begin
+      fault_flag <= 1'b0;
+    end else if (status_new && status_fault) begin
+      fault_flag <= 1'b1;
+    end else if (state == ACCESS && data_write && address == IRQ_STATUS_ADDRESS && hwdata[1]) begin
+      fault_flag <= 1'b0;
+    end
+  end
+
   // The reset is folded into the enable, so that synthesis can put the
   // 256 tap data flops behind one clock gate.
   logic tap_data_response;
@@ -266,7 +285,7 @@
   assign command_length = length;
   assign command_entry = entry;
   assign command_writeback = writeback;
-  assign irq = done_flag & done_enable;
+  assign irq = done_flag & done_enable | fault_flag & fault_enable;
 
   // read data
   always_comb begin
@@ -276,8 +295,8 @@
       LENGTH_ADDRESS: read_value = {15'd0, length};
       TAPSEL_ADDRESS: read_value = {23'd0, writeback, 2'd0, entry};
       STATUS_ADDRESS: read_value = {25'd0, cause, 2'd0, core_in_reset, busy};
-      IRQ_STATUS_ADDRESS: read_value = {31'd0, done_flag};
-      IRQ_ENABLE_ADDRESS: read_value = {31'd0, done_enable};
+      IRQ_STATUS_ADDRESS: read_value = {30'd0, fault_flag, done_flag};
+      IRQ_ENABLE_ADDRESS: read_value = {30'd0, fault_enable, done_enable};
       BEATS_ADDRESS: read_value = {15'd0, beats};
       PHASE_ADDRESS: read_value = {{16{phase[15]}}, phase};
       default: begin
