--- a/rtl/beam_output.sv
+++ b/rtl/beam_output.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   hold,
   input  logic                   scan_en,
 
   input  logic [LANES-1:0]       result_valid,
@@ -12,6 +13,8 @@
   input  logic                   result_last,
   input  logic [3:0][11:0]       beam_exponent,
   output logic                   beam_ready,
+  input  logic                   enable,
+  output logic                   clipped,
 
   output logic [127:0]           m_axis_tdata,
   output logic                   m_axis_tvalid,
@@ -257,6 +260,31 @@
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
@@ -294,8 +322,9 @@
   // output register at the pins
   logic out_clk;
 
-  // valid may only fall with the reset of the logic behind it, never ahead of it
-  assign m_axis_tvalid = out_valid & ~rst;
+  // The valid is held low from the reset's entry register, two edges before this logic is
+  // reset, so that no beat leaves while the core is entering reset.
+  assign m_axis_tvalid = out_valid & ~hold;
   assign pop = m_axis_tvalid & m_axis_tready;
   assign load = (~out_valid | pop) & (ring_count != 2'd0);
 
--- a/rtl/host_ctrl.sv
+++ b/rtl/host_ctrl.sv
@@ -31,7 +31,8 @@
   input  logic             segment_start,
   input  logic             busy,
   input  logic             stall,
-  input  logic             running_bank,
+  input  logic             clipped,
+  input  logic             segment_bank,
   input  logic [31:0]      segment_count,
   input  logic [31:0]      framing_errors,
   input  logic [31:0]      no_steering_count,
@@ -195,7 +196,7 @@
   // Each bit of the metal revision is read from a tie cell of its own, so that a later
   // revision changes only wires and vias.
   localparam logic [7:0] BASE_RELEASE = 8'h13;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h03;
 
   (* keep, dont_touch = "true" *) logic [7:0] metal_revision;
 
@@ -220,9 +221,9 @@
   assign ar_store = (ar_word[9:5] == 5'd2) | (ar_word[9:5] == 5'd4);
 
   // a running segment still reads the inactive bank after a configuration reset alone
-  assign steer_locked = busy & (running_bank == ~active_bank);
+  assign steer_locked = busy & (segment_bank == ~active_bank);
 
-  assign status = {25'd0, stall, core_reset, busy, active_bank, pending, valid};
+  assign status = {24'd0, clipped, stall, core_reset, busy, active_bank, pending, valid};
 
   always_comb begin
     register_hit = 1'b1;
--- a/rtl/mvdr_core.sv
+++ b/rtl/mvdr_core.sv
@@ -30,7 +30,7 @@
   input  logic                     beam_ready,
   output logic [3:0][11:0]         beam_exponent,
   output logic                     busy,
-  output logic                     running_bank,
+  output logic                     segment_bank,
   output logic                     weight_bank,
   output logic [31:0]              segment_count,
   output logic [31:0]              no_steering_count,
@@ -116,7 +116,7 @@
     .sample_end        (result_end),
     .segment_end       (result_last),
     .busy              (busy),
-    .running_bank      (running_bank),
+    .segment_bank      (segment_bank),
     .weight_bank       (weight_bank),
     .segment_count     (segment_count),
     .no_steering_count (no_steering_count),
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -25,7 +25,7 @@
   input  logic                          sample_end,
   input  logic                          segment_end,
   output logic                          busy,
-  output logic                          running_bank,
+  output logic                          segment_bank,
   output logic                          weight_bank,
   output logic [31:0]                   segment_count,
   output logic [31:0]                   no_steering_count,
@@ -119,7 +119,7 @@
   logic        begin_segment;
 
   assign begin_segment = !busy && bank_full[bank_pointer];
-  assign abort = busy && start_count == 3'd4 && !latched && !active_valid;
+  assign abort = busy && start_count == 3'd2 && !latched && !active_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -138,7 +138,7 @@
       end
       else if (busy && !latched) begin
         start_count <= start_count + 3'd1;
-        if (start_count == 3'd4)
+        if (start_count == 3'd2)
           latched <= 1'b1;
       end
       if (abort || (busy && segment_end))
@@ -156,12 +156,14 @@
       segment_begun <= begin_segment;
   end
 
-  // segment settings, taken once the start is latched
+  // Segment settings, taken as the start is latched, three edges after the start. The swap of
+  // the start lands by the second edge, and a configuration reset first sampled after the start
+  // clears the host's registers from the third edge on, after they are taken.
   logic settings_clk;
 
   clock_gate u_settings_gate (
     .clk         (clk),
-    .enable      (busy && start_count == 3'd4 && !latched),
+    .enable      (busy && start_count == 3'd2 && !latched),
     .test_enable (scan_en),
     .gated_clk   (settings_clk)
   );
@@ -171,13 +173,19 @@
     weight_commit_next <= commit_count;
   end
 
+  logic running_bank;
+
   always_ff @(posedge clk) begin
     if (rst)
       running_bank <= 1'b0;
-    else if (busy && start_count == 3'd4 && !latched)
+    else if (busy && start_count == 3'd2 && !latched)
       running_bank <= active_bank;
   end
 
+  // Until the start is latched, the bank that the segment will take is the active one, after
+  // the swap of its start. The host judges its refusal of steering writes by this bank.
+  assign segment_bank = latched ? running_bank : active_bank;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       bank_release <= 1'b0;
--- a/rtl/turin_mvdr.sv
+++ b/rtl/turin_mvdr.sv
@@ -70,7 +70,8 @@
   logic             segment_start;
   logic             busy;
   logic             stall;
-  logic             running_bank;
+  logic             clipped;
+  logic             segment_bank;
   logic             weight_bank;
   logic [31:0]      segment_count;
   logic [31:0]      framing_errors;
@@ -119,7 +120,8 @@
     .segment_start     (segment_start),
     .busy              (busy),
     .stall             (stall),
-    .running_bank      (running_bank),
+    .clipped           (clipped),
+    .segment_bank      (segment_bank),
     .segment_count     (segment_count),
     .framing_errors    (framing_errors),
     .no_steering_count (no_steering_count),
@@ -260,7 +262,7 @@
     .beam_ready        (beam_ready),
     .beam_exponent     (beam_exponent),
     .busy              (busy),
-    .running_bank      (running_bank),
+    .segment_bank      (segment_bank),
     .weight_bank       (weight_bank),
     .segment_count     (segment_count),
     .no_steering_count (no_steering_count),
@@ -277,6 +279,7 @@
   ) u_beams (
     .clk           (core_clk),
     .rst           (core_reset),
+    .hold          (core_hold),
     .scan_en       (scan_en),
     .result_valid  (result_valid),
     .result_beam   (result_beam),
@@ -285,6 +288,8 @@
     .result_last   (result_last),
     .beam_exponent (beam_exponent),
     .beam_ready    (beam_ready),
+    .enable        (enable),
+    .clipped       (clipped),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tlast  (m_axis_tlast),
