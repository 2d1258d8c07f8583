module beam_output #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][1:0]  result_beam,
  input  logic [LANES-1:0][79:0] result_data,
  input  logic                   result_end,
  input  logic                   result_last,
  input  logic [3:0][11:0]       beam_exponent,
  output logic                   beam_ready,

  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready
);

  // assertions wait for the first reset, because the state before it is arbitrary
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // result registers, with the beam decoded ahead
  logic [3:0][LANES-1:0]  hit;
  logic [LANES-1:0][79:0] part;
  logic                   part_end;
  logic                   part_last;
  logic                   part_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= '0;
      part_end <= 1'b0;
      part_last <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          hit[b][lane] <= result_valid[lane] & (result_beam[lane] == 2'(b));
        end
      end
      part_end <= result_end;
      part_last <= result_last;
    end
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (|result_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part <= result_data;
  end

  // split-beam sums
  logic [3:0][79:0] sum;
  logic [3:0][79:0] completed;

  for (genvar b = 0; b < 4; b++) begin : g_beam
    logic [79:0] accumulator;
    logic        accumulator_clk;

    always_comb begin
      sum[b][39:0] = accumulator[39:0];
      sum[b][79:40] = accumulator[79:40];
      for (int lane = 0; lane < LANES; lane++) begin
        sum[b][39:0] = sum[b][39:0] + (part[lane][39:0] & {40{hit[b][lane]}});
        sum[b][79:40] = sum[b][79:40] + (part[lane][79:40] & {40{hit[b][lane]}});
      end
    end

    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      ((|hit[b]) | part_end | rst),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (rst || part_end) begin
        accumulator <= '0;
      end else begin
        accumulator <= sum[b];
      end
    end
  end

  // completed sample
  logic            completed_clk;
  logic            completed_last;
  logic [3:0][6:0] completed_shift;

  clock_gate u_completed_gate (
    .clk         (clk),
    .enable      (part_end),
    .test_enable (scan_en),
    .gated_clk   (completed_clk)
  );

  // The rounding shift 15 - Ew is clamped to -17..41, where every value of the
  // 40-bit sum already saturates or rounds to zero.
  always_ff @(posedge completed_clk) begin
    completed <= sum;
    completed_last <= part_last;
    for (int b = 0; b < 4; b++) begin
      if ($signed(beam_exponent[b]) > 12'sd32) begin
        completed_shift[b] <= -7'sd17;
      end else if ($signed(beam_exponent[b]) < -12'sd26) begin
        completed_shift[b] <= 7'sd41;
      end else begin
        completed_shift[b] <= 7'(13'sd15 - 13'($signed(beam_exponent[b])));
      end
    end
  end

  // rounding, one beam a cycle
  logic       rounding;
  logic [1:0] round_beam;
  logic [1:0] tail;
  logic [1:0] head;
  logic [1:0] ring_count;
  logic [2:0] occupancy;
  logic       out_valid;
  logic       load;
  logic       pop;
  logic       round_done;

  assign round_done = rounding & (round_beam == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      rounding <= 1'b0;
      round_beam <= '0;
    end else if (part_end) begin
      rounding <= 1'b1;
      round_beam <= '0;
    end else begin
      rounding <= rounding & ~round_done;
      round_beam <= round_beam + 2'(rounding);
    end
  end

  logic [15:0] round_re;
  logic [15:0] round_im;

  // sat16(rne(value, shift)) for shift -17..41, with the value placed 18 bits up so that
  // one right shift by shift + 17 covers both directions
  function automatic logic [15:0] rounded(input logic [39:0] value, input logic signed [6:0] shift);
    logic [57:0] word;
    logic [5:0]  distance;
    logic        sticky;
    logic        guard;
    logic [56:0] quotient;
    logic        round_up;
    logic        high_ones;
    logic        high_zeros;

    word = {value, 18'd0};
    distance = 6'(shift + 7'sd17);
    sticky = 1'b0;
    for (int stage = 0; stage < 6; stage++) begin
      if (distance[stage]) begin
        sticky = sticky | ((word & ((58'd1 << (1 << stage)) - 58'd1)) != 58'd0);
        word = 58'($signed(word) >>> (1 << stage));
      end
    end
    guard = word[0];
    quotient = word[57:1];
    round_up = guard & (sticky | quotient[0]);

    high_ones = &quotient[56:15];
    high_zeros = ~|quotient[56:15];
    if (!quotient[56] && !high_zeros) begin
      return 16'h7FFF;
    end
    if (quotient[56] && !high_ones) begin
      return 16'h8000;
    end
    if (quotient[15:0] == 16'h7FFF) begin
      return 16'h7FFF;
    end
    return quotient[15:0] + 16'(round_up);
  endfunction

  assign round_re = rounded(completed[round_beam][39:0], completed_shift[round_beam]);
  assign round_im = rounded(completed[round_beam][79:40], completed_shift[round_beam]);

  // ring of three beats behind the output register
  logic [2:0][127:0] ring_data;
  logic [2:0]        ring_last;

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    for (genvar b = 0; b < 4; b++) begin : g_word
      logic        word_clk;
      logic [31:0] word;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (rounding & (tail == 2'(entry)) & (round_beam == 2'(b))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= {round_im, round_re};
      end

      assign ring_data[entry][32*b +: 32] = word;

      if (b == 0) begin : g_last
        logic last;

        always_ff @(posedge word_clk) begin
          last <= completed_last;
        end

        assign ring_last[entry] = last;
      end
    end
  end

  // output register at the pins
  logic out_clk;

  // valid may only fall with the reset of the logic behind it, never ahead of it
  assign m_axis_tvalid = out_valid & ~rst;
  assign pop = m_axis_tvalid & m_axis_tready;
  assign load = (~out_valid | pop) & (ring_count != 2'd0);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    case (head)
      2'd0: begin
        m_axis_tdata <= ring_data[0];
      end
      2'd1: begin
        m_axis_tdata <= ring_data[1];
      end
      default: begin
        m_axis_tdata <= ring_data[2];
      end
    endcase
  end

  // tlast is reset, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      case (head)
        2'd0: begin
          m_axis_tlast <= ring_last[0];
        end
        2'd1: begin
          m_axis_tlast <= ring_last[1];
        end
        default: begin
          m_axis_tlast <= ring_last[2];
        end
      endcase
    end
  end

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      ring_count <= '0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        head <= next_entry(head);
      end else if (pop) begin
        out_valid <= 1'b0;
      end
      if (round_done) begin
        tail <= next_entry(tail);
      end
      ring_count <= ring_count + 2'(round_done) - 2'(load);
    end
  end

  // Beats held or on their way, counted from the end of a sample at the core. The core starts
  // a sample only with room for it and for one more still in its lanes.
  logic [2:0] occupancy_next;

  assign occupancy_next = occupancy + 3'(result_end) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      beam_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      beam_ready <= occupancy_next <= 3'd2;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(part_end && rounding && round_beam != 2'd3))
    else $error("beam_output: a sample ended while the last was still rounding");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(result_end && occupancy == 3'd4 && !pop))
    else $error("beam_output: a sample ended with no room for its beat");
endmodule
