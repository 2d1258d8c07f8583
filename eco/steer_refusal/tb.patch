--- a/tb/turin_mvdr_tb.sv
+++ b/tb/turin_mvdr_tb.sv
@@ -175,6 +175,7 @@
   logic [31:0] status_memory [CASES * MAX_SEGMENTS];
   logic [31:0] substitute_memory [CASES * MAX_SEGMENTS];
   logic [31:0] config_memory [CASES * CONFIG_LINES];
+  logic [7:0] clip_memory [CASES * MAX_BEATS];
   int case_segments [CASES];
   bit case_loaded [CASES];
 
@@ -213,7 +214,7 @@
     int segment_base;
     if (case_loaded[index])
       return;
-    base = {"tests/cases/", case_name(index)};
+    base = {case_folder(index), case_name(index)};
     if (!vector_file_ok({base, ".cfg.hex"}, CONFIG_LINES))
       finish_run();
     $readmemh({base, ".cfg.hex"}, config_memory, index * CONFIG_LINES, index * CONFIG_LINES + CONFIG_LINES - 1);
@@ -226,7 +227,8 @@
         || !vector_file_ok({base, ".out.hex"}, SAMPLES * segments)
         || !vector_file_ok({base, ".weights.hex"}, WEIGHT_LINES * segments)
         || !vector_file_ok({base, ".status.hex"}, segments)
-        || !vector_file_ok({base, ".subst.hex"}, segments))
+        || !vector_file_ok({base, ".subst.hex"}, segments)
+        || !vector_file_ok({CLIP_FOLDER, case_name(index), ".clip.hex"}, SAMPLES * segments))
       finish_run();
     beat_base = index * MAX_BEATS;
     segment_base = index * MAX_SEGMENTS;
@@ -236,6 +238,7 @@
               segment_base * WEIGHT_LINES + WEIGHT_LINES * segments - 1);
     $readmemh({base, ".status.hex"}, status_memory, segment_base, segment_base + segments - 1);
     $readmemh({base, ".subst.hex"}, substitute_memory, segment_base, segment_base + segments - 1);
+    $readmemh({CLIP_FOLDER, case_name(index), ".clip.hex"}, clip_memory, beat_base, beat_base + SAMPLES * segments - 1);
     case_segments[index] = segments;
     case_loaded[index] = 1'b1;
   endtask
@@ -268,19 +271,47 @@
     return substitute_memory[index * MAX_SEGMENTS + segment] != 0 ? 1 : 0;
   endfunction
 
