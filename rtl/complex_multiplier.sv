module complex_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         load,
  input  logic [15:0]        a_re,
  input  logic [15:0]        a_im,
  input  logic [15:0]        b_re,
  input  logic [15:0]        b_im,
  input  logic               conjugate,
  input  logic               negate,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  // Each partial product row is kept as an unsigned 17-bit field with its sign bit inverted. The -2^16
  // that this leaves on each of the 16 rows of a part is added back as this one constant, modulo 2^33.
  localparam logic [32:0] SIGN_CORRECTION = 33'h1_5556_0000;

  function automatic logic [32:0] booth_row(
    input logic [15:0] multiplicand,
    input logic        one,
    input logic        two,
    input logic        flip,
    input int          position
  );
    logic [16:0] selected;
    logic [16:0] inverted;
    selected = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'b0);
    inverted = selected ^ {17{flip}};
    return 33'({~inverted[16], inverted[15:0]}) << position;
  endfunction

  function automatic logic [32:0] even_bits(input logic [7:0] bits);
    logic [32:0] spread;
    spread = '0;
    for (int j = 0; j < 8; j++)
      spread[2 * j] = bits[j];
    return spread;
  endfunction

  function automatic logic [32:0] carry_save_sum(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [32:0] carry_save_carry(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    return {(x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]), 1'b0};
  endfunction

  // first stage: the operands and signs again
  // Booth selection and the whole reduction fit in one cycle, so the first register is placed where
  // the term is narrowest, which keeps the lane latency with the fewest flip-flops.
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [15:0] y_re;
  logic [15:0] y_im;
  logic        conjugate_held;
  logic        negate_held;
  logic        held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    x_re <= a_re;
    x_im <= a_im;
    y_re <= b_re;
    y_im <= b_im;
    conjugate_held <= conjugate;
    negate_held <= negate;
  end

  // radix-4 booth digits of b
  logic [16:0] b_re_padded;
  logic [16:0] b_im_padded;
  logic [7:0]  one_re;
  logic [7:0]  two_re;
  logic [7:0]  minus_re;
  logic [7:0]  one_im;
  logic [7:0]  two_im;
  logic [7:0]  minus_im;

  assign b_re_padded = {y_re, 1'b0};
  assign b_im_padded = {y_im, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_digit
    assign one_re[j] = b_re_padded[2 * j + 1] ^ b_re_padded[2 * j];
    assign two_re[j] = (b_re_padded[2 * j + 2] & ~b_re_padded[2 * j + 1] & ~b_re_padded[2 * j])
                     | (~b_re_padded[2 * j + 2] & b_re_padded[2 * j + 1] & b_re_padded[2 * j]);
    assign minus_re[j] = b_re_padded[2 * j + 2];
    assign one_im[j] = b_im_padded[2 * j + 1] ^ b_im_padded[2 * j];
    assign two_im[j] = (b_im_padded[2 * j + 2] & ~b_im_padded[2 * j + 1] & ~b_im_padded[2 * j])
                     | (~b_im_padded[2 * j + 2] & b_im_padded[2 * j + 1] & b_im_padded[2 * j]);
    assign minus_im[j] = b_im_padded[2 * j + 2];
  end

  // product signs
  // The sign and the conjugate flip the booth digits, never an operand, so -32768 stays exact.
  logic flip_re_re;
  logic flip_im_im;
  logic flip_im_re;
  logic flip_re_im;

  assign flip_re_re = negate_held;
  assign flip_im_im = negate_held ^ ~conjugate_held;
  assign flip_im_re = negate_held;
  assign flip_re_im = negate_held ^ conjugate_held;

  // partial products
  logic [17:0][32:0] rows_re;
  logic [17:0][32:0] rows_im;
  logic [7:0]        plus_re_re;
  logic [7:0]        plus_im_im;
  logic [7:0]        plus_im_re;
  logic [7:0]        plus_re_im;

  for (genvar j = 0; j < 8; j++) begin : g_row
    assign plus_re_re[j] = minus_re[j] ^ flip_re_re;
    assign plus_im_im[j] = minus_im[j] ^ flip_im_im;
    assign plus_im_re[j] = minus_re[j] ^ flip_im_re;
    assign plus_re_im[j] = minus_im[j] ^ flip_re_im;
    assign rows_re[j] = booth_row(x_re, one_re[j], two_re[j], plus_re_re[j], 2 * j);
    assign rows_re[8 + j] = booth_row(x_im, one_im[j], two_im[j], plus_im_im[j], 2 * j);
    assign rows_im[j] = booth_row(x_im, one_re[j], two_re[j], plus_im_re[j], 2 * j);
    assign rows_im[8 + j] = booth_row(x_re, one_im[j], two_im[j], plus_re_im[j], 2 * j);
  end

  assign rows_re[16] = SIGN_CORRECTION | even_bits(plus_re_re);
  assign rows_re[17] = even_bits(plus_im_im);
  assign rows_im[16] = SIGN_CORRECTION | even_bits(plus_im_re);
  assign rows_im[17] = even_bits(plus_re_im);

  // second stage: 18 rows to 2
  logic [11:0][32:0] level1_re;
  logic [11:0][32:0] level1_im;
  logic [7:0][32:0]  level2_re;
  logic [7:0][32:0]  level2_im;
  logic [5:0][32:0]  level3_re;
  logic [5:0][32:0]  level3_im;
  logic [3:0][32:0]  level4_re;
  logic [3:0][32:0]  level4_im;

  for (genvar k = 0; k < 6; k++) begin : g_level1
    assign level1_re[2 * k] = carry_save_sum(rows_re[3 * k], rows_re[3 * k + 1], rows_re[3 * k + 2]);
    assign level1_re[2 * k + 1] = carry_save_carry(rows_re[3 * k], rows_re[3 * k + 1], rows_re[3 * k + 2]);
    assign level1_im[2 * k] = carry_save_sum(rows_im[3 * k], rows_im[3 * k + 1], rows_im[3 * k + 2]);
    assign level1_im[2 * k + 1] = carry_save_carry(rows_im[3 * k], rows_im[3 * k + 1], rows_im[3 * k + 2]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_level2
    assign level2_re[2 * k] = carry_save_sum(level1_re[3 * k], level1_re[3 * k + 1], level1_re[3 * k + 2]);
    assign level2_re[2 * k + 1] = carry_save_carry(level1_re[3 * k], level1_re[3 * k + 1], level1_re[3 * k + 2]);
    assign level2_im[2 * k] = carry_save_sum(level1_im[3 * k], level1_im[3 * k + 1], level1_im[3 * k + 2]);
    assign level2_im[2 * k + 1] = carry_save_carry(level1_im[3 * k], level1_im[3 * k + 1], level1_im[3 * k + 2]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_level3
    assign level3_re[2 * k] = carry_save_sum(level2_re[3 * k], level2_re[3 * k + 1], level2_re[3 * k + 2]);
    assign level3_re[2 * k + 1] = carry_save_carry(level2_re[3 * k], level2_re[3 * k + 1], level2_re[3 * k + 2]);
    assign level3_im[2 * k] = carry_save_sum(level2_im[3 * k], level2_im[3 * k + 1], level2_im[3 * k + 2]);
    assign level3_im[2 * k + 1] = carry_save_carry(level2_im[3 * k], level2_im[3 * k + 1], level2_im[3 * k + 2]);
  end

  assign level3_re[4] = level2_re[6];
  assign level3_re[5] = level2_re[7];
  assign level3_im[4] = level2_im[6];
  assign level3_im[5] = level2_im[7];

  for (genvar k = 0; k < 2; k++) begin : g_level4
    assign level4_re[2 * k] = carry_save_sum(level3_re[3 * k], level3_re[3 * k + 1], level3_re[3 * k + 2]);
    assign level4_re[2 * k + 1] = carry_save_carry(level3_re[3 * k], level3_re[3 * k + 1], level3_re[3 * k + 2]);
    assign level4_im[2 * k] = carry_save_sum(level3_im[3 * k], level3_im[3 * k + 1], level3_im[3 * k + 2]);
    assign level4_im[2 * k + 1] = carry_save_carry(level3_im[3 * k], level3_im[3 * k + 1], level3_im[3 * k + 2]);
  end

  logic [32:0] level5_re_sum;
  logic [32:0] level5_re_carry;
  logic [32:0] level5_im_sum;
  logic [32:0] level5_im_carry;

  assign level5_re_sum = carry_save_sum(level4_re[0], level4_re[1], level4_re[2]);
  assign level5_re_carry = carry_save_carry(level4_re[0], level4_re[1], level4_re[2]);
  assign level5_im_sum = carry_save_sum(level4_im[0], level4_im[1], level4_im[2]);
  assign level5_im_carry = carry_save_carry(level4_im[0], level4_im[1], level4_im[2]);

  logic             redundant_clk;
  logic [1:0][32:0] redundant_re;
  logic [1:0][32:0] redundant_im;

  clock_gate u_redundant_gate (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_en),
    .gated_clk   (redundant_clk)
  );

  always_ff @(posedge redundant_clk) begin
    redundant_re[0] <= carry_save_sum(level5_re_sum, level5_re_carry, level4_re[3]);
    redundant_re[1] <= carry_save_carry(level5_re_sum, level5_re_carry, level4_re[3]);
    redundant_im[0] <= carry_save_sum(level5_im_sum, level5_im_carry, level4_im[3]);
    redundant_im[1] <= carry_save_carry(level5_im_sum, level5_im_carry, level4_im[3]);
  end

  // third stage: carry-propagate add
  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= redundant_re[0] + redundant_re[1];
    product_im <= redundant_im[0] + redundant_im[1];
  end

endmodule
