module mvdr_core #(
  parameter int LANES = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [1:0]               bank_full,
  output logic                     bank_release,
  output logic                     release_bank,
  output logic                     buffer_read,
  output logic [3:0]               buffer_pairs,
  output logic                     buffer_bank,
  output logic [6:0]               buffer_address,
  input  logic [255:0]             buffer_data,
  output logic                     segment_start,
  input  logic [31:0]              loading,
  input  logic                     active_bank,
  input  logic                     active_valid,
  input  logic [31:0]              commit_count,
  output logic                     store_request,
  output logic                     store_write,
  output logic [6:0]               store_address,
  output logic [63:0]              store_write_data,
  input  logic [63:0]              store_read_data,
  output logic [LANES-1:0]         result_valid,
  output logic [LANES-1:0][1:0]    result_beam,
  output logic [LANES-1:0][79:0]   result_data,
  output logic                     result_end,
  output logic                     result_last,
  input  logic                     beam_ready,
  output logic [3:0][11:0]         beam_exponent,
  output logic                     busy,
  output logic                     running_bank,
  output logic                     weight_bank,
  output logic [31:0]              segment_count,
  output logic [31:0]              no_steering_count,
  output logic [31:0]              substitute_count,
  output logic [7:0]               matrix_exponent,
  output logic [31:0]              weight_sequence,
  output logic [31:0]              weight_commit,
  output logic [3:0][11:0]         weight_exponent
);

  // assertions wait for the first reset, because the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  localparam logic [2:0] KIND_PIVOT = 3'd2;
  localparam logic [2:0] KIND_FORM = 3'd3;

  // lane write-backs and raw results
  logic [LANES-1:0]        lane_write_enable;
  logic [LANES-1:0][6:0]   lane_write_address;
  logic [LANES-1:0][31:0]  lane_write_data;
  logic [LANES-1:0][5:0]   lane_write_shift;
  logic [LANES-1:0][7:0]   lane_write_tag;
  logic [LANES-1:0]        lane_raw_valid;
  logic [LANES-1:0][79:0]  lane_raw_data;
  logic [LANES-1:0][7:0]   lane_raw_tag;
  logic [LANES-1:0][15:0]  lane_write_real;

  for (genvar k = 0; k < LANES; k++) begin : g_real
    assign lane_write_real[k] = lane_write_data[k][15:0];
  end

  // control
  logic                        segment_begun;
  logic [31:0]                 segment_loading;
  logic                        solve_enable;
  logic                        weights_ready;
  logic [3:0][11:0]            solved_exponent;
  logic                        substituted;
  logic [7:0]                  factored_exponent;
  logic [2*LANES-1:0][2:0]     select;
  logic [LANES-1:0]            sequence_issue;
  logic [LANES-1:0][1:0]       sequence_b_source;
  logic [LANES-1:0]            sequence_first;
  logic [LANES-1:0]            sequence_last;
  logic [LANES-1:0][7:0]       sequence_tag;
  logic [LANES-1:0][6:0]       sequence_read_a;
  logic [LANES-1:0][6:0]       sequence_read_b;
  logic                        copy_write;
  logic [6:0]                  copy_address;
  logic [31:0]                 copy_data;
  logic                        copy_grant;
  logic [2*LANES-1:0][31:0]    read_data;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bank_full         (bank_full),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .buffer_read       (buffer_read),
    .buffer_pairs      (buffer_pairs),
    .buffer_bank       (buffer_bank),
    .buffer_address    (buffer_address),
    .segment_start     (segment_start),
    .loading           (loading),
    .active_bank       (active_bank),
    .active_valid      (active_valid),
    .commit_count      (commit_count),
    .store_request     (store_request),
    .store_write       (store_write),
    .store_address     (store_address),
    .store_write_data  (store_write_data),
    .store_read_data   (store_read_data),
    .beam_ready        (beam_ready),
    .sample_end        (result_end),
    .segment_end       (result_last),
    .busy              (busy),
    .running_bank      (running_bank),
    .weight_bank       (weight_bank),
    .segment_count     (segment_count),
    .no_steering_count (no_steering_count),
    .substitute_count  (substitute_count),
    .matrix_exponent   (matrix_exponent),
    .weight_sequence   (weight_sequence),
    .weight_commit     (weight_commit),
    .weight_exponent   (weight_exponent),
    .segment_begun     (segment_begun),
    .segment_loading   (segment_loading),
    .solve_enable      (solve_enable),
    .weights_ready     (weights_ready),
    .solved_exponent   (solved_exponent),
    .substituted       (substituted),
    .factored_exponent (factored_exponent),
    .select            (select),
    .term_issue        (sequence_issue),
    .term_b_source     (sequence_b_source),
    .term_first        (sequence_first),
    .term_last         (sequence_last),
    .term_tag          (sequence_tag),
    .term_read_a       (sequence_read_a),
    .term_read_b       (sequence_read_b),
    .copy_write        (copy_write),
    .copy_address      (copy_address),
    .copy_data         (copy_data),
    .copy_grant        (copy_grant),
    .weight_read_data  (read_data[0])
  );

  // factor, solve and weights
  logic [LANES-1:0]            clear_valid;
  logic [LANES-1:0][6:0]       clear_address;
  logic [LANES-1:0][12:0]      write_exponent;
  logic [LANES-1:0]            solve_issue;
  logic [LANES-1:0][1:0]       solve_b_source;
  logic [LANES-1:0]            solve_conjugate;
  logic [LANES-1:0]            solve_negate;
  logic [LANES-1:0][5:0]       solve_align;
  logic [LANES-1:0]            solve_first;
  logic [LANES-1:0]            solve_last;
  logic [LANES-1:0][1:0]       solve_mode;
  logic [LANES-1:0][6:0]       solve_shift;
  logic [LANES-1:0][6:0]       solve_destination;
  logic [LANES-1:0][7:0]       solve_tag;
  logic [LANES-1:0][6:0]       solve_read_a;
  logic [LANES-1:0][6:0]       solve_read_b;
  logic [LANES-1:0][12:0]      solve_exponent;
  logic                        recip_start;
  logic                        recip_reciprocal;
  logic [14:0]                 recip_mantissa;
  logic [11:0]                 recip_exponent;
  logic [7:0]                  recip_tag;
  logic                        recip_done;
  logic [15:0]                 recip_result_mantissa;
  logic [11:0]                 recip_result_exponent;
  logic [7:0]                  recip_result_tag;
  logic                        result_write;
  logic [6:0]                  result_address;
  logic [31:0]                 result_word;
  logic                        result_grant;

  solve_engine #(.LANES(LANES)) u_solve (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst                   (rst),
    .start                 (segment_begun),
    .enable                (solve_enable),
    .clear_valid           (clear_valid),
    .clear_address         (clear_address),
    .lane_write            (lane_write_enable),
    .lane_address          (lane_write_address),
    .lane_real             (lane_write_real),
    .lane_shift            (lane_write_shift),
    .lane_tag              (lane_write_tag),
    .lane_exponent         (write_exponent),
    .term_issue            (solve_issue),
    .term_b_source         (solve_b_source),
    .term_conjugate        (solve_conjugate),
    .term_negate           (solve_negate),
    .term_align            (solve_align),
    .term_first            (solve_first),
    .term_last             (solve_last),
    .term_mode             (solve_mode),
    .term_shift            (solve_shift),
    .term_destination      (solve_destination),
    .term_tag              (solve_tag),
    .term_read_a           (solve_read_a),
    .term_read_b           (solve_read_b),
    .term_exponent         (solve_exponent),
    .recip_start           (recip_start),
    .recip_reciprocal      (recip_reciprocal),
    .recip_mantissa        (recip_mantissa),
    .recip_exponent        (recip_exponent),
    .recip_tag             (recip_tag),
    .recip_done            (recip_done),
    .recip_result_mantissa (recip_result_mantissa),
    .recip_result_exponent (recip_result_exponent),
    .recip_result_tag      (recip_result_tag),
    .result_write          (result_write),
    .result_address        (result_address),
    .result_data           (result_word),
    .result_grant          (result_grant),
    .weights_ready         (weights_ready),
    .weight_exponent       (solved_exponent),
    .substituted           (substituted)
  );

  // The beams round under the exponents that the solve leaves in its weight pass. They hold through
  // the apply, since the next segment reaches its weight pass only after this one's last beat.
  assign beam_exponent = solved_exponent;

  recip_unit u_recip (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst             (rst),
    .start           (recip_start),
    .reciprocal      (recip_reciprocal),
    .mantissa        (recip_mantissa),
    .exponent        (recip_exponent),
    .tag             (recip_tag),
    .done            (recip_done),
    .result_mantissa (recip_result_mantissa),
    .result_exponent (recip_result_exponent),
    .result_tag      (recip_result_tag)
  );

  // covariance store and normalization
  logic        capture;
  logic        store_read;
  logic [6:0]  store_read_address;
  logic        store_read_ready;
  logic [39:0] store_read_part;
  logic [5:0]  stored;
  logic        exponent_valid;
  logic        normal_write;
  logic [6:0]  normal_address;
  logic [31:0] normal_data;
  logic        normal_grant;

  assign capture = lane_raw_valid[0] && lane_raw_tag[0][7:4] == 4'b1110;

  covariance_store #(.LANES(LANES)) u_covariance (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (segment_begun),
    .loading         (segment_loading),
    .capture         (capture),
    .capture_data    (lane_raw_data),
    .read            (store_read),
    .read_address    (store_read_address),
    .read_ready      (store_read_ready),
    .read_data       (store_read_part),
    .stored          (stored),
    .exponent_valid  (exponent_valid),
    .matrix_exponent (factored_exponent)
  );

  normalizer u_normalizer (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .start          (segment_begun),
    .stored         (stored),
    .exponent_valid (exponent_valid),
    .exponent       (factored_exponent),
    .read           (store_read),
    .read_address   (store_read_address),
    .read_ready     (store_read_ready),
    .read_data      (store_read_part),
    .write          (normal_write),
    .write_address  (normal_address),
    .write_data     (normal_data),
    .grant          (normal_grant)
  );

  // issue registers, loaded one cycle ahead so that file addresses come from flops
  logic [LANES-1:0]        issue;
  logic [LANES-1:0]        a_from_crossbar;
  logic [LANES-1:0][1:0]   b_source;
  logic [LANES-1:0]        conjugate;
  logic [LANES-1:0]        negate;
  logic [LANES-1:0][5:0]   align;
  logic [LANES-1:0]        first;
  logic [LANES-1:0]        last;
  logic [LANES-1:0][1:0]   mode;
  logic [LANES-1:0][6:0]   shift;
  logic [LANES-1:0][6:0]   destination;
  logic [LANES-1:0][7:0]   tag;
  logic [LANES-1:0][6:0]   read_a;
  logic [LANES-1:0][6:0]   read_b;
  logic [LANES-1:0][12:0]  exponent;

  always_ff @(posedge clk) begin
    if (rst)
      issue <= '0;
    else
      issue <= sequence_issue | solve_issue;
  end

  always_ff @(posedge clk) begin
    a_from_crossbar <= sequence_issue;
    b_source <= sequence_b_source | solve_b_source;
    conjugate <= sequence_issue | solve_conjugate;
    negate <= solve_negate;
    align <= solve_align;
    first <= sequence_first | solve_first;
    last <= sequence_last | solve_last;
    read_a <= sequence_read_a | solve_read_a;
    read_b <= sequence_read_b | solve_read_b;
  end

  // result control, read by a lane only with the last term
  for (genvar k = 0; k < LANES; k++) begin : g_result_control
    logic control_clk;

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (sequence_last[k] | solve_last[k]),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      mode[k] <= solve_mode[k];
      shift[k] <= solve_shift[k];
      destination[k] <= solve_destination[k];
      tag[k] <= sequence_tag[k] | solve_tag[k];
      exponent[k] <= solve_exponent[k];
    end
  end

  one_source : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (sequence_issue & solve_issue) == '0);

  // file write ports
  // a lane writes back through its own port, and the reciprocal result, the normalizer and the steering
  // copy take, in that order, the lowest ports that no lane uses in the cycle
  logic [LANES-1:0]       port_write;
  logic [LANES-1:0][6:0]  port_address;
  logic [LANES-1:0][31:0] port_data;

  always_comb begin
    logic [LANES-1:0] taken;
    taken = lane_write_enable;
    port_write = lane_write_enable;
    port_address = lane_write_address;
    port_data = lane_write_data;
    clear_valid = '0;
    result_grant = 1'b0;
    normal_grant = 1'b0;
    copy_grant = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      clear_valid[p] = lane_write_enable[p]
                     && lane_write_tag[p][7:5] != KIND_PIVOT && lane_write_tag[p][7:5] != KIND_FORM;
      if (!taken[p]) begin
        if (result_write && !result_grant) begin
          taken[p] = 1'b1;
          result_grant = 1'b1;
          port_write[p] = 1'b1;
          port_address[p] = result_address;
          port_data[p] = result_word;
          clear_valid[p] = 1'b1;
        end
        else if (normal_write && !normal_grant) begin
          taken[p] = 1'b1;
          normal_grant = 1'b1;
          port_write[p] = 1'b1;
          port_address[p] = normal_address;
          port_data[p] = normal_data;
          clear_valid[p] = 1'b1;
        end
        else if (copy_write && !copy_grant) begin
          taken[p] = 1'b1;
          copy_grant = 1'b1;
          port_write[p] = 1'b1;
          port_address[p] = copy_address;
          port_data[p] = copy_data;
          clear_valid[p] = 1'b1;
        end
      end
    end
  end

  assign clear_address = port_address;

  logic [2*LANES-1:0][6:0] read_address;

  for (genvar k = 0; k < LANES; k++) begin : g_read_address
    assign read_address[2 * k] = read_a[k];
    assign read_address[2 * k + 1] = read_b[k];
  end

  register_file #(.READ_PORTS(2 * LANES), .WRITE_PORTS(LANES)) u_file (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (port_write),
    .write_address (port_address),
    .write_data    (port_data)
  );

  logic [2*LANES-1:0][31:0] operand;

  // a crossbar output loads only for a term that takes it in the next cycle
  logic [2*LANES-1:0] crossbar_load;

  for (genvar k = 0; k < LANES; k++) begin : g_crossbar_load
    assign crossbar_load[2 * k] = sequence_issue[k];
    assign crossbar_load[2 * k + 1] = (sequence_issue[k] | solve_issue[k]) && (sequence_b_source[k] | solve_b_source[k]) == 2'd1;
  end

  channel_crossbar #(.OUTPUTS(2 * LANES)) u_crossbar (
    .clk     (clk),
    .scan_en (scan_en),
    .samples (buffer_data),
    .select  (select),
    .load    (crossbar_load),
    .operand (operand)
  );

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    mac_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .issue           (issue[k]),
      .a_from_crossbar (a_from_crossbar[k]),
      .b_source        (b_source[k]),
      .file_a          (read_data[2 * k]),
      .file_b          (read_data[2 * k + 1]),
      .crossbar_a      (operand[2 * k]),
      .crossbar_b      (operand[2 * k + 1]),
      .conjugate       (conjugate[k]),
      .negate          (negate[k]),
      .align           (align[k]),
      .first           (first[k]),
      .last            (last[k]),
      .mode            (mode[k]),
      .shift           (shift[k]),
      .exponent        (exponent[k]),
      .destination     (destination[k]),
      .tag             (tag[k]),
      .write_enable    (lane_write_enable[k]),
      .write_address   (lane_write_address[k]),
      .write_data      (lane_write_data[k]),
      .write_shift     (lane_write_shift[k]),
      .write_exponent  (write_exponent[k]),
      .write_tag       (lane_write_tag[k]),
      .raw_valid       (lane_raw_valid[k]),
      .raw_data        (lane_raw_data[k]),
      .raw_tag         (lane_raw_tag[k])
    );

    assign result_valid[k] = lane_raw_valid[k] && lane_raw_tag[k][7:4] == 4'b1111;
    assign result_beam[k] = lane_raw_tag[k][1:0];
    assign result_data[k] = lane_raw_data[k];
  end

  assign result_end = result_valid[0] && lane_raw_tag[0][2];
  assign result_last = result_end && lane_raw_tag[0][3];
endmodule
