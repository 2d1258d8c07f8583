module sample_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write,
  input  logic         write_bank,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         read,
  input  logic         read_bank,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  logic [1:0][255:0] bank_data;

  // two banks of four macros, two channels a macro
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [6:0] bank_address;

    assign bank_write = write & (write_bank == bank[0]);
    assign bank_enable = bank_write | (read & (read_bank == bank[0]));
    assign bank_address = bank_write ? write_address : read_address;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      sram_128x64 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (write_data[64*pair +: 64]),
        .read_data  (bank_data[bank][64*pair +: 64])
      );
    end
  end

  // read-vector register
  logic read_q;
  logic read_bank_q;
  logic vector_clk;

  always_ff @(posedge clk) begin
    read_q <= read;
    read_bank_q <= read_bank;
  end

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    read_data <= bank_data[read_bank_q];
  end

  // the ingest only fills a bank that the core does not hold
  assert property (@(posedge clk) (write && read && write_bank == read_bank) !== 1'b1)
    else $error("sample_buffer: one bank read and written in one cycle");

endmodule
