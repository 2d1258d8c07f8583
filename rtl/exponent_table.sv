module exponent_table #(
  parameter int LANES = 3
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic [LANES-1:0]                update_valid,
  input  logic [LANES-1:0][2:0]           update_kind,
  input  logic [LANES-1:0][2:0]           update_index,
  input  logic [LANES-1:0][4:0]           update_slot,
  input  logic [LANES-1:0][11:0]          update_value,
  input  logic                            reciprocal_valid,
  input  logic                            reciprocal_form,
  input  logic [2:0]                      reciprocal_index,
  input  logic [11:0]                     reciprocal_exponent,
  input  logic [LANES:0][4:0]             read_slot,
  output logic [LANES:0][11:0]            read_value,
  output logic [7:0][11:0]                numerator,
  output logic [7:0][11:0]                pivot,
  output logic [3:0][11:0]                form,
  output logic [3:0][11:0]                forward_max,
  output logic [3:0][11:0]                back_max
);

  localparam logic [2:0] KIND_NUMERATOR = 3'd1;
  localparam logic [2:0] KIND_SLOT = 3'd4;
  localparam logic [2:0] KIND_FORWARD = 3'd5;
  localparam logic [2:0] KIND_BACK = 3'd6;
  localparam logic [11:0] FLOOR = 12'h800;

  // solve vector elements
  logic [31:0][11:0] element;

  for (genvar s = 0; s < 32; s++) begin : g_element
    logic [LANES-1:0] hit;
    logic [11:0]      next_value;
    logic             gated_clk;

    for (genvar k = 0; k < LANES; k++) begin : g_hit
      assign hit[k] = update_valid[k]
                    & (update_kind[k] == KIND_SLOT || update_kind[k] == KIND_FORWARD || update_kind[k] == KIND_BACK)
                    & (update_slot[k] == 5'(s));
    end

    always_comb begin
      next_value = update_value[0];
      for (int k = 1; k < LANES; k++)
        if (hit[k])
          next_value = update_value[k];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      element[s] <= next_value;
    end
  end

  for (genvar r = 0; r <= LANES; r++) begin : g_read
    assign read_value[r] = element[read_slot[r]];
  end

  // column numerators
  for (genvar i = 0; i < 8; i++) begin : g_numerator
    logic [LANES-1:0] hit;
    logic [11:0]      next_value;
    logic             gated_clk;

    for (genvar k = 0; k < LANES; k++) begin : g_hit
      assign hit[k] = update_valid[k] & (update_kind[k] == KIND_NUMERATOR) & (update_index[k] == 3'(i));
    end

    always_comb begin
      next_value = update_value[0];
      for (int k = 1; k < LANES; k++)
        if (hit[k])
          next_value = update_value[k];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      numerator[i] <= next_value;
    end
  end

  // reciprocal exponents
  for (genvar i = 0; i < 8; i++) begin : g_pivot
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reciprocal_valid && !reciprocal_form && reciprocal_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pivot[i] <= reciprocal_exponent;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_form
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reciprocal_valid && reciprocal_form && reciprocal_index[1:0] == 2'(b)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      form[b] <= reciprocal_exponent;
    end
  end

  // running maxima of the forward and back elements
  // The enables hold the compare of each write-back exponent with the maximum, behind the exponent adder
  // of the write-back, so these are the deepest gate enables of the table.
  for (genvar b = 0; b < 4; b++) begin : g_running
    logic [LANES-1:0] forward_hit;
    logic [LANES-1:0] back_hit;
    logic [11:0]      next_forward;
    logic [11:0]      next_back;
    logic             forward_clk;
    logic             back_clk;

    for (genvar k = 0; k < LANES; k++) begin : g_hit
      assign forward_hit[k] = update_valid[k] && update_index[k][1:0] == 2'(b) && update_kind[k] == KIND_FORWARD
                           && $signed(update_value[k]) > $signed(forward_max[b]);
      assign back_hit[k] = update_valid[k] && update_index[k][1:0] == 2'(b) && update_kind[k] == KIND_BACK
                        && $signed(update_value[k]) > $signed(back_max[b]);
    end

    always_comb begin
      next_forward = update_value[0];
      next_back = update_value[0];
      for (int k = 1; k < LANES; k++) begin
        if (forward_hit[k])
          next_forward = update_value[k];
        if (back_hit[k])
          next_back = update_value[k];
      end
      if (clear) begin
        next_forward = FLOOR;
        next_back = FLOOR;
      end
    end

    clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (clear || |forward_hit),
      .test_enable (scan_en),
      .gated_clk   (forward_clk)
    );

    clock_gate u_back_gate (
      .clk         (clk),
      .enable      (clear || |back_hit),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge forward_clk) begin
      forward_max[b] <= next_forward;
    end

    always_ff @(posedge back_clk) begin
      back_max[b] <= next_back;
    end
  end

  // one update per slot and per running maximum in a cycle
  logic collision;

  always_comb begin
    collision = 1'b0;
    for (int p = 0; p < LANES; p++)
      for (int q = p + 1; q < LANES; q++)
        if (update_valid[p] && update_valid[q] && update_kind[p] == update_kind[q]
            && (update_kind[p] == KIND_NUMERATOR || update_kind[p] == KIND_SLOT
                || update_kind[p] == KIND_FORWARD || update_kind[p] == KIND_BACK)
            && (update_kind[p] == KIND_NUMERATOR ? update_index[p] == update_index[q]
                                                 : update_slot[p] == update_slot[q]
                                                   || (update_kind[p] != KIND_SLOT
                                                       && update_index[p][1:0] == update_index[q][1:0])))
          collision = 1'b1;
  end

  // the check waits for the first reset, because the update ports carry arbitrary state before it
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  single_update : assert property (@(posedge clk) disable iff (!reset_seen) collision !== 1'b1);

endmodule
