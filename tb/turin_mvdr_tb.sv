module turin_mvdr_tb;
  import turin_mvdr_tb_pkg::*;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Inputs change only at the falling edge of core_clk, so that every rising edge of either clock
  // sees them settled whatever order the simulator runs its processes in.
  logic core_rst_n_next = 1'b0;
  logic cfg_rst_n_next = 1'b0;
  logic [255:0] s_axis_tdata_next = '0;
  logic s_axis_tvalid_next = 1'b0;
  logic s_axis_tlast_next = 1'b0;
  logic m_axis_tready_next = 1'b0;
  logic [11:0] s_axil_awaddr_next = '0;
  logic s_axil_awvalid_next = 1'b0;
  logic [31:0] s_axil_wdata_next = '0;
  logic [3:0] s_axil_wstrb_next = '0;
  logic s_axil_wvalid_next = 1'b0;
  logic s_axil_bready_next = 1'b0;
  logic [11:0] s_axil_araddr_next = '0;
  logic s_axil_arvalid_next = 1'b0;
  logic s_axil_rready_next = 1'b0;

  always @(negedge core_clk) begin
    core_rst_n <= core_rst_n_next;
    cfg_rst_n <= cfg_rst_n_next;
    s_axis_tdata <= s_axis_tdata_next;
    s_axis_tvalid <= s_axis_tvalid_next;
    s_axis_tlast <= s_axis_tlast_next;
    m_axis_tready <= m_axis_tready_next;
    s_axil_awaddr <= s_axil_awaddr_next;
    s_axil_awvalid <= s_axil_awvalid_next;
    s_axil_wdata <= s_axil_wdata_next;
    s_axil_wstrb <= s_axil_wstrb_next;
    s_axil_wvalid <= s_axil_wvalid_next;
    s_axil_bready <= s_axil_bready_next;
    s_axil_araddr <= s_axil_araddr_next;
    s_axil_arvalid <= s_axil_arvalid_next;
    s_axil_rready <= s_axil_rready_next;
  end

  turin_mvdr dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.1764;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1764;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // errors and random numbers
  int errors = 0;
  bit started = 1'b0;
  string test_name = "workload";
  int unsigned random_state = 32'h2545_F491;
  longint watchdog_cycles = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR [core cycle %0d] %s", core_cycle, message);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // register names for messages
  string register_names [16] = '{"ID", "CONTROL", "STATUS", "LOADING", "COMMIT", "SEGMENTS", "FRAMING_ERRORS",
                                 "NO_STEERING", "SUBSTITUTES", "MATRIX_EXP", "COMMITS", "WEIGHT_SEQ",
                                 "WEIGHT_COMMIT", "WEIGHT_EXP01", "WEIGHT_EXP23", "REVISION"};

  function automatic string register_name(logic [11:0] address);
    int word = int'(address[11:2]);
    if (word < 16)
      return register_names[word];
    if (word >= 64 && word < 96)
      return $sformatf("STEER[%0d][%0d]", (word - 64) / 8, (word - 64) % 8);
    if (word >= 128 && word < 160)
      return $sformatf("WEIGHT[%0d][%0d]", (word - 128) / 8, (word - 128) % 8);
    return $sformatf("0x%03h", address);
  endfunction

  // vectors
  logic [255:0] sample_memory [CASES * MAX_BEATS];
  logic [127:0] beam_memory [CASES * MAX_BEATS];
  logic [31:0] weight_memory [CASES * MAX_SEGMENTS * WEIGHT_LINES];
  logic [31:0] status_memory [CASES * MAX_SEGMENTS];
  logic [31:0] substitute_memory [CASES * MAX_SEGMENTS];
  logic [31:0] config_memory [CASES * CONFIG_LINES];
  int case_segments [CASES];
  bit case_loaded [CASES];

  function automatic int count_lines(string path);
    int file;
    int lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(text, file) > 0)
      if (text.len() > 0 && text.getc(0) != 8'h0A)
        lines++;
    $fclose(file);
    return lines;
  endfunction

  function automatic bit vector_file_ok(string path, int expected_lines);
    int lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("vector file %s is missing", path));
      return 1'b0;
    end
    if (lines != expected_lines) begin
      fail($sformatf("vector file %s has %0d lines, expected %0d", path, lines, expected_lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(int index);
    string base;
    int segments;
    int beat_base;
    int segment_base;
    if (case_loaded[index])
      return;
    base = {"tests/cases/", case_name(index)};
    if (!vector_file_ok({base, ".cfg.hex"}, CONFIG_LINES))
      finish_run();
    $readmemh({base, ".cfg.hex"}, config_memory, index * CONFIG_LINES, index * CONFIG_LINES + CONFIG_LINES - 1);
    segments = int'(config_memory[index * CONFIG_LINES + CONFIG_LINES - 1]);
    if (segments < 1 || segments > MAX_SEGMENTS) begin
      fail($sformatf("case %s has %0d segments, the bench holds 1 to %0d", case_name(index), segments, MAX_SEGMENTS));
      finish_run();
    end
    if (!vector_file_ok({base, ".in.hex"}, SAMPLES * segments)
        || !vector_file_ok({base, ".out.hex"}, SAMPLES * segments)
        || !vector_file_ok({base, ".weights.hex"}, WEIGHT_LINES * segments)
        || !vector_file_ok({base, ".status.hex"}, segments)
        || !vector_file_ok({base, ".subst.hex"}, segments))
      finish_run();
    beat_base = index * MAX_BEATS;
    segment_base = index * MAX_SEGMENTS;
    $readmemh({base, ".in.hex"}, sample_memory, beat_base, beat_base + SAMPLES * segments - 1);
    $readmemh({base, ".out.hex"}, beam_memory, beat_base, beat_base + SAMPLES * segments - 1);
    $readmemh({base, ".weights.hex"}, weight_memory, segment_base * WEIGHT_LINES,
              segment_base * WEIGHT_LINES + WEIGHT_LINES * segments - 1);
    $readmemh({base, ".status.hex"}, status_memory, segment_base, segment_base + segments - 1);
    $readmemh({base, ".subst.hex"}, substitute_memory, segment_base, segment_base + segments - 1);
    case_segments[index] = segments;
    case_loaded[index] = 1'b1;
  endtask

  function automatic logic [31:0] case_loading(int index);
    return config_memory[index * CONFIG_LINES];
  endfunction

  function automatic logic [31:0] case_steering(int index, int element);
    return config_memory[index * CONFIG_LINES + 1 + element];
  endfunction

  function automatic logic [255:0] case_sample(int index, int segment, int beat);
    return sample_memory[index * MAX_BEATS + segment * SAMPLES + beat];
  endfunction

  function automatic logic [127:0] case_beam(int index, int segment, int beat);
    return beam_memory[index * MAX_BEATS + segment * SAMPLES + beat];
  endfunction

  function automatic logic [31:0] case_weight(int index, int segment, int word);
    return weight_memory[(index * MAX_SEGMENTS + segment) * WEIGHT_LINES + word];
  endfunction

  function automatic logic [31:0] case_matrix_exponent(int index, int segment);
    return status_memory[index * MAX_SEGMENTS + segment];
  endfunction

  function automatic int case_substitute(int index, int segment);
    return substitute_memory[index * MAX_SEGMENTS + segment] != 0 ? 1 : 0;
  endfunction

  // reset timing seen at the ports
  logic [2:0] core_low_history = '0;
  logic cfg_low_history = 1'b0;
  logic core_in_reset;
  logic slave_in_reset;
  logic core_in_reset_before = 1'b0;
  longint core_reset_begin = -1;
  longint core_release_cycle = -1;

  // The core logic is reset from the third edge after the first edge that samples core_rst_n low,
  // and the slave from the cfg_clk edge after the one that samples cfg_rst_n low.
  assign core_in_reset = core_low_history[2];
  assign slave_in_reset = cfg_low_history;

  always @(posedge core_clk) begin
    core_low_history <= {core_low_history[1:0], ~core_rst_n};
    core_in_reset_before <= core_in_reset;
    if (core_in_reset && !core_in_reset_before)
      core_reset_begin = core_cycle;
    if (core_rst_n && core_low_history[0])
      core_release_cycle = core_cycle;
  end

  always @(posedge cfg_clk)
    cfg_low_history <= ~cfg_rst_n;

  // no transfer while the logic behind a port is in reset
  always @(posedge core_clk) begin
    assert (!(s_axis_tvalid && s_axis_tready && core_in_reset))
      else fail("s_axis transfer while the core is in reset");
    assert (!(m_axis_tvalid && m_axis_tready && core_in_reset))
      else fail("m_axis transfer while the core is in reset");
  end

  always @(posedge cfg_clk) begin
    assert (!(s_axil_awvalid && s_axil_awready && (core_in_reset || slave_in_reset)))
      else fail("write address accepted in reset");
    assert (!(s_axil_wvalid && s_axil_wready && (core_in_reset || slave_in_reset)))
      else fail("write data accepted in reset");
    assert (!(s_axil_arvalid && s_axil_arready && (core_in_reset || slave_in_reset)))
      else fail("read address accepted in reset");
    assert (!(s_axil_bvalid && s_axil_bready && slave_in_reset))
      else fail("write response given while the slave is in reset");
    assert (!(s_axil_rvalid && s_axil_rready && slave_in_reset))
      else fail("read response given while the slave is in reset");
  end

  // outputs known, scan outputs low
  always @(posedge core_clk)
    if (started) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                      s_axil_arready, s_axil_rvalid, scan_out}))
        fail("unknown value on a handshake or scan output");
      else if (scan_out != '0)
        fail($sformatf("scan_out is %h in operation", scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast}))
        fail("unknown beam data with m_axis_tvalid");
    end

  // sample source
  typedef struct packed {
    logic last;
    logic [255:0] data;
  } beat_t;

  beat_t source_queue[$];
  int source_gap_percent = 0;
  bit source_hold = 1'b0;
  longint source_accepted = 0;
  longint source_pushed = 0;
  longint source_first_accept = -1;
  longint input_end_cycle[$];

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (source_queue.size() != 0)
        void'(source_queue.pop_front());
      source_accepted++;
      if (s_axis_tlast)
        input_end_cycle.push_back(core_cycle);
      if (source_first_accept < core_release_cycle)
        source_first_accept = core_cycle;
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (source_queue.size() != 0 && !source_hold && !chance(source_gap_percent)) begin
        s_axis_tvalid_next = 1'b1;
        s_axis_tdata_next = source_queue[0].data;
        s_axis_tlast_next = source_queue[0].last;
      end else begin
        s_axis_tvalid_next = 1'b0;
        s_axis_tlast_next = 1'b0;
      end
    end
  end

  // STALL can read 1 only after a beat was refused since ENABLE was last cleared or the core reset.
  // The flag is cleared once the core logic has been in reset for two cycles, so that a read loaded
  // at the edge that enters reset is not judged against it.
  bit beat_refused = 1'b0;

  always @(posedge core_clk)
    if (core_in_reset && core_in_reset_before)
      beat_refused = 1'b0;
    else if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0)
      beat_refused = 1'b1;

  task automatic send_beats(int index, int segment, int first, int count, bit last);
    for (int beat = first; beat < first + count; beat++) begin
      source_queue.push_back({last && beat == first + count - 1, case_sample(index, segment, beat % SAMPLES)});
      source_pushed++;
    end
  endtask

  task automatic send_segment(int index, int segment);
    send_beats(index, segment, 0, SAMPLES, 1'b1);
  endtask

  // beam sink and checker
  typedef struct packed {
    int case_index;
    int segment;
    int commits;
  } expectation_t;

  expectation_t expected_queue[$];
  expectation_t completed[$];
  int completed_substitutes[$];
  longint completion_cycle[$];
  longint beam_start_cycle[$];
  int substitutes_total = 0;
  int beat_index = 0;
  longint beats_received = 0;
  longint segments_completed = 0;
  int mismatched_beats = 0;

  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  int sink_stall = 0;
  bit beam_stalled = 1'b0;
  bit beam_stalled_in_reset = 1'b0;
  logic [128:0] beam_stalled_value;

  task automatic expect_segment(int index, int segment, int commits);
    expectation_t record;
    record.case_index = index;
    record.segment = segment;
    record.commits = commits;
    expected_queue.push_back(record);
  endtask

  function automatic void report_mismatch(expectation_t head, logic [127:0] data, logic [127:0] expected);
    for (int beam = 0; beam < 4; beam++)
      if (data[32 * beam +: 32] !== expected[32 * beam +: 32]) begin
        fail($sformatf("%s segment %0d beat %0d beam %0d: got (%0d, %0d), expected (%0d, %0d)",
                       case_name(head.case_index), head.segment, beat_index, beam,
                       $signed(data[32 * beam +: 16]), $signed(data[32 * beam + 16 +: 16]),
                       $signed(expected[32 * beam +: 16]), $signed(expected[32 * beam + 16 +: 16])));
        return;
      end
  endfunction

  function automatic void check_beat(logic [127:0] data, logic last);
    expectation_t head;
    logic [127:0] expected;
    beats_received++;
    if (expected_queue.size() == 0) begin
      fail($sformatf("beam beat with no segment expected (tlast %b)", last));
      return;
    end
    head = expected_queue[0];
    if (beat_index == 0)
      beam_start_cycle.push_back(core_cycle);
    expected = case_beam(head.case_index, head.segment, beat_index);
    if (data !== expected) begin
      mismatched_beats++;
      if (mismatched_beats <= 3)
        report_mismatch(head, data, expected);
      else
        errors++;
    end
    if (last !== (beat_index == SAMPLES - 1))
      fail($sformatf("%s segment %0d beat %0d: m_axis_tlast is %b", case_name(head.case_index),
                     head.segment, beat_index, last));
    beat_index++;
    if (beat_index == SAMPLES) begin
      beat_index = 0;
      void'(expected_queue.pop_front());
      substitutes_total += case_substitute(head.case_index, head.segment);
      completed.push_back(head);
      completed_substitutes.push_back(substitutes_total);
      completion_cycle.push_back(core_cycle);
      segments_completed++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready)
      check_beat(m_axis_tdata, m_axis_tlast);

    if (started) begin
      if (beam_stalled && !beam_stalled_in_reset && !core_in_reset
          && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== beam_stalled_value))
        fail("m_axis beat withdrawn or changed before it was taken");
      beam_stalled = m_axis_tvalid && !m_axis_tready;
      beam_stalled_value = {m_axis_tlast, m_axis_tdata};
      beam_stalled_in_reset = core_in_reset;
    end

    if (!started || sink_hold)
      m_axis_tready_next = 1'b0;
    else if (sink_ready_percent >= 100)
      m_axis_tready_next = 1'b1;
    else if (sink_stall > 0) begin
      sink_stall--;
      m_axis_tready_next = 1'b0;
    end else if (chance(2)) begin
      sink_stall = 20 + random_word() % 150;
      m_axis_tready_next = 1'b0;
    end else
      m_axis_tready_next = chance(sink_ready_percent);
  end

  bit finish_requested = 1'b0;

  task automatic finish_run();
    finish_requested = 1'b1;
    forever
      @(posedge core_clk);
  endtask

  initial begin
    wait (finish_requested);
    repeat (400) @(posedge core_clk);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d segments expected but not delivered", expected_queue.size()));
    if (source_queue.size() != 0)
      fail($sformatf("%0d sample beats never taken", source_queue.size()));
    $display("test %s: %0d segments checked, %0d beats received, %0d errors",
             test_name, segments_completed, beats_received, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  always @(posedge core_clk)
    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

  // A core reset clears the sample banks, the segment in progress and the beam FIFO.
  always @(posedge core_clk)
    if (core_in_reset) begin
      expected_queue.delete();
      completed.delete();
      completed_substitutes.delete();
      substitutes_total = 0;
      beat_index = 0;
    end

  // host port
  bit host_busy = 1'b0;
  logic host_write_outstanding = 1'b0;
  logic host_read_outstanding = 1'b0;
  logic host_write_outstanding_next = 1'b0;
  logic host_read_outstanding_next = 1'b0;
  int host_ready_percent = 100;
  longint host_write_accept = -1;
  longint host_read_accept = -1;
  int host_timeout = 100;

  always @(negedge core_clk) begin
    host_write_outstanding <= host_write_outstanding_next;
    host_read_outstanding <= host_read_outstanding_next;
  end

  bit response_stalled = 1'b0;
  bit read_stalled = 1'b0;
  bit response_stalled_in_reset = 1'b0;
  logic [1:0] response_stalled_value;
  logic [33:0] read_stalled_value;

  always @(posedge cfg_clk)
    if (started) begin
      if (s_axil_bvalid === 1'b1 && !host_write_outstanding && !slave_in_reset)
        fail("write response with no write outstanding");
      if (s_axil_rvalid === 1'b1 && !host_read_outstanding && !slave_in_reset)
        fail("read response with no read outstanding");
      if (response_stalled && !response_stalled_in_reset && !slave_in_reset
          && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== response_stalled_value))
        fail("write response withdrawn or changed before it was taken");
      if (read_stalled && !response_stalled_in_reset && !slave_in_reset
          && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== read_stalled_value))
        fail("read response withdrawn or changed before it was taken");
      response_stalled = s_axil_bvalid && !s_axil_bready;
      response_stalled_value = s_axil_bresp;
      read_stalled = s_axil_rvalid && !s_axil_rready;
      read_stalled_value = {s_axil_rresp, s_axil_rdata};
      response_stalled_in_reset = slave_in_reset;
    end

  // One request is one write, one read, or both at once. A delay holds that channel's valid back by
  // whole cfg_clk cycles. With abort set, the host takes a cfg reset as its own and drops the request.
  bit request_write;
  logic [11:0] request_write_address;
  logic [31:0] request_write_data;
  logic [3:0] request_write_strobe;
  bit request_read;
  logic [11:0] request_read_address;
  int request_address_delay;
  int request_data_delay;
  int request_read_delay;
  bit request_abort;
  int host_requested = 0;
  int host_served = 0;
  int host_write_response;
  int host_read_response;
  logic [31:0] host_read_data;

  // The host is one process, so its handshake code exists once however many calls the runs make.
  initial forever begin
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_address_done;
    bit read_done;
    int waited;

    wait (host_requested != host_served);
    address_done = !request_write;
    data_done = !request_write;
    response_done = !request_write;
    read_address_done = !request_read;
    read_done = !request_read;
    host_write_response = request_write ? TIMED_OUT : OKAY;
    host_read_response = request_read ? TIMED_OUT : OKAY;
    host_read_data = '0;
    host_write_accept = -1;
    host_read_accept = -1;
    if (request_write) begin
      s_axil_awaddr_next = request_write_address;
      s_axil_wdata_next = request_write_data;
      s_axil_wstrb_next = request_write_strobe;
      host_write_outstanding_next = 1'b1;
    end
    if (request_read) begin
      s_axil_araddr_next = request_read_address;
      host_read_outstanding_next = 1'b1;
    end
    waited = 0;

    while (!(response_done && read_done)) begin
      if (!address_done && waited >= request_address_delay)
        s_axil_awvalid_next = 1'b1;
      if (!data_done && waited >= request_data_delay)
        s_axil_wvalid_next = 1'b1;
      if (!read_address_done && waited >= request_read_delay)
        s_axil_arvalid_next = 1'b1;
      if (!response_done)
        s_axil_bready_next = host_ready_percent >= 100 || chance(host_ready_percent);
      if (!read_done)
        s_axil_rready_next = host_ready_percent >= 100 || chance(host_ready_percent);

      @(posedge cfg_clk);
      waited++;

      if (!response_done && s_axil_bvalid && s_axil_bready) begin
        if (!(address_done && data_done))
          fail($sformatf("write response to %s before its address and data were taken", register_name(request_write_address)));
        host_write_response = int'(s_axil_bresp);
        response_done = 1'b1;
        s_axil_bready_next = 1'b0;
        host_write_outstanding_next = 1'b0;
      end
      if (!read_done && s_axil_rvalid && s_axil_rready) begin
        if (!read_address_done)
          fail($sformatf("read response from %s before its address was taken", register_name(request_read_address)));
        host_read_response = int'(s_axil_rresp);
        host_read_data = s_axil_rdata;
        read_done = 1'b1;
        s_axil_rready_next = 1'b0;
        host_read_outstanding_next = 1'b0;
      end
      if (!address_done && s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        s_axil_awvalid_next = 1'b0;
        host_write_accept = core_cycle;
      end
      if (!data_done && s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        s_axil_wvalid_next = 1'b0;
      end
      if (!read_address_done && s_axil_arvalid && s_axil_arready) begin
        read_address_done = 1'b1;
        s_axil_arvalid_next = 1'b0;
        host_read_accept = core_cycle;
      end

      if (request_abort && !cfg_rst_n && !(response_done && read_done)) begin
        if (!response_done)
          host_write_response = ABORTED;
        if (!read_done)
          host_read_response = ABORTED;
        break;
      end
      if (waited > host_timeout && !(response_done && read_done)) begin
        fail($sformatf("host access to %s hangs", register_name(request_write ? request_write_address : request_read_address)));
        break;
      end
    end

    s_axil_awvalid_next = 1'b0;
    s_axil_wvalid_next = 1'b0;
    s_axil_arvalid_next = 1'b0;
    s_axil_bready_next = 1'b0;
    s_axil_rready_next = 1'b0;
    host_write_outstanding_next = 1'b0;
    host_read_outstanding_next = 1'b0;
    host_served++;
  end

  task automatic host_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                             input logic [3:0] write_strobe, input bit do_read, input logic [11:0] read_address,
                             input int address_delay, input int data_delay, input int read_delay, input bit abort,
                             output int write_response, output int read_response, output logic [31:0] read_data);
    int ticket;
    while (host_busy)
      @(posedge cfg_clk);
    host_busy = 1'b1;
    request_write = do_write;
    request_write_address = write_address;
    request_write_data = write_data;
    request_write_strobe = write_strobe;
    request_read = do_read;
    request_read_address = read_address;
    request_address_delay = address_delay;
    request_data_delay = data_delay;
    request_read_delay = read_delay;
    request_abort = abort;
    host_requested++;
    ticket = host_requested;
    wait (host_served == ticket);
    write_response = host_write_response;
    read_response = host_read_response;
    read_data = host_read_data;
    host_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int expected = OKAY);
    int response;
    int unused_response;
    logic [31:0] unused_data;
    host_access(1'b1, address, data, strobe, 1'b0, '0, 0, 0, 0, 1'b0, response, unused_response, unused_data);
    if (response != expected)
      fail($sformatf("write of %h (strobe %b) to %s: response %0d, expected %0d", data, strobe,
                     register_name(address), response, expected));
    if (address[11:2] == CONTROL[11:2] && strobe[0] && !data[0] && response == OKAY)
      beat_refused = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input int expected = OKAY);
    int response;
    int unused_response;
    host_access(1'b0, '0, '0, '0, 1'b1, address, 0, 0, 0, 1'b0, unused_response, response, data);
    if (response != expected)
      fail($sformatf("read of %s: response %0d, expected %0d", register_name(address), response, expected));
    if (address[11:2] == STATUS[11:2] && response == OKAY && data[STALL] === 1'b1 && !beat_refused)
      fail($sformatf("STATUS reads %h with STALL set, but no beat was refused since the last clear", data));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", register_name(address), value, expected, mask));
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] expected, input int timeout);
    logic [31:0] value;
    longint start = core_cycle;
    read_register(address, value);
    while (value !== expected && core_cycle - start < timeout)
      read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h after %0d cycles, expected %h", register_name(address), value, timeout, expected));
  endtask

  task automatic check_stall(input bit expected, input string situation);
    logic [31:0] value;
    read_register(STATUS, value);
    if (value[STALL] !== expected)
      fail($sformatf("STATUS.STALL reads %b %s, expected %b (STATUS %h)", value[STALL], situation, expected, value));
  endtask

  // Loop bounds are kept in variables so that the simulator does not unroll the loops around host
  // calls, which multiplies its build time.
  int element_count = ELEMENTS;
  int weight_lines = WEIGHT_LINES;
  int kinds = 4;
  int read_attempts = 3;
  int domains = BOTH_DOMAINS;

  // steering banks as the bench last wrote them
  logic [31:0] bank_content [2][ELEMENTS];

  task automatic write_steering(int index, int bank);
    for (int element = 0; element < element_count; element++) begin
      write_register(STEER + 12'(4 * element), case_steering(index, element));
      bank_content[bank][element] = case_steering(index, element);
    end
  endtask

  task automatic program_case(int index, int bank);
    write_register(LOADING, case_loading(index));
    write_steering(index, bank);
    write_register(COMMIT, 32'd1);
  endtask

  // status and weights of one segment
  task automatic check_weights(int number);
    expectation_t record;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] commit_value;
    logic [31:0] words [WEIGHT_LINES];
    int wrong = 0;

    if (number < 1 || number > completed.size()) begin
      fail($sformatf("no completed segment number %0d", number));
      return;
    end
    record = completed[number - 1];
    for (int attempt = 0; attempt < read_attempts; attempt++) begin
      read_register(WEIGHT_SEQ, first);
      for (int word = 0; word < element_count; word++)
        read_register(WEIGHT + 12'(4 * word), words[word]);
      read_register(WEIGHT_EXP01, words[ELEMENTS]);
      read_register(WEIGHT_EXP23, words[ELEMENTS + 1]);
      read_register(WEIGHT_COMMIT, commit_value);
      read_register(WEIGHT_SEQ, last);
      if (first == last)
        break;
    end
    if (first != last) begin
      fail("WEIGHT_SEQ kept changing over three reads of the weights");
      return;
    end
    if (first != 32'(number)) begin
      fail($sformatf("WEIGHT_SEQ reads %0d, expected %0d (%s segment %0d)", first, number,
                     case_name(record.case_index), record.segment));
      return;
    end
    for (int word = 0; word < weight_lines; word++)
      if (words[word] !== case_weight(record.case_index, record.segment, word)) begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("%s segment %0d: %s reads %h, expected %h", case_name(record.case_index), record.segment,
                         word < ELEMENTS ? register_name(WEIGHT + 12'(4 * word)) : register_name(WEIGHT_EXP01 + 12'(4 * (word - ELEMENTS))),
                         words[word], case_weight(record.case_index, record.segment, word)));
      end
    if (wrong > 1)
      fail($sformatf("%s segment %0d: %0d of %0d weight words differ", case_name(record.case_index),
                     record.segment, wrong, WEIGHT_LINES));
    if (record.commits >= 0 && commit_value != 32'(record.commits))
      fail($sformatf("WEIGHT_COMMIT reads %0d, expected %0d", commit_value, record.commits));
  endtask

  // Read right after the segment's last beat, before the next segment can have been normalized.
  task automatic check_segment_status(int number);
    expectation_t record;
    if (number < 1 || number > completed.size()) begin
      fail($sformatf("no completed segment number %0d", number));
      return;
    end
    record = completed[number - 1];
    check_register(MATRIX_EXP, case_matrix_exponent(record.case_index, record.segment));
    check_register(SUBSTITUTES, 32'(completed_substitutes[number - 1]));
    check_weights(number);
    check_register(SEGMENTS, 32'(number));
  endtask

  task automatic wait_segments(longint target, int timeout = 8000);
    longint start = core_cycle;
    longint done_before = segments_completed;
    while (segments_completed < target) begin
      @(posedge core_clk);
      if (segments_completed != done_before) begin
        start = core_cycle;
        done_before = segments_completed;
      end
      if (core_cycle - start > timeout) begin
        fail($sformatf("no segment completed in %0d cycles, %0d of %0d done", timeout, segments_completed, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(int timeout = 12000);
    longint start = core_cycle;
    while (expected_queue.size() != 0 || source_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout) begin
        fail($sformatf("traffic still pending after %0d cycles", timeout));
        finish_run();
      end
    end
  endtask

  task automatic wait_beats(longint target, int timeout = 8000);
    longint start = core_cycle;
    while (beats_received < target) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout) begin
        fail($sformatf("beam beats not delivered: %0d of %0d after %0d cycles", beats_received, target, timeout));
        finish_run();
      end
    end
  endtask

  task automatic wait_source(longint target, int timeout = 4000);
    longint start = core_cycle;
    while (source_accepted < target) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout) begin
        fail($sformatf("sample beats not taken: %0d of %0d after %0d cycles", source_accepted, target, timeout));
        finish_run();
      end
    end
  endtask

  function automatic longint largest_interval(int first, int count);
    longint largest = 0;
    for (int k = first + 1; k < first + count; k++)
      if (completion_cycle[k] - completion_cycle[k - 1] > largest)
        largest = completion_cycle[k] - completion_cycle[k - 1];
    return largest;
  endfunction

  // Segments streamed back to back into an idle core, with an always-ready sink and no core reset,
  // have a fixed schedule. The first indices are those of the stream's first segment.
  task automatic check_stream_timing(int first_input, int first_beam, int first_completion, int count, string label);
    longint latency;
    longint expected;
    longint period;
    for (int k = 0; k < count; k++) begin
      latency = beam_start_cycle[first_beam + k] - input_end_cycle[first_input + k];
      expected = k == 0 ? IDLE_LATENCY : k == 1 ? SECOND_LATENCY : STREAM_LATENCY;
      if (latency != expected)
        fail($sformatf("%s: segment %0d of the stream has a latency of %0d cycles, expected %0d", label, k, latency, expected));
    end
    for (int k = first_completion + 1; k < first_completion + count; k++) begin
      period = completion_cycle[k] - completion_cycle[k - 1];
      if (period != SEGMENT_CYCLES)
        fail($sformatf("%s: segment period %0d cycles, expected %0d", label, period, SEGMENT_CYCLES));
    end
  endtask

  task automatic start_run(bit minimum_reset);
    logic [31:0] value;
    repeat (minimum_reset ? CORE_RESET_CYCLES : 4 * CORE_RESET_CYCLES)
      @(posedge core_clk);
    core_rst_n_next = 1'b1;
    cfg_rst_n_next = 1'b1;
    started = 1'b1;
    read_register(ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h after reset", value));
  endtask

  // runs
  task automatic test_workload();
    int segments;
    int count;
    int first;
    int first_input;
    int first_beam;
    longint interval;

    load_case(WORKLOAD);
    start_run(1'b0);
    write_register(CONTROL, 32'd1);
    program_case(WORKLOAD, 1);

    segments = case_segments[WORKLOAD];
    count = segments < 4 ? 4 : segments;
    first = int'(segments_completed);
    first_input = input_end_cycle.size();
    first_beam = beam_start_cycle.size();
    check_stall(1'b0, "before the first beat");
    for (int k = 0; k < count; k++) begin
      expect_segment(WORKLOAD, k % segments, 1);
      send_segment(WORKLOAD, k % segments);
    end
    for (int k = 1; k <= count; k++) begin
      wait_segments(first + k);
      check_segment_status(k);
    end
    check_stall(1'b1, "after segments waited at the input");

    interval = largest_interval(first, count);
    $display("segment periods:");
    for (int k = first + 1; k < first + count; k++)
      $display("  %0d", completion_cycle[k] - completion_cycle[k - 1]);
    $display("latencies from the last sample beat to the first beam beat:");
    for (int k = 0; k < count; k++)
      $display("  %0d", beam_start_cycle[first_beam + k] - input_end_cycle[first_input + k]);
    $display("FIGURE segment_cycles %0d", interval);
    check_stream_timing(first_input, first_beam, first, count, "workload");
  endtask

  task automatic test_backpressure();
    longint target;

    load_case(WORKLOAD);
    start_run(1'b0);
    write_register(CONTROL, 32'd1);
    program_case(WORKLOAD, 1);

    // gaps and stalls move the schedule, so no exact timing is checked here
    source_gap_percent = 30;
    sink_ready_percent = 55;
    for (int k = 0; k < 3; k++) begin
      expect_segment(WORKLOAD, k, 1);
      send_segment(WORKLOAD, k);
    end
    wait_segments(3, 20000);
    wait_idle();
    sink_ready_percent = 100;
    source_gap_percent = 0;
    check_register(SEGMENTS, 32'd3);
    check_weights(3);

    // the third segment waited for a bank, and STALL stays set until ENABLE is cleared
    check_stall(1'b1, "after a segment waited at the input");
    write_register(STATUS, 32'd0, 4'hF, SLVERR);
    check_stall(1'b1, "after a write to STATUS");
    write_register(CONTROL, 32'd0);
    check_stall(1'b0, "after ENABLE was cleared");
    write_register(CONTROL, 32'd1);
    repeat (16) @(posedge core_clk);
    check_stall(1'b0, "after ENABLE was set with no beat offered");

    // sink held until both banks are taken and a beat waits
    sink_hold = 1'b1;
    target = source_accepted + 2 * SAMPLES;
    for (int k = 0; k < 2; k++) begin
      expect_segment(WORKLOAD, k, 1);
      send_segment(WORKLOAD, k);
    end
    wait_source(target);
    repeat (16) @(posedge core_clk);
    check_stall(1'b0, "with both banks taken and no beat offered");
    expect_segment(WORKLOAD, 2, 1);
    send_segment(WORKLOAD, 2);
    repeat (16) @(posedge core_clk);
    check_stall(1'b1, "with a beat waiting for a bank");

    // ENABLE cleared and set again while the beat still waits
    write_register(CONTROL, 32'd0);
    check_stall(1'b0, "after ENABLE was cleared with a beat waiting");
    repeat (64) @(posedge core_clk);
    check_stall(1'b0, "with ENABLE clear and a beat waiting");
    write_register(CONTROL, 32'd1);
    repeat (8) @(posedge core_clk);
    check_stall(1'b1, "after ENABLE was set again with both banks taken and a beat waiting");

    // the sink resumes
    sink_hold = 1'b0;
    wait_segments(6, 20000);
    wait_idle();
    check_register(SEGMENTS, 32'd6);
    check_weights(6);
    check_stall(1'b1, "after the sink resumed");
    write_register(CONTROL, 32'd1);
    check_stall(1'b1, "after CONTROL was written with ENABLE kept set");
    write_register(CONTROL, 32'd0);
    check_stall(1'b0, "after ENABLE was cleared");
  endtask

  task automatic test_framing();
    load_case(WORKLOAD);
    start_run(1'b0);
    write_register(CONTROL, 32'd1);
    program_case(WORKLOAD, 1);

    // tlast early, on beat 60
    send_beats(WORKLOAD, 3, 0, 61, 1'b1);
    wait_source(source_pushed, 8000);
    repeat (8) @(posedge core_clk);
    check_register(FRAMING_ERRORS, 32'd1);
    expect_segment(WORKLOAD, 0, 1);
    send_segment(WORKLOAD, 0);

    // no tlast on beat 127, then eight beats up to the next tlast
    send_beats(WORKLOAD, 2, 0, SAMPLES, 1'b0);
    send_beats(WORKLOAD, 2, 0, 8, 1'b1);
    wait_source(source_pushed, 8000);
    repeat (8) @(posedge core_clk);
    check_register(FRAMING_ERRORS, 32'd2);
    expect_segment(WORKLOAD, 1, 1);
    send_segment(WORKLOAD, 1);

    // tlast on beat 0
    send_beats(WORKLOAD, 3, 5, 1, 1'b1);
    wait_source(source_pushed, 8000);
    repeat (8) @(posedge core_clk);
    check_register(FRAMING_ERRORS, 32'd3);
    expect_segment(WORKLOAD, 2, 1);
    send_segment(WORKLOAD, 2);

    // tlast one beat late
    send_beats(WORKLOAD, 1, 0, SAMPLES + 1, 1'b1);
    wait_source(source_pushed, 8000);
    repeat (8) @(posedge core_clk);
    check_register(FRAMING_ERRORS, 32'd4);
    expect_segment(WORKLOAD, 3, 1);
    send_segment(WORKLOAD, 3);

    wait_idle(20000);
    check_register(FRAMING_ERRORS, 32'd4);
    check_register(SEGMENTS, 32'd4);
    check_weights(4);
  endtask

  task automatic test_registers();
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [31:0] value;
    logic [31:0] saved;
    logic [31:0] expected;
    logic [3:0] strobe;
    int write_response;
    int read_response;

    load_case(WORKLOAD);
    load_case(ZERO_STEERING);
    start_run(1'b0);

    // reset values
    check_register(ID, ID_VALUE);
    check_register(CONTROL, 32'd0);
    check_register(STATUS, 32'd0);
    check_register(LOADING, 32'd0);
    check_register(SEGMENTS, 32'd0);
    check_register(FRAMING_ERRORS, 32'd0);
    check_register(NO_STEERING, 32'd0);
    check_register(SUBSTITUTES, 32'd0);
    check_register(MATRIX_EXP, 32'd0);
    check_register(COMMITS, 32'd0);
    check_register(WEIGHT_SEQ, 32'd0);
    check_register(WEIGHT_COMMIT, 32'd0);
    check_register(WEIGHT_EXP01, 32'd0);
    check_register(WEIGHT_EXP23, 32'd0);
    check_register(REVISION, REVISION_VALUE);
    check_register(COMMIT, 32'd0);
    read_register(REVISION, value);
    $display("FIGURE revision %0d", value);

    // unmapped reads
    unmapped = '{12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      read_register(unmapped[k], value, SLVERR);
      if (value !== '0)
        fail($sformatf("unmapped read of %s returns %h", register_name(unmapped[k]), value));
    end

    // refused writes change nothing
    read_only = '{ID, STATUS, SEGMENTS, FRAMING_ERRORS, NO_STEERING, SUBSTITUTES, MATRIX_EXP, COMMITS,
                  WEIGHT_SEQ, WEIGHT_COMMIT, WEIGHT_EXP01, WEIGHT_EXP23, WEIGHT, WEIGHT + 12'h07C};
    foreach (read_only[k]) begin
      read_register(read_only[k], saved);
      write_register(read_only[k], ~saved, 4'hF, SLVERR);
      check_register(read_only[k], saved);
    end
    foreach (unmapped[k])
      write_register(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);

    // REVISION with full, partial and no strobes
    write_register(REVISION, ~REVISION_VALUE, 4'hF, SLVERR);
    check_register(REVISION, REVISION_VALUE);
    write_register(REVISION, ~REVISION_VALUE, 4'b0000, SLVERR);
    check_register(REVISION, REVISION_VALUE);
    write_register(REVISION, 32'h0000_3400, 4'b0010, SLVERR);
    check_register(REVISION, REVISION_VALUE);
    write_register(REVISION | 12'h003, 32'hFFFF_00FF, 4'b1101, SLVERR);
    check_register(REVISION | 12'h001, REVISION_VALUE);

    check_register(CONTROL, 32'd0);
    check_register(LOADING, 32'd0);
    check_register(STATUS, 32'd0);

    // LOADING with strobes, address bits 1:0 and either channel first
    write_register(LOADING, 32'hA5A5_5A5A);
    check_register(LOADING, 32'hA5A5_5A5A);
    write_register(LOADING, 32'h1122_3344, 4'b0101);
    check_register(LOADING, 32'hA522_5A44);
    write_register(LOADING, 32'hFFFF_FFFF, 4'b0000);
    check_register(LOADING, 32'hA522_5A44);
    write_register(LOADING | 12'h003, 32'h0BAD_F00D, 4'b1000);
    check_register(LOADING | 12'h002, 32'h0B22_5A44);
    host_access(1'b1, LOADING, 32'h1357_9BDF, 4'hF, 1'b0, '0, 3, 0, 0, 1'b0, write_response, read_response, value);
    if (write_response != OKAY)
      fail("write with data ahead of address refused");
    check_register(LOADING, 32'h1357_9BDF);
    host_access(1'b1, LOADING, 32'h2468_ACE0, 4'hF, 1'b0, '0, 0, 2, 0, 1'b0, write_response, read_response, value);
    if (write_response != OKAY)
      fail("write with address ahead of data refused");
    check_register(LOADING, 32'h2468_ACE0);

    // a write and a read presented together
    host_access(1'b1, LOADING, 32'h0F0F_1234, 4'hF, 1'b1, LOADING, 0, 0, 0, 1'b0, write_response, read_response, value);
    if (write_response != OKAY || read_response != OKAY || value !== 32'h0F0F_1234)
      fail($sformatf("write and read of LOADING together: responses %0d %0d, read %h", write_response,
                     read_response, value));

    // CONTROL
    write_register(CONTROL, 32'd1);
    check_register(CONTROL, 32'd1, 32'd1);
    write_register(CONTROL, 32'd0, 4'b1110);
    check_register(CONTROL, 32'd1, 32'd1);
    write_register(CONTROL, 32'd0);
    check_register(CONTROL, 32'd0, 32'd1);

    // every store element in turn, then partial strobes, with slow response readies
    host_ready_percent = 50;
    for (int element = 0; element < element_count; element++) begin
      value = {8'(element), 8'hC3, 8'(~element), 8'h5A};
      write_register(STEER + 12'(4 * element), value);
      bank_content[1][element] = value;
    end
    for (int element = 0; element < element_count; element++)
      check_register(STEER + 12'(4 * element), bank_content[1][element]);
    for (int element = 0; element < element_count; element++) begin
      strobe = 4'((element * 7 + 1) % 15 + 1);
      value = random_word();
      write_register(STEER + 12'(4 * element), value, strobe);
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          bank_content[1][element][8 * lane +: 8] = value[8 * lane +: 8];
    end
    for (int element = 0; element < element_count; element++)
      check_register(STEER + 12'(4 * element), bank_content[1][element]);
    host_ready_percent = 100;

    // COMMIT needs bit 0 written as 1
    write_register(COMMIT, 32'd1, 4'b1110);
    check_register(STATUS, 32'd0);
    write_register(COMMIT, 32'd0);
    check_register(STATUS, 32'd0);

    // commit set A, then refusals while it is pending
    write_register(LOADING, case_loading(WORKLOAD));
    write_steering(WORKLOAD, 1);
    write_register(COMMIT, 32'd1);
    check_register(COMMIT, 32'd0);
    check_register(STATUS, 32'(1 << VALID1 | 1 << PENDING));
    check_register(COMMITS, 32'd0);
    write_register(STEER + 12'd8, 32'h1234_5678, 4'hF, SLVERR);
    write_register(STEER + 12'd12, 32'h1234_5678, 4'b0001, SLVERR);
    write_register(COMMIT, 32'd1, 4'hF, SLVERR);
    check_register(STEER + 12'd8, bank_content[1][2]);
    check_register(STEER + 12'd12, bank_content[1][3]);
    check_register(STATUS, 32'(1 << VALID1 | 1 << PENDING));
    check_register(COMMITS, 32'd0);

    // the next segment follows the committed set
    write_register(CONTROL, 32'd1);
    expect_segment(WORKLOAD, 0, 1);
    send_segment(WORKLOAD, 0);
    wait_segments(1);
    check_segment_status(1);
    check_register(STATUS, 32'(1 << VALID1 | 1 << ACTIVE), BANK_BITS);
    check_register(COMMITS, 32'd1);

    // set B into the other bank
    write_steering(ZERO_STEERING, 0);
    for (int element = 0; element < element_count; element += 9)
      check_register(STEER + 12'(4 * element), bank_content[0][element]);
    write_register(COMMIT, 32'd1);
    check_register(COMMIT | 12'h002, 32'd0);
    check_register(STATUS, 32'(1 << VALID0 | 1 << VALID1 | 1 << PENDING | 1 << ACTIVE), BANK_BITS);
    expect_segment(ZERO_STEERING, 0, 2);
    send_segment(ZERO_STEERING, 0);
    wait_segments(2);
    check_segment_status(2);
    check_register(STATUS, 32'(1 << VALID0 | 1 << VALID1), BANK_BITS);
    check_register(COMMITS, 32'd2);
    for (int element = 0; element < element_count; element += 5)
      check_register(STEER + 12'(4 * element), bank_content[1][element]);
    check_stall(1'b0, "after segments that found a free bank");
  endtask

  task automatic test_loading();
    logic [31:0] value;
    load_case(WORKLOAD);
    load_case(ILL_CONDITIONED);
    start_run(1'b0);
    write_register(CONTROL, 32'd1);
    program_case(WORKLOAD, 1);

    expect_segment(WORKLOAD, 0, 1);
    send_segment(WORKLOAD, 0);
    wait_source(SAMPLES);
    repeat (400) @(posedge core_clk);
    read_register(STATUS, value);
    if (!value[BUSY])
      fail($sformatf("STATUS reads %h with a segment in progress", value));

    // new settings while segment 0 is in its covariance phase
    write_register(LOADING, case_loading(ILL_CONDITIONED));
    write_steering(ILL_CONDITIONED, 0);
    write_register(COMMIT, 32'd1);
    expect_segment(ILL_CONDITIONED, 0, 2);
    send_segment(ILL_CONDITIONED, 0);

    wait_segments(1);
    check_segment_status(1);
    wait_segments(2);
    check_segment_status(2);
  endtask

  task automatic test_no_steering();
    load_case(WORKLOAD);
    start_run(1'b0);

    // nothing is taken while ENABLE is clear
    send_segment(WORKLOAD, 0);
    repeat (64) @(posedge core_clk);
    if (source_accepted != 0)
      fail($sformatf("%0d sample beats taken with CONTROL.ENABLE clear", source_accepted));
    check_stall(1'b0, "with beats offered and ENABLE clear");

    // two segments before the first commit are dropped
    write_register(CONTROL, 32'd1);
    send_segment(WORKLOAD, 1);
    wait_register(NO_STEERING, 32'd2, 3000);
    check_register(SEGMENTS, 32'd0);
    check_register(STATUS, 32'd0, BANK_BITS);
    check_register(COMMITS, 32'd0);
    check_register(WEIGHT_SEQ, 32'd0);

    program_case(WORKLOAD, 1);
    expect_segment(WORKLOAD, 2, 1);
    send_segment(WORKLOAD, 2);
    wait_segments(1);
    check_segment_status(1);
    check_register(NO_STEERING, 32'd2);
    check_register(COMMITS, 32'd1);
    check_stall(1'b0, "after segments that found a free bank");
  endtask

  task automatic test_extremes();
    int order[$];
    int segments;
    int count;
    int first;
    int first_input;
    int first_beam;
    int number;
    int commits = 0;
    longint interval;

    order = '{FULL_SCALE, ILL_CONDITIONED, STRONG_NO_LOADING, ZERO_STEERING, RISING_POWER, ALL_ZERO, SPLIT_CARRY,
             RECIPROCAL_SWEEP};
    foreach (order[k])
      load_case(order[k]);
    start_run(1'b0);
    write_register(CONTROL, 32'd1);

    foreach (order[k]) begin
      wait_idle();
      program_case(order[k], commits % 2 == 0 ? 1 : 0);
      commits++;
      segments = case_segments[order[k]];
      count = order[k] == RISING_POWER && segments < 2 ? 2 : segments;
      first = int'(segments_completed);
      first_input = input_end_cycle.size();
      first_beam = beam_start_cycle.size();
      number = completed.size();
      for (int s = 0; s < count; s++) begin
        expect_segment(order[k], s % segments, commits);
        send_segment(order[k], s % segments);
      end
      for (int s = 1; s <= count; s++) begin
        wait_segments(first + s);
        check_segment_status(number + s);
      end
      check_stream_timing(first_input, first_beam, first, count, case_name(order[k]));
      if (count < 2)
        continue;
      interval = largest_interval(first, count);
      $display("%s: segment period %0d cycles", case_name(order[k]), interval);
      if (interval > SEGMENT_LIMIT)
        fail($sformatf("%s: segment period %0d cycles, over %0d", case_name(order[k]), interval, SEGMENT_LIMIT));
    end
  endtask

  // reset runs
  typedef struct packed {
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] loading;
    logic [31:0] commits;
    logic [31:0] segments;
    logic [31:0] framing_errors;
    logic [31:0] no_steering;
    logic [31:0] substitutes;
    logic [31:0] matrix_exponent;
    logic [31:0] weight_sequence;
    logic [31:0] weight_commit;
    logic [31:0] weight_exponent01;
    logic [31:0] weight_exponent23;
  } snapshot_t;

  task automatic read_snapshot(output snapshot_t snapshot);
    read_register(CONTROL, snapshot.control);
    read_register(STATUS, snapshot.status);
    read_register(LOADING, snapshot.loading);
    read_register(COMMITS, snapshot.commits);
    read_register(SEGMENTS, snapshot.segments);
    read_register(FRAMING_ERRORS, snapshot.framing_errors);
    read_register(NO_STEERING, snapshot.no_steering);
    read_register(SUBSTITUTES, snapshot.substitutes);
    read_register(MATRIX_EXP, snapshot.matrix_exponent);
    read_register(WEIGHT_SEQ, snapshot.weight_sequence);
    read_register(WEIGHT_COMMIT, snapshot.weight_commit);
    read_register(WEIGHT_EXP01, snapshot.weight_exponent01);
    read_register(WEIGHT_EXP23, snapshot.weight_exponent23);
  endtask

  // The resets are asserted right after a shared edge and held for their minimum lengths, which end
  // together. The host offers a LOADING write from the first cfg_clk edge inside the reset and a read
  // of LOADING in the first cycle after it ends. The port takes one read address at a time, so a
  // read of REVISION is offered as soon as that access completes. With release_source set, held
  // sample beats are let go three cycles into the reset, so their first beat is offered once the core
  // logic is in reset and before the reset ends, whichever order the source process sees the release
  // in. A held sink is let go at the same point, so the full beam FIFO meets a ready sink inside the
  // reset.
  task automatic reset_with_access(input int domain, input logic [31:0] loading_value, input bit release_source,
                                   input bit release_sink);
    bit core = domain != CFG_DOMAIN;
    bit cfg = domain != CORE_DOMAIN;
    longint start;
    longint first_accept;
    int write_response;
    int read_response;
    logic [31:0] read_data;

    @(posedge cfg_clk);
    start = core_cycle;
    if (core)
      core_rst_n_next = 1'b0;
    if (cfg)
      cfg_rst_n_next = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES - 1) @(posedge core_clk);
        if (release_source)
          source_hold = 1'b0;
        if (release_sink) begin
          sink_ready_percent = 100;
          sink_hold = 1'b0;
        end
        @(posedge core_clk);
        core_rst_n_next = 1'b1;
        cfg_rst_n_next = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        host_access(1'b1, LOADING, loading_value, 4'hF, 1'b1, LOADING, 0, 0, 1, 1'b0,
                    write_response, read_response, read_data);
      end
    join

    if (write_response != OKAY || read_response != OKAY || read_data !== loading_value)
      fail($sformatf("access across the reset: write response %0d, read response %0d, LOADING %h, expected %h",
                     write_response, read_response, read_data, loading_value));
    first_accept = host_write_accept;
    if (host_read_accept >= 0 && (first_accept < 0 || host_read_accept < first_accept))
      first_accept = host_read_accept;
    if (first_accept > start + 6 + 2 * READY_AFTER_RESET)
      fail($sformatf("slave readies rose %0d cycles after the reset ended", first_accept - start - 6));

    read_register(REVISION, read_data);
    if (read_data !== REVISION_VALUE)
      fail($sformatf("REVISION reads %h right after the reset, expected %h", read_data, REVISION_VALUE));
  endtask

  task automatic check_after_reset(input int domain, input snapshot_t saved, input logic [31:0] loading_value,
                                   input bit weights_stable);
    bit core = domain != CFG_DOMAIN;
    bit cfg = domain != CORE_DOMAIN;
    int inactive = cfg ? 1 : (saved.status[ACTIVE] ? 0 : 1);

    check_register(FRAMING_ERRORS, core ? 32'd0 : saved.framing_errors);
    check_register(STATUS, cfg ? 32'd0 : saved.status & BANK_BITS, BANK_BITS | (32'd1 << CORE_RESET));
    check_register(CONTROL, cfg ? 32'd0 : saved.control);
    check_register(LOADING, loading_value);
    check_register(COMMITS, cfg ? 32'd0 : saved.commits);
    check_register(SEGMENTS, core ? 32'd0 : saved.segments);
    check_register(NO_STEERING, core ? 32'd0 : saved.no_steering);
    if (core || weights_stable) begin
      check_register(SUBSTITUTES, core ? 32'd0 : saved.substitutes);
      check_register(MATRIX_EXP, core ? 32'd0 : saved.matrix_exponent);
      check_register(WEIGHT_SEQ, core ? 32'd0 : saved.weight_sequence);
      check_register(WEIGHT_COMMIT, core ? 32'd0 : saved.weight_commit);
      check_register(WEIGHT_EXP01, core ? 32'd0 : saved.weight_exponent01);
      check_register(WEIGHT_EXP23, core ? 32'd0 : saved.weight_exponent23);
    end
    check_register(REVISION, REVISION_VALUE);
    for (int element = 1; element < element_count; element += 10)
      check_register(STEER + 12'(4 * element), bank_content[inactive][element]);
  endtask

  // After a configuration reset the steering store still holds the set, so a commit validates it again.
  task automatic restore_settings(int index);
    write_register(LOADING, case_loading(index));
    write_register(COMMIT, 32'd1);
    write_register(CONTROL, 32'd1);
  endtask

  task automatic check_ready_after_core_reset();
    if (source_first_accept < core_release_cycle || source_first_accept - core_release_cycle > READY_AFTER_RESET)
      fail($sformatf("s_axis_tready rose %0d cycles after the core reset ended", source_first_accept - core_release_cycle));
  endtask

  task automatic check_refused_while_running();
    write_register(STEER + 12'd4, ~bank_content[1][1], 4'hF, SLVERR);
    check_register(STEER + 12'd4, bank_content[1][1]);
  endtask

  // A core reset lands at each cycle of one sample period while beams leave, and the next segment must
  // be exact, so no partial beam sum may outlive the reset.
  task automatic resets_across_sample(int index);
    longint target;
    for (int offset = 0; offset < APPLY_SAMPLE_CYCLES; offset++) begin
      expect_segment(index, 0, 1);
      send_segment(index, 0);
      target = beats_received + 40;
      wait_beats(target);
      repeat (offset) @(posedge core_clk);
      core_rst_n_next = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      core_rst_n_next = 1'b1;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      while (core_in_reset)
        @(posedge core_clk);
      @(negedge core_clk);
      expect_segment(index, 0, 1);
      send_segment(index, 0);
      wait_idle();
      check_segment_status(completed.size());
    end
  endtask

  task automatic test_resets(int domain);
    bit core = domain != CFG_DOMAIN;
    bit cfg = domain != CORE_DOMAIN;
    int index = ZERO_STEERING;
    logic [31:0] loading_value;
    logic [31:0] scribble;
    snapshot_t saved;
    longint target;

    load_case(index);
    start_run(1'b1);
    watchdog_cycles = 120000;

    // counters away from zero and a known set in each bank
    write_register(CONTROL, 32'd1);
    send_segment(index, 0);
    wait_register(NO_STEERING, 32'd1, 3000);
    send_beats(index, 0, 0, 1, 1'b1);
    wait_register(FRAMING_ERRORS, 32'd1, 500);
    program_case(index, 1);
    expect_segment(index, 0, 1);
    send_segment(index, 0);
    wait_segments(1);
    check_segment_status(1);
    for (int element = 0; element < element_count; element++) begin
      scribble = random_word();
      write_register(STEER + 12'(4 * element), scribble);
      bank_content[0][element] = scribble;
    end
    loading_value = core && !cfg ? case_loading(index) : 32'h0001_2345;

    // during ingest
    read_snapshot(saved);
    if (cfg && !core)
      expect_segment(index, 0, 1);
    target = source_accepted + 64;
    send_segment(index, 0);
    wait_source(target);
    reset_with_access(domain, loading_value, 1'b0, 1'b0);
    if (domain == CORE_DOMAIN)
      check_ready_after_core_reset();
    check_after_reset(domain, saved, loading_value, 1'b1);
    if (cfg)
      restore_settings(index);
    if (core) begin
      wait_idle();
      repeat (8) @(posedge core_clk);
      check_register(FRAMING_ERRORS, 32'd1);
      expect_segment(index, 0, 1);
      send_segment(index, 0);
    end
    wait_idle();
    check_segment_status(completed.size());

    // during the solve
    read_snapshot(saved);
    expect_segment(index, 0, 1);
    send_segment(index, 0);
    target = source_accepted + SAMPLES;
    wait_source(target);
    repeat (1750) @(posedge core_clk);
    source_hold = 1'b1;
    send_segment(index, 0);
    reset_with_access(domain, loading_value, 1'b1, 1'b0);
    if (domain == CORE_DOMAIN)
      check_ready_after_core_reset();
    check_after_reset(domain, saved, loading_value, 1'b0);
    if (cfg && !core) begin
      check_refused_while_running();
      wait_segments(segments_completed + 1);
      check_segment_status(completed.size());
    end
    if (cfg)
      restore_settings(index);
    expect_segment(index, 0, 1);
    wait_idle();
    check_segment_status(completed.size());

    // during beam output with backpressure
    expect_segment(index, 0, 1);
    send_segment(index, 0);
    sink_ready_percent = 30;
    target = beats_received + 30;
    wait_beats(target);
    sink_hold = 1'b1;
    read_snapshot(saved);
    source_hold = 1'b1;
    send_segment(index, 0);
    reset_with_access(domain, loading_value, 1'b1, core);
    if (domain == CORE_DOMAIN)
      check_ready_after_core_reset();
    check_after_reset(domain, saved, loading_value, 1'b1);
    if (cfg && !core)
      check_refused_while_running();
    sink_hold = 1'b0;
    sink_ready_percent = 100;
    if (cfg && !core) begin
      wait_segments(segments_completed + 1);
      check_segment_status(completed.size());
    end
    if (cfg)
      restore_settings(index);
    expect_segment(index, 0, 1);
    wait_idle();
    check_segment_status(completed.size());

    // in a stall, with the waiting beat offered through the reset
    wait_idle();
    write_register(CONTROL, 32'd0);
    check_stall(1'b0, "with ENABLE clear");
    write_register(CONTROL, 32'd1);
    sink_hold = 1'b1;
    target = source_accepted + 2 * SAMPLES;
    for (int k = 0; k < 2; k++) begin
      expect_segment(index, 0, 1);
      send_segment(index, 0);
    end
    wait_source(target);
    repeat (16) @(posedge core_clk);
    check_stall(1'b0, "with both banks taken and no beat offered");
    send_segment(index, 0);
    repeat (16) @(posedge core_clk);
    check_stall(1'b1, "with a beat waiting for a bank");
    reset_with_access(domain, loading_value, 1'b0, core);
    if (domain == CORE_DOMAIN)
      check_ready_after_core_reset();
    check_stall(1'b0, "after the reset in a stall");
    repeat (64) @(posedge core_clk);
    check_stall(1'b0, "64 cycles after the reset");
    if (cfg && !core) begin
      write_register(LOADING, case_loading(index));
      write_register(COMMIT, 32'd1);
      write_register(CONTROL, 32'd1);
      repeat (8) @(posedge core_clk);
      check_stall(1'b1, "after ENABLE was set again while a running segment holds both banks");
      sink_hold = 1'b0;
    end else if (cfg) begin
      restore_settings(index);
      repeat (8) @(posedge core_clk);
      check_stall(1'b0, "after ENABLE was set again with both banks free");
    end
    expect_segment(index, 0, 1);
    wait_idle(20000);
    check_segment_status(completed.size());
    check_stall(cfg && !core, "after the segments that followed the reset");
    write_register(CONTROL, 32'd0);
    check_stall(1'b0, "after ENABLE was cleared");
    write_register(CONTROL, 32'd1);

    if (domain == CORE_DOMAIN)
      resets_across_sample(index);
  endtask

  // front-end pace with STATUS polled throughout
  bit polling = 1'b0;
  bit poll_busy = 1'b0;
  int polls = 0;

  task automatic poll_stall();
    logic [31:0] value;
    while (polling) begin
      poll_busy = 1'b1;
      read_register(STATUS, value);
      polls++;
      if (value[STALL] !== 1'b0)
        fail($sformatf("STATUS.STALL reads 1 at the front-end's pace (STATUS %h)", value));
      poll_busy = 1'b0;
    end
  endtask

  task automatic start_polling();
    polling = 1'b1;
    fork
      poll_stall();
    join_none
  endtask

  task automatic stop_polling();
    polling = 1'b0;
    wait (!poll_busy);
  endtask

  // Beat k of the stream is pushed at cycle start + k * 5440 / 128, which alternates gaps of 42 and
  // 43 cycles, so each bank fills while the other segment is processed.
  task automatic pace_segments(int index, int count, longint start, int first_beat);
    int segment;
    int beat;
    for (int number = first_beat; number < count * SAMPLES; number++) begin
      while (core_cycle < start + longint'(number) * FRONT_END_CYCLES / SAMPLES)
        @(posedge core_clk);
      segment = (number / SAMPLES) % case_segments[index];
      beat = number % SAMPLES;
      if (beat == 0)
        expect_segment(index, segment, 1);
      send_beats(index, segment, beat, 1, beat == SAMPLES - 1);
    end
  endtask

  task automatic test_front_end();
    int index = WORKLOAD;
    int count = 6;
    int reset_beat = SAMPLES + SAMPLES / 2;
    longint start;

    load_case(index);
    start_run(1'b0);
    program_case(index, 1);
    watchdog_cycles = (count + 2) * FRONT_END_CYCLES;

    // a beat offered while ENABLE is clear, then ENABLE set under it
    expect_segment(index, 0, 1);
    send_beats(index, 0, 0, 1, 1'b0);
    repeat (64) @(posedge core_clk);
    check_stall(1'b0, "with a beat offered and ENABLE clear");
    write_register(CONTROL, 32'd1);
    wait_source(1);
    start = core_cycle;
    check_stall(1'b0, "after ENABLE was set with a beat offered");
    start_polling();
    fork
      pace_segments(index, count, start, 1);
    join_none

    // A core reset alone lands in the middle of the second segment, which fills bank 1 while the first
    // is processed, so that the ingest goes back to bank 0 out of turn. The next beat is held until the
    // reset is under way, so that it is offered in the first cycle after the reset.
    wait_source(reset_beat, 3 * FRONT_END_CYCLES);
    source_hold = 1'b1;
    stop_polling();
    while (source_pushed <= reset_beat)
      @(posedge core_clk);
    reset_with_access(CORE_DOMAIN, case_loading(index), 1'b1, 1'b0);
    check_ready_after_core_reset();
    check_stall(1'b0, "after a core reset in the stream");
    start_polling();

    // the rest of the interrupted segment is dropped once, and the later ones are framed again
    while (source_pushed < count * SAMPLES)
      @(posedge core_clk);
    wait_idle(2 * FRONT_END_CYCLES);
    stop_polling();
    $display("STATUS read %0d times during the stream", polls);
    if (polls < count * FRONT_END_CYCLES / 40)
      fail($sformatf("STATUS read only %0d times during the stream", polls));
    check_stall(1'b0, "at the end of the stream");
    check_register(CONTROL, 32'd1);
    check_register(FRAMING_ERRORS, 32'd1);
    check_register(SEGMENTS, 32'(count - 2));
    check_segment_status(count - 2);
  endtask

  // a reset of one domain or both at each core_clk offset within a transfer
  localparam int STORE_WRITE = 0;
  localparam int STORE_READ = 1;
  localparam int REGISTER_WRITE = 2;
  localparam int REGISTER_READ = 3;

  logic [31:0] loading_now = '0;
  int crossing_count = 0;

  task automatic crossing_transfer(input int kind, input int element, input logic [31:0] value, input bit abort,
                                   output int response, output logic [31:0] data);
    int unused_response;
    case (kind)
      STORE_WRITE:
        host_access(1'b1, STEER + 12'(4 * element), value, 4'hF, 1'b0, '0, 0, 0, 0, abort, response, unused_response, data);
      STORE_READ:
        host_access(1'b0, '0, '0, '0, 1'b1, STEER + 12'(4 * element), 0, 0, 0, abort, unused_response, response, data);
      REGISTER_WRITE:
        host_access(1'b1, LOADING, value, 4'hF, 1'b0, '0, 0, 0, 0, abort, response, unused_response, data);
      default:
        host_access(1'b0, '0, '0, '0, 1'b1, ID, 0, 0, 0, abort, unused_response, response, data);
    endcase
  endtask

  task automatic crossing_case(int domain, int kind, int offset);
    bit core = domain != CFG_DOMAIN;
    bit cfg = domain != CORE_DOMAIN;
    int element = (crossing_count * 5 + 3) % ELEMENTS;
    logic [31:0] value = random_word();
    logic [31:0] old = bank_content[1][element];
    logic [31:0] data;
    logic [31:0] readback;
    int response;
    longint accept;
    bit early;
    string label;

    crossing_count++;
    label = $sformatf("%s reset at offset %0d in a %s", domain == CORE_DOMAIN ? "core" : domain == CFG_DOMAIN ? "cfg" : "both",
                      offset, kind == STORE_WRITE ? "store write" : kind == STORE_READ ? "store read" :
                      kind == REGISTER_WRITE ? "register write" : "register read");
    @(posedge cfg_clk);
    fork
      begin
        crossing_transfer(kind, element, value, 1'b1, response, data);
        accept = kind == STORE_WRITE || kind == REGISTER_WRITE ? host_write_accept : host_read_accept;
      end
      begin
        repeat (offset + 1) @(posedge core_clk);
        if (core)
          core_rst_n_next = 1'b0;
        if (cfg)
          cfg_rst_n_next = 1'b0;
        fork
          begin
            repeat (CORE_RESET_CYCLES) @(posedge core_clk);
            core_rst_n_next = 1'b1;
          end
          begin
            repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
            cfg_rst_n_next = 1'b1;
          end
        join
      end
    join
    repeat (2) @(posedge core_clk);

    // A store access taken before the core logic entered reset may end in SLVERR with data 0.
    early = core && accept >= 0 && accept < core_reset_begin;
    if (response == TIMED_OUT)
      fail({label, ": the transfer hangs"});
    else if (response == ABORTED) begin
      if (!cfg)
        fail({label, ": the transfer was dropped"});
    end else if (kind == STORE_WRITE || kind == STORE_READ) begin
      if (response == SLVERR) begin
        if (!early)
          fail({label, $sformatf(": SLVERR for a transfer taken at cycle %0d, core reset from %0d", accept, core_reset_begin)});
        if (kind == STORE_READ && data !== '0)
          fail({label, $sformatf(": SLVERR with read data %h", data)});
      end else if (response != OKAY)
        fail({label, $sformatf(": response %0d", response)});
      else if (kind == STORE_READ && data !== old)
        fail({label, $sformatf(": read %h, expected %h", data, old)});
    end else begin
      if (response != OKAY)
        fail({label, $sformatf(": response %0d", response)});
      else if (kind == REGISTER_READ && data !== ID_VALUE)
        fail({label, $sformatf(": ID reads %h", data)});
    end

    // the next accesses work
    check_register(ID, ID_VALUE);
    check_register(REVISION, REVISION_VALUE);
    read_register(STEER + 12'(4 * element), readback);
    if (kind == STORE_WRITE) begin
      if (response == OKAY && readback !== value)
        fail({label, $sformatf(": element reads %h after an OKAY write of %h", readback, value)});
      else if (readback !== value && readback !== old)
        fail({label, $sformatf(": element reads %h, neither %h nor %h", readback, old, value)});
      bank_content[1][element] = readback;
    end else if (readback !== old)
      fail({label, $sformatf(": element reads %h, expected %h", readback, old)});
    check_register(STEER + 12'(4 * ((element + 1) % ELEMENTS)), bank_content[1][(element + 1) % ELEMENTS]);
    check_register(STEER + 12'(4 * ((element + ELEMENTS - 1) % ELEMENTS)), bank_content[1][(element + ELEMENTS - 1) % ELEMENTS]);
    if (cfg)
      loading_now = '0;
    else if (kind == REGISTER_WRITE && response == OKAY)
      loading_now = value;
    check_register(LOADING, loading_now);
  endtask

  task automatic test_crossing_resets();
    int response;
    logic [31:0] data;
    logic [31:0] value;
    longint start;
    int length;

    start_run(1'b1);
    watchdog_cycles = 150000;
    for (int element = 0; element < element_count; element++) begin
      data = random_word();
      write_register(STEER + 12'(4 * element), data);
      bank_content[1][element] = data;
    end
    write_register(LOADING, 32'h0000_0400);
    loading_now = 32'h0000_0400;

    for (int kind = 0; kind < kinds; kind++) begin
      @(posedge cfg_clk);
      start = core_cycle;
      value = random_word();
      crossing_transfer(kind, 0, value, 1'b0, response, data);
      length = int'(core_cycle - start);
      if (response != OKAY)
        fail($sformatf("transfer %0d: response %0d", kind, response));
      if (kind == STORE_WRITE)
        bank_content[1][0] = value;
      if (kind == REGISTER_WRITE)
        loading_now = value;
      if (kind == STORE_WRITE || kind == STORE_READ)
        if (length > STORE_ACCESS_CYCLES + 12)
          fail($sformatf("a store access took %0d cycles", length));
      $display("transfer %0d takes %0d core cycles", kind, length);
      for (int domain = CORE_DOMAIN; domain <= domains; domain++)
        for (int offset = 0; offset <= length + 1; offset++)
          crossing_case(domain, kind, offset);
    end
    $display("%0d transfers met a reset", crossing_count);
  endtask

  initial begin
    int seed;
    int domain;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1764;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h2545_F491;
    $display("test %s, core_clk period %0.4f ns", test_name, period_ns);

    domain = test_name == "core_reset" ? CORE_DOMAIN : test_name == "cfg_reset" ? CFG_DOMAIN : BOTH_DOMAINS;
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "registers": test_registers();
      "loading": test_loading();
      "no_steering": test_no_steering();
      "core_reset", "cfg_reset", "both_resets": test_resets(domain);
      "extremes": test_extremes();
      "crossing_resets": test_crossing_resets();
      "front_end": test_front_end();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
