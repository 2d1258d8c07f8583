--- a/tb/turin_mvdr_tb.sv
+++ b/tb/turin_mvdr_tb.sv
@@ -363,6 +363,17 @@
     end
   end
 
+  // STALL can read 1 only after a beat was refused since ENABLE was last cleared or the core reset.
+  // The flag is cleared once the core logic has been in reset for two cycles, so that a read loaded
+  // at the edge that enters reset is not judged against it.
+  bit beat_refused = 1'b0;
+
+  always @(posedge core_clk)
+    if (core_in_reset && core_in_reset_before)
+      beat_refused = 1'b0;
+    else if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0)
+      beat_refused = 1'b1;
+
   task automatic send_beats(int index, int segment, int first, int count, bit last);
     for (int beat = first; beat < first + count; beat++) begin
       source_queue.push_back({last && beat == first + count - 1, case_sample(index, segment, beat % SAMPLES)});
@@ -717,6 +728,8 @@
     if (response != expected)
       fail($sformatf("write of %h (strobe %b) to %s: response %0d, expected %0d", data, strobe,
                      register_name(address), response, expected));
+    if (address[11:2] == CONTROL[11:2] && strobe[0] && !data[0] && response == OKAY)
+      beat_refused = 1'b0;
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data, input int expected = OKAY);
@@ -725,6 +738,8 @@
     host_access(1'b0, '0, '0, '0, 1'b1, address, 0, 0, 0, 1'b0, unused_response, response, data);
     if (response != expected)
       fail($sformatf("read of %s: response %0d, expected %0d", register_name(address), response, expected));
