diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 17c5b54..0b7b83e 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -17,6 +17,8 @@ module apb_regs #(
   output logic        request,
   output logic [1:0]  held_mode_depth,
   output logic        held_mode_hold,
+  output logic        held_clear_malformed,
+  output logic        held_clear_dropped,
   input  logic        acknowledge,
   input  logic [31:0] held_status,
   input  logic [31:0] held_triangles,
@@ -38,6 +40,8 @@ module apb_regs #(
   logic [2:0]  access_register;
   logic [1:0]  write_depth;
   logic        write_hold;
+  logic        write_clear_malformed;
+  logic        write_clear_dropped;
   logic        request_has_access;
 
   logic        new_access;
@@ -48,6 +52,8 @@ module apb_regs #(
   logic        start;
   logic        finish;
   logic [31:0] status_data;
+  logic        mode_write;
+  logic        errors_write;
 
   sync_cell acknowledge_sync (
     .clk      (clk),
@@ -73,10 +79,11 @@ module apb_regs #(
         core_access = pwrite;
         local_data = pwrite ? 32'd0 : {23'd0, mode_hold, 6'd0, mode_depth};
       end
-      STATUS, TRIANGLES, ERRORS: begin
+      STATUS, TRIANGLES: begin
         core_access = !pwrite;
         local_error = pwrite;
       end
+      ERRORS: core_access = 1'b1;
       default: local_error = 1'b1;
     endcase
   end
@@ -93,10 +100,16 @@ module apb_regs #(
     endcase
   end
 
+  // a status read, an ERRORS write and the resend carry the current MODE
+  assign mode_write = access_pending && access_write && access_register == MODE[2:0];
+  assign errors_write = access_pending && access_write && access_register == ERRORS[2:0];
+
   always_ff @(posedge clk) begin
     if (start) begin
-      held_mode_depth <= (access_pending && access_write) ? write_depth : mode_depth;
-      held_mode_hold <= (access_pending && access_write) ? write_hold : mode_hold;
+      held_mode_depth <= mode_write ? write_depth : mode_depth;
+      held_mode_hold <= mode_write ? write_hold : mode_hold;
+      held_clear_malformed <= errors_write && write_clear_malformed;
+      held_clear_dropped <= errors_write && write_clear_dropped;
     end
   end
 
@@ -122,6 +135,8 @@ module apb_regs #(
         access_register <= word[2:0];
         write_depth <= pwdata[1:0];
         write_hold <= pwdata[8];
+        write_clear_malformed <= pwdata[0];
+        write_clear_dropped <= pwdata[16];
       end else if (new_access) begin
         pready <= 1'b1;
         pslverr <= local_error || core_access;
@@ -145,11 +160,11 @@ module apb_regs #(
         if (request_has_access) begin
           access_pending <= 1'b0;
           pready <= 1'b1;
-          if (access_write) begin
+          if (!access_write)
+            prdata <= status_data;
+          else if (access_register == MODE[2:0]) begin
             mode_depth <= write_depth;
             mode_hold <= write_hold;
-          end else begin
-            prdata <= status_data;
           end
         end
       end
diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 4f280f1..d0ff12c 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -5,6 +5,8 @@ module core_regs (
   input  logic        request,
   input  logic [1:0]  held_mode_depth,
   input  logic        held_mode_hold,
+  input  logic        held_clear_malformed,
+  input  logic        held_clear_dropped,
   output logic        acknowledge,
 
   input  logic        idle,
@@ -20,7 +22,9 @@ module core_regs (
 
   output logic [1:0]  mode_depth,
   output logic        mode_hold,
-  output logic        mode_valid
+  output logic        mode_valid,
+  output logic        clear_malformed,
+  output logic        clear_dropped
 );
 
   logic request_seen;
@@ -55,6 +59,17 @@ module core_regs (
     end
   end
 
+  // error count clears, applied one cycle after the load
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clear_malformed <= 1'b0;
+      clear_dropped <= 1'b0;
+    end else begin
+      clear_malformed <= load && held_clear_malformed;
+      clear_dropped <= load && held_clear_dropped;
+    end
+  end
+
   // held copies for the apb side
   always_ff @(posedge clk) begin
     if (load && !reset) begin
diff --git a/rtl/front_end.sv b/rtl/front_end.sv
index 540c01c..d71dfd9 100644
--- a/rtl/front_end.sv
+++ b/rtl/front_end.sv
@@ -12,6 +12,8 @@ module front_end (
   input  logic [1:0]     mode_depth,
   input  logic           mode_hold,
   input  logic           mode_valid,
+  input  logic           clear_malformed,
+  input  logic           clear_dropped,
 
   output logic [15:0]    malformed_count,
   output logic [15:0]    dropped_count,
@@ -117,6 +119,8 @@ module front_end (
     .mode_depth             (mode_depth),
     .mode_hold              (mode_hold),
     .mode_valid             (mode_valid),
+    .clear_malformed        (clear_malformed),
+    .clear_dropped          (clear_dropped),
     .write_data             (write_data),
     .record_write_valid     (record_write_valid),
     .record_write_beat      (record_write_beat),
diff --git a/rtl/input_unit.sv b/rtl/input_unit.sv
index c209a66..f9349cd 100644
--- a/rtl/input_unit.sv
+++ b/rtl/input_unit.sv
@@ -11,6 +11,8 @@ module input_unit (
   input  logic [1:0]     mode_depth,
   input  logic           mode_hold,
   input  logic           mode_valid,
+  input  logic           clear_malformed,
+  input  logic           clear_dropped,
 
   output logic [255:0]   write_data,
 
@@ -306,20 +308,29 @@ module input_unit (
     if (reset) begin
       malformed_step <= '0;
       drop_step <= 1'b0;
-      malformed_count <= '0;
-      dropped_count <= '0;
     end else begin
       malformed_step <= new_malformed;
       drop_step <= accept && drop;
-      if (17'(malformed_count) + 17'(malformed_step) > 17'hffff)
-        malformed_count <= 16'hffff;
-      else
-        malformed_count <= malformed_count + 16'(malformed_step);
-      if (drop_step && dropped_count != 16'hffff)
-        dropped_count <= dropped_count + 16'd1;
     end
   end
 
+  // a clear restarts a count from zero and discards the step that lands with it
+  always_ff @(posedge clk) begin
+    if (reset || clear_malformed)
+      malformed_count <= '0;
+    else if (17'(malformed_count) + 17'(malformed_step) > 17'hffff)
+      malformed_count <= 16'hffff;
+    else
+      malformed_count <= malformed_count + 16'(malformed_step);
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset || clear_dropped)
+      dropped_count <= '0;
+    else if (drop_step && dropped_count != 16'hffff)
+      dropped_count <= dropped_count + 16'd1;
+  end
+
   // in_ready is registered and leaves room for the beats already on the way
   logic hold_wait;
 
diff --git a/rtl/micromesh_bounds.sv b/rtl/micromesh_bounds.sv
index c9faf03..8e68372 100644
--- a/rtl/micromesh_bounds.sv
+++ b/rtl/micromesh_bounds.sv
@@ -100,6 +100,8 @@ module micromesh_bounds #(
   logic [1:0]   mode_depth;
   logic         mode_hold;
   logic         mode_valid;
+  logic         clear_malformed;
+  logic         clear_dropped;
   logic [15:0]  malformed_count;
   logic [15:0]  dropped_count;
   logic         holding;
@@ -144,6 +146,8 @@ module micromesh_bounds #(
     .mode_depth       (mode_depth),
     .mode_hold        (mode_hold),
     .mode_valid       (mode_valid),
+    .clear_malformed  (clear_malformed),
+    .clear_dropped    (clear_dropped),
     .malformed_count  (malformed_count),
     .dropped_count    (dropped_count),
     .holding          (holding),
@@ -246,6 +250,8 @@ module micromesh_bounds #(
   logic        request;
   logic [1:0]  held_mode_depth;
   logic        held_mode_hold;
+  logic        held_clear_malformed;
+  logic        held_clear_dropped;
   logic        acknowledge;
   logic [31:0] held_status;
   logic [31:0] held_triangles;
@@ -258,6 +264,8 @@ module micromesh_bounds #(
     .request         (request),
     .held_mode_depth (held_mode_depth),
     .held_mode_hold  (held_mode_hold),
+    .held_clear_malformed (held_clear_malformed),
+    .held_clear_dropped   (held_clear_dropped),
     .acknowledge     (acknowledge),
     .idle            (idle),
     .holding         (holding),
@@ -270,7 +278,9 @@ module micromesh_bounds #(
     .held_errors     (held_errors),
     .mode_depth      (mode_depth),
     .mode_hold       (mode_hold),
-    .mode_valid      (mode_valid)
+    .mode_valid      (mode_valid),
+    .clear_malformed (clear_malformed),
+    .clear_dropped   (clear_dropped)
   );
 
   apb_regs #(
@@ -290,6 +300,8 @@ module micromesh_bounds #(
     .request         (request),
     .held_mode_depth (held_mode_depth),
     .held_mode_hold  (held_mode_hold),
+    .held_clear_malformed (held_clear_malformed),
+    .held_clear_dropped   (held_clear_dropped),
     .acknowledge     (acknowledge),
     .held_status     (held_status),
     .held_triangles  (held_triangles),
