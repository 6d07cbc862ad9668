--- a/rtl/acq_tracker.sv
+++ b/rtl/acq_tracker.sv
@@ -291,6 +291,14 @@
   assign output_load = pred_ready || !pred_valid;
   assign skid_move = output_load && skid_valid && !restart;
 
+  // The count holds at its maximum. The limit gates the tracker's side of
+  // the increment, so that nothing is added behind pred_ready.
+  logic           drop_room;
+  logic           drop_skid;
+
+  assign drop_room = drop_count != 16'hFFFF;
+  assign drop_skid = skid_valid && drop_room;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pred_valid <= 1'b0;
@@ -310,7 +318,7 @@
       end else if (new_prediction) begin
         skid_valid <= 1'b1;
         skid_data <= prediction;
-        if (skid_valid && !skid_move) begin
+        if (drop_skid && !skid_move) begin
           drop_count <= drop_count + 16'd1;
         end
       end else if (skid_move) begin
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
   localparam logic [13:0] THRESHOLD_RESET = 14'h3FFF;
   localparam grid_cfg_t CFG_RESET = '{threshold: {CHANNELS{THRESHOLD_RESET}}, default: '0};
 
