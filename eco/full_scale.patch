diff --git a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -37,10 +37,11 @@ module axi_slave #(
   input  logic         tag_error,
   input  logic         event_sent,
   input  logic [3:0]   split_conflict,
-  input  logic [3:0]   row_range
+  input  logic [3:0]   row_range,
+  input  logic [127:0] ts_sum
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5350, 8'(QUEUE_DEPTH), 4'(NUM_BANKS - 8), 4'h1};
+  localparam logic [31:0] ID_VALUE = {16'h5350, 8'(QUEUE_DEPTH), 4'(NUM_BANKS - 8), 4'h2};
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -283,7 +284,7 @@ module axi_slave #(
   logic       access_high;
   logic [1:0] access_lane;
   logic [1:0] access_register;
-  logic [3:0] written_bits;
+  logic [4:0] written_bits;
   logic       register_write;
 
   // The AXI side raises no request while it sees core_busy and withdraws one within two clk
@@ -292,7 +293,7 @@ module axi_slave #(
   assign complete = pending && !acknowledge && wait_count == 2'd0;
 
   // A register write finds its data word where a table write keeps its upper half
-  assign written_bits = lut_wdata[35:32];
+  assign written_bits = lut_wdata[36:32];
   assign register_write = complete && !access_table && lut_we;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -352,11 +353,21 @@ module axi_slave #(
   logic        tag_error_seen;
   logic        conflict_seen;
   logic        range_seen;
+  logic        full_scale_seen;
+  logic        full_scale;
   logic [31:0] event_count;
   logic        status_write;
 
   assign status_write = register_write && access_register == 2'd2;
 
+  // The output register is zero without ts_valid, so the towers alone flag a full-scale beat.
+  // Leaving ts_valid out keeps this term equal to the one that the metal fix builds.
+  always_comb begin
+    full_scale = 1'b0;
+    for (int tower = 0; tower < 8; tower++)
+      full_scale = full_scale || ts_sum[16 * tower +: 16] == 16'hFFFF;
+  end
+
   // A new error wins over its clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -364,12 +375,14 @@ module axi_slave #(
       tag_error_seen <= 1'b0;
       conflict_seen <= 1'b0;
       range_seen <= 1'b0;
+      full_scale_seen <= 1'b0;
     end else begin
       if (register_write && access_register == 2'd1)
         ctrl_enable <= written_bits[0];
       tag_error_seen <= tag_error || (tag_error_seen && !(status_write && written_bits[1]));
       conflict_seen <= split_conflict != 4'd0 || (conflict_seen && !(status_write && written_bits[2]));
       range_seen <= row_range != 4'd0 || (range_seen && !(status_write && written_bits[3]));
+      full_scale_seen <= full_scale || (full_scale_seen && !(status_write && written_bits[4]));
     end
   end
 
@@ -399,7 +412,7 @@ module axi_slave #(
   always_comb begin
     case (access_register)
       2'd1: register_word = {31'd0, ctrl_enable};
-      2'd2: register_word = {28'd0, range_seen, conflict_seen, tag_error_seen, !core_busy};
+      2'd2: register_word = {27'd0, full_scale_seen, range_seen, conflict_seen, tag_error_seen, !core_busy};
       default: register_word = event_count;
     endcase
   end
diff --git a/rtl/splitter.sv b/rtl/splitter.sv
--- a/rtl/splitter.sv
+++ b/rtl/splitter.sv
@@ -451,7 +451,8 @@ module splitter #(
     .tag_error      (tag_error),
     .event_sent     (event_sent),
     .split_conflict (split_conflict),
-    .row_range      (row_range)
+    .row_range      (row_range),
+    .ts_sum         (ts_sum)
   );
 
 endmodule