+    if (address[11:2] == STATUS[11:2] && response == OKAY && data[STALL] === 1'b1 && !beat_refused)
+      fail($sformatf("STATUS reads %h with STALL set, but no beat was refused since the last clear", data));
   endtask
 
   task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
@@ -745,6 +760,13 @@
       fail($sformatf("%s reads %h after %0d cycles, expected %h", register_name(address), value, timeout, expected));
   endtask
 
+  task automatic check_stall(input bit expected, input string situation);
+    logic [31:0] value;
+    read_register(STATUS, value);
+    if (value[STALL] !== expected)
+      fail($sformatf("STATUS.STALL reads %b %s, expected %b (STATUS %h)", value[STALL], situation, expected, value));
+  endtask
+
   // Loop bounds are kept in variables so that the simulator does not unroll the loops around host
   // calls, which multiplies its build time.
   int element_count = ELEMENTS;
@@ -939,6 +961,7 @@
     first = int'(segments_completed);
     first_input = input_end_cycle.size();
     first_beam = beam_start_cycle.size();
+    check_stall(1'b0, "before the first beat");
     for (int k = 0; k < count; k++) begin
       expect_segment(WORKLOAD, k % segments, 1);
       send_segment(WORKLOAD, k % segments);
@@ -947,6 +970,7 @@
       wait_segments(first + k);
       check_segment_status(k);
     end
+    check_stall(1'b1, "after segments waited at the input");
 
     interval = largest_interval(first, count);
     $display("segment periods:");
@@ -960,6 +984,8 @@
   endtask
 
   task automatic test_backpressure();
+    longint target;
+
     load_case(WORKLOAD);
     start_run(1'b0);
     write_register(CONTROL, 32'd1);
@@ -978,6 +1004,52 @@
     source_gap_percent = 0;
     check_register(SEGMENTS, 32'd3);
     check_weights(3);
+
+    // the third segment waited for a bank, and STALL stays set until ENABLE is cleared
+    check_stall(1'b1, "after a segment waited at the input");
+    write_register(STATUS, 32'd0, 4'hF, SLVERR);
+    check_stall(1'b1, "after a write to STATUS");
+    write_register(CONTROL, 32'd0);
+    check_stall(1'b0, "after ENABLE was cleared");
+    write_register(CONTROL, 32'd1);
+    repeat (16) @(posedge core_clk);
+    check_stall(1'b0, "after ENABLE was set with no beat offered");
+
+    // sink held until both banks are taken and a beat waits
+    sink_hold = 1'b1;
+    target = source_accepted + 2 * SAMPLES;
+    for (int k = 0; k < 2; k++) begin
+      expect_segment(WORKLOAD, k, 1);
+      send_segment(WORKLOAD, k);
+    end
+    wait_source(target);
+    repeat (16) @(posedge core_clk);
+    check_stall(1'b0, "with both banks taken and no beat offered");
+    expect_segment(WORKLOAD, 2, 1);
+    send_segment(WORKLOAD, 2);
+    repeat (16) @(posedge core_clk);
+    check_stall(1'b1, "with a beat waiting for a bank");
+
+    // ENABLE cleared and set again while the beat still waits
+    write_register(CONTROL, 32'd0);
+    check_stall(1'b0, "after ENABLE was cleared with a beat waiting");
+    repeat (64) @(posedge core_clk);
+    check_stall(1'b0, "with ENABLE clear and a beat waiting");
+    write_register(CONTROL, 32'd1);
+    repeat (8) @(posedge core_clk);
+    check_stall(1'b1, "after ENABLE was set again with both banks taken and a beat waiting");
+
+    // the sink resumes
+    sink_hold = 1'b0;
+    wait_segments(6, 20000);
+    wait_idle();
+    check_register(SEGMENTS, 32'd6);
+    check_weights(6);
+    check_stall(1'b1, "after the sink resumed");
+    write_register(CONTROL, 32'd1);
+    check_stall(1'b1, "after CONTROL was written with ENABLE kept set");
+    write_register(CONTROL, 32'd0);
+    check_stall(1'b0, "after ENABLE was cleared");
   endtask
 
   task automatic test_framing();
@@ -1056,6 +1128,8 @@
     check_register(WEIGHT_EXP23, 32'd0);
     check_register(REVISION, REVISION_VALUE);
     check_register(COMMIT, 32'd0);
+    read_register(REVISION, value);
+    $display("FIGURE revision %0d", value);
 
     // unmapped reads
     unmapped = '{12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h3FC, 12'h800, 12'hFFC};
@@ -1188,6 +1262,7 @@
     check_register(COMMITS, 32'd2);
     for (int element = 0; element < element_count; element += 5)
       check_register(STEER + 12'(4 * element), bank_content[1][element]);
+    check_stall(1'b0, "after segments that found a free bank");
   endtask
 
   task automatic test_loading();
@@ -1228,6 +1303,7 @@
     repeat (64) @(posedge core_clk);
     if (source_accepted != 0)
       fail($sformatf("%0d sample beats taken with CONTROL.ENABLE clear", source_accepted));
+    check_stall(1'b0, "with beats offered and ENABLE clear");
 
     // two segments before the first commit are dropped
     write_register(CONTROL, 32'd1);
@@ -1245,6 +1321,7 @@
     check_segment_status(1);
     check_register(NO_STEERING, 32'd2);
     check_register(COMMITS, 32'd1);
+    check_stall(1'b0, "after segments that found a free bank");
   endtask
 
   task automatic test_extremes();
@@ -1557,10 +1634,151 @@
     wait_idle();
     check_segment_status(completed.size());
 
+    // in a stall, with the waiting beat offered through the reset
+    wait_idle();
+    write_register(CONTROL, 32'd0);
+    check_stall(1'b0, "with ENABLE clear");
+    write_register(CONTROL, 32'd1);
+    sink_hold = 1'b1;
+    target = source_accepted + 2 * SAMPLES;
+    for (int k = 0; k < 2; k++) begin
+      expect_segment(index, 0, 1);
+      send_segment(index, 0);
+    end
+    wait_source(target);
+    repeat (16) @(posedge core_clk);
+    check_stall(1'b0, "with both banks taken and no beat offered");
+    send_segment(index, 0);
+    repeat (16) @(posedge core_clk);
+    check_stall(1'b1, "with a beat waiting for a bank");
+    reset_with_access(domain, loading_value, 1'b0, core);
+    if (domain == CORE_DOMAIN)
+      check_ready_after_core_reset();
+    check_stall(1'b0, "after the reset in a stall");
+    repeat (64) @(posedge core_clk);
+    check_stall(1'b0, "64 cycles after the reset");
+    if (cfg && !core) begin
+      write_register(LOADING, case_loading(index));
+      write_register(COMMIT, 32'd1);
+      write_register(CONTROL, 32'd1);
+      repeat (8) @(posedge core_clk);
+      check_stall(1'b1, "after ENABLE was set again while a running segment holds both banks");
+      sink_hold = 1'b0;
+    end else if (cfg) begin
+      restore_settings(index);
+      repeat (8) @(posedge core_clk);
+      check_stall(1'b0, "after ENABLE was set again with both banks free");
+    end
+    expect_segment(index, 0, 1);
+    wait_idle(20000);
+    check_segment_status(completed.size());
+    check_stall(cfg && !core, "after the segments that followed the reset");
+    write_register(CONTROL, 32'd0);
+    check_stall(1'b0, "after ENABLE was cleared");
+    write_register(CONTROL, 32'd1);
+
     if (domain == CORE_DOMAIN)
       resets_across_sample(index);
   endtask
 
+  // front-end pace with STATUS polled throughout
+  bit polling = 1'b0;
+  bit poll_busy = 1'b0;
+  int polls = 0;
+
+  task automatic poll_stall();
+    logic [31:0] value;
+    while (polling) begin
+      poll_busy = 1'b1;
+      read_register(STATUS, value);
+      polls++;
+      if (value[STALL] !== 1'b0)
+        fail($sformatf("STATUS.STALL reads 1 at the front-end's pace (STATUS %h)", value));
+      poll_busy = 1'b0;
+    end
+  endtask
+
+  task automatic start_polling();
+    polling = 1'b1;
+    fork
+      poll_stall();
+    join_none
+  endtask
+
+  task automatic stop_polling();
+    polling = 1'b0;
+    wait (!poll_busy);
+  endtask
+
+  // Beat k of the stream is pushed at cycle start + k * 5440 / 128, which alternates gaps of 42 and
+  // 43 cycles, so each bank fills while the other segment is processed.
+  task automatic pace_segments(int index, int count, longint start, int first_beat);
+    int segment;
+    int beat;
+    for (int number = first_beat; number < count * SAMPLES; number++) begin
+      while (core_cycle < start + longint'(number) * FRONT_END_CYCLES / SAMPLES)
+        @(posedge core_clk);
+      segment = (number / SAMPLES) % case_segments[index];
+      beat = number % SAMPLES;
+      if (beat == 0)
+        expect_segment(index, segment, 1);
+      send_beats(index, segment, beat, 1, beat == SAMPLES - 1);
+    end
+  endtask
+
+  task automatic test_front_end();
+    int index = WORKLOAD;
+    int count = 6;
+    int reset_beat = SAMPLES + SAMPLES / 2;
+    longint start;
+
+    load_case(index);
+    start_run(1'b0);
+    program_case(index, 1);
+    watchdog_cycles = (count + 2) * FRONT_END_CYCLES;
+
+    // a beat offered while ENABLE is clear, then ENABLE set under it
+    expect_segment(index, 0, 1);
+    send_beats(index, 0, 0, 1, 1'b0);
+    repeat (64) @(posedge core_clk);
+    check_stall(1'b0, "with a beat offered and ENABLE clear");
+    write_register(CONTROL, 32'd1);
+    wait_source(1);
+    start = core_cycle;
+    check_stall(1'b0, "after ENABLE was set with a beat offered");
+    start_polling();
+    fork
+      pace_segments(index, count, start, 1);
+    join_none
+
+    // A core reset alone lands in the middle of the second segment, which fills bank 1 while the first
+    // is processed, so that the ingest goes back to bank 0 out of turn. The next beat is held until the
+    // reset is under way, so that it is offered in the first cycle after the reset.
+    wait_source(reset_beat, 3 * FRONT_END_CYCLES);
+    source_hold = 1'b1;
+    stop_polling();
+    while (source_pushed <= reset_beat)
+      @(posedge core_clk);
+    reset_with_access(CORE_DOMAIN, case_loading(index), 1'b1, 1'b0);
+    check_ready_after_core_reset();
+    check_stall(1'b0, "after a core reset in the stream");
+    start_polling();
+
+    // the rest of the interrupted segment is dropped once, and the later ones are framed again
+    while (source_pushed < count * SAMPLES)
+      @(posedge core_clk);
+    wait_idle(2 * FRONT_END_CYCLES);
+    stop_polling();
+    $display("STATUS read %0d times during the stream", polls);
+    if (polls < count * FRONT_END_CYCLES / 40)
+      fail($sformatf("STATUS read only %0d times during the stream", polls));
+    check_stall(1'b0, "at the end of the stream");
+    check_register(CONTROL, 32'd1);
+    check_register(FRAMING_ERRORS, 32'd1);
+    check_register(SEGMENTS, 32'(count - 2));
+    check_segment_status(count - 2);
+  endtask
+
   // a reset of one domain or both at each core_clk offset within a transfer
   localparam int STORE_WRITE = 0;
   localparam int STORE_READ = 1;
@@ -1737,6 +1955,7 @@
       "core_reset", "cfg_reset", "both_resets": test_resets(domain);
       "extremes": test_extremes();
       "crossing_resets": test_crossing_resets();
+      "front_end": test_front_end();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/turin_mvdr_tb_pkg.sv
+++ b/tb/turin_mvdr_tb_pkg.sv
@@ -22,6 +22,9 @@
   localparam int SECOND_LATENCY = 5427;
   localparam int STREAM_LATENCY = 5433;
 
+  // front-end pace
+  localparam int FRONT_END_CYCLES = 5440;
+
   // register map
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] CONTROL = 12'h004;
@@ -43,7 +46,7 @@
   localparam logic [11:0] WEIGHT = 12'h200;
 
   localparam logic [31:0] ID_VALUE = 32'h4D564452;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1200;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1201;
 
   // STATUS bits
   localparam int VALID0 = 0;
@@ -52,6 +55,7 @@
   localparam int ACTIVE = 3;
   localparam int BUSY = 4;
   localparam int CORE_RESET = 5;
+  localparam int STALL = 6;
   localparam logic [31:0] BANK_BITS = 32'h0000_000F;
 
   // responses, with two outcomes of the host's own
