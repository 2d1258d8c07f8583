module channel_crossbar #(
  parameter int OUTPUTS = 6
) (
  input  logic                     clk,
  input  logic [255:0]             samples,
  input  logic [OUTPUTS-1:0][2:0]  select,
  output logic [OUTPUTS-1:0][31:0] operand
);

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_output
    always_ff @(posedge clk) begin
      operand[k] <= samples[32 * select[k] +: 32];
    end
  end

endmodule
