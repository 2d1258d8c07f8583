module channel_crossbar #(
  parameter int OUTPUTS = 6
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [255:0]             samples,
  input  logic [OUTPUTS-1:0][2:0]  select,
  input  logic [OUTPUTS-1:0]       load,
  output logic [OUTPUTS-1:0][31:0] operand
);

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_output
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      operand[k] <= samples[32 * select[k] +: 32];
    end
  end

endmodule
