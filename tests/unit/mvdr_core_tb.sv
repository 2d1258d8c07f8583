module mvdr_core_tb;

  localparam int LANES = 3;
  localparam int MAX_SEGMENTS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // case vectors
  string        folder;
  string        case_name;
  logic [31:0]  configuration [0:33];
  logic [255:0] samples [0:128*MAX_SEGMENTS-1];
  logic [127:0] expected [0:128*MAX_SEGMENTS-1];
  logic [31:0]  weights [0:34*MAX_SEGMENTS-1];
  logic [31:0]  exponents [0:MAX_SEGMENTS-1];
  logic [31:0]  substitutes [0:MAX_SEGMENTS-1];
  int           segments;
  int           skipped;
  int           stalls;

  // core
  logic [1:0]              bank_full;
  logic                    bank_release;
  logic                    release_bank;
  logic                    buffer_read;
  logic                    buffer_bank;
  logic [6:0]              buffer_address;
  logic [255:0]            buffer_data;
  logic                    segment_start;
  logic                    active_valid;
  logic                    store_request;
  logic                    store_write;
  logic [6:0]              store_address;
  logic [63:0]             store_write_data;
  logic [63:0]             store_read_data;
  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0][1:0]   result_beam;
  logic [LANES-1:0][79:0]  result_data;
  logic                    result_end;
  logic                    result_last;
  logic                    beam_ready;
  logic [3:0][11:0]        beam_exponent;
  logic                    busy;
  logic                    running_bank;
  logic                    weight_bank;
  logic [31:0]             segment_count;
  logic [31:0]             no_steering_count;
  logic [31:0]             substitute_count;
  logic [7:0]              matrix_exponent;
  logic [31:0]             weight_sequence;
  logic [31:0]             weight_commit;
  logic [3:0][11:0]        weight_exponent;

  mvdr_core #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .bank_full         (bank_full),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .buffer_read       (buffer_read),
    .buffer_bank       (buffer_bank),
    .buffer_address    (buffer_address),
    .buffer_data       (buffer_data),
    .segment_start     (segment_start),
    .loading           (configuration[0]),
    .active_bank       (1'b0),
    .active_valid      (active_valid),
    .commit_count      (32'd1),
    .store_request     (store_request),
    .store_write       (store_write),
    .store_address     (store_address),
    .store_write_data  (store_write_data),
    .store_read_data   (store_read_data),
    .result_valid      (result_valid),
    .result_beam       (result_beam),
    .result_data       (result_data),
    .result_end        (result_end),
    .result_last       (result_last),
    .beam_ready        (beam_ready),
    .beam_exponent     (beam_exponent),
    .busy              (busy),
    .running_bank      (running_bank),
    .weight_bank       (weight_bank),
    .segment_count     (segment_count),
    .no_steering_count (no_steering_count),
    .substitute_count  (substitute_count),
    .matrix_exponent   (matrix_exponent),
    .weight_sequence   (weight_sequence),
    .weight_commit     (weight_commit),
    .weight_exponent   (weight_exponent)
  );

  // sample banks, read data two cycles after the read
  logic [255:0] bank [0:1][0:127];
  logic [255:0] bank_word;
  logic         bank_read;
  int           next_segment;

  always_ff @(posedge clk) begin
    bank_read <= buffer_read;
    if (buffer_read)
      bank_word <= bank[buffer_bank][buffer_address];
    if (bank_read)
      buffer_data <= bank_word;
  end

  task automatic fill(input int index);
    if (next_segment < segments) begin
      for (int t = 0; t < 128; t++)
        bank[index][t] = samples[128 * next_segment + t];
      bank_full[index] = 1'b1;
      next_segment++;
    end
  endtask

  always @(posedge clk) begin
    if (bank_release) begin
      int index;
      index = int'(release_bank);
      bank_full[index] <= 1'b0;
      #1 fill(index);
    end
  end

  // the first segments find no valid steering bank when skipped is set
  int starts;

  always @(posedge clk)
    if (segment_start && !$past(segment_start))
      starts++;

  assign active_valid = starts > skipped;

  // steering store, read data two cycles after the request
  logic [63:0] store [0:127];
  logic [63:0] store_word;
  logic        store_reading;

  always_ff @(posedge clk) begin
    store_reading <= store_request && !store_write;
    if (store_request && store_write)
      store[store_address] <= store_write_data;
    if (store_request && !store_write)
      store_word <= store[store_address];
    if (store_reading)
      store_read_data <= store_word;
  end

  // beams, summed exactly over the lane parts and rounded as the beam output does
  logic signed [39:0] sum_re [0:3];
  logic signed [39:0] sum_im [0:3];
  int                 beat;
  int                 beam_errors;
  int                 other_errors;
  longint             cycle;
  longint             last_end;
  longint             longest;

  function automatic logic [15:0] round_beam(input logic signed [39:0] value, input int shift);
    longint wide;
    longint quotient;
    longint remainder;
    longint half;
    wide = longint'(value);
    if (shift >= 41) begin
      quotient = 0;
    end
    else if (shift <= 0) begin
      quotient = wide <<< (shift < -30 ? 30 : -shift);
    end
    else begin
      quotient = wide >>> shift;
      remainder = wide - (quotient <<< shift);
      half = 64'sd1 <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
    end
    if (quotient > 32767)
      return 16'h7fff;
    if (quotient < -32768)
      return 16'h8000;
    return quotient[15:0];
  endfunction

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < LANES; k++) begin
        if (result_valid[k]) begin
          sum_re[result_beam[k]] = sum_re[result_beam[k]] + result_data[k][39:0];
          sum_im[result_beam[k]] = sum_im[result_beam[k]] + result_data[k][79:40];
        end
      end
      if (result_end) begin
        logic [127:0] word;
        for (int b = 0; b < 4; b++) begin
          int shift;
          shift = 15 - int'($signed(beam_exponent[b]));
          word[32 * b +: 32] = {round_beam(sum_im[b], shift), round_beam(sum_re[b], shift)};
          sum_re[b] = '0;
          sum_im[b] = '0;
        end
        if (word !== expected[beat]) begin
          beam_errors++;
          if (beam_errors <= 8)
            $display("%s beat %0d: %h, expected %h", case_name, beat, word, expected[beat]);
        end
        beat++;
      end
      if (result_last) begin
        if (last_end != 0 && cycle - last_end > longest)
          longest = cycle - last_end;
        last_end = cycle;
      end
    end
  end

  // weights, exponents and status at each weight swap
  logic [31:0] sequence_seen;

  always @(posedge clk) begin
    if (!rst && weight_sequence != sequence_seen) begin
      int segment;
      sequence_seen = weight_sequence;
      segment = int'(weight_sequence) - 1 + skipped;
      #1;
      for (int n = 0; n < 32; n++) begin
        logic [63:0] pair;
        pair = store[32 + 16 * int'(weight_bank) + n / 2];
        if (pair[32 * (n % 2) +: 32] !== weights[34 * segment + n]) begin
          other_errors++;
          $display("%s segment %0d weight %0d: %h, expected %h", case_name, segment, n, pair[32 * (n % 2) +: 32],
                   weights[34 * segment + n]);
        end
      end
      if ({4'd0, weight_exponent[1], 4'd0, weight_exponent[0]} !== weights[34 * segment + 32]
          || {4'd0, weight_exponent[3], 4'd0, weight_exponent[2]} !== weights[34 * segment + 33]) begin
        other_errors++;
        $display("%s segment %0d: weight exponents differ", case_name, segment);
      end
      if (32'($signed(matrix_exponent)) !== exponents[segment]) begin
        other_errors++;
        $display("%s segment %0d: matrix exponent %0d, expected %0d", case_name, segment, $signed(matrix_exponent),
                 $signed(exponents[segment]));
      end
    end
  end

  // the beam exponents change at most once between two weight swaps
  logic [3:0][11:0] exponent_seen;
  logic [31:0]      sequence_counted;
  int               exponent_changes;

  always @(posedge clk) begin
    if (rst) begin
      exponent_seen = beam_exponent;
      sequence_counted = weight_sequence;
      exponent_changes = 0;
    end
    else begin
      if (weight_sequence != sequence_counted) begin
        sequence_counted = weight_sequence;
        exponent_changes = 0;
      end
      if (beam_exponent !== exponent_seen) begin
        exponent_seen = beam_exponent;
        exponent_changes++;
        if (exponent_changes == 2) begin
          other_errors++;
          $display("%s cycle %0d: beam exponents changed twice between weight swaps", case_name, cycle);
        end
      end
    end
  end

  initial begin
    int substituted;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("skip=%d", skipped))
      skipped = 0;
    if (!$value$plusargs("stalls=%d", stalls))
      stalls = 0;
    $readmemh({folder, "/", case_name, ".cfg.hex"}, configuration);
    $readmemh({folder, "/", case_name, ".in.hex"}, samples);
    $readmemh({folder, "/", case_name, ".out.hex"}, expected);
    $readmemh({folder, "/", case_name, ".weights.hex"}, weights);
    $readmemh({folder, "/", case_name, ".status.hex"}, exponents);
    $readmemh({folder, "/", case_name, ".subst.hex"}, substitutes);
    segments = int'(configuration[33]);
    if (segments < 1 || segments > MAX_SEGMENTS || skipped >= segments)
      $fatal(1, "%s: %0d segments, %0d skipped", case_name, segments, skipped);

    for (int n = 0; n < 128; n++)
      store[n] = '0;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 8; i++)
        store[4 * b + i / 2][32 * (i % 2) +: 32] = configuration[1 + 8 * b + i];
    for (int b = 0; b < 4; b++) begin
      sum_re[b] = '0;
      sum_im[b] = '0;
    end
    beat = 128 * skipped;
    bank_full = 2'b00;
    beam_ready = 1'b1;
    sequence_seen = '0;
    cycle = 0;
    fill(0);
    fill(1);
    repeat (5) @(posedge clk);

    // Reset falls between edges, because a register behind a clock gate can otherwise see
    // the bench's write of the same edge in simulation.
    @(negedge clk);
    rst = 1'b0;

    fork
      begin
        if (stalls != 0)
          forever begin
            @(negedge clk);
            beam_ready = $urandom_range(99) >= stalls;
          end
      end
      begin
        wait (beat == 128 * segments);
        repeat (40) @(posedge clk);
        substituted = 0;
        for (int s = skipped; s < segments; s++)
          substituted += int'(substitutes[s]);
        if (int'(substitute_count) != substituted || int'(no_steering_count) != skipped
            || int'(segment_count) != segments - skipped) begin
          other_errors++;
          $display("%s: counts %0d segments, %0d without steering, %0d substituted", case_name, segment_count,
                   no_steering_count, substitute_count);
        end
        $display("%s: %0d beats, %0d beam errors, %0d other errors, longest segment %0d cycles", case_name,
                 beat - 128 * skipped, beam_errors, other_errors, longest);
        if (beam_errors != 0 || other_errors != 0)
          $fatal(1, "%s failed", case_name);
        $finish;
      end
      begin
        repeat (8000 * (segments + 1)) @(posedge clk);
        $fatal(1, "%s: timed out after %0d beats", case_name, beat);
      end
    join
  end

endmodule
