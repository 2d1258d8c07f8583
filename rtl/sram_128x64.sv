module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro's clock runs only in the cycles in which it is selected. Its read data then
  // stays at the outputs until the next selected cycle, which the lanes rely on.
  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // the macro stays idle during scan shift
  logic chip_enable;
  assign chip_enable = enable & ~scan_en;

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
