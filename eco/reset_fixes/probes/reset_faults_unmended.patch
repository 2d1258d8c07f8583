--- a/rtl/beam_output.sv
+++ b/rtl/beam_output.sv
@@ -12,6 +12,8 @@
   input  logic                   result_last,
   input  logic [3:0][11:0]       beam_exponent,
   output logic                   beam_ready,
+  input  logic                   enable,
+  output logic                   clipped,
 
   output logic [127:0]           m_axis_tdata,
   output logic                   m_axis_tvalid,
@@ -257,6 +259,31 @@
   assign round_re = rounded(shifted_re);
   assign round_im = rounded(shifted_im);
 
+  // clip flag
+  // A part clips when its quotient lies outside 16 bits, or is 0x7FFF and rounds up. A quotient
+  // of -32,769 that rounds to -32,768 counts too, since the register can't tell it from a larger one.
+  function automatic logic clips(input logic [19:0] part);
+    return part[19] | part[18] | (part[17] & (part[15:0] == 16'h7FFF));
+  endfunction
+
+  logic clip;
+  logic enable_seen;
+
+  assign clip = rounding & (clips(shifted_re) | clips(shifted_im));
+
+  always_ff @(posedge clk) begin
+    enable_seen <= enable;
+  end
+
+  // a set wins over the clear at the edge that samples enable falling
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clipped <= 1'b0;
+    end else begin
+      clipped <= clip | (clipped & ~(enable_seen & ~enable));
+    end
+  end
+
   // ring of three beats behind the output register
   logic [2:0][127:0] ring_data;
   logic [2:0]        ring_last;
--- a/rtl/host_ctrl.sv
+++ b/rtl/host_ctrl.sv
@@ -31,6 +31,7 @@
   input  logic             segment_start,
   input  logic             busy,
   input  logic             stall,
+  input  logic             clipped,
   input  logic             running_bank,
   input  logic [31:0]      segment_count,
   input  logic [31:0]      framing_errors,
@@ -195,7 +196,7 @@
   // Each bit of the metal revision is read from a tie cell of its own, so that a later
   // revision changes only wires and vias.
   localparam logic [7:0] BASE_RELEASE = 8'h13;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h02;
 
   (* keep, dont_touch = "true" *) logic [7:0] metal_revision;
 
@@ -222,7 +223,7 @@
   // a running segment still reads the inactive bank after a configuration reset alone
   assign steer_locked = busy & (running_bank == ~active_bank);
 
-  assign status = {25'd0, stall, core_reset, busy, active_bank, pending, valid};
+  assign status = {24'd0, clipped, stall, core_reset, busy, active_bank, pending, valid};
 
   always_comb begin
     register_hit = 1'b1;
--- a/rtl/turin_mvdr.sv
+++ b/rtl/turin_mvdr.sv
@@ -70,6 +70,7 @@
   logic             segment_start;
   logic             busy;
   logic             stall;
+  logic             clipped;
   logic             running_bank;
   logic             weight_bank;
   logic [31:0]      segment_count;
@@ -119,6 +120,7 @@
     .segment_start     (segment_start),
     .busy              (busy),
     .stall             (stall),
+    .clipped           (clipped),
     .running_bank      (running_bank),
     .segment_count     (segment_count),
     .framing_errors    (framing_errors),
@@ -285,6 +287,8 @@
     .result_last   (result_last),
     .beam_exponent (beam_exponent),
     .beam_ready    (beam_ready),
+    .enable        (enable),
+    .clipped       (clipped),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tlast  (m_axis_tlast),