+  function automatic logic [7:0] case_clip(int index, int segment, int beat);
+    return clip_memory[index * MAX_BEATS + segment * SAMPLES + beat];
+  endfunction
+
+  function automatic bit segment_clips(int index, int segment);
+    for (int beat = 0; beat < SAMPLES; beat++)
+      if (case_clip(index, segment, beat) != 0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit stream_clips(int index, int count);
+    for (int k = 0; k < count; k++)
+      if (segment_clips(index, k % case_segments[index]))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int first_clipped_beat(int index, int segment);
+    for (int beat = 0; beat < SAMPLES; beat++)
+      if (case_clip(index, segment, beat) != 0)
+        return beat;
+    return -1;
+  endfunction
+
   // reset timing seen at the ports
   logic [2:0] core_low_history = '0;
   logic cfg_low_history = 1'b0;
   logic core_in_reset;
   logic slave_in_reset;
+  logic stream_held;
   logic core_in_reset_before = 1'b0;
   longint core_reset_begin = -1;
   longint core_release_cycle = -1;
 
   // The core logic is reset from the third edge after the first edge that samples core_rst_n low,
-  // and the slave from the cfg_clk edge after the one that samples cfg_rst_n low.
+  // and the slave from the cfg_clk edge after the one that samples cfg_rst_n low. The stream ports
+  // are held from the entry register until the core logic leaves reset.
   assign core_in_reset = core_low_history[2];
   assign slave_in_reset = cfg_low_history;
+  assign stream_held = |core_low_history;
 
   always @(posedge core_clk) begin
     core_low_history <= {core_low_history[1:0], ~core_rst_n};
@@ -294,6 +325,51 @@
   always @(posedge cfg_clk)
     cfg_low_history <= ~cfg_rst_n;
 
+  // cfg_clk edges and the first cfg_clk edge of each cfg reset, in core_clk edges
+  int shared_parity = -1;
+  longint cfg_low_edge = -1;
+
+  always @(posedge cfg_clk) begin
+    shared_parity = int'(core_cycle % 2);
+    if (cfg_rst_n === 1'b0 && !cfg_low_history)
+      cfg_low_edge = core_cycle;
+  end
+
+  // stream ports held through a core reset
+  // Edge 1 is the first edge that samples core_rst_n low. A beat that waits at edge 1 must keep its
+  // data while the valid is held low, and its tlast until the core logic's reset clears the FIFO.
+  // At power-up the reset registers start unknown, so the core logic may be reset sooner and only
+  // the held ports are checked.
+  int entry_edge = 0;
+  bit entry_waiting = 1'b0;
+  bit entry_sink_ready = 1'b0;
+  logic [128:0] entry_beat;
+
+  always @(posedge core_clk) begin
+    if (core_rst_n === 1'b0 && !core_low_history[0]) begin
+      entry_edge = 1;
+      entry_waiting = started && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
+      entry_sink_ready = 1'b0;
+      entry_beat = {m_axis_tlast, m_axis_tdata};
+    end else if (stream_held)
+      entry_edge++;
+    else
+      entry_edge = 0;
+
+    if (stream_held) begin
+      if (m_axis_tvalid !== 1'b0)
+        fail($sformatf("m_axis_tvalid is %b at edge %0d of a core reset", m_axis_tvalid, entry_edge));
+      if (s_axis_tready !== 1'b0)
+        fail($sformatf("s_axis_tready is %b at edge %0d of a core reset", s_axis_tready, entry_edge));
+      if (entry_edge == 2)
+        entry_sink_ready = m_axis_tready === 1'b1;
+      if (entry_waiting && m_axis_tdata !== entry_beat[127:0])
+        fail($sformatf("m_axis_tdata of the beat that waited at the reset's entry changed before edge %0d", entry_edge));
+      if (entry_waiting && entry_edge <= CORE_RESET_CYCLES && m_axis_tlast !== entry_beat[128])
+        fail($sformatf("m_axis_tlast of the beat that waited at the reset's entry changed before edge %0d", entry_edge));
+    end
+  end
+
   // no transfer while the logic behind a port is in reset
   always @(posedge core_clk) begin
     assert (!(s_axis_tvalid && s_axis_tready && core_in_reset))
@@ -408,6 +484,7 @@
   int sink_stall = 0;
   bit beam_stalled = 1'b0;
   bit beam_stalled_in_reset = 1'b0;
+  bit sink_ready_at_power_up = 1'b0;
   logic [128:0] beam_stalled_value;
 
   task automatic expect_segment(int index, int segment, int commits);
@@ -463,20 +540,139 @@
     end
   endfunction
 
+  // CLIPPED bounds
+  // Every clip and every clear is known only to lie within a window of core_clk edges, numbered as
+  // core_cycle reads at that edge. A clip is set no earlier than two edges after the beat four ahead
+  // of it was taken, and no later than the edge before its first offer. The offer edge is the one
+  // that raises m_axis_tvalid with the beat, one before the first edge that samples it high. A read
+  // loaded at edge L returns the flag as it stood after edge L - 1.
+  typedef struct packed {
+    longint first;
+    longint last;
+  } window_t;
+
+  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
+
+  window_t clip_sets[$];
+  window_t clip_clears[$];
+  longint taken_edges [4] = '{default: 0};
+  longint stream_taken = 0;
+  longint stream_start = 0;
+  longint head_offered = -1;
+  bit enable_set = 1'b0;
+  bit cfg_rst_n_before = 1'b0;
+  bit rvalid_before = 1'b0;
+  longint read_load_edge = -1;
+  int clip_verdict = -1;
+  int sink_credit = 0;
+
+  localparam int MUST_CLEAR = 0;
+  localparam int MUST_SET = 1;
+  localparam int EITHER = 2;
+
+  function automatic logic [7:0] clip_ahead(int offset);
+    int position = beat_index + offset;
+    int entry = position / SAMPLES;
+    if (entry >= expected_queue.size())
+      return '0;
+    return case_clip(expected_queue[entry].case_index, expected_queue[entry].segment, position % SAMPLES);
+  endfunction
+
+  function automatic longint clip_earliest(int offset);
+    longint number = stream_taken + offset;
+    if (number < 4)
+      return stream_start;
+    return taken_edges[number % 4] + 2;
+  endfunction
+
+  function automatic void note_beat_taken();
+    if (clip_ahead(0) != 0)
+      clip_sets.push_back('{clip_earliest(0), head_offered - 1});
+    taken_edges[stream_taken % 4] = core_cycle;
+    stream_taken++;
+    head_offered = -1;
+  endfunction
+
+  function automatic int clip_bounds(longint load_edge);
+    longint seen = load_edge - 1;
+    window_t candidates[$] = clip_sets;
+    bit must = 1'b0;
+    bit may = 1'b0;
+    for (int offset = 0; offset < 4; offset++)
+      if (clip_ahead(offset) != 0)
+        candidates.push_back('{clip_earliest(offset), offset == 0 && head_offered >= 0 ? head_offered - 1 : NEVER});
+    foreach (candidates[i]) begin
+      bit cleared_maybe = 1'b0;
+      bit cleared_surely = 1'b0;
+      foreach (clip_clears[j]) begin
+        if (clip_clears[j].first <= seen && clip_clears[j].last >= candidates[i].first)
+          cleared_maybe = 1'b1;
+        if (clip_clears[j].first > candidates[i].last && clip_clears[j].last <= seen)
+          cleared_surely = 1'b1;
+      end
+      if (candidates[i].last <= seen && !cleared_maybe)
+        must = 1'b1;
+      if (candidates[i].first <= seen && !cleared_surely)
+        may = 1'b1;
+    end
+    return must ? MUST_SET : may ? EITHER : MUST_CLEAR;
+  endfunction
+
+  function automatic void judge_clipped(logic [31:0] data);
+    clip_verdict = clip_bounds(read_load_edge);
+    if (clip_verdict != EITHER && data[CLIPPED] !== 1'(clip_verdict))
+      fail($sformatf("STATUS reads %h, loaded at core cycle %0d, where CLIPPED can only be %0d", data,
+                     read_load_edge, clip_verdict));
+  endfunction
+
+  // The read data is loaded at the edge at which rvalid rises. It is looked for at the falling edge
+  // after it, because the host may take the data at the next rising edge before any monitor there.
+  always @(negedge core_clk) begin
+    if (s_axil_rvalid === 1'b1 && !rvalid_before)
+      read_load_edge = core_cycle - 1;
+    rvalid_before = s_axil_rvalid === 1'b1;
+  end
+
+  // a cfg reset clears ENABLE, and with it a set flag
+  always @(posedge cfg_clk) begin
+    if (cfg_rst_n === 1'b0 && cfg_rst_n_before && enable_set)
+      clip_clears.push_back('{core_cycle, core_cycle + 4});
+    if (cfg_rst_n === 1'b0)
+      enable_set = 1'b0;
+    cfg_rst_n_before = cfg_rst_n === 1'b1;
+  end
+
+  // a core reset clears the flag and empties the FIFO
+  always @(posedge core_clk) begin
+    if (core_rst_n === 1'b0 && !core_low_history[0])
+      clip_clears.push_back('{core_cycle, core_cycle + CORE_RESET_CYCLES});
+    if (core_in_reset) begin
+      stream_taken = 0;
+      stream_start = core_cycle + 1;
+      head_offered = -1;
+    end
+  end
+
   always @(posedge core_clk) begin
-    if (m_axis_tvalid && m_axis_tready)
+    if (m_axis_tvalid === 1'b1 && head_offered < 0 && !core_in_reset)
+      head_offered = core_cycle - 1;
+    if (m_axis_tvalid && m_axis_tready) begin
+      note_beat_taken();
       check_beat(m_axis_tdata, m_axis_tlast);
+      if (sink_credit > 0)
+        sink_credit--;
+    end
 
     if (started) begin
-      if (beam_stalled && !beam_stalled_in_reset && !core_in_reset
+      if (beam_stalled && !beam_stalled_in_reset && !stream_held
           && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== beam_stalled_value))
         fail("m_axis beat withdrawn or changed before it was taken");
       beam_stalled = m_axis_tvalid && !m_axis_tready;
       beam_stalled_value = {m_axis_tlast, m_axis_tdata};
-      beam_stalled_in_reset = core_in_reset;
+      beam_stalled_in_reset = stream_held;
     end
 
-    if (!started || sink_hold)
+    if ((!started && !sink_ready_at_power_up) || (sink_hold && sink_credit == 0))
       m_axis_tready_next = 1'b0;
     else if (sink_ready_percent >= 100)
       m_axis_tready_next = 1'b1;
@@ -730,6 +926,11 @@
                      register_name(address), response, expected));
     if (address[11:2] == CONTROL[11:2] && strobe[0] && !data[0] && response == OKAY)
       beat_refused = 1'b0;
+    if (address[11:2] == CONTROL[11:2] && strobe[0] && response == OKAY) begin
+      if (enable_set && !data[0])
+        clip_clears.push_back('{host_write_accept, core_cycle + 2});
+      enable_set = data[0];
+    end
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data, input int expected = OKAY);
@@ -740,6 +941,8 @@
       fail($sformatf("read of %s: response %0d, expected %0d", register_name(address), response, expected));
     if (address[11:2] == STATUS[11:2] && response == OKAY && data[STALL] === 1'b1 && !beat_refused)
       fail($sformatf("STATUS reads %h with STALL set, but no beat was refused since the last clear", data));
+    if (address[11:2] == STATUS[11:2] && response == OKAY)
+      judge_clipped(data);
   endtask
 
   task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
@@ -767,6 +970,26 @@
       fail($sformatf("STATUS.STALL reads %b %s, expected %b (STATUS %h)", value[STALL], situation, expected, value));
   endtask
 
+  // The bounds must agree with the run, so that a check can't pass unjudged.
+  function automatic void check_clipped_value(logic [31:0] value, bit expected, string situation);
+    if (value[CLIPPED] !== expected)
+      fail($sformatf("STATUS.CLIPPED reads %b %s, expected %b (STATUS %h)", value[CLIPPED], situation, expected, value));
+    if (clip_verdict != int'(expected))
+      fail($sformatf("the clip bounds give %0d %s, where the run expects %b", clip_verdict, situation, expected));
+  endfunction
+
+  task automatic check_clipped(input bit expected, input string situation);
+    logic [31:0] value;
+    read_register(STATUS, value);
+    check_clipped_value(value, expected, situation);
+  endtask
+
+  task automatic clear_clipped(input string situation);
+    write_register(CONTROL, 32'd0);
+    check_clipped(1'b0, {"after ENABLE was cleared ", situation});
+    write_register(CONTROL, 32'd1);
+  endtask
+
   // Loop bounds are kept in variables so that the simulator does not unroll the loops around host
   // calls, which multiplies its build time.
   int element_count = ELEMENTS;
@@ -930,13 +1153,18 @@
     end
   endtask
 
+  // The reset runs start from the minimum reset with the sink ready from edge 2 on, so that any beat
+  // offered in the reset is taken.
   task automatic start_run(bit minimum_reset);
     logic [31:0] value;
+    sink_ready_at_power_up = minimum_reset;
     repeat (minimum_reset ? CORE_RESET_CYCLES : 4 * CORE_RESET_CYCLES)
       @(posedge core_clk);
     core_rst_n_next = 1'b1;
     cfg_rst_n_next = 1'b1;
     started = 1'b1;
+    if (beats_received != 0)
+      fail($sformatf("%0d beam beats taken in the reset at power-up", beats_received));
     read_register(ID, value);
     if (value !== ID_VALUE)
       fail($sformatf("ID reads %h after reset", value));
@@ -971,6 +1199,7 @@
       check_segment_status(k);
     end
     check_stall(1'b1, "after segments waited at the input");
+    check_clipped(stream_clips(WORKLOAD, count), "after the workload's segments");
 
     interval = largest_interval(first, count);
     $display("segment periods:");
@@ -1046,10 +1275,12 @@
     check_register(SEGMENTS, 32'd6);
     check_weights(6);
     check_stall(1'b1, "after the sink resumed");
+    check_clipped(stream_clips(WORKLOAD, 3), "after the segments that waited for the sink");
     write_register(CONTROL, 32'd1);
     check_stall(1'b1, "after CONTROL was written with ENABLE kept set");
     write_register(CONTROL, 32'd0);
     check_stall(1'b0, "after ENABLE was cleared");
+    check_clipped(1'b0, "after ENABLE was cleared");
   endtask
 
   task automatic test_framing();
@@ -1095,6 +1326,7 @@
     check_register(FRAMING_ERRORS, 32'd4);
     check_register(SEGMENTS, 32'd4);
     check_weights(4);
+    check_clipped(stream_clips(WORKLOAD, 4), "after the framed segments");
   endtask
 
   task automatic test_registers();
@@ -1292,6 +1524,7 @@
     check_segment_status(1);
     wait_segments(2);
     check_segment_status(2);
+    check_clipped(segment_clips(WORKLOAD, 0) || segment_clips(ILL_CONDITIONED, 0), "after both segments");
   endtask
 
   task automatic test_no_steering();
@@ -1322,6 +1555,7 @@
     check_register(NO_STEERING, 32'd2);
     check_register(COMMITS, 32'd1);
     check_stall(1'b0, "after segments that found a free bank");
+    check_clipped(segment_clips(WORKLOAD, 2), "after the committed segment");
   endtask
 
   task automatic test_extremes();
@@ -1334,12 +1568,17 @@
     int number;
     int commits = 0;
     longint interval;
+    bit clipped = 1'b0;
+    bit held = 1'b0;
 
     order = '{FULL_SCALE, ILL_CONDITIONED, STRONG_NO_LOADING, ZERO_STEERING, RISING_POWER, ALL_ZERO, SPLIT_CARRY,
-             RECIPROCAL_SWEEP};
+             RECIPROCAL_SWEEP, EXACT_LIMITS, NEAR_MIN_CLIP};
     foreach (order[k])
       load_case(order[k]);
+    load_case(ROUND_UP_CLIP);
+    load_case(LAST_BEAM_CLIP);
     start_run(1'b0);
+    watchdog_cycles = 300000;
     write_register(CONTROL, 32'd1);
 
     foreach (order[k]) begin
@@ -1356,10 +1595,31 @@
         expect_segment(order[k], s % segments, commits);
         send_segment(order[k], s % segments);
       end
+
+      // near_min_clip drains with ENABLE clear, which must not hold the flag clear
+      if (order[k] == NEAR_MIN_CLIP) begin
+        wait_source(source_pushed);
+        write_register(CONTROL, 32'd0);
+      end
+
       for (int s = 1; s <= count; s++) begin
         wait_segments(first + s);
         check_segment_status(number + s);
       end
+
+      // sticky over the cases, cleared once it has been seen held over a case that doesn't clip
+      clipped |= stream_clips(order[k], count);
+      check_clipped(clipped, $sformatf("after %s", case_name(order[k])));
+      if (order[k] == NEAR_MIN_CLIP) begin
+        write_register(CONTROL, 32'd1);
+        check_clipped(clipped, "after ENABLE was set again");
+      end
+      if (clipped && held) begin
+        clear_clipped($sformatf("after %s", case_name(order[k])));
+        clipped = 1'b0;
+      end
+      held |= clipped;
+
       check_stream_timing(first_input, first_beam, first, count, case_name(order[k]));
       if (count < 2)
         continue;
@@ -1368,6 +1628,108 @@
       if (interval > SEGMENT_LIMIT)
         fail($sformatf("%s: segment period %0d cycles, over %0d", case_name(order[k]), interval, SEGMENT_LIMIT));
     end
+    if (clipped)
+      clear_clipped("after the extreme cases");
+
+    clip_through_fifo(ROUND_UP_CLIP, commits);
+    clip_offer_sweep(ROUND_UP_CLIP, commits + 1);
+
+    // The clipped part of last_beam_clip is in beam 3, which is rounded last, so with the FIFO empty
+    // the flag can only just be set before the offer. A read loaded on the offer edge must see it.
+    wait_idle();
+    program_case(LAST_BEAM_CLIP, commits % 2 == 0 ? 0 : 1);
+    clip_offer_sweep(LAST_BEAM_CLIP, commits + 2);
+  endtask
+
+  // Reads are loaded on cfg_clk edges only, about ten cycles apart. The segment is sent one cycle
+  // later each time, while STATUS is read from a fixed time until the clipped beat has been offered,
+  // so that some read is loaded on each edge next to the offer.
+  task automatic clip_offer_sweep(int index, int commits);
+    int clip_beat = first_clipped_beat(index, 0);
+    longint base;
+    longint target;
+    longint offered;
+    longint start;
+    longint loads[$];
+    logic [31:0] value;
+    int on_offer = 0;
+    int before_offer = 0;
+
+    for (int shift = 0; shift < 12; shift++) begin
+      wait_idle();
+      start = core_cycle;
+      repeat (shift) @(posedge core_clk);
+      base = beats_received;
+      expect_segment(index, 0, commits);
+      target = source_accepted + SAMPLES;
+      send_segment(index, 0);
+      wait_source(target);
+      while (core_cycle < start + SAMPLES + IDLE_LATENCY + APPLY_SAMPLE_CYCLES * clip_beat - 60)
+        @(posedge core_clk);
+      loads.delete();
+      while (beats_received <= base + clip_beat + 1) begin
+        read_register(STATUS, value);
+        loads.push_back(read_load_edge);
+      end
+      offered = clip_sets[clip_sets.size() - 1].last + 1;
+      foreach (loads[k]) begin
+        on_offer += loads[k] == offered;
+        before_offer += loads[k] == offered - 1;
+      end
+      wait_idle();
+      check_segment_status(completed.size());
+      check_clipped(1'b1, $sformatf("after %s sent %0d cycles late", case_name(index), shift));
+      clear_clipped($sformatf("after %s", case_name(index)));
+    end
+    $display("%s: reads loaded on the offer edge of the clipped beat: %0d, on the edge before it: %0d",
+             case_name(index), on_offer, before_offer);
+    if (on_offer == 0)
+      fail($sformatf("%s: no read was loaded on the offer edge of the clipped beat", case_name(index)));
+  endtask
+
+  // The sink takes the beats ahead of the first clipped beat k up to beat k - 5 and holds, so that
+  // the FIFO holds beats k - 4 to k - 1 and beat k can't enter it. It then takes beat k - 4, and
+  // then three more, so that beat k is offered.
+  task automatic clip_through_fifo(int index, int commits);
+    int clip_beat = first_clipped_beat(index, 0);
+    longint base;
+    logic [31:0] value;
+
+    if (clip_beat < 4) begin
+      fail($sformatf("%s has no clipped beat after beat 3", case_name(index)));
+      return;
+    end
+    wait_idle();
+    program_case(index, commits % 2 == 0 ? 1 : 0);
+    base = beats_received;
+    sink_hold = 1'b1;
+    sink_credit = clip_beat - 4;
+    expect_segment(index, 0, commits + 1);
+    send_segment(index, 0);
+    wait_beats(base + clip_beat - 4);
+
+    // beat k can't be rounded into the FIFO yet
+    for (int k = 0; k < 100; k++)
+      read_register(STATUS, value);
+    check_clipped(1'b0, $sformatf("with beat %0d of %s behind a full FIFO", clip_beat, case_name(index)));
+
+    // beat k enters the FIFO, but it is not offered
+    sink_credit = 1;
+    wait_beats(base + clip_beat - 3);
+    for (int k = 0; k < 20; k++)
+      read_register(STATUS, value);
+
+    sink_credit = 3;
+    wait_beats(base + clip_beat);
+    while (m_axis_tvalid !== 1'b1)
+      @(posedge core_clk);
+    check_clipped(1'b1, $sformatf("with beat %0d of %s offered", clip_beat, case_name(index)));
+
+    sink_hold = 1'b0;
+    wait_idle();
+    check_segment_status(completed.size());
+    check_clipped(1'b1, $sformatf("after %s", case_name(index)));
+    clear_clipped($sformatf("after %s", case_name(index)));
   endtask
 
   // reset runs
@@ -1538,8 +1900,11 @@
     longint target;
 
     load_case(index);
+    load_case(ROUND_UP_CLIP);
+    load_case(WORKLOAD);
+    load_case(SPLIT_CARRY);
     start_run(1'b1);
-    watchdog_cycles = 120000;
+    watchdog_cycles = 160000;
 
     // counters away from zero and a known set in each bank
     write_register(CONTROL, 32'd1);
@@ -1679,6 +2044,353 @@
 
     if (domain == CORE_DOMAIN)
       resets_across_sample(index);
+    clip_across_resets(domain);
+    if (domain == CORE_DOMAIN)
+      core_reset_entries();
+    if (domain == CFG_DOMAIN) begin
+      cfg_reset_trials();
+      steer_after_reset_trials();
+    end
+  endtask
+
+  // The resets are held for their minimum lengths, which end together, and a read of STATUS is offered
+  // in the first cycle after them.
+  task automatic reset_then_status(input int domain, output logic [31:0] value);
+    @(posedge cfg_clk);
+    if (domain != CFG_DOMAIN)
+      core_rst_n_next = 1'b0;
+    if (domain != CORE_DOMAIN)
+      cfg_rst_n_next = 1'b0;
+    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+    core_rst_n_next = 1'b1;
+    cfg_rst_n_next = 1'b1;
+    read_register(STATUS, value);
+  endtask
+
+  task automatic clip_across_resets(int domain);
+    bit core = domain != CFG_DOMAIN;
+    bit cfg = domain != CORE_DOMAIN;
+    int index = ROUND_UP_CLIP;
+    bit clips = segment_clips(index, 0);
+    logic [31:0] value;
+    logic [31:0] commits;
+    longint target;
+
+    // a segment that sets the flag
+    wait_idle();
+    write_register(CONTROL, 32'd1);
+    read_register(COMMITS, commits);
+    program_case(index, 1);
+    expect_segment(index, 0, int'(commits) + 1);
+    send_segment(index, 0);
+    wait_idle();
+    check_segment_status(completed.size());
+    check_clipped(clips, {"after ", case_name(index)});
+
+    // the reset lands in the covariance phase of the next segment, well before its clipped beat
+    if (cfg && !core)
+      expect_segment(index, 0, int'(commits) + 1);
+    target = source_accepted + SAMPLES;
+    send_segment(index, 0);
+    wait_source(target);
+    repeat (500) @(posedge core_clk);
+    reset_then_status(domain, value);
+    check_clipped_value(value, 1'b0, "in the first cycle after the reset");
+
+    if (cfg && !core) begin
+      wait_idle();
+      check_segment_status(completed.size());
+      check_clipped(clips, "after the segment that the reset let finish");
+
+      // a cfg reset with ENABLE already clear keeps the flag, and one with ENABLE set clears it
+      reset_then_status(CFG_DOMAIN, value);
+      check_clipped_value(value, clips, "after a cfg reset with ENABLE clear");
+      write_register(CONTROL, 32'd1);
+      check_clipped(clips, "after ENABLE was set again");
+      reset_then_status(CFG_DOMAIN, value);
+      check_clipped_value(value, 1'b0, "after a cfg reset with ENABLE set");
+    end else begin
+      repeat (3000) @(posedge core_clk);
+      check_clipped(1'b0, "after the segment that the reset dropped");
+    end
+    repeat (64) @(posedge core_clk);
+    check_clipped(1'b0, "64 cycles after the last reset");
+  endtask
+
+  task automatic read_inactive_bank(output int bank);
+    logic [31:0] value;
+    read_register(STATUS, value);
+    bank = value[ACTIVE] ? 0 : 1;
+  endtask
+
+  // The sink takes the first beats of a segment and holds with the next one offered. The core reset
+  // is entered the given number of cycles after that offer, and the sink turns ready just after
+  // edge 1, so that any beat offered from edge 2 on is taken.
+  task automatic entry_with_waiting_beat(int index, int taken, int delay, int commits);
+    string label = $sformatf("core reset entered with beat %0d waiting %0d cycles", taken, delay);
+    longint base;
+
+    wait_idle();
+    base = beats_received;
+    sink_hold = 1'b1;
+    sink_credit = taken;
+    expect_segment(index, 0, commits);
+    send_segment(index, 0);
+    wait_beats(base + taken);
+    @(negedge core_clk);
+    while (m_axis_tvalid !== 1'b1)
+      @(negedge core_clk);
+    repeat (delay) @(negedge core_clk);
+
+    @(posedge core_clk);
+    core_rst_n_next = 1'b0;
+    @(negedge core_clk);
+    sink_hold = 1'b0;
+    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+    core_rst_n_next = 1'b1;
+    while (entry_edge != 0)
+      @(posedge core_clk);
+
+    if (!entry_waiting)
+      fail({label, ": no beat waited at edge 1"});
+    if (!entry_sink_ready)
+      fail({label, ": the sink was not ready at edge 2"});
+    if (beats_received != base + taken)
+      fail({label, $sformatf(": %0d beats taken, expected %0d", beats_received - base, taken)});
+  endtask
+
+  task automatic core_reset_entries();
+    int index = WORKLOAD;
+    int taken[$] = '{0, 1, 40, 64, 126, 127};
+    int delays[$] = '{0, 2, 1, 60, 3, 0};
+    logic [31:0] commits;
+    int bank;
+
+    wait_idle();
+    write_register(CONTROL, 32'd1);
+    read_register(COMMITS, commits);
+    read_inactive_bank(bank);
+    program_case(index, bank);
+    foreach (taken[k])
+      entry_with_waiting_beat(index, taken[k], delays[k], int'(commits) + 1);
+
+    // the next segment is exact
+    wait_idle();
+    expect_segment(index, 0, int'(commits) + 1);
+    send_segment(index, 0);
+    wait_idle();
+    check_segment_status(completed.size());
+  endtask
+
+  // the workload's set committed and taken by one segment, so that no commit is pending
+  task automatic settle_settings();
+    logic [31:0] commits;
+    int bank;
+
+    wait_idle();
+    read_register(COMMITS, commits);
+    read_inactive_bank(bank);
+    write_register(LOADING, case_loading(WORKLOAD));
+    write_steering(WORKLOAD, bank);
+    write_register(COMMIT, 32'd1);
+    write_register(CONTROL, 32'd1);
+    expect_segment(WORKLOAD, 0, int'(commits) + 1);
+    send_segment(WORKLOAD, 0);
+    wait_idle();
+    check_segment_status(completed.size());
+  endtask
+
+  // A segment whose beat 127 is taken at edge T finds the core idle and starts at T + 2. The cfg
+  // reset is held for its minimum length, first sampled at T + first_low. From T + 3 on the segment
+  // finishes with the settings it took, and up to T + 2 the reset clears them first, so that it is
+  // dropped for want of a valid steering bank. A pending commit is taken by the start's swap.
+  int trial_count = 0;
+
+  task automatic cfg_reset_trial(int first_low, bit pending);
+    int index = pending ? SPLIT_CARRY : WORKLOAD;
+    int segment = trial_count % case_segments[index];
+    bit kept = first_low > 2;
+    string label = $sformatf("cfg reset first sampled at T + %0d", first_low);
+    logic [31:0] commits;
+    logic [31:0] no_steering;
+    logic [31:0] segment_count;
+    longint beats_before;
+    longint take;
+    longint beams_end = IDLE_LATENCY + SAMPLES * APPLY_SAMPLE_CYCLES + 200;
+    int ends;
+    int bank;
+
+    trial_count++;
+    if (pending)
+      label = {label, " with a commit pending"};
+    else
+      settle_settings();
+    wait_idle();
+    read_register(COMMITS, commits);
+    read_register(NO_STEERING, no_steering);
+    read_register(SEGMENTS, segment_count);
+    if (pending) begin
+      read_inactive_bank(bank);
+      write_register(LOADING, case_loading(index));
+      write_steering(index, bank);
+      write_register(COMMIT, 32'd1);
+      write_register(CONTROL, 32'd1);
+      commits++;
+    end
+    check_register(STATUS, 32'(pending) << PENDING, 32'd1 << PENDING);
+    if (kept)
+      expect_segment(index, segment, int'(commits));
+
+    // beat 127 is offered alone, at the cycle that puts T + first_low on a cfg_clk edge
+    beats_before = beats_received;
+    ends = input_end_cycle.size();
+    send_beats(index, segment, 0, SAMPLES - 1, 1'b0);
+    wait_source(source_pushed);
+    @(negedge core_clk);
+    while ((core_cycle + 1 + first_low) % 2 != shared_parity)
+      @(negedge core_clk);
+    send_beats(index, segment, SAMPLES - 1, 1, 1'b1);
+    wait (input_end_cycle.size() > ends);
+    take = input_end_cycle[ends];
+
+    repeat (first_low - 1) @(posedge core_clk);
+    cfg_rst_n_next = 1'b0;
+    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
+    cfg_rst_n_next = 1'b1;
+    if (cfg_low_edge != take + first_low)
+      fail({label, $sformatf(": the reset was first sampled at T + %0d", cfg_low_edge - take)});
+
+    if (kept) begin
+      while (beats_received < beats_before + SAMPLES && core_cycle < take + beams_end)
+        @(posedge core_clk);
+      if (beats_received < beats_before + SAMPLES) begin
+        fail({label, $sformatf(": %0d of %0d beam beats", beats_received - beats_before, SAMPLES)});
+        expected_queue.delete();
+        beat_index = 0;
+      end else begin
+        if (beam_start_cycle[beam_start_cycle.size() - 1] - take != IDLE_LATENCY)
+          fail({label, $sformatf(": first beam %0d cycles after beat 127, expected %0d",
+                                 beam_start_cycle[beam_start_cycle.size() - 1] - take, IDLE_LATENCY)});
+        check_segment_status(completed.size());
+      end
+      check_register(NO_STEERING, no_steering);
+    end else begin
+      while (core_cycle < take + beams_end)
+        @(posedge core_clk);
+      if (beats_received != beats_before)
+        fail({label, $sformatf(": %0d beam beats from a segment that had no valid steering bank",
+                               beats_received - beats_before)});
+      check_register(NO_STEERING, no_steering + 1);
+      check_register(SEGMENTS, segment_count);
+    end
+    check_register(STATUS, 32'd0, BANK_BITS);
+    check_register(COMMITS, 32'd0);
+    check_register(LOADING, 32'd0);
+  endtask
+
+  // steering writes after a cfg reset alone
+  // A segment takes bank 1 and ends, and a cfg reset alone makes bank 0 active with no valid bank.
+  // The next segment, whose beat 127 is taken at edge T, starts at S = T + 2 on bank 0 and is
+  // dropped. No segment has taken bank 1 since the reset, so a write to it must be written at
+  // whatever edge the slave takes it. Positions are in core_clk edges from S.
+  bit steer_judged[int];
+
+  task automatic steer_after_reset_trial(int position);
+    int element = (position + ELEMENTS) % ELEMENTS;
+    logic [31:0] value = random_word();
+    logic [31:0] no_steering;
+    logic [31:0] segment_count;
+    logic [31:0] unused_data;
+    string label;
+    int response;
+    int unused_response;
+    int bank;
+    int ends;
+    int lead = 12;
+    longint ready_edge;
+    longint accept;
+
+    watchdog_cycles += 8000;
+
+    // bank 1 taken by a segment that ends
+    wait_idle();
+    read_inactive_bank(bank);
+    if (bank == 0)
+      settle_settings();
+    settle_settings();
+    check_register(STATUS, 32'd1 << ACTIVE, 32'd1 << ACTIVE);
+
+    @(posedge cfg_clk);
+    cfg_rst_n_next = 1'b0;
+    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
+    cfg_rst_n_next = 1'b1;
+    write_register(CONTROL, 32'd1);
+    check_register(STATUS, 32'd0, BANK_BITS);
+    read_register(NO_STEERING, no_steering);
+    read_register(SEGMENTS, segment_count);
+
+    // Beat 127 is offered lead cycles after a reference edge, and the write so that it is taken at
+    // S + position. The slave takes an address only when its ready is high, so the reference is
+    // counted from an edge at which s_axil_awready was seen high, and the write lands elsewhere
+    // when the ready does not repeat every fourth edge. Where it lands is judged all the same.
+    ends = input_end_cycle.size();
+    send_beats(WORKLOAD, 0, 0, SAMPLES - 1, 1'b0);
+    wait_source(source_pushed);
+    do
+      @(posedge cfg_clk);
+    while (s_axil_awready !== 1'b1);
+    ready_edge = core_cycle;
+    @(negedge core_clk);
+    while ((core_cycle + lead + 3 + position - ready_edge) % 4 != 0)
+      @(negedge core_clk);
+    fork
+      begin
+        repeat (lead) @(negedge core_clk);
+        send_beats(WORKLOAD, 0, SAMPLES - 1, 1, 1'b1);
+      end
+      begin
+        repeat (lead + 2 + position) @(negedge core_clk);
+        host_access(1'b1, STEER + 12'(4 * element), value, 4'hF, 1'b0, '0, 0, 0, 0, 1'b0,
+                    response, unused_response, unused_data);
+        accept = host_write_accept;
+      end
+    join
+    wait (input_end_cycle.size() > ends);
+    accept -= input_end_cycle[ends] + 2;
+    label = $sformatf("steering write taken at S %s %0d after a cfg reset", accept < 0 ? "-" : "+",
+                      accept < 0 ? -accept : accept);
+    steer_judged[int'(accept)] = 1'b1;
+
+    if (response != OKAY)
+      fail({label, $sformatf(": response %0d, expected OKAY", response)});
+    wait_idle();
+    check_register(STEER + 12'(4 * element), value);
+    bank_content[1][element] = value;
+    check_register(NO_STEERING, no_steering + 1);
+    check_register(SEGMENTS, segment_count);
+    check_register(STATUS, 32'd0, BANK_BITS);
+  endtask
+
+  // Both phases of S against cfg_clk, from writes decided before the start to after its drop. A
+  // position that a trial missed is tried again, up to twice.
+  task automatic steer_after_reset_trials();
+    for (int round = 0; round < 3; round++)
+      for (int position = -7; position <= 2; position++)
+        if (!steer_judged.exists(position))
+          steer_after_reset_trial(position);
+    for (int position = -7; position <= 2; position++)
+      if (!steer_judged.exists(position))
+        fail($sformatf("no steering write after a cfg reset was taken at S + %0d", position));
+  endtask
+
+  // Both phases of cfg_clk against the start, T + 3 and T + 4, with and without a pending commit,
+  // then the later and the earlier edges.
+  task automatic cfg_reset_trials();
+    int first_lows[$] = '{3, 3, 4, 4, 5, 6, 1, 2};
+    bit pendings[$] = '{0, 1, 1, 0, 0, 0, 0, 0};
+
+    foreach (first_lows[k])
+      cfg_reset_trial(first_lows[k], pendings[k]);
   endtask
 
   // front-end pace with STATUS polled throughout
@@ -1773,6 +2485,7 @@
     if (polls < count * FRONT_END_CYCLES / 40)
       fail($sformatf("STATUS read only %0d times during the stream", polls));
     check_stall(1'b0, "at the end of the stream");
+    check_clipped(stream_clips(index, count - 2), "at the end of the stream");
     check_register(CONTROL, 32'd1);
     check_register(FRAMING_ERRORS, 32'd1);
     check_register(SEGMENTS, 32'(count - 2));
--- a/tb/turin_mvdr_tb_pkg.sv
+++ b/tb/turin_mvdr_tb_pkg.sv
@@ -46,7 +46,7 @@
   localparam logic [11:0] WEIGHT = 12'h200;
 
   localparam logic [31:0] ID_VALUE = 32'h4D564452;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1300;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1303;
 
   // STATUS bits
   localparam int VALID0 = 0;
@@ -56,6 +56,7 @@
   localparam int BUSY = 4;
   localparam int CORE_RESET = 5;
   localparam int STALL = 6;
+  localparam int CLIPPED = 7;
   localparam logic [31:0] BANK_BITS = 32'h0000_000F;
 
   // responses, with two outcomes of the host's own
@@ -69,8 +70,8 @@
   localparam int CFG_DOMAIN = 2;
   localparam int BOTH_DOMAINS = 3;
 
-  // cases in tests/cases
-  localparam int CASES = 9;
+  // cases in tests/cases, then the clip edge cases
+  localparam int CASES = 13;
   localparam int WORKLOAD = 0;
   localparam int SPLIT_CARRY = 1;
   localparam int FULL_SCALE = 2;
@@ -80,6 +81,11 @@
   localparam int RISING_POWER = 6;
   localparam int ALL_ZERO = 7;
   localparam int RECIPROCAL_SWEEP = 8;
+  localparam int ROUND_UP_CLIP = 9;
+  localparam int NEAR_MIN_CLIP = 10;
+  localparam int EXACT_LIMITS = 11;
+  localparam int LAST_BEAM_CLIP = 12;
+  localparam int LOCKED_CASES = 9;
 
   function automatic string case_name(int index);
     case (index)
@@ -92,8 +98,18 @@
       RISING_POWER: return "rising_power";
       ALL_ZERO: return "all_zero";
       RECIPROCAL_SWEEP: return "reciprocal_sweep";
+      ROUND_UP_CLIP: return "round_up_clip";
+      NEAR_MIN_CLIP: return "near_min_clip";
+      EXACT_LIMITS: return "exact_limits";
+      LAST_BEAM_CLIP: return "last_beam_clip";
       default: return "unknown";
     endcase
   endfunction
 
+  localparam string CLIP_FOLDER = "eco/steer_refusal/cases/";
+
+  function automatic string case_folder(int index);
+    return index < LOCKED_CASES ? "tests/cases/" : CLIP_FOLDER;
+  endfunction
+
 endpackage
