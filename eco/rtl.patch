--- a/rtl/tfe_pen_centroid.sv
+++ b/rtl/tfe_pen_centroid.sv
@@ -21,6 +21,7 @@
   input  logic [3:0] entry,
   input  logic [15:0] frame_number,
   input  logic [15:0] threshold,
+  input  logic detected_only,
 
   // Pen report
   output logic [63:0] report,
@@ -56,6 +57,7 @@
   logic ratio_clk;
   logic divide_clk;
   logic report_clk;
+  logic report_enable;
 
   logic [15:0] selected_peak;
   logic [15:0] selected_left;
@@ -159,13 +161,16 @@
   assign wins[3] = above_03 && above_13 && above_23;
   assign winner = {wins[2] || wins[3], wins[1] || wins[3]};
 
+  // Drop a report without a pen when only detections are wanted
+  assign report_enable = stage == 3'd6 && (detected || !detected_only);
+
   // Step through the stages
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage <= '0;
       report_valid <= 1'b0;
     end else begin
-      report_valid <= stage == 3'd6;
+      report_valid <= report_enable;
       if (accept) begin
         stage <= 3'd1;
       end else if (stage == 3'd6) begin
@@ -199,7 +204,7 @@
 
   tfe_clock_gate u_report_gate (
     .clk(clk),
-    .enable(stage == 3'd6),
+    .enable(report_enable),
     .scan_en(scan_en),
     .gated_clk(report_clk)
   );
--- a/rtl/tfe_regs.sv
+++ b/rtl/tfe_regs.sv
@@ -23,6 +23,7 @@
   output logic [15:0] beacon_pattern,
   output logic [15:0] beacon_period,
   output logic [15:0] pen_threshold,
+  output logic pen_detected_only,
 
   // Slot table read port
   input  logic [3:0] table_index,
@@ -126,6 +127,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run <= 1'b0;
+      pen_detected_only <= 1'b0;
       table_length <= 5'd16;
       timeout <= 20'hFFFFF;
       beacon_pattern <= '0;
@@ -142,6 +144,7 @@
       unique case (offset)
         ADDR_CONTROL: begin
           run <= access_write_data[0];
+          pen_detected_only <= access_write_data[2];
         end
         ADDR_TABLE_LENGTH: begin
           table_length <= access_write_data[4:0];
@@ -291,7 +294,7 @@
     if (low_page) begin
       unique casez (offset)
         6'h00: register_value = ID_VALUE;
-        ADDR_CONTROL: register_value = {30'd0, recalibrate_pending, run};
+        ADDR_CONTROL: register_value = {29'd0, pen_detected_only, recalibrate_pending, run};
         6'h02: register_value = {19'd0, current_line, current_entry, last_bad, streaming, seed_pending, frame_active};
         6'h03: register_value = {frames_streamed, frames_started};
         6'h04: register_value = {drops_bad, drops_busy};
--- a/rtl/tfe_top.sv
+++ b/rtl/tfe_top.sv
@@ -104,6 +104,7 @@
   logic [15:0] beacon_pattern;
   logic [15:0] beacon_period;
   logic [15:0] pen_threshold;
+  logic pen_detected_only;
   logic [3:0] table_index;
   logic [18:0] table_entry;
 
@@ -367,6 +368,7 @@
     .beacon_pattern(beacon_pattern),
     .beacon_period(beacon_period),
     .pen_threshold(pen_threshold),
+    .pen_detected_only(pen_detected_only),
     .table_index(table_index),
     .table_entry(table_entry),
     .frame_active(frame_active),
@@ -453,6 +455,7 @@
     .entry(entry),
     .frame_number(frame_number),
     .threshold(pen_threshold),
+    .detected_only(pen_detected_only),
     .report(pen_data),
     .report_valid(pen_valid)
   );
