--- a/rtl/shire_tf.v
+++ b/rtl/shire_tf.v
@@ -104,6 +104,7 @@
     wire [47:0]    leave_voxels;
     wire [7:0]     leave_tag;
     wire           config_waiting;
+    wire           head_outside;
     wire           free_valid;
     wire [1:0]     free_entry;
     wire           miss_start;
@@ -132,6 +133,7 @@
         .leave_voxels     (leave_voxels),
         .leave_tag        (leave_tag),
         .config_waiting   (config_waiting),
+        .head_outside     (head_outside),
         .free_valid       (free_valid),
         .free_entry       (free_entry),
         .miss_request     (miss_request),
@@ -199,6 +201,7 @@
         .lookup_valid (lookup_valid),
         .lookup_load  (take),
         .fractions    ({head_coordinates[47:40], head_coordinates[27:20], head_coordinates[7:0]}),
+        .outside      (head_outside),
         .leave        (leave),
         .leave_entry  (leave_entry),
         .leave_slots  (leave_slots),
--- a/rtl/tf_brick_tags.v
+++ b/rtl/tf_brick_tags.v
@@ -22,6 +22,7 @@
     output     [47:0]  leave_voxels,
     output     [7:0]   leave_tag,
     output             config_waiting,
+    output             head_outside,
 
     input              free_valid,
     input      [1:0]   free_entry,
@@ -53,6 +54,7 @@
     // ================================================================
 
     reg  [35:0]  dimension;
+    reg          border_mode;
     reg          lookup_config;
     reg  [7:0]   lookup_tag;
     reg  [26:0]  lookup_low;
@@ -67,6 +69,7 @@
     wire [26:0]  head_high;
     wire [2:0]   head_span;
     wire [47:0]  head_voxels;
+    wire [2:0]   head_beyond;
 
     function [11:0] clamp;
         input [12:0] position;
@@ -92,6 +95,9 @@
             wire        step2 = voxel2[11:3] != voxel0[11:3];
             wire        step3 = voxel3[11:3] != voxel0[11:3];
 
+            // Beyond the last voxel centre of the axis
+            assign head_beyond[axis] = head_coordinates[20*axis +: 20] > {last, 8'd0};
+
             assign head_low[9*axis +: 9] = voxel0[11:3];
             assign head_high[9*axis +: 9] = voxel3[11:3];
             assign head_span[axis] = step3;
@@ -254,6 +260,16 @@
             dimension <= {head_coordinates[51:40], head_coordinates[31:20], head_coordinates[11:0]};
     end
 
+    // The edge mode is req_z[18] of the packet, loaded with the clamp.
+    always @(posedge lookup_clk) begin
+        if (rst)
+            border_mode <= 1'b0;
+        else if (take & head_config)
+            border_mode <= head_coordinates[58];
+    end
+
+    assign head_outside = border_mode & (|head_beyond);
+
     always @(posedge lookup_clk) begin
         if (take & head_config) begin
             lookup_base <= {head_coordinates[57:52], head_coordinates[39:32], head_coordinates[19:12]};
--- a/rtl/tf_issue.v
+++ b/rtl/tf_issue.v
@@ -13,6 +13,7 @@
     input              lookup_valid,
     input              lookup_load,
     input      [23:0]  fractions,
+    input              outside,
 
     input              leave,
     input      [1:0]   leave_entry,
@@ -87,6 +88,18 @@
     wire [2:0]   stage_load = {list_write, leave, lookup_load};
     wire [83:0]  weights;
 
+    // An outside sample in border mode is marked by a z tree weight of
+    // 0, which the fractions never give, and the tree returns 0 for it.
+    reg          outside_s1;
+    reg          outside_s2;
+
+    always @(posedge issue_clk) begin
+        if (lookup_load)
+            outside_s1 <= outside;
+        if (leave)
+            outside_s2 <= outside_s1;
+    end
+
     generate
         for (axis = 0; axis < 3; axis = axis + 1) begin : weight
             tf_weights generator (
@@ -94,6 +107,7 @@
                 .rst        (rst),
                 .stage_load (stage_load),
                 .fraction   (fractions[8*axis +: 8]),
+                .clear      (axis == 2 ? outside_s2 : 1'b0),
                 .g1         (weights[28*axis + 16 +: 12]),
                 .h0         (weights[28*axis +: 8]),
                 .h1         (weights[28*axis + 8 +: 8])
--- a/rtl/tf_tree.v
+++ b/rtl/tf_tree.v
@@ -199,7 +199,7 @@
 
     always @(posedge gated_clk) begin
         if (z1_load) begin
-            z1_base <= y_hold;
+            z1_base <= (y2_g1z == 12'd0) ? 18'd0 : y_hold;
             z1_difference <= {1'b0, y2_value} - {1'b0, y_hold};
             z1_g1z <= y2_g1z;
             z1_tag <= y2_tag;
--- a/rtl/tf_weights.v
+++ b/rtl/tf_weights.v
@@ -8,6 +8,7 @@
     input             rst,
     input      [2:0]  stage_load,
     input      [7:0]  fraction,
+    input             clear,
     output     [11:0] g1,
     output     [7:0]  h0,
     output     [7:0]  h1
@@ -96,7 +97,7 @@
 
     always @(posedge clk) begin
         if (stage_load[2]) begin
-            g1_s3 <= g1_product[41:30];
+            g1_s3 <= clear ? 12'd0 : g1_product[41:30];
             h0_s3 <= h0_count;
             h1_s3 <= h1_count;
         end
