diff --git a/rtl/host_ctrl.sv b/rtl/host_ctrl.sv
index d6b2430..06056c4 100644
--- a/rtl/host_ctrl.sv
+++ b/rtl/host_ctrl.sv
@@ -30,6 +30,7 @@ module host_ctrl (
 
   input  logic             segment_start,
   input  logic             busy,
+  input  logic             stall,
   input  logic             running_bank,
   input  logic [31:0]      segment_count,
   input  logic [31:0]      framing_errors,
@@ -194,7 +195,7 @@ module host_ctrl (
   // Each bit of the metal revision is read from a tie cell of its own, so that a later
   // revision changes only wires and vias.
   localparam logic [7:0] BASE_RELEASE = 8'h12;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   (* keep, dont_touch = "true" *) logic [7:0] metal_revision;
 
@@ -221,7 +222,7 @@ module host_ctrl (
   // a running segment still reads the inactive bank after a configuration reset alone
   assign steer_locked = busy & (running_bank == ~active_bank);
 
-  assign status = {26'd0, core_reset, busy, active_bank, pending, valid};
+  assign status = {25'd0, stall, core_reset, busy, active_bank, pending, valid};
 
   always_comb begin
     register_hit = 1'b1;
diff --git a/rtl/sample_ingest.sv b/rtl/sample_ingest.sv
index 029a874..7065f8a 100644
--- a/rtl/sample_ingest.sv
+++ b/rtl/sample_ingest.sv
@@ -18,7 +18,8 @@ module sample_ingest (
   output logic [1:0]   bank_full,
   input  logic         bank_release,
   input  logic         release_bank,
-  output logic [31:0]  framing_errors
+  output logic [31:0]  framing_errors,
+  output logic         stall
 );
 
   // beat register
@@ -142,4 +143,15 @@ module sample_ingest (
     end
   end
 
+  // stall
+  // A beat offered while the bank being filled is full sets the flag, and it holds until
+  // enable is cleared.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall <= 1'b0;
+    end else begin
+      stall <= enable & (stall | (s_axis_tvalid & bank_full[fill_bank]));
+    end
+  end
+
 endmodule
diff --git a/rtl/turin_mvdr.sv b/rtl/turin_mvdr.sv
index 7b8dc01..272b0bf 100644
--- a/rtl/turin_mvdr.sv
+++ b/rtl/turin_mvdr.sv
@@ -69,6 +69,7 @@ module turin_mvdr #(
   logic [31:0]      commit_count;
   logic             segment_start;
   logic             busy;
+  logic             stall;
   logic             running_bank;
   logic             weight_bank;
   logic [31:0]      segment_count;
@@ -117,6 +118,7 @@ module turin_mvdr #(
     .commit_count      (commit_count),
     .segment_start     (segment_start),
     .busy              (busy),
+    .stall             (stall),
     .running_bank      (running_bank),
     .segment_count     (segment_count),
     .framing_errors    (framing_errors),
@@ -192,7 +194,8 @@ module turin_mvdr #(
     .bank_full      (bank_full),
     .bank_release   (bank_release),
     .release_bank   (release_bank),
-    .framing_errors (framing_errors)
+    .framing_errors (framing_errors),
+    .stall          (stall)
   );
 
   logic         buffer_read;
