`timescale 1ps/100fs

module reset_x_tb;

  localparam real half_period = 588.2;
  localparam int window = 64;
  localparam int outputs = 24;
  localparam int core_cycles = 4;
  localparam int cfg_cycles = 2;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire  [15:0] scan_out;

  // cfg_clk rises with every other core_clk rise
  initial begin
    forever begin
      #(half_period);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half_period);
      core_clk = 1'b0;
    end
  end

  turin_mvdr dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  logic [outputs-1:0] observed;
  string names [outputs];
  int unknown [outputs];
  int failures;

  assign observed = {scan_out, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                     m_axis_tlast, m_axis_tvalid, s_axis_tready};

  initial begin
    names = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
              "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "scan_out[0]", "scan_out[1]",
              "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
              "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]",
              "scan_out[13]", "scan_out[14]", "scan_out[15]"};
    foreach (unknown[index]) begin
      unknown[index] = 0;
    end

    // minimum resets from the unknown start
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (cfg_cycles) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
    join

    // idle window from the first edge that samples both resets high
    @(posedge core_clk);
    repeat (window) begin
      @(negedge core_clk);
      foreach (observed[index]) begin
        if ($isunknown(observed[index])) begin
          unknown[index]++;
        end
      end
    end

    failures = 0;
    foreach (unknown[index]) begin
      if (unknown[index] != 0) begin
        failures++;
        $error("%s is unknown in %0d of %0d cycles after reset", names[index], unknown[index], window);
      end
    end
    $display("reset x: %0d of %0d control outputs known in all %0d cycles, core_rst_n %0d cycles, cfg_rst_n %0d cycles",
             outputs - failures, outputs, window, core_cycles, cfg_cycles);
    $finish;
  end

endmodule
