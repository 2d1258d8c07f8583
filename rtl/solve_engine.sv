module solve_engine #(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst,
  input  logic                        start,
  input  logic                        enable,
  input  logic [LANES-1:0]            clear_valid,
  input  logic [LANES-1:0][6:0]       clear_address,
  input  logic [LANES-1:0]            lane_write,
  input  logic [LANES-1:0][6:0]       lane_address,
  input  logic [LANES-1:0][15:0]      lane_real,
  input  logic [LANES-1:0][5:0]       lane_shift,
  input  logic [LANES-1:0][7:0]       lane_tag,
  input  logic [LANES-1:0][12:0]      lane_exponent,
  output logic [LANES-1:0]            term_issue,
  output logic [LANES-1:0][1:0]       term_b_source,
  output logic [LANES-1:0]            term_conjugate,
  output logic [LANES-1:0]            term_negate,
  output logic [LANES-1:0][5:0]       term_align,
  output logic [LANES-1:0]            term_first,
  output logic [LANES-1:0]            term_last,
  output logic [LANES-1:0][1:0]       term_mode,
  output logic [LANES-1:0][6:0]       term_shift,
  output logic [LANES-1:0][6:0]       term_destination,
  output logic [LANES-1:0][7:0]       term_tag,
  output logic [LANES-1:0][6:0]       term_read_a,
  output logic [LANES-1:0][6:0]       term_read_b,
  output logic [LANES-1:0][12:0]      term_exponent,
  output logic                        recip_start,
  output logic                        recip_reciprocal,
  output logic [14:0]                 recip_mantissa,
  output logic [11:0]                 recip_exponent,
  output logic [7:0]                  recip_tag,
  input  logic                        recip_done,
  input  logic [15:0]                 recip_result_mantissa,
  input  logic [11:0]                 recip_result_exponent,
  input  logic [7:0]                  recip_result_tag,
  output logic                        result_write,
  output logic [6:0]                  result_address,
  output logic [31:0]                 result_data,
  input  logic                        result_grant,
  output logic                        weights_ready,
  output logic [3:0][11:0]            weight_exponent,
  output logic                        substituted
);

  // assertions wait for the first reset, because the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  localparam int WEIGHT_CYCLES = (32 + LANES - 1) / LANES;

  localparam logic [1:0] STAGE_FORWARD = 2'd0;
  localparam logic [1:0] STAGE_FORM = 2'd1;
  localparam logic [1:0] STAGE_BACK = 2'd2;
  localparam logic [1:0] STAGE_END = 2'd3;

  localparam logic [2:0] JOB_PIVOT = 3'd0;
  localparam logic [2:0] JOB_NUMERATOR = 3'd1;
  localparam logic [2:0] JOB_COLUMN = 3'd2;
  localparam logic [2:0] JOB_FORWARD_NUMERATOR = 3'd3;
  localparam logic [2:0] JOB_FORWARD = 3'd4;
  localparam logic [2:0] JOB_FORM = 3'd5;
  localparam logic [2:0] JOB_BACK_NUMERATOR = 3'd6;
  localparam logic [2:0] JOB_BACK = 3'd7;

  localparam logic [2:0] KIND_PLAIN = 3'd0;
  localparam logic [2:0] KIND_NUMERATOR = 3'd1;
  localparam logic [2:0] KIND_PIVOT = 3'd2;
  localparam logic [2:0] KIND_FORM = 3'd3;
  localparam logic [2:0] KIND_SLOT = 3'd4;
  localparam logic [2:0] KIND_FORWARD = 3'd5;
  localparam logic [2:0] KIND_BACK = 3'd6;

  localparam logic [1:0] SOURCE_FILE = 2'd0;
  localparam logic [1:0] SOURCE_CONSTANT = 2'd2;
  localparam logic [1:0] SOURCE_REAL = 2'd3;

  localparam logic [1:0] MODE_FIXED = 2'd1;
  localparam logic [1:0] MODE_NORMALIZE = 2'd2;

  localparam logic [1:0] LOOKUP_NONE = 2'd0;
  localparam logic [1:0] LOOKUP_B = 2'd1;
  localparam logic [1:0] LOOKUP_A = 2'd2;
  localparam logic [1:0] LOOKUP_DOUBLE = 2'd3;

  // file layout
  function automatic logic [6:0] triangle(input logic [2:0] i);
    case (i)
      3'd0: triangle = 7'd0;
      3'd1: triangle = 7'd1;
      3'd2: triangle = 7'd3;
      3'd3: triangle = 7'd6;
      3'd4: triangle = 7'd10;
      3'd5: triangle = 7'd15;
      3'd6: triangle = 7'd21;
      default: triangle = 7'd28;
    endcase
  endfunction

  function automatic logic [6:0] matrix_address(input logic [2:0] i, input logic [2:0] j);
    matrix_address = triangle(i) + 7'(j);
  endfunction

  function automatic logic [6:0] solve_address(input logic [1:0] b, input logic [2:0] i);
    solve_address = 7'd36 + {2'b00, b, i};
  endfunction

  function automatic logic [12:0] widen(input logic [11:0] value);
    widen = {value[11], value};
  endfunction

  function automatic logic [12:0] larger(input logic [12:0] x, input logic [12:0] y);
    larger = $signed(x) > $signed(y) ? x : y;
  endfunction

  function automatic logic [5:0] clamp_align(input logic [13:0] value);
    if ($signed(value) < 0)
      clamp_align = 6'd0;
    else if ($signed(value) > 14'sd40)
      clamp_align = 6'd40;
    else
      clamp_align = value[5:0];
  endfunction

  function automatic logic [6:0] clamp_shift(input logic [13:0] value);
    if ($signed(value) < -14'sd17)
      clamp_shift = -7'sd17;
    else if ($signed(value) > 14'sd41)
      clamp_shift = 7'sd41;
    else
      clamp_shift = value[6:0];
  endfunction

  // job stream position
  logic [1:0]        stage;
  logic signed [4:0] block;
  logic [2:0]        group;
  logic [2:0]        member;

  function automatic logic [3:0] group_size(input logic [1:0] s, input logic signed [4:0] j, input logic [2:0] g);
    group_size = 4'd0;
    case (s)
      STAGE_FORWARD: begin
        case (g)
          3'd0: group_size = (j >= 0 && j <= 6) ? 4'd1 : 4'd0;
          3'd1: group_size = (j <= 6) ? 4'd1 : 4'd0;
          3'd2: group_size = (j >= 0) ? 4'd4 : 4'd0;
          3'd3: group_size = (j >= 0 && j <= 5) ? 4'(6 - j) : 4'd0;
          3'd4: group_size = (j <= 5) ? 4'(6 - j) : 4'd0;
          3'd5: group_size = (j <= 6) ? 4'd4 : 4'd0;
          default: group_size = 4'd0;
        endcase
      end
      STAGE_FORM: group_size = (g == 3'd0) ? 4'd4 : 4'd0;
      STAGE_BACK: begin
        case (g)
          3'd0: group_size = (j >= 0) ? 4'd3 : 4'd0;
          3'd1: group_size = (j <= 6) ? 4'd1 : 4'd0;
          3'd2: group_size = (j >= 0) ? 4'd3 : 4'd0;
          3'd3: group_size = (j >= 0) ? 4'd1 : 4'd0;
          default: group_size = 4'd0;
        endcase
      end
      default: group_size = 4'd0;
    endcase
  endfunction

  logic [1:0]        next_stage;
  logic signed [4:0] next_block;
  logic [2:0]        next_group;
  logic [2:0]        next_member;

  always_comb begin
    logic found;
    next_stage = stage;
    next_block = block;
    next_group = group;
    next_member = member;
    found = 1'b0;
    if (4'(member) + 4'd1 < group_size(stage, block, group)) begin
      next_member = member + 3'd1;
      found = 1'b1;
    end
    for (int g = 0; g < 6; g++) begin
      if (!found && g > int'(group) && group_size(stage, block, 3'(g)) != 4'd0) begin
        next_group = 3'(g);
        next_member = 3'd0;
        found = 1'b1;
      end
    end
    if (!found) begin
      case (stage)
        STAGE_FORWARD: begin
          if (block == 5'sd7) begin
            next_stage = STAGE_FORM;
            next_block = 5'sd7;
          end
          else begin
            next_block = block + 5'sd1;
          end
        end
        STAGE_FORM: begin
          next_stage = STAGE_BACK;
          next_block = 5'sd7;
        end
        STAGE_BACK: begin
          if (block == -5'sd1)
            next_stage = STAGE_END;
          else
            next_block = block - 5'sd1;
        end
        default: next_stage = STAGE_END;
      endcase
      next_member = 3'd0;
      next_group = 3'd0;
      for (int g = 5; g >= 0; g--)
        if (group_size(next_stage, next_block, 3'(g)) != 4'd0)
          next_group = 3'(g);
    end
  end

  // job at the stream position
  logic [2:0] decoded_type;
  logic [2:0] decoded_row;
  logic [2:0] decoded_column;

  always_comb begin
    decoded_type = JOB_PIVOT;
    decoded_row = 3'd0;
    decoded_column = 3'd0;
    case (stage)
      STAGE_FORWARD: begin
        case (group)
          3'd0: begin
            decoded_type = JOB_COLUMN;
            decoded_row = 3'(block + 5'sd1);
            decoded_column = 3'(block);
          end
          3'd1: begin
            decoded_type = JOB_PIVOT;
            decoded_row = 3'(block + 5'sd1);
            decoded_column = 3'(block + 5'sd1);
          end
          3'd2: begin
            decoded_type = JOB_FORWARD;
            decoded_row = member;
            decoded_column = 3'(block);
          end
          3'd3: begin
            decoded_type = JOB_COLUMN;
            decoded_row = 3'(block + 5'sd2 + 5'(member));
            decoded_column = 3'(block);
          end
          3'd4: begin
            decoded_type = JOB_NUMERATOR;
            decoded_row = 3'(block + 5'sd2 + 5'(member));
            decoded_column = 3'(block + 5'sd1);
          end
          default: begin
            decoded_type = JOB_FORWARD_NUMERATOR;
            decoded_row = member;
            decoded_column = 3'(block + 5'sd1);
          end
        endcase
      end
      STAGE_FORM: begin
        decoded_type = JOB_FORM;
        decoded_row = member;
        decoded_column = 3'd7;
      end
      default: begin
        case (group)
          3'd0: begin
            decoded_type = JOB_BACK_NUMERATOR;
            decoded_row = member;
            decoded_column = 3'(block);
          end
          3'd1: begin
            decoded_type = JOB_BACK;
            decoded_row = 3'd3;
            decoded_column = 3'(block + 5'sd1);
          end
          3'd2: begin
            decoded_type = JOB_BACK;
            decoded_row = member;
            decoded_column = 3'(block);
          end
          default: begin
            decoded_type = JOB_BACK_NUMERATOR;
            decoded_row = 3'd3;
            decoded_column = 3'(block);
          end
        endcase
      end
    endcase
  end

  // job fields
  logic [3:0] field_length;
  logic [6:0] field_destination;
  logic [6:0] field_source_0;
  logic [6:0] field_source_1;
  logic [6:0] field_read_a;
  logic [6:0] field_read_b;
  logic [1:0] field_b_source;
  logic       field_conjugate;
  logic       field_negate;
  logic [6:0] field_pointer_a;
  logic [6:0] field_pointer_b;
  logic [3:0] field_step;
  logic       field_grow;
  logic [4:0] field_slot;
  logic [1:0] field_lookup;
  logic       field_term_conjugate;
  logic       field_term_negate;
  logic [7:0] field_tag;

  always_comb begin
    logic [2:0] r;
    logic [2:0] c;
    logic [1:0] b;
    r = decoded_row;
    c = decoded_column;
    b = decoded_row[1:0];
    field_length = 4'd1;
    field_destination = 7'd0;
    field_source_0 = 7'd0;
    field_source_1 = 7'd0;
    field_read_a = 7'd0;
    field_read_b = 7'd0;
    field_b_source = SOURCE_CONSTANT;
    field_conjugate = 1'b0;
    field_negate = 1'b1;
    field_pointer_a = 7'd0;
    field_pointer_b = 7'd0;
    field_step = 4'd1;
    field_grow = 1'b0;
    field_slot = 5'd0;
    field_lookup = LOOKUP_NONE;
    field_term_conjugate = 1'b1;
    field_term_negate = 1'b1;
    field_tag = {KIND_PLAIN, 5'd0};
    case (decoded_type)
      JOB_PIVOT: begin
        field_length = 4'(c) + 4'd1;
        field_destination = matrix_address(c, c);
        field_source_0 = c == 3'd0 ? matrix_address(3'd0, 3'd0) : matrix_address(c, c - 3'd1);
        field_source_1 = matrix_address(c, c);
        field_read_a = matrix_address(c, c);
        field_pointer_a = triangle(c);
        field_pointer_b = triangle(c);
        field_tag = {KIND_PIVOT, 2'd0, c};
      end
      JOB_NUMERATOR: begin
        field_length = 4'(c) + 4'd1;
        field_destination = matrix_address(r, c);
        field_source_0 = c == 3'd0 ? matrix_address(r, 3'd0) : matrix_address(r, c - 3'd1);
        field_source_1 = c == 3'd0 ? matrix_address(r, 3'd0) : matrix_address(c, c - 3'd1);
        field_read_a = matrix_address(r, c);
        field_pointer_a = triangle(r);
        field_pointer_b = triangle(c);
        field_tag = {KIND_NUMERATOR, 2'd0, r};
      end
      JOB_COLUMN: begin
        field_destination = matrix_address(r, c);
        field_source_0 = matrix_address(r, c);
        field_source_1 = matrix_address(c, c);
        field_read_a = matrix_address(r, c);
        field_read_b = matrix_address(c, c);
        field_b_source = SOURCE_REAL;
        field_negate = 1'b0;
        field_tag = {KIND_PLAIN, 5'd0};
      end
      JOB_FORWARD_NUMERATOR: begin
        field_length = 4'(c) + 4'd1;
        field_destination = solve_address(b, c);
        field_source_0 = c == 3'd0 ? solve_address(b, 3'd0) : solve_address(b, c - 3'd1);
        field_source_1 = solve_address(b, c);
        field_read_a = solve_address(b, c);
        field_pointer_a = triangle(c);
        field_pointer_b = solve_address(b, 3'd0);
        field_slot = {b, 3'd0};
        field_lookup = LOOKUP_B;
        field_term_conjugate = 1'b0;
        field_tag = {KIND_SLOT, 3'd0, b};
      end
      JOB_FORWARD: begin
        field_destination = solve_address(b, c);
        field_source_0 = solve_address(b, c);
        field_source_1 = matrix_address(c, c);
        field_read_a = solve_address(b, c);
        field_read_b = matrix_address(c, c);
        field_b_source = SOURCE_REAL;
        field_negate = 1'b0;
        field_slot = {b, c};
        field_tag = {KIND_FORWARD, 3'd0, b};
      end
      JOB_FORM: begin
        field_length = 4'd8;
        field_destination = 7'd68 + 7'(b);
        field_source_0 = solve_address(b, 3'd7);
        field_source_1 = 7'd68 + 7'(b);
        field_read_a = solve_address(b, 3'd0);
        field_read_b = solve_address(b, 3'd0);
        field_b_source = SOURCE_FILE;
        field_conjugate = 1'b1;
        field_negate = 1'b0;
        field_pointer_a = solve_address(b, 3'd1);
        field_pointer_b = solve_address(b, 3'd1);
        field_slot = {b, 3'd0};
        field_lookup = LOOKUP_DOUBLE;
        field_term_negate = 1'b0;
        field_tag = {KIND_FORM, 3'd0, b};
      end
      JOB_BACK_NUMERATOR: begin
        field_length = 4'd8 - 4'(c);
        field_destination = solve_address(b, c);
        field_source_0 = c == 3'd7 ? solve_address(b, 3'd7) : solve_address(b, c + 3'd1);
        field_source_1 = solve_address(b, c);
        field_read_a = solve_address(b, c);
        field_pointer_a = solve_address(b, c + 3'd1);
        field_pointer_b = matrix_address(c + 3'd1, c);
        field_step = 4'(c) + 4'd2;
        field_grow = 1'b1;
        field_slot = {b, c};
        field_lookup = LOOKUP_A;
        field_tag = {KIND_SLOT, 3'd0, b};
      end
      default: begin
        field_destination = solve_address(b, c);
        field_source_0 = solve_address(b, c);
        field_source_1 = matrix_address(c, c);
        field_read_a = solve_address(b, c);
        field_read_b = matrix_address(c, c);
        field_b_source = SOURCE_REAL;
        field_negate = 1'b0;
        field_slot = {b, c};
        field_tag = {KIND_BACK, 3'd0, b};
      end
    endcase
  end

  // next job register
  logic       job_valid;
  logic [2:0] job_type;
  logic [2:0] job_row;
  logic [2:0] job_column;
  logic [3:0] job_length;
  logic [6:0] job_destination;
  logic [6:0] job_source_0;
  logic [6:0] job_source_1;
  logic [6:0] job_read_a;
  logic [6:0] job_read_b;
  logic [1:0] job_b_source;
  logic       job_conjugate;
  logic       job_negate;
  logic [6:0] job_pointer_a;
  logic [6:0] job_pointer_b;
  logic [3:0] job_step;
  logic       job_grow;
  logic [4:0] job_slot;
  logic [1:0] job_lookup;
  logic       job_term_conjugate;
  logic       job_term_negate;
  logic [7:0] job_tag;
  logic       dispatch;
  logic       advance;

  assign advance = stage != STAGE_END && (!job_valid || dispatch);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= STAGE_END;
      block <= -5'sd1;
      group <= 3'd0;
      member <= 3'd0;
    end
    else if (start) begin
      stage <= STAGE_FORWARD;
      block <= -5'sd1;
      group <= 3'd1;
      member <= 3'd0;
    end
    else if (advance) begin
      stage <= next_stage;
      block <= next_block;
      group <= next_group;
      member <= next_member;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      job_valid <= 1'b0;
    else if (advance)
      job_valid <= 1'b1;
    else if (dispatch)
      job_valid <= 1'b0;
  end

  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_type <= decoded_type;
    job_row <= decoded_row;
    job_column <= decoded_column;
    job_length <= field_length;
    job_destination <= field_destination;
    job_source_0 <= field_source_0;
    job_source_1 <= field_source_1;
    job_read_a <= field_read_a;
    job_read_b <= field_read_b;
    job_b_source <= field_b_source;
    job_conjugate <= field_conjugate;
    job_negate <= field_negate;
    job_pointer_a <= field_pointer_a;
    job_pointer_b <= field_pointer_b;
    job_step <= field_step;
    job_grow <= field_grow;
    job_slot <= field_slot;
    job_lookup <= field_lookup;
    job_term_conjugate <= field_term_conjugate;
    job_term_negate <= field_term_negate;
    job_tag <= field_tag;
  end

  // scoreboard
  // an entry is pending from the dispatch of its writer until the file takes the word, and a job leaves
  // only when the entries that its newest terms read are no longer pending
  logic [71:0]        pending;
  logic               stream_done;
  logic               weights_started;
  logic [LANES-1:0]   weight_issue;
  logic [LANES-1:0][6:0] weight_destination;

  // The flags change only at a start, a clear or a dispatch. The gate opens for those, and a flag
  // that none of them names holds inside it.
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (start || |clear_valid || dispatch),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (start) begin
      pending <= {4'b0000, {68{1'b1}}};
    end
    else begin
      for (int e = 0; e < 72; e++) begin
        for (int p = 0; p < LANES; p++)
          if (clear_valid[p] && clear_address[p] == 7'(e))
            pending[e] <= 1'b0;
        if (dispatch && job_destination == 7'(e))
          pending[e] <= 1'b1;
      end
    end
  end

  logic job_ready;

  function automatic logic pending_entry(input logic [71:0] flags, input logic [6:0] address);
    pending_entry = 1'b0;
    for (int e = 0; e < 72; e++)
      if (address == 7'(e))
        pending_entry = flags[e];
  endfunction

  assign job_ready = job_valid && !pending_entry(pending, job_source_0) && !pending_entry(pending, job_source_1);

  // exponents
  logic [LANES-1:0]        update_valid;
  logic [LANES-1:0][2:0]   update_kind;
  logic [LANES-1:0][2:0]   update_index;
  logic [LANES-1:0][4:0]   update_slot;
  logic [LANES-1:0][11:0]  update_value;
  logic [LANES:0][4:0]     read_slot;
  logic [LANES:0][11:0]    read_value;
  logic [7:0][11:0]        numerator_exponent;
  logic [7:0][11:0]        pivot_exponent;
  logic [3:0][11:0]        form_exponent;
  logic [3:0][11:0]        forward_max;
  logic [3:0][11:0]        back_max;
  logic                    reciprocal_valid;

  exponent_table #(.LANES(LANES)) u_exponents (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .clear               (start),
    .update_valid        (update_valid),
    .update_kind         (update_kind),
    .update_index        (update_index),
    .update_slot         (update_slot),
    .update_value        (update_value),
    .reciprocal_valid    (reciprocal_valid),
    .reciprocal_form     (recip_result_tag[7]),
    .reciprocal_index    (recip_result_tag[2:0]),
    .reciprocal_exponent (recip_result_exponent),
    .read_slot           (read_slot),
    .read_value          (read_value),
    .numerator           (numerator_exponent),
    .pivot               (pivot_exponent),
    .form                (form_exponent),
    .forward_max         (forward_max),
    .back_max            (back_max)
  );

  // write-back exponents, E + S0 - 15
  for (genvar k = 0; k < LANES; k++) begin : g_update
    logic [13:0] value;

    assign value = {lane_exponent[k][12], lane_exponent[k]} + 14'(lane_shift[k]) - 14'sd15;
    assign update_valid[k] = lane_write[k];
    assign update_kind[k] = lane_tag[k][7:5];
    assign update_index[k] = lane_tag[k][2:0];
    assign update_slot[k] = 5'(lane_address[k] - 7'd36);
    assign update_value[k] = value[11:0];
  end

  // first term of the next job
  logic [12:0] first_exponent;
  logic [5:0]  first_align;
  logic [6:0]  first_shift;
  logic [12:0] element_exponent;
  logic [12:0] beam_forward;
  logic [12:0] beam_back;

  assign read_slot[LANES] = job_slot;
  assign element_exponent = widen(read_value[LANES]);
  assign beam_forward = widen(forward_max[job_row[1:0]]);
  assign beam_back = widen(back_max[job_row[1:0]]);

  always_comb begin
    first_exponent = 13'd0;
    case (job_type)
      JOB_FORWARD_NUMERATOR: begin
        first_exponent = larger(13'd0, beam_forward);
      end
      JOB_FORWARD, JOB_BACK: begin
        first_exponent = element_exponent + widen(pivot_exponent[job_column]);
      end
      JOB_FORM: begin
        first_exponent = {beam_forward[11:0], 1'b0};
      end
      JOB_BACK_NUMERATOR: begin
        first_exponent = larger(element_exponent, beam_back);
      end
      default: first_exponent = 13'd0;
    endcase
  end

  // first align from one difference
  logic [12:0] minuend;
  logic [12:0] subtrahend;
  logic [13:0] difference;

  assign minuend = job_type == JOB_BACK_NUMERATOR ? beam_back : beam_forward;
  assign subtrahend = job_type == JOB_FORWARD_NUMERATOR ? 13'd0 : element_exponent;
  assign difference = {minuend[12], minuend} - {subtrahend[12], subtrahend};

  always_comb begin
    case (job_type)
      JOB_FORWARD_NUMERATOR, JOB_BACK_NUMERATOR: first_align = clamp_align(difference);
      JOB_FORM: first_align = clamp_align({difference[12:0], 1'b0});
      default: first_align = 6'd0;
    endcase
  end
  assign first_shift = job_type == JOB_COLUMN
                     ? clamp_shift(14'sd15 - {{2{numerator_exponent[job_row][11]}}, numerator_exponent[job_row]}
                                           - {{2{pivot_exponent[job_column][11]}}, pivot_exponent[job_column]})
                     : 7'd0;

  // an operand is never read while its writer is in flight, unless it is the job's own destination
  logic [LANES-1:0] hazard;

  always_comb begin
    logic clearing_a;
    logic clearing_b;
    hazard = '0;
    for (int k = 0; k < LANES; k++) begin
      clearing_a = 1'b0;
      clearing_b = 1'b0;
      for (int p = 0; p < LANES; p++) begin
        if (clear_valid[p] && clear_address[p] == term_read_a[k])
          clearing_a = 1'b1;
        if (clear_valid[p] && clear_address[p] == term_read_b[k])
          clearing_b = 1'b1;
      end
      if (term_issue[k] && pending_entry(pending, term_read_a[k]) && !clearing_a && term_read_a[k] != term_destination[k])
        hazard[k] = 1'b1;
      if (term_issue[k] && term_b_source[k] != SOURCE_CONSTANT && pending_entry(pending, term_read_b[k]) && !clearing_b
          && term_read_b[k] != term_destination[k])
        hazard[k] = 1'b1;
    end
  end

  read_after_write : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) hazard == '0);

  // weight pass
  // every weight of a beam is scaled under its Ew_b, so the pass waits until no entry is pending
  logic [4:0] weight_cycle;
  logic [3:0] weight_wait;
  logic       weights_done;

  logic [LANES-1:0][5:0] weight_index;

  for (genvar k = 0; k < LANES; k++) begin : g_weight
    always_ff @(posedge clk) begin
      if (!weights_started)
        weight_index[k] <= 6'(k);
      else
        weight_index[k] <= weight_index[k] + 6'(LANES);
    end

    assign weight_issue[k] = weights_started && !weights_done && weight_index[k] < 6'd32;
    assign weight_destination[k] = 7'd36 + 7'(weight_index[k][4:0]);
  end

  // lanes
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0][2:0] lane_remaining;
  logic [LANES-1:0][6:0] lane_pointer_a;
  logic [LANES-1:0][6:0] lane_pointer_b;
  logic [LANES-1:0][3:0] lane_step;
  logic [LANES-1:0]      lane_grow;
  logic [LANES-1:0][4:0] lane_slot;
  logic [LANES-1:0][1:0] lane_lookup;
  logic [LANES-1:0]      lane_conjugate;
  logic [LANES-1:0]      lane_negate;
  logic [LANES-1:0][12:0] lane_term_exponent;
  logic [LANES-1:0][6:0] lane_destination;
  logic [LANES-1:0][7:0] lane_job_tag;
  logic [LANES-1:0]      lane_free;
  logic [LANES-1:0]      target;

  assign lane_free = ~lane_active;

  always_comb begin
    target = '0;
    for (int k = LANES - 1; k >= 0; k--)
      if (lane_free[k])
        target = LANES'(1) << k;
  end

  // A job whose first term is aligned to a running exponent waits a cycle after it becomes ready, and
  // its first align comes from a register loaded in that cycle. This keeps the exponent table out of
  // the dispatch path, at one cycle on each back substitution step.
  logic       job_aligned;
  logic       job_settled;
  logic [5:0] job_align;

  assign job_aligned = job_type == JOB_FORWARD_NUMERATOR || job_type == JOB_FORM || job_type == JOB_BACK_NUMERATOR;

  always_ff @(posedge clk) begin
    if (rst || start)
      job_settled <= 1'b0;
    else
      job_settled <= job_ready && !advance;
  end

  always_ff @(posedge clk) begin
    job_align <= first_align;
  end

  assign dispatch = enable && job_ready && (job_settled || !job_aligned) && |lane_free;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [12:0] lookup_exponent;
    logic [13:0] doubled;
    logic [12:0] weight_top;

    assign weight_top = widen(back_max[weight_index[k][4:3]]);

    assign read_slot[k] = lane_slot[k];
    assign doubled = {widen(read_value[k]), 1'b0};

    always_comb begin
      case (lane_lookup[k])
        LOOKUP_NONE: lookup_exponent = 13'd0;
        LOOKUP_DOUBLE: lookup_exponent = doubled[12:0];
        default: lookup_exponent = widen(read_value[k]);
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst || start) begin
        lane_active[k] <= 1'b0;
      end
      else if (dispatch && target[k]) begin
        lane_active[k] <= job_length > 4'd1;
      end
      else if (lane_active[k]) begin
        lane_active[k] <= lane_remaining[k] > 3'd1;
      end
    end

    logic load;
    logic load_clk;
    logic walk_clk;

    assign load = dispatch && target[k];

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      lane_grow[k] <= job_grow;
      lane_conjugate[k] <= job_term_conjugate;
      lane_negate[k] <= job_term_negate;
      lane_term_exponent[k] <= first_exponent;
      lane_destination[k] <= job_destination;
      lane_job_tag[k] <= job_tag;
    end

    // term walk
    clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (load || lane_active[k]),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (load) begin
        lane_remaining[k] <= 3'(job_length - 4'd1);
        lane_pointer_a[k] <= job_pointer_a;
        lane_pointer_b[k] <= job_pointer_b;
        lane_step[k] <= job_step;
      end
      else begin
        lane_remaining[k] <= lane_remaining[k] - 3'd1;
        lane_pointer_a[k] <= lane_pointer_a[k] + 7'd1;
        lane_pointer_b[k] <= lane_pointer_b[k] + 7'(lane_step[k]);
        lane_step[k] <= lane_step[k] + 4'(lane_grow[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        lane_slot[k] <= job_slot + (job_type == JOB_FORWARD_NUMERATOR ? 5'd0 : 5'd1);
        lane_lookup[k] <= job_lookup;
      end
      else if (lane_active[k]) begin
        lane_slot[k] <= lane_slot[k] + 5'd1;
      end
      else begin
        // an idle lane walks the weight entries, so the weight pass reads through the same port
        lane_slot[k] <= weights_started ? lane_slot[k] + 5'(LANES) : 5'(k);
        lane_lookup[k] <= LOOKUP_A;
      end
    end

    // term preparation
    always_comb begin
      term_issue[k] = 1'b0;
      term_b_source[k] = SOURCE_FILE;
      term_conjugate[k] = 1'b0;
      term_negate[k] = 1'b0;
      term_align[k] = 6'd0;
      term_first[k] = 1'b0;
      term_last[k] = 1'b0;
      term_mode[k] = 2'd0;
      term_shift[k] = 7'd0;
      term_destination[k] = 7'd0;
      term_tag[k] = 8'd0;
      term_read_a[k] = 7'd0;
      term_read_b[k] = 7'd0;
      term_exponent[k] = 13'd0;
      if (dispatch && target[k]) begin
        term_issue[k] = 1'b1;
        term_b_source[k] = job_b_source;
        term_conjugate[k] = job_conjugate;
        term_negate[k] = job_negate;
        term_align[k] = job_aligned ? job_align : 6'd0;
        term_first[k] = 1'b1;
        term_last[k] = job_length == 4'd1;
        term_mode[k] = job_type == JOB_COLUMN ? MODE_FIXED : MODE_NORMALIZE;
        term_shift[k] = first_shift;
        term_destination[k] = job_destination;
        term_tag[k] = job_tag;
        term_read_a[k] = job_read_a;
        term_read_b[k] = job_read_b;
        term_exponent[k] = first_exponent;
      end
      else if (lane_active[k]) begin
        term_issue[k] = 1'b1;
        term_b_source[k] = SOURCE_FILE;
        term_conjugate[k] = lane_conjugate[k];
        term_negate[k] = lane_negate[k];
        term_align[k] = clamp_align({lane_term_exponent[k][12], lane_term_exponent[k]}
                                    - {lookup_exponent[12], lookup_exponent});
        term_last[k] = lane_remaining[k] == 3'd1;
        term_mode[k] = MODE_NORMALIZE;
        term_destination[k] = lane_destination[k];
        term_tag[k] = lane_job_tag[k];
        term_read_a[k] = lane_pointer_a[k];
        term_read_b[k] = lane_pointer_b[k];
        term_exponent[k] = lane_term_exponent[k];
      end
      else if (weight_issue[k]) begin
        term_issue[k] = 1'b1;
        term_b_source[k] = SOURCE_REAL;
        term_first[k] = 1'b1;
        term_last[k] = 1'b1;
        term_mode[k] = MODE_FIXED;
        term_shift[k] = clamp_shift({weight_top[12], weight_top} - {lookup_exponent[12], lookup_exponent} + 14'sd15);
        term_destination[k] = weight_destination[k];
        term_tag[k] = {KIND_PLAIN, 5'd0};
        term_read_a[k] = weight_destination[k];
        term_read_b[k] = 7'd68 + 7'(weight_index[k][4:3]);
      end
    end
  end

  assign stream_done = stage == STAGE_END && !job_valid && lane_active == '0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      weights_started <= 1'b0;
      weights_done <= 1'b0;
      weight_cycle <= 5'd0;
      weight_wait <= 4'd0;
      weights_ready <= 1'b0;
    end
    else begin
      if (enable && !weights_started && stream_done && pending == '0)
        weights_started <= 1'b1;
      if (weights_started && !weights_done) begin
        weight_cycle <= weight_cycle + 5'd1;
        if (int'(weight_cycle) == WEIGHT_CYCLES - 1)
          weights_done <= 1'b1;
      end
      if (weights_done && !weights_ready) begin
        weight_wait <= weight_wait + 4'd1;
        if (weight_wait == 4'd7)
          weights_ready <= 1'b1;
      end
    end
  end

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weights_started && weight_cycle == 5'd0 && !weights_done),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int b = 0; b < 4; b++)
      weight_exponent[b] <= back_max[b] + form_exponent[b];
  end

  // reciprocal requests from pivot and form write-backs
  logic [LANES-1:0] request;
  logic             request_any;
  logic [15:0]      request_mantissa;
  logic [11:0]      request_exponent;
  logic             request_form;
  logic [2:0]       request_index;

  for (genvar k = 0; k < LANES; k++) begin : g_request
    assign request[k] = lane_write[k] && (lane_tag[k][7:5] == KIND_PIVOT || lane_tag[k][7:5] == KIND_FORM);
  end

  always_comb begin
    request_mantissa = 16'd0;
    request_exponent = 12'd0;
    request_form = 1'b0;
    request_index = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      if (request[k]) begin
        request_mantissa = lane_real[k];
        request_exponent = update_value[k];
        request_form = lane_tag[k][7:5] == KIND_FORM;
        request_index = lane_tag[k][2:0];
      end
    end
  end

  assign request_any = |request;

  always_ff @(posedge clk) begin
    if (rst || start)
      recip_start <= 1'b0;
    else
      recip_start <= request_any;
  end

  // a pivot or form at or below zero takes its substitute
  logic request_substitute;

  assign request_substitute = request_mantissa[15] || request_mantissa == 16'd0;

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_any),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    recip_reciprocal <= request_form;
    recip_mantissa <= request_substitute ? 15'd16384 : request_mantissa[14:0];
    recip_exponent <= request_substitute ? (request_form ? 12'sd1 : -12'sd19) : request_exponent;
    recip_tag <= {request_form, 4'd0, request_index};
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      substituted <= 1'b0;
    else if (request_any && request_substitute)
      substituted <= 1'b1;
  end

  one_request : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(request));

  // reciprocal results into the diagonal entry or the form entry
  logic        held;
  logic [6:0]  held_address;
  logic [31:0] held_data;
  logic [6:0]  done_address;

  assign done_address = recip_result_tag[7] ? 7'd68 + 7'(recip_result_tag[1:0])
                                            : matrix_address(recip_result_tag[2:0], recip_result_tag[2:0]);
  assign reciprocal_valid = recip_done;

  assign result_write = held || recip_done;
  assign result_address = held ? held_address : done_address;
  assign result_data = held ? held_data
                            : {{4{recip_result_exponent[11]}}, recip_result_exponent, recip_result_mantissa};

  always_ff @(posedge clk) begin
    if (rst || start)
      held <= 1'b0;
    else if (result_write && !result_grant)
      held <= 1'b1;
    else if (result_grant)
      held <= 1'b0;
  end

  // The held word is read only while held is set, and held is set only in a cycle with a result, so
  // the copy is taken in result cycles alone.
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (recip_done && !held),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= done_address;
    held_data <= {{4{recip_result_exponent[11]}}, recip_result_exponent, recip_result_mantissa};
  end

  no_result_lost : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(held && recip_done));
endmodule
