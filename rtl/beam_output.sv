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

  // Beams 0 to WHOLE - 1 each come whole from lane b mod LANES, and the rest are split across the
  // lanes. A whole beam is taken straight from its lane's result register.
  localparam int WHOLE = (4 / LANES) * LANES;

  logic [3:0][LANES-1:0] hit;
  logic                  part_end;
  logic                  part_last;
  logic                  round_done;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit[b][lane] = result_valid[lane] & (result_beam[lane] == 2'(b)) & (b >= WHOLE || lane == b % LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_end <= 1'b0;
      part_last <= 1'b0;
    end else begin
      part_end <= result_end;
      part_last <= result_last;
    end
  end

  // beam values, held until they are rounded
  logic [3:0][79:0] completed;

  for (genvar b = 0; b < 4; b++) begin : g_beam
    logic        beam_clk;
    logic [79:0] value;

    assign completed[b] = value;

    if (b < WHOLE) begin : g_whole
      clock_gate u_beam_gate (
        .clk         (clk),
        .enable      (hit[b][b % LANES]),
        .test_enable (scan_en),
        .gated_clk   (beam_clk)
      );

      always_ff @(posedge beam_clk) begin
        value <= result_data[b % LANES];
      end
    end else begin : g_split
      logic [79:0] sum;

      always_comb begin
        sum[39:0] = value[39:0];
        sum[79:40] = value[79:40];
        for (int lane = 0; lane < LANES; lane++) begin
          sum[39:0] = sum[39:0] + (result_data[lane][39:0] & {40{hit[b][lane]}});
          sum[79:40] = sum[79:40] + (result_data[lane][79:40] & {40{hit[b][lane]}});
        end
      end

      clock_gate u_beam_gate (
        .clk         (clk),
        .enable      ((|hit[b]) | round_done | rst),
        .test_enable (scan_en),
        .gated_clk   (beam_clk)
      );

      // the sum is cleared once it has been rounded, which is before the first part of the next sample
      always_ff @(posedge beam_clk) begin
        if (rst || round_done) begin
          value <= '0;
        end else begin
          value <= sum;
        end
      end
    end
  end

  // last flag of the completed sample
  logic completed_clk;
  logic completed_last;

  clock_gate u_completed_gate (
    .clk         (clk),
    .enable      (part_end),
    .test_enable (scan_en),
    .gated_clk   (completed_clk)
  );

  always_ff @(posedge completed_clk) begin
    completed_last <= part_last;
  end

  // Rounding takes one beam a cycle in two steps, the shift in the cycle after the sample ends (or
  // after the beam before) and the round into the ring in the next. One-hot registers select the beam.
  logic [3:0] shift_select;
  logic [3:0] round_select;
  logic       rounding;
  logic [1:0] tail;
  logic [1:0] head;
  logic [1:0] ring_count;
  logic [2:0] occupancy;
  logic       out_valid;
  logic       load;
  logic       pop;

  assign shift_select = {round_select[2:0], part_end};
  assign rounding = |round_select;
  assign round_done = round_select[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      round_select <= '0;
    end else begin
      round_select <= shift_select;
    end
  end

  // The rounding shift 15 - Ew is clamped to -17..41, where every value of the 40-bit sum already
  // saturates or rounds to zero. It is registered a cycle ahead of its beam. The exponents change
  // only when the next segment's weights are solved, long after the last beat of this one.
  function automatic logic [6:0] beam_shift(input logic [11:0] exponent);
    if ($signed(exponent) > 12'sd32) begin
      return -7'sd17;
    end
    if ($signed(exponent) < -12'sd26) begin
      return 7'sd41;
    end
    return 7'(13'sd15 - 13'($signed(exponent)));
  endfunction

  logic [1:0]        next_beam;
  logic signed [6:0] round_shift;

  always_comb begin
    next_beam = 2'd0;
    for (int b = 0; b < 3; b++) begin
      if (shift_select[b]) begin
        next_beam = 2'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    round_shift <= beam_shift(beam_exponent[next_beam]);
  end

  logic [79:0] shift_value;

  always_comb begin
    shift_value = '0;
    for (int b = 0; b < 4; b++) begin
      shift_value = shift_value | (completed[b] & {80{shift_select[b]}});
    end
  end

  // First step of sat16(rne(value, shift)) for shift -17..41. The value is placed 18 bits up, so that
  // one right shift by shift + 17 covers both directions. It gives the low 16 bits of the quotient,
  // the round and sticky bits, and whether the quotient lies above or below 16 bits.
  function automatic logic [19:0] shifted(input logic [39:0] value, input logic signed [6:0] shift);
    logic [57:0] word;
    logic [5:0]  distance;
    logic        sticky;
    logic [56:0] quotient;
    logic        above;
    logic        below;

    word = {value, 18'd0};
    distance = 6'(shift + 7'sd17);
    sticky = 1'b0;
    for (int stage = 0; stage < 6; stage++) begin
      if (distance[stage]) begin
        sticky = sticky | ((word & ((58'd1 << (1 << stage)) - 58'd1)) != 58'd0);
        word = 58'($signed(word) >>> (1 << stage));
      end
    end
    quotient = word[57:1];
    above = !quotient[56] && quotient[56:15] != '0;
    below = quotient[56] && quotient[56:15] != '1;
    return {above, below, word[0], sticky, quotient[15:0]};
  endfunction

  // second step, round to nearest even and saturate
  function automatic logic [15:0] rounded(input logic [19:0] part);
    logic        above;
    logic        below;
    logic        guard;
    logic        sticky;
    logic [15:0] quotient;
    logic        round_up;

    {above, below, guard, sticky, quotient} = part;
    round_up = guard & (sticky | quotient[0]);
    if (above) begin
      return 16'h7FFF;
    end
    if (below) begin
      return 16'h8000;
    end
    if (quotient == 16'h7FFF) begin
      return 16'h7FFF;
    end
    return quotient + 16'(round_up);
  endfunction

  logic [19:0] shifted_re;
  logic [19:0] shifted_im;
  logic [15:0] round_re;
  logic [15:0] round_im;

  // The ring takes the shifted pair only in the cycle after a beam is selected, so the pair
  // loads only when one is.
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (|shift_select),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shifted_re <= shifted(shift_value[39:0], round_shift);
    shifted_im <= shifted(shift_value[79:40], round_shift);
  end

  assign round_re = rounded(shifted_re);
  assign round_im = rounded(shifted_im);

  // ring of three beats behind the output register
  logic [2:0][127:0] ring_data;
  logic [2:0]        ring_last;

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    for (genvar b = 0; b < 4; b++) begin : g_word
      logic        word_clk;
      logic [31:0] word;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (round_select[b] & (tail == 2'(entry))),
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(part_end && (|round_select[2:0])))
    else $error("beam_output: a sample ended while the last was still rounding");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(result_end && occupancy == 3'd4 && !pop))
    else $error("beam_output: a sample ended with no room for its beat");

  // a beam value must not change before it has been rounded
  for (genvar b = 0; b < 4; b++) begin : g_hold
    localparam logic [3:0] UNREAD = 4'((1 << b) - 1);

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      !((|hit[b]) && (b >= WHOLE ? part_end || rounding : |(shift_select & UNREAD))))
      else $error("beam_output: a result for beam %0d arrived before its last value was rounded", b);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (b < WHOLE && lane != b % LANES) begin : g_other
        assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
          !(result_valid[lane] && result_beam[lane] == 2'(b)))
          else $error("beam_output: beam %0d came from lane %0d", b, lane);
      end
    end
  end
endmodule
