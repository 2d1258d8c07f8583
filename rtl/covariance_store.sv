module covariance_store #(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [31:0]                 loading,
  input  logic                        capture,
  input  logic [LANES-1:0][79:0]      capture_data,
  input  logic                        read,
  input  logic [6:0]                  read_address,
  output logic                        read_ready,
  output logic [39:0]                 read_data,
  output logic [5:0]                  stored,
  output logic                        exponent_valid,
  output logic [7:0]                  matrix_exponent
);

  // assertions wait for the first reset, because the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  localparam int ENTRIES = 36;
  localparam int WORDS = 2 * LANES;

  // holding registers for one pass
  logic                   holding_clk;
  logic [LANES-1:0][79:0] holding;
  logic [5:0]             pass_base;
  logic [3:0]             word;
  logic                   writing;

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= capture_data;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      writing <= 1'b0;
      word <= 4'd0;
      pass_base <= 6'd0;
    end
    else if (capture) begin
      writing <= 1'b1;
      word <= 4'd0;
    end
    else if (writing) begin
      word <= word + 4'd1;
      if (int'(word) == WORDS - 1) begin
        writing <= 1'b0;
        pass_base <= pass_base + 6'(LANES);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) capture |-> !writing);

  // one 40-bit part a word, with the loading added to each diagonal real part
  logic [5:0]  entry;
  logic        imaginary;
  logic        entry_valid;
  logic [39:0] part;
  logic [39:0] loaded;

  assign entry = pass_base + 6'(word[3:1]);
  assign imaginary = word[0];
  assign entry_valid = writing && entry < 6'(ENTRIES);
  always_comb begin
    part = 40'd0;
    for (int k = 0; k < LANES; k++)
      if (word[3:1] == 3'(k))
        part = imaginary ? holding[k][79:40] : holding[k][39:0];
  end
  assign loaded = part + (entry < 6'd8 && !imaginary ? {8'd0, loading} : 40'd0);

  // macro inputs are registered
  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  assign read_ready = !entry_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end
    else begin
      macro_enable <= entry_valid || read;
      macro_write <= entry_valid;
    end
  end

  // the part is registered once and its sign extended at the macro pins
  logic        part_clk;
  logic [39:0] macro_part;

  assign macro_write_data = {{24{macro_part[39]}}, macro_part};

  always_ff @(posedge clk) begin
    if (entry_valid)
      macro_address <= {entry, imaginary};
    else if (read)
      macro_address <= read_address;
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    macro_part <= loaded;
  end

  sram_128x64 u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  assign read_data = macro_read_data[39:0];

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(read && entry_valid));

  always_ff @(posedge clk) begin
    if (rst || start)
      stored <= 6'd0;
    else if (entry_valid && imaginary)
      stored <= entry + 6'd1;
  end

  // matrix exponent from the largest loaded diagonal
  logic        largest_clk;
  logic [39:0] largest;
  logic        diagonals_stored;

  // taken from the registered macro word, one cycle after it is formed
  logic diagonal_write;
  logic last_diagonal;

  always_ff @(posedge clk) begin
    diagonal_write <= entry_valid && !imaginary && entry < 6'd8;
    last_diagonal <= entry == 6'd7;
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      diagonals_stored <= 1'b0;
    else if (diagonal_write && last_diagonal)
      diagonals_stored <= 1'b1;
  end

  clock_gate u_largest_gate (
    .clk         (clk),
    .enable      (rst || start || diagonal_write),
    .test_enable (scan_en),
    .gated_clk   (largest_clk)
  );

  always_ff @(posedge largest_clk) begin
    if (rst || start)
      largest <= 40'd0;
    else if (macro_write_data[39:0] > largest)
      largest <= macro_write_data[39:0];
  end

  logic [5:0] length;

  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 40; i++)
      if (largest[i])
        length = 6'(i + 1);
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      exponent_valid <= 1'b0;
      matrix_exponent <= 8'd0;
    end
    else if (diagonals_stored && !exponent_valid) begin
      exponent_valid <= 1'b1;
      matrix_exponent <= largest == 40'd0 ? 8'd0 : 8'(length) - 8'd15;
    end
  end
endmodule
