--- a/rtl/prd_control.sv
+++ b/rtl/prd_control.sv
@@ -29,6 +29,7 @@
 
     output logic [15:0]      threshold,
     output logic [15:0]      idle_gap,
+    output logic [7:0]       beam_enable,
 
     input  logic             root_read,
     input  logic [5:0]       root_index,
@@ -44,11 +45,12 @@
     localparam logic [9:0] ADDRESS_THRESHOLD = 10'h003;
     localparam logic [9:0] ADDRESS_IDLE_GAP  = 10'h004;
     localparam logic [9:0] ADDRESS_LANES     = 10'h005;
+    localparam logic [9:0] ADDRESS_ENABLE    = 10'h006;
     localparam logic [9:0] ADDRESS_INTERVAL  = 10'h01C;
     localparam logic [9:0] ADDRESS_LATENCY   = 10'h01D;
     localparam logic [9:0] ADDRESS_COUNTS    = 10'h01E;
 
-    localparam logic [31:0] BLOCK_ID = 32'h5052_4401;
+    localparam logic [31:0] BLOCK_ID = 32'h5052_4402;
 
     logic       write;
     logic       energy_select;
@@ -71,8 +73,9 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            threshold <= 16'h1000;
-            idle_gap  <= 16'h0100;
+            threshold   <= 16'h1000;
+            idle_gap    <= 16'h0100;
+            beam_enable <= 8'hFF;
         end else if (write) begin
             if (access_address == ADDRESS_THRESHOLD) begin
                 threshold <= access_wdata[15:0];
@@ -80,6 +83,9 @@
             if (access_address == ADDRESS_IDLE_GAP) begin
                 idle_gap <= access_wdata[15:0];
             end
+            if (access_address == ADDRESS_ENABLE) begin
+                beam_enable <= access_wdata[7:0];
+            end
         end
     end
 
@@ -167,6 +173,7 @@
                 ADDRESS_THRESHOLD: access_rdata[15:0] = threshold;
                 ADDRESS_IDLE_GAP:  access_rdata[15:0] = idle_gap;
                 ADDRESS_LANES:     access_rdata[3:0] = 4'(LANES);
+                ADDRESS_ENABLE:    access_rdata[7:0] = beam_enable;
                 ADDRESS_INTERVAL:  access_rdata[23:0] = interval;
                 ADDRESS_LATENCY:   access_rdata[23:0] = latency;
                 ADDRESS_COUNTS:    access_rdata = counts;
--- a/rtl/prd_ingress.sv
+++ b/rtl/prd_ingress.sv
@@ -13,6 +13,7 @@
     output logic             s_axis_tready,
 
     input  logic [15:0]      idle_gap,
+    input  logic [7:0]       beam_enable,
     input  logic [7:0]       region_free,
     output logic             capture_start,
     output logic [2:0]       capture_beam,
@@ -91,6 +92,26 @@
 
     assign new_period = idle[sample_beam] > idle_gap;
 
+    // Beam enable
+    // A period that starts with its beam's enable low is taken from the
+    // port and discarded whole. The region, its energy and both drop counts
+    // stay as they were, so a partial period left in capture is dropped by
+    // the next enabled period, as without the enable.
+    logic [7:0] discarding;
+    logic       discard;
+    logic       sample_kept;
+
+    assign discard     = new_period ? ~beam_enable[sample_beam] : discarding[sample_beam];
+    assign sample_kept = sample_valid & ~discard;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            discarding <= '0;
+        end else if (sample_valid && new_period) begin
+            discarding[sample_beam] <= ~beam_enable[sample_beam];
+        end
+    end
+
     // A region that has taken its last sample but not yet written its last
     // word is neither free nor capturing, so a new period finds it busy.
     always_comb begin
@@ -99,7 +120,7 @@
         begin_capture = 1'b0;
         drop_period   = 1'b0;
         drop_sample   = 1'b0;
-        if (sample_valid) begin
+        if (sample_kept) begin
             if (new_period) begin
                 if (capturing[sample_beam]) begin
                     store       = 1'b1;
--- a/rtl/vence_prd.sv
+++ b/rtl/vence_prd.sv
@@ -103,6 +103,7 @@
     logic             access_wait;
     logic [15:0]      threshold;
     logic [15:0]      idle_gap;
+    logic [7:0]       beam_enable;
     logic             root_read;
     logic [5:0]       root_index;
     logic [15:0]      root_step;
@@ -161,6 +162,7 @@
         .counts         (counts),
         .threshold      (threshold),
         .idle_gap       (idle_gap),
+        .beam_enable    (beam_enable),
         .root_read      (root_read),
         .root_index     (root_index),
         .root_step      (root_step)
@@ -198,6 +200,7 @@
         .s_axis_tvalid  (s_axis_tvalid),
         .s_axis_tready  (s_axis_tready),
         .idle_gap       (idle_gap),
+        .beam_enable    (beam_enable),
         .region_free    (region_free),
         .capture_start  (capture_start),
         .capture_beam   (capture_beam),
