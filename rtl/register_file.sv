module register_file #(
  parameter int READ_PORTS  = 6,
  parameter int WRITE_PORTS = 3
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [READ_PORTS-1:0][6:0]   read_address,
  output logic [READ_PORTS-1:0][31:0]  read_data,
  input  logic [WRITE_PORTS-1:0]       write_enable,
  input  logic [WRITE_PORTS-1:0][6:0]  write_address,
  input  logic [WRITE_PORTS-1:0][31:0] write_data
);

  localparam int ENTRIES = 72;

  logic [ENTRIES-1:0][31:0] entry;

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [WRITE_PORTS-1:0] hit;
    logic [31:0]            next_data;
    logic                   gated_clk;
    logic [31:0]            word;

    for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_hit
      assign hit[p] = write_enable[p] & (write_address[p] == 7'(e));
    end

    // lowest port wins
    always_comb begin
      next_data = write_data[WRITE_PORTS-1];
      for (int p = WRITE_PORTS - 2; p >= 0; p--) begin
        if (hit[p]) begin
          next_data = write_data[p];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= next_data;
    end

    assign entry[e] = word;
  end

  // read ports
  for (genvar r = 0; r < READ_PORTS; r++) begin : g_read
    always_comb begin
      read_data[r] = '0;
      if (read_address[r] < 7'(ENTRIES)) begin
        read_data[r] = entry[read_address[r]];
      end
    end
  end

  // write collisions
  logic collision;

  always_comb begin
    collision = 1'b0;
    for (int p = 0; p < WRITE_PORTS; p++) begin
      for (int q = p + 1; q < WRITE_PORTS; q++) begin
        if (write_enable[p] && write_enable[q] && write_address[p] == write_address[q] && write_address[p] < 7'(ENTRIES)) begin
          collision = 1'b1;
        end
      end
    end
  end

  // The check waits for the first core reset, because the write ports carry arbitrary state
  // before it. It compares with !== so that unknown enables do not trip it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!reset_seen) collision !== 1'b1)
    else $error("register_file: two write ports hit one entry");

endmodule
