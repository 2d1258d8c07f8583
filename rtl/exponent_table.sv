module exponent_table #(
  parameter int LANES = 3
) (
  input  logic                            clk,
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

    for (genvar k = 0; k < LANES; k++) begin : g_hit
      assign hit[k] = update_valid[k]
                    & (update_kind[k] == KIND_SLOT || update_kind[k] == KIND_FORWARD || update_kind[k] == KIND_BACK)
                    & (update_slot[k] == 5'(s));
    end

    always_comb begin
      next_value = element[s];
      for (int k = 0; k < LANES; k++)
        if (hit[k])
          next_value = update_value[k];
    end

    always_ff @(posedge clk) begin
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

    for (genvar k = 0; k < LANES; k++) begin : g_hit
      assign hit[k] = update_valid[k] & (update_kind[k] == KIND_NUMERATOR) & (update_index[k] == 3'(i));
    end

    always_comb begin
      next_value = numerator[i];
      for (int k = 0; k < LANES; k++)
        if (hit[k])
          next_value = update_value[k];
    end

    always_ff @(posedge clk) begin
      numerator[i] <= next_value;
    end
  end

  // reciprocal exponents
  always_ff @(posedge clk) begin
    if (reciprocal_valid && !reciprocal_form)
      pivot[reciprocal_index] <= reciprocal_exponent;
    if (reciprocal_valid && reciprocal_form)
      form[reciprocal_index[1:0]] <= reciprocal_exponent;
  end

  // running maxima of the forward and back elements
  for (genvar b = 0; b < 4; b++) begin : g_running
    logic [11:0] next_forward;
    logic [11:0] next_back;

    always_comb begin
      next_forward = forward_max[b];
      next_back = back_max[b];
      for (int k = 0; k < LANES; k++) begin
        if (update_valid[k] && update_index[k][1:0] == 2'(b)) begin
          if (update_kind[k] == KIND_FORWARD && $signed(update_value[k]) > $signed(forward_max[b]))
            next_forward = update_value[k];
          if (update_kind[k] == KIND_BACK && $signed(update_value[k]) > $signed(back_max[b]))
            next_back = update_value[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        forward_max[b] <= FLOOR;
        back_max[b] <= FLOOR;
      end
      else begin
        forward_max[b] <= next_forward;
        back_max[b] <= next_back;
      end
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

  single_update : assert property (@(posedge clk) collision !== 1'b1);

endmodule
