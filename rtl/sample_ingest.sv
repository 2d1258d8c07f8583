module sample_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         scan_en,
  input  logic         enable,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         write,
  output logic         write_bank,
  output logic [6:0]   write_address,
  output logic [255:0] write_data,

  output logic [1:0]   bank_full,
  input  logic         bank_release,
  input  logic         release_bank,
  output logic [31:0]  framing_errors,
  output logic         stall
);

  // beat register
  logic ready_reg;
  logic tvalid_q;
  logic tready_q;
  logic tlast_q;
  logic beat_clk;

  assign s_axis_tready = ready_reg & ~hold;

  always_ff @(posedge clk) begin
    tvalid_q <= s_axis_tvalid;
    tready_q <= s_axis_tready;
  end

  // The beat is read only after a transfer, so the register loads on transfers alone.
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (s_axis_tready & s_axis_tvalid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    write_data <= s_axis_tdata;
    tlast_q <= s_axis_tlast;
  end

  // framing
  logic       taken;
  logic [6:0] position;
  logic       discarding;
  logic       fill_bank;
  logic       at_end;
  logic       complete;
  logic       framing_error;

  assign taken = tvalid_q & tready_q;
  assign at_end = position == 7'd127;
  assign complete = taken & ~discarding & tlast_q & at_end;
  assign framing_error = taken & ~discarding & (tlast_q ^ at_end);

  assign write = taken & ~discarding;
  assign write_bank = fill_bank;
  assign write_address = position;

  logic [6:0] position_next;
  logic       discarding_next;
  logic       fill_bank_next;
  logic [1:0] bank_full_next;

  always_comb begin
    position_next = position;
    discarding_next = discarding;
    fill_bank_next = fill_bank;
    bank_full_next = bank_full;
    if (taken) begin
      if (discarding) begin
        discarding_next = ~tlast_q;
      end else if (complete) begin
        position_next = '0;
        fill_bank_next = ~fill_bank;
        bank_full_next[fill_bank] = 1'b1;
      end else if (framing_error) begin
        position_next = '0;
        discarding_next = ~tlast_q;
      end else begin
        position_next = position + 7'd1;
      end
    end
    if (bank_release) begin
      bank_full_next[release_bank] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      discarding <= 1'b0;
      fill_bank <= 1'b0;
      bank_full <= 2'b00;
    end else begin
      position <= position_next;
      discarding <= discarding_next;
      fill_bank <= fill_bank_next;
      bank_full <= bank_full_next;
    end
  end

  logic framing_clk;

  clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (rst | framing_error),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (rst) begin
      framing_errors <= '0;
    end else begin
      framing_errors <= framing_errors + 32'd1;
    end
  end

  // Ready is a register, so a beat taken on this edge is still unseen. Where that beat
  // can close the segment and the other bank is full, ready falls for one cycle.
  logic room;
  logic may_close;

  assign may_close = s_axis_tready & ~discarding_next & (position_next == 7'd127) & bank_full_next[~fill_bank_next];
  assign room = ~bank_full_next[fill_bank_next] & ~may_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= enable & room;
    end
  end

  // stall
  // A beat offered while the bank being filled is full sets the flag, and it holds until
  // enable is cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= enable & (stall | (s_axis_tvalid & bank_full[fill_bank]));
    end
  end

endmodule
