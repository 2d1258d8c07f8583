module beam_load_check #(
  parameter int LANES = 3
) (
  input logic                    clk,
  input logic                    rst,
  input logic [LANES-1:0]        result_valid,
  input logic [LANES-1:0][1:0]   result_beam,
  input logic [LANES-1:0]        lane_raw_valid,
  input logic [LANES-1:0][7:0]   lane_raw_tag
);

  localparam int WHOLE = (4 / LANES) * LANES;
  localparam logic [3:0] APPLY_KIND = 4'b1111;

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // The beam output loads whole beam b from lane b mod LANES whenever that lane's result names it.
  // Covariance results share the raw result path, so the load must follow the kind in the lane's own tag.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic whole_load;

    assign whole_load = result_valid[k] && int'(result_beam[k]) < WHOLE && int'(result_beam[k]) % LANES == k;

    whole_beam_from_apply : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
        whole_load |-> lane_raw_valid[k] && lane_raw_tag[k][7:4] == APPLY_KIND)
      else $error("whole beam %0d loaded from lane %0d with tag %h, not an apply result", result_beam[k], k,
                  lane_raw_tag[k]);
  end

endmodule

bind mvdr_core beam_load_check #(.LANES(LANES)) u_beam_load_check (
  .clk            (clk),
  .rst            (rst),
  .result_valid   (result_valid),
  .result_beam    (result_beam),
  .lane_raw_valid (lane_raw_valid),
  .lane_raw_tag   (lane_raw_tag)
);
