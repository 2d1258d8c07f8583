module mac_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               issue,
  input  logic               a_from_crossbar,
  input  logic [1:0]         b_source,
  input  logic [31:0]        file_a,
  input  logic [31:0]        file_b,
  input  logic [31:0]        crossbar_a,
  input  logic [31:0]        crossbar_b,
  input  logic               conjugate,
  input  logic               negate,
  input  logic [5:0]         align,
  input  logic               first,
  input  logic               last,
  input  logic [1:0]         mode,
  input  logic signed [6:0]  shift,
  input  logic [12:0]        exponent,
  input  logic [6:0]         destination,
  input  logic [7:0]         tag,
  output logic               write_enable,
  output logic [6:0]         write_address,
  output logic [31:0]        write_data,
  output logic [5:0]         write_shift,
  output logic [12:0]        write_exponent,
  output logic [7:0]         write_tag,
  output logic               raw_valid,
  output logic [79:0]        raw_data,
  output logic [7:0]         raw_tag
);

  localparam logic [1:0] MODE_RAW = 2'd0;
  localparam logic [1:0] MODE_NORMALIZE = 2'd2;

  // operand registers
  logic        operand_clk;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        conjugate_stage;
  logic        negate_stage;
  logic [5:0]  operand_align;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= a_from_crossbar ? crossbar_a : file_a;
    case (b_source)
      2'd0: operand_b <= file_b;
      2'd1: operand_b <= crossbar_b;
      2'd2: operand_b <= {16'h0000, 16'h8000};
      default: operand_b <= {16'h0000, file_b[15:0]};
    endcase
    conjugate_stage <= conjugate;
    negate_stage <= negate;
    operand_align <= align;
  end

  // term control
  // Only the last flag is reset. Stale valid or first bits from before a reset leave the pipeline before
  // any new term reaches the accumulator, and every accumulation starts with first.
  logic [5:1]      valid_stage;
  logic [5:1]      first_stage;
  logic [7:1]      last_stage;
  logic [4:2][5:0] align_stage;

  always_ff @(posedge clk) begin
    valid_stage <= {valid_stage[4:1], issue};
    first_stage <= {first_stage[4:1], issue & first};
    align_stage <= {align_stage[3:2], operand_align};
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_stage <= '0;
    else
      last_stage <= {last_stage[6:1], issue & last};
  end

  // result control
  // Mode, scale, destination and tag are read only with the last term of an accumulation, so each stage
  // loads only when a last term moves into it, and stage 7 loads with the write register. A fixed
  // write-back needs its shift and a normalizing one its exponent, never both, so the two share one field.
  logic [6:1]       last_entering;
  logic [7:1][1:0]  mode_stage;
  logic [7:1][12:0] scale_stage;
  logic [7:1][6:0]  destination_stage;
  logic [7:1][7:0]  tag_stage;
  logic [6:1][29:0] control_in;

  assign last_entering = {last_stage[5:1], issue & last};
  assign control_in[1] = {mode, mode == MODE_NORMALIZE ? exponent : {{6{shift[6]}}, shift}, destination, tag};

  for (genvar s = 1; s <= 6; s++) begin : g_result_stage
    logic        control_clk;
    logic [29:0] control;

    if (s > 1) begin : g_shift
      assign control_in[s] = {mode_stage[s - 1], scale_stage[s - 1], destination_stage[s - 1], tag_stage[s - 1]};
    end

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (last_entering[s]),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      control <= control_in[s];
    end

    assign {mode_stage[s], scale_stage[s], destination_stage[s], tag_stage[s]} = control;
  end

  // complex multiply, three stages
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  complex_multiplier u_multiplier (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (valid_stage[3:1]),
    .a_re       (operand_a[15:0]),
    .a_im       (operand_a[31:16]),
    .b_re       (operand_b[15:0]),
    .b_im       (operand_b[31:16]),
    .conjugate  (conjugate_stage),
    .negate     (negate_stage),
    .product_re (product_re),
    .product_im (product_im)
  );

  // align
  // The term and the accumulator load only behind a valid term, so a gap inside an accumulation holds
  // the sum.
  logic               term_clk;
  logic               accumulator_clk;
  logic signed [39:0] extended_re;
  logic signed [39:0] extended_im;
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;

  assign extended_re = 40'(product_re);
  assign extended_im = 40'(product_im);

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (valid_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_re <= extended_re >>> align_stage[4];
    term_im <= extended_im >>> align_stage[4];
  end

  // accumulate
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (valid_stage[5]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_re <= (first_stage[5] ? 40'sd0 : accumulator_re) + term_re;
    accumulator_im <= (first_stage[5] ? 40'sd0 : accumulator_im) + term_im;
  end

  // normalizing shift
  logic [38:0] sign_change;
  logic [5:0]  normal_shift;

  assign sign_change = (accumulator_re[38:0] ^ accumulator_re[39:1]) | (accumulator_im[38:0] ^ accumulator_im[39:1]);

  always_comb begin
    normal_shift = '0;
    for (int i = 15; i < 39; i++)
      if (sign_change[i])
        normal_shift = 6'(i - 14);
  end

  // write-back shift
  logic               normalize;
  logic signed [6:0]  amount;
  logic [40:0]        below_round;

  assign normalize = mode_stage[6] == MODE_NORMALIZE;
  assign amount = normalize ? signed'({1'b0, normal_shift}) : signed'(scale_stage[6][6:0]);

  always_comb begin
    for (int i = 0; i < 41; i++)
      below_round[i] = i + 2 <= int'(amount);
  end

  logic signed [41:0] wide_re;
  logic signed [41:0] wide_im;
  logic signed [42:0] fraction_re;
  logic signed [42:0] fraction_im;
  logic signed [56:0] quotient_re;
  logic signed [56:0] quotient_im;
  logic               round_re;
  logic               round_im;
  logic               sticky_re;
  logic               sticky_im;
  logic               increment_re;
  logic               increment_im;
  logic [16:0]        clamped_re;
  logic [16:0]        clamped_im;

  assign wide_re = 42'(accumulator_re);
  assign wide_im = 42'(accumulator_im);

  // The right shift carries one bit below the point, which is the round bit.
  assign fraction_re = signed'({wide_re, 1'b0}) >>> amount;
  assign fraction_im = signed'({wide_im, 1'b0}) >>> amount;

  always_comb begin
    if (amount < 0) begin
      quotient_re = 57'(accumulator_re) <<< (-amount);
      quotient_im = 57'(accumulator_im) <<< (-amount);
      round_re = 1'b0;
      round_im = 1'b0;
    end
    else begin
      quotient_re = 57'(signed'(fraction_re[42:1]));
      quotient_im = 57'(signed'(fraction_im[42:1]));
      round_re = fraction_re[0];
      round_im = fraction_im[0];
    end
  end

  assign sticky_re = |(wide_re[40:0] & below_round);
  assign sticky_im = |(wide_im[40:0] & below_round);
  assign increment_re = round_re & (sticky_re | quotient_re[0]);
  assign increment_im = round_im & (sticky_im | quotient_im[0]);

  // Saturation only needs the quotient limited to 17 bits, because any value beyond that saturates after
  // the round-up too.
  assign clamped_re = quotient_re > 57'sd65535 ? 17'h0ffff : (quotient_re < -57'sd65536 ? 17'h10000 : quotient_re[16:0]);
  assign clamped_im = quotient_im > 57'sd65535 ? 17'h0ffff : (quotient_im < -57'sd65536 ? 17'h10000 : quotient_im[16:0]);

  // round and saturate
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic [15:0]        result_re;
  logic [15:0]        result_im;

  assign rounded_re = signed'({clamped_re[16], clamped_re}) + signed'({17'b0, increment_re});
  assign rounded_im = signed'({clamped_im[16], clamped_im}) + signed'({17'b0, increment_im});
  assign result_re = rounded_re > 18'sd32767 ? 16'h7fff : (rounded_re < -18'sd32768 ? 16'h8000 : rounded_re[15:0]);
  assign result_im = rounded_im > 18'sd32767 ? 16'h7fff : (rounded_im < -18'sd32768 ? 16'h8000 : rounded_im[15:0]);

  // write register
  // In raw mode it holds the whole accumulator. Otherwise its low 16 bits a part hold the write data.
  logic        held_clk;
  logic [39:0] held_re;
  logic [39:0] held_im;
  logic [5:0]  held_shift;
  logic [29:0] held_control;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (last_stage[6]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_re[39:16] <= accumulator_re[39:16];
    held_im[39:16] <= accumulator_im[39:16];
    held_re[15:0] <= mode_stage[6] == MODE_RAW ? accumulator_re[15:0] : result_re;
    held_im[15:0] <= mode_stage[6] == MODE_RAW ? accumulator_im[15:0] : result_im;
    held_shift <= normal_shift;
    held_control <= {mode_stage[6], scale_stage[6], destination_stage[6], tag_stage[6]};
  end

  assign {mode_stage[7], scale_stage[7], destination_stage[7], tag_stage[7]} = held_control;

  // outputs
  assign write_enable = last_stage[7] & (mode_stage[7] != MODE_RAW);
  assign write_address = destination_stage[7];
  assign write_data = {held_im[15:0], held_re[15:0]};
  assign write_shift = held_shift;
  assign write_exponent = scale_stage[7];
  assign write_tag = tag_stage[7];
  assign raw_valid = last_stage[7] & (mode_stage[7] == MODE_RAW);
  assign raw_data = {held_im, held_re};
  assign raw_tag = tag_stage[7];

  // write-back latency
  // A result must be readable by a file read eight cycles after the read of its last term. A reset in
  // between drops the result.
  write_back_latency : assert property (@(posedge clk)
    $past(issue && last, 7) && !(rst || $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4) || $past(rst, 5) || $past(rst, 6) || $past(rst, 7))
    |-> write_enable || raw_valid);

endmodule
