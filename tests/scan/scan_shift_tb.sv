`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real period = 10.0;
  localparam int tail = 256;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // both clocks run from one source in phase during shift
  always #(period / 2) clk = ~clk;

  turin_mvdr dut (
    .core_clk       (clk),
    .cfg_clk        (clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int longest;
  int total;
  int cycles;
  int measured [chain_count];
  int mismatches [chain_count];
  logic sent [chain_count][$];

  initial begin
    longest = 0;
    foreach (chain_length[chain]) begin
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      measured[chain] = -1;
      mismatches[chain] = 0;
    end
    cycles = longest + tail;

    // shift
    // Every flop starts unknown, so the first known bit at scan_out gives the
    // chain's length. The pattern is a marker 1 after a run of 0s, then random
    // bits, so a chain of any other length or polarity shows a mismatch.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < chain_count; chain++) begin
        if (measured[chain] < 0 && !$isunknown(scan_out[chain])) begin
          measured[chain] = cycle;
        end
        if (cycle >= chain_length[chain]) begin
          if (scan_out[chain] !== (sent[chain][cycle - chain_length[chain]] ^ chain_inverted[chain])) begin
            mismatches[chain]++;
          end
        end
        if (cycle < 16) begin
          scan_in[chain] = 1'b0;
        end else if (cycle == 16) begin
          scan_in[chain] = 1'b1;
        end else begin
          scan_in[chain] = 1'($urandom);
        end
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // results
    $display("chain    domain  length  measured  inverted  mismatches");
    for (int chain = 0; chain < chain_count; chain++) begin
      $display("%5d  %8s  %6d  %8d  %8s  %10d", chain, chain_domain[chain], chain_length[chain],
               measured[chain], chain_inverted[chain] ? "yes" : "no", mismatches[chain]);
    end
    total = 0;
    foreach (measured[chain]) begin
      total += measured[chain];
      if (measured[chain] != chain_length[chain] || mismatches[chain] != 0) begin
        $error("chain %0d: %0d flops expected, first known bit after %0d cycles, %0d of %0d bits wrong",
               chain, chain_length[chain], measured[chain], mismatches[chain], cycles - chain_length[chain]);
      end
    end
    if (total != scan_flops) begin
      $error("the chains shift %0d flops of the %0d scan flops", total, scan_flops);
    end
    $display("scan shift: %0d chains, %0d scan flops, %0d cycles", chain_count, scan_flops, cycles);
    $finish;
  end

endmodule
