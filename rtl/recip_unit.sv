module recip_unit (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               start,
  input  logic               reciprocal,
  input  logic [14:0]        mantissa,
  input  logic signed [11:0] exponent,
  input  logic [7:0]         tag,
  output logic               done,
  output logic [15:0]        result_mantissa,
  output logic signed [11:0] result_exponent,
  output logic [7:0]         result_tag
);

  // operation control
  logic [9:1]      valid_stage;
  logic [9:1]      reciprocal_stage;
  logic [9:1][7:0] tag_stage;

  always_ff @(posedge clk) begin
    if (rst)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[8:1], start};
  end

  // Each stage loads only with the operation that enters it. The results are read only with done, so
  // a stage that keeps its last operation in the other cycles changes nothing outside.
  logic [10:1] stage_load;
  logic [10:1] stage_clk;

  assign stage_load = {valid_stage, start};

  for (genvar n = 1; n <= 10; n++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // normalize
  logic [3:0]         leading_zeros;
  logic [14:0]        normal;
  logic signed [12:0] difference;

  always_comb begin
    leading_zeros = '0;
    for (int i = 0; i < 15; i++)
      if (mantissa[i])
        leading_zeros = 4'(14 - i);
  end

  assign normal = mantissa << leading_zeros;
  assign difference = 13'(exponent) - signed'({9'b0, leading_zeros});

  logic [13:0]        normal_1;
  logic signed [12:0] difference_1;

  always_ff @(posedge stage_clk[1]) begin
    reciprocal_stage[1] <= reciprocal;
    tag_stage[1] <= tag;
    normal_1 <= normal[13:0];
    difference_1 <= difference;
  end

  // seed and exponent
  logic               odd;
  logic [14:0]        seed;
  logic signed [11:0] half_exponent;
  logic signed [11:0] exponent_base;

  assign odd = difference_1[0];

  always_comb begin
    case ({odd, normal_1[13:9]})
      6'd0: seed = 15'd22992;
      6'd1: seed = 15'd22646;
      6'd2: seed = 15'd22315;
      6'd3: seed = 15'd21999;
      6'd4: seed = 15'd21695;
      6'd5: seed = 15'd21404;
      6'd6: seed = 15'd21124;
      6'd7: seed = 15'd20855;
      6'd8: seed = 15'd20596;
      6'd9: seed = 15'd20346;
      6'd10: seed = 15'd20106;
      6'd11: seed = 15'd19873;
      6'd12: seed = 15'd19649;
      6'd13: seed = 15'd19431;
      6'd14: seed = 15'd19221;
      6'd15: seed = 15'd19018;
      6'd16: seed = 15'd18821;
      6'd17: seed = 15'd18630;
      6'd18: seed = 15'd18444;
      6'd19: seed = 15'd18264;
      6'd20: seed = 15'd18090;
      6'd21: seed = 15'd17920;
      6'd22: seed = 15'd17755;
      6'd23: seed = 15'd17594;
      6'd24: seed = 15'd17438;
      6'd25: seed = 15'd17285;
      6'd26: seed = 15'd17137;
      6'd27: seed = 15'd16992;
      6'd28: seed = 15'd16851;
      6'd29: seed = 15'd16714;
      6'd30: seed = 15'd16579;
      6'd31: seed = 15'd16448;
      6'd32: seed = 15'd32515;
      6'd33: seed = 15'd32026;
      6'd34: seed = 15'd31558;
      6'd35: seed = 15'd31111;
      6'd36: seed = 15'd30682;
      6'd37: seed = 15'd30270;
      6'd38: seed = 15'd29874;
      6'd39: seed = 15'd29494;
      6'd40: seed = 15'd29127;
      6'd41: seed = 15'd28774;
      6'd42: seed = 15'd28434;
      6'd43: seed = 15'd28105;
      6'd44: seed = 15'd27787;
      6'd45: seed = 15'd27480;
      6'd46: seed = 15'd27183;
      6'd47: seed = 15'd26895;
      6'd48: seed = 15'd26617;
      6'd49: seed = 15'd26346;
      6'd50: seed = 15'd26084;
      6'd51: seed = 15'd25830;
      6'd52: seed = 15'd25583;
      6'd53: seed = 15'd25342;
      6'd54: seed = 15'd25109;
      6'd55: seed = 15'd24882;
      6'd56: seed = 15'd24660;
      6'd57: seed = 15'd24445;
      6'd58: seed = 15'd24235;
      6'd59: seed = 15'd24031;
      6'd60: seed = 15'd23831;
      6'd61: seed = 15'd23637;
      6'd62: seed = 15'd23447;
      6'd63: seed = 15'd23262;
    endcase
  end

  assign half_exponent = 12'((difference_1 + 13'sd1) >>> 1);
  assign exponent_base = reciprocal_stage[1] ? 12'sd1 - (half_exponent <<< 1) : 12'sd1 - half_exponent;

  logic [15:0]        scale_2;
  logic [14:0]        estimate_2;
  logic signed [11:0] exponent_2;

  always_ff @(posedge stage_clk[2]) begin
    reciprocal_stage[2] <= reciprocal_stage[1];
    tag_stage[2] <= tag_stage[1];
    scale_2 <= odd ? {2'b01, normal_1} : {1'b1, normal_1, 1'b0};
    estimate_2 <= seed;
    exponent_2 <= exponent_base;
  end

  // Newton steps
  // For every normalized mantissa of either parity c = 49152 - b lies between 32517 and 33021 in the
  // first step and between 32767 and 32773 in the second. The clamp at zero never acts, and y * c / 2^15
  // is formed exactly as y plus y times the small deviation of c from 2^15, on a far smaller multiplier.
  // The final y stays below 32768 and its square a2 below 65536, so the limits at 32767 are left out too.
  logic [29:0]        square_3;
  logic [15:0]        scale_3;
  logic [14:0]        estimate_3;
  logic [15:0]        product_3;
  logic signed [11:0] exponent_3;

  assign square_3 = estimate_2 * estimate_2;

  always_ff @(posedge stage_clk[3]) begin
    reciprocal_stage[3] <= reciprocal_stage[2];
    tag_stage[3] <= tag_stage[2];
    product_3 <= square_3[29:14];
    scale_3 <= scale_2;
    estimate_3 <= estimate_2;
    exponent_3 <= exponent_2;
  end

  logic [31:0]        scaled_4;
  logic [15:0]        deviation_wide_4;
  logic [15:0]        scale_4;
  logic [14:0]        estimate_4;
  logic signed [9:0]  deviation_4;
  logic signed [11:0] exponent_4;

  assign scaled_4 = scale_3 * product_3;
  assign deviation_wide_4 = 16'd16384 - scaled_4[31:16];

  always_ff @(posedge stage_clk[4]) begin
    reciprocal_stage[4] <= reciprocal_stage[3];
    tag_stage[4] <= tag_stage[3];
    deviation_4 <= deviation_wide_4[9:0];
    scale_4 <= scale_3;
    estimate_4 <= estimate_3;
    exponent_4 <= exponent_3;
  end

  logic signed [25:0] correction_5;
  logic [15:0]        scale_5;
  logic [14:0]        estimate_5;
  logic signed [11:0] exponent_5;

  assign correction_5 = signed'({1'b0, estimate_4}) * deviation_4;

  always_ff @(posedge stage_clk[5]) begin
    reciprocal_stage[5] <= reciprocal_stage[4];
    tag_stage[5] <= tag_stage[4];
    estimate_5 <= estimate_4 + 15'(correction_5 >>> 15);
    scale_5 <= scale_4;
    exponent_5 <= exponent_4;
  end

  logic [29:0]        square_6;
  logic [15:0]        scale_6;
  logic [14:0]        estimate_6;
  logic [15:0]        product_6;
  logic signed [11:0] exponent_6;

  assign square_6 = estimate_5 * estimate_5;

  always_ff @(posedge stage_clk[6]) begin
    reciprocal_stage[6] <= reciprocal_stage[5];
    tag_stage[6] <= tag_stage[5];
    product_6 <= square_6[29:14];
    scale_6 <= scale_5;
    estimate_6 <= estimate_5;
    exponent_6 <= exponent_5;
  end

  logic [31:0]        scaled_7;
  logic [15:0]        deviation_wide_7;
  logic [14:0]        estimate_7;
  logic signed [3:0]  deviation_7;
  logic signed [11:0] exponent_7;

  assign scaled_7 = scale_6 * product_6;
  assign deviation_wide_7 = 16'd16384 - scaled_7[31:16];

  always_ff @(posedge stage_clk[7]) begin
    reciprocal_stage[7] <= reciprocal_stage[6];
    tag_stage[7] <= tag_stage[6];
    deviation_7 <= deviation_wide_7[3:0];
    estimate_7 <= estimate_6;
    exponent_7 <= exponent_6;
  end

  logic signed [19:0] correction_8;
  logic [14:0]        estimate_8;
  logic signed [11:0] exponent_8;

  assign correction_8 = signed'({1'b0, estimate_7}) * deviation_7;

  always_ff @(posedge stage_clk[8]) begin
    reciprocal_stage[8] <= reciprocal_stage[7];
    tag_stage[8] <= tag_stage[7];
    estimate_8 <= estimate_7 + 15'(correction_8 >>> 15);
    exponent_8 <= exponent_7;
  end

  // reciprocal square
  logic [29:0]        square_9;
  logic [14:0]        estimate_9;
  logic [15:0]        product_9;
  logic signed [11:0] exponent_9;

  assign square_9 = estimate_8 * estimate_8;

  always_ff @(posedge stage_clk[9]) begin
    reciprocal_stage[9] <= reciprocal_stage[8];
    tag_stage[9] <= tag_stage[8];
    product_9 <= square_9[29:14];
    estimate_9 <= estimate_8;
    exponent_9 <= exponent_8;
  end

  // result
  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= valid_stage[9];
  end

  always_ff @(posedge stage_clk[10]) begin
    result_tag <= tag_stage[9];
    if (!reciprocal_stage[9]) begin
      result_mantissa <= {1'b0, estimate_9};
      result_exponent <= exponent_9;
    end
    else if (product_9[15]) begin
      result_mantissa <= {1'b0, product_9[15:1]};
      result_exponent <= exponent_9 + 12'sd1;
    end
    else begin
      result_mantissa <= product_9;
      result_exponent <= exponent_9;
    end
  end

endmodule
