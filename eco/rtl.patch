--- a/rtl/bet_dump.sv
+++ b/rtl/bet_dump.sv
@@ -6,6 +6,7 @@
 
   input  wire         start,
   output wire         busy,
+  input  wire [7:0]   dump_mask,
 
   output wire [7:0]   dmp_req,
   output wire [7:0]   dmp_ready,
@@ -51,6 +52,12 @@
   wire        pop = load & (occupancy != 4'd0);
   wire        last_transfer = out_valid & dump_tready & out_last;
 
+  // partitions selected by the mask
+  wire [7:0]  mask_first = dump_mask & ~(dump_mask - 8'd1);
+  wire [7:0]  mask_above = dump_mask & ~(select | (select - 8'd1));
+  wire [7:0]  mask_next = mask_above & ~(mask_above - 8'd1);
+  wire        select_last = mask_above == 8'd0;
+
   // partition sequence
   // the next partition is asked only when every beat of the previous one has
   // arrived, so beats never pass each other
@@ -71,15 +78,15 @@
         pending <= 1'b0;
         active <= 1'b1;
         running <= 1'b1;
-        select <= 8'd1;
-        request <= 8'd1;
+        select <= mask_first;
+        request <= mask_first;
         granted <= 11'd0;
       end else if (running && stream_done) begin
-        if (select[7]) begin
+        if (select_last) begin
           running <= 1'b0;
         end else begin
-          select <= {select[6:0], 1'b0};
-          request <= {select[6:0], 1'b0};
+          select <= mask_next;
+          request <= mask_next;
           granted <= 11'd0;
         end
       end else if (give) begin
@@ -119,7 +126,7 @@
       beat_last <= 1'b0;
     end else begin
       beat_valid <= |(dmp_valid & select);
-      beat_last <= |(dmp_last & select) & select[7];
+      beat_last <= |(dmp_last & select) & select_last;
     end
   end
 
--- a/rtl/bet_regs.sv
+++ b/rtl/bet_regs.sv
@@ -21,7 +21,8 @@
   input  wire [31:0] merge_read_score,
 
   output wire        dump_start,
-  input  wire        dump_busy
+  input  wire        dump_busy,
+  output reg  [7:0]  dump_mask
 );
 
   `include "bet_params.vh"
@@ -33,6 +34,7 @@
   localparam [9:0] ADDRESS_AGE_INTERVAL = 10'h004;
   localparam [9:0] ADDRESS_SWEEP_COUNT = 10'h005;
   localparam [9:0] ADDRESS_SWEEP_DROPPED = 10'h006;
+  localparam [9:0] ADDRESS_DUMP_MASK = 10'h007;
   localparam [9:0] ADDRESS_MERGE = 10'h040;
 
   reg        age_enable;
@@ -53,11 +55,12 @@
   wire       write_ctrl = execute & write & (address == ADDRESS_CTRL);
   wire       write_cmd = execute & write & (address == ADDRESS_CMD);
   wire       write_interval = execute & write & (address == ADDRESS_AGE_INTERVAL);
+  wire       write_dump_mask = execute & write & (address == ADDRESS_DUMP_MASK);
 
   wire       cmd_sweep = write_cmd & wdata[0];
   wire       cmd_clear = write_cmd & wdata[1];
   assign merge_start = write_cmd & wdata[2];
-  assign dump_start = write_cmd & wdata[3];
+  assign dump_start = write_cmd & wdata[3] & (dump_mask != 8'd0);
 
   // control registers
   always @(posedge clk) begin
@@ -74,6 +77,17 @@
     end
   end
 
+  // dump mask
+  // a write while a dump is busy is ignored, so a running dump keeps its
+  // partitions and its last beat
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      dump_mask <= 8'hFF;
+    end else if (write_dump_mask && !dump_busy) begin
+      dump_mask <= wdata[7:0];
+    end
+  end
+
   // aging timer
   wire        timer_run = age_enable & (age_interval != 32'd0);
   wire [31:0] timer_count_next = timer_count + 32'd1;
@@ -164,6 +178,7 @@
       ADDRESS_AGE_INTERVAL: rdata = age_interval;
       ADDRESS_SWEEP_COUNT: rdata = sweep_count;
       ADDRESS_SWEEP_DROPPED: rdata = sweep_dropped;
+      ADDRESS_DUMP_MASK: rdata = {24'd0, dump_mask};
       default: begin
         if (merge_hit) begin
           rdata = merge_offset[0] ? merge_read_score : merge_read_entry;
--- a/rtl/bet_top.sv
+++ b/rtl/bet_top.sv
@@ -78,6 +78,7 @@
   wire [31:0]  merge_read_score;
   wire         dump_start;
   wire         dump_busy;
+  wire [7:0]   dump_mask;
 
   // resets
   bet_reset_sync u_core_reset_sync (
@@ -194,7 +195,8 @@
     .merge_read_entry (merge_read_entry),
     .merge_read_score (merge_read_score),
     .dump_start       (dump_start),
-    .dump_busy        (dump_busy)
+    .dump_busy        (dump_busy),
+    .dump_mask        (dump_mask)
   );
 
   // worst-page merge
@@ -224,6 +226,7 @@
     .init_done   (init_done),
     .start       (dump_start),
     .busy        (dump_busy),
+    .dump_mask   (dump_mask),
     .dmp_req     (dmp_req),
     .dmp_ready   (dmp_ready),
     .dmp_valid   (dmp_valid),
--- a/rtl/bet_update.sv
+++ b/rtl/bet_update.sv
@@ -198,7 +198,7 @@
         current[lane][62:60] = (stored[lane][62:60] == 3'd7) ? 3'd7 : stored[lane][62:60] + 3'd1;
         current[lane][59:52] = {1'b0, stored[lane][59:53]};
         current[lane][51:36] = {1'b0, stored[lane][51:37]};
-        current[lane][35:20] = stored[lane][35:20];
+        current[lane][35:20] = {1'b0, stored[lane][35:21]};
         current[lane][19:0] = {1'b0, stored[lane][19:1]};
       end
     end
