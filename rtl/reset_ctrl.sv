module reset_ctrl (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_reset,
  output logic core_hold,
  output logic cfg_reset,
  output logic core_reset_cfg,
  output logic cfg_reset_core
);

  // core reset entry and delay
  logic core_entry;
  logic core_delay;

  always_ff @(posedge core_clk) begin
    core_entry <= ~core_rst_n;
    core_delay <= core_entry;
    core_reset <= core_delay;
  end

  // Readies and host store accesses are held from the first edge that sees the reset, two
  // edges before the core logic enters it, until the core logic leaves it.
  assign core_hold = core_entry | core_delay | core_reset;

  // configuration reset entry
  always_ff @(posedge cfg_clk) begin
    cfg_reset <= ~cfg_rst_n;
  end

  // carried across
  always_ff @(posedge cfg_clk) begin
    core_reset_cfg <= core_hold;
  end

  always_ff @(posedge core_clk) begin
    cfg_reset_core <= cfg_reset;
  end

endmodule
