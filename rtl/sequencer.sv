module sequencer #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [1:0]                    bank_full,
  output logic                          bank_release,
  output logic                          release_bank,
  output logic                          buffer_read,
  output logic [3:0]                    buffer_pairs,
  output logic                          buffer_bank,
  output logic [6:0]                    buffer_address,
  output logic                          segment_start,
  input  logic [31:0]                   loading,
  input  logic                          active_bank,
  input  logic                          active_valid,
  input  logic [31:0]                   commit_count,
  output logic                          store_request,
  output logic                          store_write,
  output logic [6:0]                    store_address,
  output logic [63:0]                   store_write_data,
  input  logic [63:0]                   store_read_data,
  input  logic                          beam_ready,
  input  logic                          sample_end,
  input  logic                          segment_end,
  output logic                          busy,
  output logic                          running_bank,
  output logic                          weight_bank,
  output logic [31:0]                   segment_count,
  output logic [31:0]                   no_steering_count,
  output logic [31:0]                   substitute_count,
  output logic [7:0]                    matrix_exponent,
  output logic [31:0]                   weight_sequence,
  output logic [31:0]                   weight_commit,
  output logic [3:0][11:0]              weight_exponent,
  output logic                          segment_begun,
  output logic [31:0]                   segment_loading,
  output logic                          solve_enable,
  input  logic                          weights_ready,
  input  logic [3:0][11:0]              solved_exponent,
  input  logic                          substituted,
  input  logic [7:0]                    factored_exponent,
  output logic [2*LANES-1:0][2:0]       select,
  output logic [LANES-1:0]              term_issue,
  output logic [LANES-1:0][1:0]         term_b_source,
  output logic [LANES-1:0]              term_first,
  output logic [LANES-1:0]              term_last,
  output logic [LANES-1:0][7:0]         term_tag,
  output logic [LANES-1:0][6:0]         term_read_a,
  output logic [LANES-1:0][6:0]         term_read_b,
  output logic                          copy_write,
  output logic [6:0]                    copy_address,
  output logic [31:0]                   copy_data,
  input  logic                          copy_grant,
  input  logic [31:0]                   weight_read_data
);

  // assertions wait for the first reset, because the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  localparam int PASSES = (36 + LANES - 1) / LANES;
  localparam int ROUNDS = 4 / LANES;
  localparam int PART = (8 + LANES - 1) / LANES;
  localparam int SAMPLE_CYCLES = 8 * ROUNDS + (4 % LANES != 0 ? PART : 0);

  localparam logic [1:0] SOURCE_FILE = 2'd0;
  localparam logic [1:0] SOURCE_CROSSBAR = 2'd1;

  // covariance entries, diagonal first, then the lower triangle column by column
  function automatic logic [5:0] entry_channels(input int e);
    logic [5:0] pair;
    int         n;
    pair = 6'd0;
    n = 8;
    if (e < 8) begin
      pair = {3'(e), 3'(e)};
    end
    else begin
      for (int j = 0; j < 8; j++)
        for (int i = j + 1; i < 8; i++) begin
          if (n == e)
            pair = {3'(i), 3'(j)};
          n++;
        end
    end
    entry_channels = pair;
  endfunction

  // channel pairs that a pass reads, two channels a pair
  function automatic logic [3:0] pass_pairs(input int pass);
    logic [5:0] channels;
    pass_pairs = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      if (pass * LANES + k < 36) begin
        channels = entry_channels(pass * LANES + k);
        pass_pairs[channels[5:4]] = 1'b1;
        pass_pairs[channels[2:1]] = 1'b1;
      end
    end
  endfunction

  // segment control
  logic       bank_pointer;
  logic [2:0] start_count;
  logic       latched;
  logic       abort;
  logic       apply_last;
  logic       covariance_reading;

  logic [31:0] weight_commit_next;
  logic        begin_segment;

  assign begin_segment = !busy && bank_full[bank_pointer];
  assign abort = busy && start_count == 3'd4 && !latched && !active_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      bank_pointer <= 1'b0;
      start_count <= 3'd0;
      latched <= 1'b0;
      segment_start <= 1'b0;
    end
    else begin
      segment_start <= begin_segment || (segment_start && start_count == 3'd0);
      if (begin_segment) begin
        busy <= 1'b1;
        start_count <= 3'd0;
        latched <= 1'b0;
      end
      else if (busy && !latched) begin
        start_count <= start_count + 3'd1;
        if (start_count == 3'd4)
          latched <= 1'b1;
      end
      if (abort || (busy && segment_end))
        busy <= 1'b0;
      if (abort || apply_last)
        bank_pointer <= ~bank_pointer;
    end
  end

  // the units outside are cleared a cycle later, off a flop
  always_ff @(posedge clk) begin
    if (rst)
      segment_begun <= 1'b0;
    else
      segment_begun <= begin_segment;
  end

  // segment settings, taken once the start is latched
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (busy && start_count == 3'd4 && !latched),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    segment_loading <= loading;
    weight_commit_next <= commit_count;
  end

  always_ff @(posedge clk) begin
    if (rst)
      running_bank <= 1'b0;
    else if (busy && start_count == 3'd4 && !latched)
      running_bank <= active_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_release <= 1'b0;
      release_bank <= 1'b0;
    end
    else begin
      bank_release <= abort || apply_last;
      release_bank <= bank_pointer;
    end
  end

  assign buffer_bank = bank_pointer;

  // covariance passes, from the buffer read to the term
  logic [4:0] covariance_pass;
  logic [6:0] covariance_sample;
  logic       stage1_valid;
  logic [4:0] stage1_pass;
  logic [6:0] stage1_sample;
  logic       stage2_valid;
  logic [4:0] stage2_pass;
  logic [6:0] stage2_sample;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      covariance_reading <= 1'b0;
    end
    else if (begin_segment) begin
      covariance_reading <= 1'b1;
      covariance_pass <= 5'd0;
      covariance_sample <= 7'd0;
    end
    else if (covariance_reading) begin
      covariance_sample <= covariance_sample + 7'd1;
      if (covariance_sample == 7'd127) begin
        covariance_pass <= covariance_pass + 5'd1;
        if (int'(covariance_pass) == PASSES - 1)
          covariance_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end
    else begin
      stage1_valid <= covariance_reading;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_pass <= covariance_pass;
    stage1_sample <= covariance_sample;
    stage2_pass <= stage1_pass;
    stage2_sample <= stage1_sample;
  end

  // the lanes pass to the solve once the last covariance term is prepared
  always_ff @(posedge clk) begin
    if (rst || abort || begin_segment)
      solve_enable <= 1'b0;
    else if (stage2_valid && int'(stage2_pass) == PASSES - 1 && stage2_sample == 7'd127)
      solve_enable <= 1'b1;
  end

  // apply, one sample in SAMPLE_CYCLES cycles
  logic       applying;
  logic [6:0] apply_sample;
  logic [4:0] apply_cycle;
  logic       apply_read;
  logic       apply_arrival;
  logic       sample_loaded;
  logic [1:0] outstanding;
  logic       go;
  logic       apply_step;
  logic       first_read;
  logic       apply_done_flag;

  assign go = applying && weights_ready && apply_cycle == 5'd0 && sample_loaded && beam_ready
           && outstanding != 2'd2;
  assign apply_step = applying && weights_ready && (apply_cycle != 5'd0 || go);
  assign apply_last = apply_step && apply_sample == 7'd127 && int'(apply_cycle) == SAMPLE_CYCLES - 1;
  assign first_read = solve_enable && !applying && !apply_done_flag;

  always_ff @(posedge clk) begin
    if (rst || abort || begin_segment) begin
      applying <= 1'b0;
      apply_done_flag <= 1'b0;
    end
    else if (first_read) begin
      applying <= 1'b1;
    end
    else if (apply_last) begin
      applying <= 1'b0;
      apply_done_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      apply_sample <= 7'd0;
      apply_cycle <= 5'd0;
    end
    else if (apply_step) begin
      if (int'(apply_cycle) == SAMPLE_CYCLES - 1) begin
        apply_cycle <= 5'd0;
        apply_sample <= apply_sample + 7'd1;
      end
      else begin
        apply_cycle <= apply_cycle + 5'd1;
      end
    end
  end

  // the next sample is read so that it replaces this one just after its last crossbar selection
  assign apply_read = first_read
                   || (apply_step && int'(apply_cycle) == SAMPLE_CYCLES - 2 && apply_sample != 7'd127);

  // a read shows at the sample buffer output two cycles later
  always_ff @(posedge clk) begin
    if (rst || begin_segment)
      apply_arrival <= 1'b0;
    else
      apply_arrival <= apply_read;
  end

  assign sample_loaded = !apply_arrival;

  always_ff @(posedge clk) begin
    if (rst || begin_segment)
      outstanding <= 2'd0;
    else
      outstanding <= outstanding + 2'(go) - 2'(sample_end);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(outstanding == 2'd0 && sample_end && !go));

  assign buffer_read = covariance_reading || apply_read;
  assign buffer_pairs = covariance_reading ? pass_pairs(int'(covariance_pass)) : 4'b1111;
  assign buffer_address = covariance_reading ? covariance_sample : (first_read ? 7'd0 : apply_sample + 7'd1);

  // lane terms of the apply cycle m
  function automatic logic [7:0] apply_term(input int k, input logic [4:0] m);
    logic       valid;
    logic [1:0] beam;
    logic [2:0] channel;
    logic       first;
    logic       last;
    int         part_cycle;
    int         part_channel;
    valid = 1'b0;
    beam = 2'd0;
    channel = 3'd0;
    first = 1'b0;
    last = 1'b0;
    if (int'(m) < 8 * ROUNDS) begin
      valid = 1'b1;
      beam = 2'((int'(m) / 8) * LANES + k);
      channel = 3'(int'(m) % 8);
      first = channel == 3'd0;
      last = channel == 3'd7;
    end
    else begin
      part_cycle = int'(m) - 8 * ROUNDS;
      part_channel = k * PART + part_cycle;
      if (part_channel < 8 && part_cycle < PART) begin
        valid = 1'b1;
        beam = 2'(ROUNDS * LANES);
        channel = 3'(part_channel);
        first = part_cycle == 0;
        last = part_cycle == PART - 1 || part_channel == 7;
      end
    end
    apply_term = {valid, first, last, beam, channel};
  endfunction

  logic [4:0] next_cycle;

  assign next_cycle = apply_step ? (int'(apply_cycle) == SAMPLE_CYCLES - 1 ? 5'd0 : apply_cycle + 5'd1) : apply_cycle;

  // weight copy into the steering store, through the first read port that the apply leaves free
  logic [5:0]  copy_count;
  logic        copy_reading;
  logic        copy_arrival;
  logic [4:0]  copy_index;
  logic [31:0] copy_even;

  always_ff @(posedge clk) begin
    if (rst || begin_segment) begin
      copy_count <= 6'd0;
      copy_reading <= 1'b0;
    end
    else if (applying && weights_ready && copy_count == 6'd0 && !copy_reading) begin
      copy_reading <= 1'b1;
      copy_count <= 6'd1;
    end
    else if (copy_reading) begin
      copy_count <= copy_count + 6'd1;
      if (copy_count == 6'd32)
        copy_reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || begin_segment)
      copy_arrival <= 1'b0;
    else
      copy_arrival <= copy_reading;
    copy_index <= 5'(copy_count - 6'd1);
  end

  logic copy_even_clk;

  clock_gate u_copy_even_gate (
    .clk         (clk),
    .enable      (copy_arrival && !copy_index[0]),
    .test_enable (scan_en),
    .gated_clk   (copy_even_clk)
  );

  always_ff @(posedge copy_even_clk) begin
    copy_even <= weight_read_data;
  end

  logic       weight_store;
  logic [6:0] weight_store_address;

  assign weight_store = copy_arrival && copy_index[0];
  assign weight_store_address = 7'd32 + {2'b00, ~weight_bank, copy_index[4:1]};

  logic weights_swap;

  always_ff @(posedge clk) begin
    if (rst)
      weights_swap <= 1'b0;
    else
      weights_swap <= weight_store && copy_index == 5'd31;
  end

  // covariance and apply terms
  for (genvar k = 0; k < LANES; k++) begin : g_term
    logic [7:0] term;

    assign term = apply_term(k, apply_cycle);

    always_comb begin
      term_issue[k] = 1'b0;
      term_b_source[k] = SOURCE_FILE;
      term_first[k] = 1'b0;
      term_last[k] = 1'b0;
      term_tag[k] = 8'd0;
      term_read_a[k] = 7'd0;
      term_read_b[k] = 7'd0;
      if (stage2_valid) begin
        term_issue[k] = int'(stage2_pass) * LANES + k < 36;
        term_b_source[k] = SOURCE_CROSSBAR;
        term_first[k] = stage2_sample == 7'd0;
        term_last[k] = stage2_sample == 7'd127;
        term_tag[k] = {3'b111, 5'd0};
      end
      else if (apply_step) begin
        term_issue[k] = term[7];
        term_first[k] = term[6];
        term_last[k] = term[5];
        term_tag[k] = {3'b111, 1'b1, apply_sample == 7'd127, k == 0 && int'(apply_cycle) == SAMPLE_CYCLES - 1,
                       term[4:3]};
        term_read_b[k] = 7'd36 + {2'b00, term[4:0]};
      end
      if (k == 0 && copy_reading)
        term_read_a[k] = 7'd36 + 7'(copy_count - 6'd1);
    end
  end

  // crossbar selection, a cycle ahead of the term
  for (genvar k = 0; k < LANES; k++) begin : g_select
    logic [5:0] pair;
    logic [7:0] term;

    assign pair = entry_channels(int'(stage1_pass) * LANES + k);
    assign term = apply_term(k, next_cycle);

    always_ff @(posedge clk) begin
      if (stage1_valid) begin
        select[2 * k] <= pair[5:3];
        select[2 * k + 1] <= pair[2:0];
      end
      else begin
        select[2 * k] <= term[2:0];
        select[2 * k + 1] <= 3'd0;
      end
    end
  end

  // steering copy into the file during the covariance
  logic [4:0] steering_word;
  logic [2:0] steering_state;
  logic       steering_half;
  logic [63:0] steering_data;

  localparam logic [2:0] STEERING_IDLE = 3'd0;
  localparam logic [2:0] STEERING_READ = 3'd1;
  localparam logic [2:0] STEERING_WAIT = 3'd2;
  localparam logic [2:0] STEERING_ARRIVE = 3'd3;
  localparam logic [2:0] STEERING_WRITE = 3'd4;

  logic steering_request;

  assign steering_request = steering_state == STEERING_READ;

  always_ff @(posedge clk) begin
    if (rst || abort || begin_segment) begin
      steering_state <= STEERING_IDLE;
      steering_word <= 5'd0;
      steering_half <= 1'b0;
    end
    else begin
      case (steering_state)
        STEERING_IDLE: begin
          if (busy && latched && steering_word == 5'd0 && !solve_enable)
            steering_state <= STEERING_READ;
        end
        STEERING_READ: steering_state <= STEERING_WAIT;
        STEERING_WAIT: steering_state <= STEERING_ARRIVE;
        STEERING_ARRIVE: steering_state <= STEERING_WRITE;
        STEERING_WRITE: begin
          if (copy_grant) begin
            steering_half <= ~steering_half;
            if (steering_half) begin
              steering_word <= steering_word + 5'd1;
              steering_state <= steering_word == 5'd15 ? STEERING_IDLE : STEERING_READ;
            end
          end
        end
        default: steering_state <= STEERING_IDLE;
      endcase
    end
  end

  logic steering_data_clk;

  clock_gate u_steering_data_gate (
    .clk         (clk),
    .enable      (steering_state == STEERING_ARRIVE),
    .test_enable (scan_en),
    .gated_clk   (steering_data_clk)
  );

  always_ff @(posedge steering_data_clk) begin
    steering_data <= store_read_data;
  end

  assign copy_write = steering_state == STEERING_WRITE;
  assign copy_address = 7'd36 + {1'b0, steering_word[3:0], steering_half};
  assign copy_data = steering_half ? steering_data[63:32] : steering_data[31:0];

  // steering store port
  assign store_request = steering_request || weight_store;
  assign store_write = weight_store;
  assign store_address = weight_store ? weight_store_address : {2'b00, running_bank, steering_word[3:0]};
  assign store_write_data = {weight_read_data, copy_even};

  // counters
  logic segment_count_clk;
  logic no_steering_clk;
  logic substitute_clk;

  clock_gate u_segment_count_gate (
    .clk         (clk),
    .enable      (rst || (busy && segment_end)),
    .test_enable (scan_en),
    .gated_clk   (segment_count_clk)
  );

  always_ff @(posedge segment_count_clk) begin
    if (rst)
      segment_count <= 32'd0;
    else
      segment_count <= segment_count + 32'd1;
  end

  clock_gate u_no_steering_gate (
    .clk         (clk),
    .enable      (rst || abort),
    .test_enable (scan_en),
    .gated_clk   (no_steering_clk)
  );

  always_ff @(posedge no_steering_clk) begin
    if (rst)
      no_steering_count <= 32'd0;
    else
      no_steering_count <= no_steering_count + 32'd1;
  end

  clock_gate u_substitute_gate (
    .clk         (clk),
    .enable      (rst || (weights_swap && substituted)),
    .test_enable (scan_en),
    .gated_clk   (substitute_clk)
  );

  always_ff @(posedge substitute_clk) begin
    if (rst)
      substitute_count <= 32'd0;
    else
      substitute_count <= substitute_count + 32'd1;
  end

  // weight registers, swapped with the bank
  logic weights_clk;

  clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (rst || weights_swap),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (rst) begin
      matrix_exponent <= 8'd0;
      weight_sequence <= 32'd0;
      weight_commit <= 32'd0;
      weight_exponent <= '0;
      weight_bank <= 1'b0;
    end
    else begin
      weight_bank <= ~weight_bank;
      weight_sequence <= segment_count + 32'd1;
      weight_commit <= weight_commit_next;
      weight_exponent <= solved_exponent;
      matrix_exponent <= factored_exponent;
    end
  end
endmodule
