module sample_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write,
  input  logic         write_bank,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         read,
  input  logic [3:0]   read_pairs,
  input  logic         read_bank,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  // The read is registered and reaches the macros a cycle later. The read bank is never written, so
  // its macros hold the vector at their outputs until the next read, where a read-vector register
  // would have held it, and a read still shows two cycles after its request. A read selects
  // only the macros of the channel pairs that it asks for, and the others keep their last
  // vector, which the core does not use until it asks for that pair again.
  logic       read_held;
  logic [3:0] read_pairs_held;
  logic       read_bank_held;
  logic [6:0] read_address_held;

  always_ff @(posedge clk) begin
    read_held <= read;
    if (read) begin
      read_pairs_held <= read_pairs;
      read_bank_held <= read_bank;
      read_address_held <= read_address;
    end
  end

  logic [1:0][255:0] bank_data;

  // two banks of four macros, two channels a macro
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [6:0] bank_address;

    assign bank_write = write & (write_bank == bank[0]);
    assign bank_read = read_held & (read_bank_held == bank[0]);
    assign bank_address = bank_write ? write_address : read_address_held;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic pair_enable;
      assign pair_enable = bank_write | (bank_read & read_pairs_held[pair]);

      sram_128x64 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (pair_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (write_data[64*pair +: 64]),
        .read_data  (bank_data[bank][64*pair +: 64])
      );
    end
  end

  // the bank select changes with the data
  logic data_bank;

  always_ff @(posedge clk) begin
    if (read_held)
      data_bank <= read_bank_held;
  end

  assign read_data = bank_data[data_bank];

  // The ingest only fills a bank that the core does not hold. The check waits for the first
  // core reset, because the read request registers hold arbitrary state before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!reset_seen)
                   (write && read_held && write_bank == read_bank_held) !== 1'b1)
    else $error("sample_buffer: one bank read and written in one cycle");

endmodule
