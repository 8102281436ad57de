diff --git a/rtl/sbp_report_packer.sv b/rtl/sbp_report_packer.sv
index 2801d0f..621de2a 100644
--- a/rtl/sbp_report_packer.sv
+++ b/rtl/sbp_report_packer.sv
@@ -224,7 +224,9 @@ module sbp_report_packer #(
   logic        output_gclk;
   logic        skid_gclk;
 
-  assign header = {frame_number, error_count, drop_count, chain_enable, 2'b00, 2'(LANES), TAG};
+  logic        full_scale_q;
+
+  assign header = {frame_number, error_count, drop_count, chain_enable, 1'b0, full_scale_q, 2'(LANES), TAG};
   assign push_data = readout_start ? header : head_data;
   assign push_last = !readout_start && (data_beat_q == LAST_BEAT);
   assign output_take = !rpt_valid_q || rpt_ready;
@@ -271,6 +273,32 @@ module sbp_report_packer #(
 
   assign rpt_valid = rpt_valid_q & port_rst_n;
 
+  // full-scale flag
+  // The header loads the output register in the first cycle of READOUT and
+  // stays there until it is taken, with the data beat count at 0 and the
+  // skid register empty, or at 1 with beat 0 in the skid register. A data
+  // beat in the output register meets a count of 0 only as beat 4,095
+  // (rpt_last high) or as beat 4,094 with beat 4,095 in the skid register.
+  logic output_header;
+  logic output_full_scale;
+  logic output_taken;
+
+  assign output_header = ((data_beat_q == 12'd0) && !skid_valid_q && !rpt_last)
+                         || ((data_beat_q == 12'd1) && skid_valid_q);
+  assign output_full_scale = (rpt_data[15:0] == 16'hFFFF) || (rpt_data[31:16] == 16'hFFFF)
+                             || (rpt_data[47:32] == 16'hFFFF) || (rpt_data[63:48] == 16'hFFFF);
+  assign output_taken = rpt_valid_q && rpt_ready;
+
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      full_scale_q <= 1'b0;
+    end else if (output_taken && output_header) begin
+      full_scale_q <= 1'b0;
+    end else if (output_taken && output_full_scale) begin
+      full_scale_q <= 1'b1;
+    end
+  end
+
   // the frame ends one cycle after its last beat is taken, which keeps
   // rpt_ready off the frame start paths
   always_ff @(posedge clk) begin
