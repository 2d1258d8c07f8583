module normalizer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        start,
  input  logic [5:0]  stored,
  input  logic        exponent_valid,
  input  logic [7:0]  exponent,
  output logic        read,
  output logic [6:0]  read_address,
  input  logic        read_ready,
  input  logic [39:0] read_data,
  output logic        write,
  output logic [6:0]  write_address,
  output logic [31:0] write_data,
  input  logic        grant
);

  localparam logic [2:0] STATE_REAL = 3'd0;
  localparam logic [2:0] STATE_IMAGINARY = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_SHIFT = 3'd3;
  localparam logic [2:0] STATE_ROUND = 3'd4;
  localparam logic [2:0] STATE_WRITE = 3'd5;
  localparam logic [2:0] STATE_DONE = 3'd6;

  // covariance entries are stored diagonal first, then the lower triangle column by column
  function automatic logic [6:0] file_address(input logic [5:0] e);
    case (e)
      6'd0: file_address = 7'd0;
      6'd1: file_address = 7'd2;
      6'd2: file_address = 7'd5;
      6'd3: file_address = 7'd9;
      6'd4: file_address = 7'd14;
      6'd5: file_address = 7'd20;
      6'd6: file_address = 7'd27;
      6'd7: file_address = 7'd35;
      6'd8: file_address = 7'd1;
      6'd9: file_address = 7'd3;
      6'd10: file_address = 7'd6;
      6'd11: file_address = 7'd10;
      6'd12: file_address = 7'd15;
      6'd13: file_address = 7'd21;
      6'd14: file_address = 7'd28;
      6'd15: file_address = 7'd4;
      6'd16: file_address = 7'd7;
      6'd17: file_address = 7'd11;
      6'd18: file_address = 7'd16;
      6'd19: file_address = 7'd22;
      6'd20: file_address = 7'd29;
      6'd21: file_address = 7'd8;
      6'd22: file_address = 7'd12;
      6'd23: file_address = 7'd17;
      6'd24: file_address = 7'd23;
      6'd25: file_address = 7'd30;
      6'd26: file_address = 7'd13;
      6'd27: file_address = 7'd18;
      6'd28: file_address = 7'd24;
      6'd29: file_address = 7'd31;
      6'd30: file_address = 7'd19;
      6'd31: file_address = 7'd25;
      6'd32: file_address = 7'd32;
      6'd33: file_address = 7'd26;
      6'd34: file_address = 7'd33;
      default: file_address = 7'd34;
    endcase
  endfunction

  // sat16(rne(v, e)) is taken as rne(v * 2^14, e + 14), so a negative e needs no left shift. the first
  // step keeps the quotient limited to 17 bits with its round-up bit, and the second adds and saturates.
  function automatic logic [17:0] shift_part(input logic [39:0] value, input logic [5:0] amount);
    logic signed [53:0] wide;
    logic signed [53:0] quotient;
    logic               half;
    logic               sticky;
    logic [16:0]        limited;
    wide = {value, 14'd0};
    quotient = wide >>> amount;
    half = 1'b0;
    sticky = 1'b0;
    for (int i = 0; i < 54; i++) begin
      if (i + 1 == int'(amount))
        half = wide[i];
      if (i + 2 <= int'(amount) && wide[i])
        sticky = 1'b1;
    end
    if (quotient > 54'sd65535)
      limited = 17'h0ffff;
    else if (quotient < -54'sd65536)
      limited = 17'h10000;
    else
      limited = quotient[16:0];
    shift_part = {half && (sticky || quotient[0]), limited};
  endfunction

  function automatic logic [15:0] finish_part(input logic [17:0] shifted);
    logic signed [17:0] rounded;
    rounded = signed'({shifted[16], shifted[16:0]}) + signed'({17'd0, shifted[17]});
    if (rounded > 18'sd32767)
      finish_part = 16'h7fff;
    else if (rounded < -18'sd32768)
      finish_part = 16'h8000;
    else
      finish_part = rounded[15:0];
  endfunction

  logic [2:0]  state;
  logic [5:0]  entry;
  logic [1:0]  real_arrival;
  logic [1:0]  imaginary_arrival;
  logic [39:0] real_part;
  logic [39:0] imaginary_part;

  assign read = (state == STATE_REAL && entry < stored && exponent_valid && read_ready)
             || (state == STATE_IMAGINARY && read_ready);
  assign read_address = {entry, state == STATE_IMAGINARY};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      state <= STATE_REAL;
      entry <= 6'd0;
    end
    else begin
      case (state)
        STATE_REAL: begin
          if (read)
            state <= STATE_IMAGINARY;
        end
        STATE_IMAGINARY: begin
          if (read)
            state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          if (imaginary_arrival[1])
            state <= STATE_SHIFT;
        end
        STATE_SHIFT: begin
          state <= STATE_ROUND;
        end
        STATE_ROUND: begin
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          if (grant) begin
            entry <= entry + 6'd1;
            state <= entry == 6'd35 ? STATE_DONE : STATE_REAL;
          end
        end
        default: state <= STATE_DONE;
      endcase
    end
  end

  // read data arrives two cycles after the request
  always_ff @(posedge clk) begin
    if (rst || start) begin
      real_arrival <= 2'b00;
      imaginary_arrival <= 2'b00;
    end
    else begin
      real_arrival <= {real_arrival[0], read && state == STATE_REAL};
      imaginary_arrival <= {imaginary_arrival[0], read && state == STATE_IMAGINARY};
    end
  end

  logic real_clk;
  logic imaginary_clk;

  clock_gate u_real_gate (
    .clk         (clk),
    .enable      (real_arrival[1]),
    .test_enable (scan_en),
    .gated_clk   (real_clk)
  );

  clock_gate u_imaginary_gate (
    .clk         (clk),
    .enable      (imaginary_arrival[1]),
    .test_enable (scan_en),
    .gated_clk   (imaginary_clk)
  );

  always_ff @(posedge real_clk) begin
    real_part <= read_data;
  end

  always_ff @(posedge imaginary_clk) begin
    imaginary_part <= read_data;
  end

  logic [5:0]  amount;
  logic [17:0] real_shifted;
  logic [17:0] imaginary_shifted;

  always_ff @(posedge clk) begin
    amount <= 6'(exponent + 8'd14);
  end

  // one shifter, the real part in the cycle that the imaginary part arrives and that part a cycle later
  logic        shift_real;
  logic [17:0] shifted;

  assign shift_real = state == STATE_WAIT && imaginary_arrival[1];
  assign shifted = shift_part(shift_real ? real_part : imaginary_part, amount);

  logic real_shifted_clk;
  logic imaginary_shifted_clk;

  clock_gate u_real_shifted_gate (
    .clk         (clk),
    .enable      (shift_real),
    .test_enable (scan_en),
    .gated_clk   (real_shifted_clk)
  );

  clock_gate u_imaginary_shifted_gate (
    .clk         (clk),
    .enable      (state == STATE_SHIFT),
    .test_enable (scan_en),
    .gated_clk   (imaginary_shifted_clk)
  );

  always_ff @(posedge real_shifted_clk) begin
    real_shifted <= shifted;
  end

  always_ff @(posedge imaginary_shifted_clk) begin
    imaginary_shifted <= shifted;
  end

  // write word
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (state == STATE_ROUND),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= file_address(entry);
    write_data <= {finish_part(imaginary_shifted), finish_part(real_shifted)};
  end

  assign write = state == STATE_WRITE;

endmodule
