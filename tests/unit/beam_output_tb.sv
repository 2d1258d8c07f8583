module beam_output_tb;

  localparam int LANES = 3;
  localparam int LATENCY = 8;
  localparam int GAP = 6;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   scan_en = 1'b0;
  logic [LANES-1:0]       result_valid = '0;
  logic [LANES-1:0][1:0]  result_beam = '0;
  logic [LANES-1:0][79:0] result_data = '0;
  logic                   result_end = 1'b0;
  logic                   result_last = 1'b0;
  logic [3:0][11:0]       beam_exponent = '0;
  logic                   beam_ready;
  logic [127:0]           m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready = 1'b0;

  always #5 clk = ~clk;

  beam_output #(.LANES(LANES)) dut (.*);

  typedef struct {
    logic                   sample_end;
    logic                   last;
    logic [3:0][11:0]       exponent;
    logic [LANES-1:0]       valid;
    logic [LANES-1:0][1:0]  beam;
    logic [LANES-1:0][79:0] data;
  } result_t;

  result_t      results [$];
  int           first_result [$];
  logic [128:0] beats [$];
  int           stall;
  int           errors;
  int           received;

  // vectors
  initial begin
    string   path;
    int      file;
    result_t result;
    int      sample_end;
    int      last;
    int      exponent [4];
    int      valid [LANES];
    int      beam [LANES];
    logic [79:0] data [LANES];
    int      word_last;
    logic [127:0] word;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no vector prefix given (+vectors=PREFIX)");
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    file = $fopen({path, ".results"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s.results", path);
    first_result.push_back(0);
    while ($fscanf(file, "%d %d %h %h %h %h %d %d %h %d %d %h %d %d %h\n", sample_end, last,
                   exponent[0], exponent[1], exponent[2], exponent[3],
                   valid[0], beam[0], data[0], valid[1], beam[1], data[1],
                   valid[2], beam[2], data[2]) == 15) begin
      result.sample_end = 1'(sample_end);
      result.last = 1'(last);
      for (int b = 0; b < 4; b++)
        result.exponent[b] = 12'(exponent[b]);
      for (int lane = 0; lane < LANES; lane++) begin
        result.valid[lane] = 1'(valid[lane]);
        result.beam[lane] = 2'(beam[lane]);
        result.data[lane] = data[lane];
      end
      results.push_back(result);
      if (result.sample_end)
        first_result.push_back(results.size());
    end
    $fclose(file);
    file = $fopen({path, ".beats"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s.beats", path);
    while ($fscanf(file, "%d %h\n", word_last, word) == 2)
      beats.push_back({1'(word_last), word});
    $fclose(file);
    if (beats.size() == 0 || beats.size() != first_result.size() - 1)
      $fatal(1, "vector files %s disagree", path);
  end

  // lane model
  // A sample issues only with beam_ready high and fewer than two samples in flight, and it stays in
  // flight through the cycle of its result_end. Its results start LATENCY cycles later, and at the
  // earliest GAP cycles after the previous sample's end, because the core leaves at least eight.
  int cycle;
  int issued;
  int ended;
  int next_result;
  int last_end = -10;
  int issue_cycle [$];

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (m_axis_tvalid && m_axis_tready) begin
        if ({m_axis_tlast, m_axis_tdata} !== beats[received]) begin
          errors++;
          if (errors <= 10)
            $display("beat %0d: %b %h, expected %b %h", received, m_axis_tlast, m_axis_tdata,
                     beats[received][128], beats[received][127:0]);
        end
        received++;
      end
      if (issued < beats.size() && issued - ended < 2 && beam_ready && $urandom_range(0, 3) != 0) begin
        issue_cycle.push_back(cycle);
        issued++;
      end
      if (result_end) begin
        ended++;
        last_end = cycle - 1;
      end
    end
  end

  always @(negedge clk) begin
    result_valid = '0;
    result_end = 1'b0;
    result_last = 1'b0;
    if (!rst && ended < issued && next_result < results.size()) begin
      if (cycle >= issue_cycle[ended] + LATENCY && (next_result != first_result[ended] || cycle >= last_end + GAP)) begin
        if (next_result == first_result[ended])
          beam_exponent = results[next_result].exponent;
        result_valid = results[next_result].valid;
        result_beam = results[next_result].beam;
        result_data = results[next_result].data;
        result_end = results[next_result].sample_end;
        result_last = results[next_result].last;
        next_result++;
      end
    end
    m_axis_tready = $urandom_range(0, 99) >= stall;
  end

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (received == beats.size() || cycle > 40 * beats.size() + 1000);
    repeat (20) @(negedge clk);
    if (received != beats.size())
      $fatal(1, "FAIL: %0d beats of %0d received", received, beats.size());
    if (errors != 0)
      $fatal(1, "FAIL: %0d mismatches in %0d beats", errors, received);
    $display("PASS: %0d beats, sink stalled %0d%% of cycles", received, stall);
    $finish;
  end

endmodule
