diff --git a/rtl/anger_unit.sv b/rtl/anger_unit.sv
index c8c268a..ab07170 100644
--- a/rtl/anger_unit.sv
+++ b/rtl/anger_unit.sv
@@ -11,6 +11,11 @@ module anger_unit
   input  logic [191:0] anger_energy,
   input  logic [15:0] anger_sum,
 
+  // the block registers that gate the flood map
+  input  logic [3:0][15:0] window_low,
+  input  logic [3:0][15:0] window_high,
+  input  logic [3:0] flood_window,
+
   output logic increment_valid,
   output logic [1:0] increment_block,
   output logic [4:0] increment_x,
@@ -85,6 +90,9 @@ module anger_unit
   logic [3:0] quotient_x;
   logic [3:0] quotient_y;
 
+  logic flood_count;
+  logic flood_count_next;
+
   logic [1:0] digit_x;
   logic [1:0] digit_y;
   logic [18:0] next_remainder_x;
@@ -124,11 +132,19 @@ module anger_unit
 
   assign divider_load = numerator_valid || step == 2'd1 || step == 2'd2;
 
+  // flood energy gate: with its block's flood window bit set, an event counts
+  // in the flood map only if its energy lies in the block's window. The
+  // decision is taken from registers when the divider loads and travels with
+  // the block, so that it qualifies the increment at its source register.
+  assign flood_count_next = !flood_window[row_block] ||
+                            (row_total >= window_low[row_block] && row_total <= window_high[row_block]);
+
   clock_gate divider_gate (.clk(clk), .enable(divider_load), .scan_en(scan_en), .gated_clk(divider_clk));
 
   always_ff @(posedge divider_clk) begin
     if (numerator_valid) begin
       block <= row_block;
+      flood_count <= flood_count_next;
       divisor <= {1'b0, row_total, 2'b00} + {2'b00, row_total, 1'b0};
       divisor3 <= {1'b0, row_total, 4'b0000} + {4'b0000, row_total, 1'b0};
       remainder_x <= 19'(numerator_x);
@@ -162,7 +178,7 @@ module anger_unit
     end else if (step != 2'd0) begin
       step_next = step + 2'd1;
     end
-    increment_valid_next = step == 2'd3;
+    increment_valid_next = step == 2'd3 && flood_count;
   end
 
   assign busy = numerator_valid || step != 2'd0 || increment_valid;
diff --git a/rtl/config_unit.sv b/rtl/config_unit.sv
index c597937..e4f1d0c 100644
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -17,6 +17,7 @@ module config_unit
   output logic [3:0][7:0] doi_threshold,
   output logic [3:0][15:0] window_low,
   output logic [3:0][15:0] window_high,
+  output logic [3:0] flood_window,
 
   output logic table_request,
   output logic table_write,
@@ -221,6 +222,7 @@ module config_unit
   for (genvar b = 0; b < 4; b++) begin : registers
     logic [11:0] scatter;
     logic [7:0] doi;
+    logic flood;
     logic [15:0] low;
     logic [15:0] high;
 
@@ -234,9 +236,11 @@ module config_unit
       if (!core_rst_n) begin
         scatter <= 12'hFFF;
         doi <= 8'h80;
+        flood <= 1'b0;
       end else begin
         scatter <= held_data[11:0];
         doi <= held_data[23:16];
+        flood <= held_data[31];
       end
     end
 
@@ -252,12 +256,14 @@ module config_unit
 
     assign scatter_threshold[b] = scatter;
     assign doi_threshold[b] = doi;
+    assign flood_window[b] = flood;
     assign window_low[b] = low;
     assign window_high[b] = high;
   end
 
   // response
-  assign register_value = word[0] ? {window_high[block], window_low[block]} : {8'd0, doi_threshold[block], 4'd0, scatter_threshold[block]};
+  assign register_value = word[0] ? {window_high[block], window_low[block]} :
+                          {flood_window[block], 7'd0, doi_threshold[block], 4'd0, scatter_threshold[block]};
   assign table_word = table_read_data[64 * ram +: 64];
   assign flood_word = flood_access_read_data[block];
 
diff --git a/rtl/crystal_processor.sv b/rtl/crystal_processor.sv
index 2e8abeb..7513023 100644
--- a/rtl/crystal_processor.sv
+++ b/rtl/crystal_processor.sv
@@ -35,6 +35,7 @@ module crystal_processor
   logic [3:0][7:0] doi_threshold;
   logic [3:0][15:0] window_low;
   logic [3:0][15:0] window_high;
+  logic [3:0] flood_window;
 
   logic anger_valid;
   logic anger_ready;
@@ -178,6 +179,9 @@ module crystal_processor
     .anger_block(anger_block),
     .anger_energy(anger_energy),
     .anger_sum(anger_sum),
+    .window_low(window_low),
+    .window_high(window_high),
+    .flood_window(flood_window),
     .increment_valid(increment_valid),
     .increment_block(increment_block),
     .increment_x(increment_x),
@@ -296,6 +300,7 @@ module crystal_processor
     .doi_threshold(doi_threshold),
     .window_low(window_low),
     .window_high(window_high),
+    .flood_window(flood_window),
     .table_request(config_table_request),
     .table_write(config_table_write),
     .table_select(config_table_select),
