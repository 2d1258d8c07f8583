module host_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  output logic             enable,
  output logic [31:0]      loading,
  output logic             active_bank,
  output logic             active_valid,
  output logic [31:0]      commit_count,

  input  logic             segment_start,
  input  logic             busy,
  input  logic             stall,
  input  logic             running_bank,
  input  logic [31:0]      segment_count,
  input  logic [31:0]      framing_errors,
  input  logic [31:0]      no_steering_count,
  input  logic [31:0]      substitute_count,
  input  logic [7:0]       matrix_exponent,
  input  logic [31:0]      weight_sequence,
  input  logic [31:0]      weight_commit,
  input  logic [3:0][11:0] weight_exponent,

  output logic             store_request,
  output logic             store_write,
  output logic             store_weight,
  output logic [4:0]       store_element,
  output logic [31:0]      store_write_data,
  output logic [3:0]       store_strobe,
  input  logic             store_acknowledge,
  input  logic [31:0]      store_read_data
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    STORE,
    RESPOND
  } phase_t;

  phase_t phase;

  // port registers
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [9:0]  aw_word;
  logic [9:0]  ar_word;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        awready_reg;
  logic        wready_reg;
  logic        arready_reg;
  logic        bvalid_reg;
  logic        rvalid_reg;

  // Readies fall with either reset and valids with the slave's own. A ready is only ever
  // high for one cycle at a time, so the registered valid shows whether that cycle took a
  // transfer before the ready can be raised again.
  assign s_axil_awready = awready_reg & ~rst & ~core_reset;
  assign s_axil_wready = wready_reg & ~rst & ~core_reset;
  assign s_axil_arready = arready_reg & ~rst & ~core_reset;
  assign s_axil_bvalid = bvalid_reg & ~rst;
  assign s_axil_rvalid = rvalid_reg & ~rst;

  always_ff @(posedge clk) begin
    awvalid_q <= s_axil_awvalid;
    wvalid_q <= s_axil_wvalid;
    arvalid_q <= s_axil_arvalid;
    awready_q <= s_axil_awready;
    wready_q <= s_axil_wready;
    arready_q <= s_axil_arready;
  end

  always_ff @(posedge clk) begin
    if (s_axil_awready) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_arready) begin
      ar_word <= s_axil_araddr[11:2];
    end
  end

  // The write ready toggles while the port is idle, so the data register loads only on a
  // transfer. Nothing reads it until the write has been taken.
  logic w_clk;

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (s_axil_wready & s_axil_wvalid),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata;
    w_strobe <= s_axil_wstrb;
  end

  // held requests
  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic start_write;
  logic start_read;

  assign aw_taken = awvalid_q & awready_q;
  assign w_taken = wvalid_q & wready_q;
  assign ar_taken = arvalid_q & arready_q;

  // a write waits for both halves, and goes ahead of a read
  assign start_write = (phase == IDLE) & aw_held & w_held;
  assign start_read = (phase == IDLE) & ar_held & ~aw_held & ~w_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (start_write) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else begin
        aw_held <= aw_held | aw_taken;
        w_held <= w_held | w_taken;
      end
      if (start_read) begin
        ar_held <= 1'b0;
      end else begin
        ar_held <= ar_held | ar_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      arready_reg <= 1'b0;
    end else begin
      awready_reg <= (phase == IDLE) & ~start_write & ~aw_held & ~aw_taken & ~awready_reg;
      wready_reg <= (phase == IDLE) & ~start_write & ~w_held & ~w_taken & ~wready_reg;
      arready_reg <= (phase == IDLE) & ~start_read & ~ar_held & ~ar_taken & ~arready_reg;
    end
  end

  // address decode
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] LOADING_WORD = 10'h003;
  localparam logic [9:0] COMMIT_WORD = 10'h004;
  localparam logic [9:0] SEGMENTS_WORD = 10'h005;
  localparam logic [9:0] FRAMING_WORD = 10'h006;
  localparam logic [9:0] NO_STEERING_WORD = 10'h007;
  localparam logic [9:0] SUBSTITUTES_WORD = 10'h008;
  localparam logic [9:0] MATRIX_EXP_WORD = 10'h009;
  localparam logic [9:0] COMMITS_WORD = 10'h00A;
  localparam logic [9:0] WEIGHT_SEQ_WORD = 10'h00B;
  localparam logic [9:0] WEIGHT_COMMIT_WORD = 10'h00C;
  localparam logic [9:0] WEIGHT_EXP01_WORD = 10'h00D;
  localparam logic [9:0] WEIGHT_EXP23_WORD = 10'h00E;
  localparam logic [9:0] REVISION_WORD = 10'h00F;

  // revision
  // Each bit of the metal revision is read from a tie cell of its own, so that a later
  // revision changes only wires and vias.
  localparam logic [7:0] BASE_RELEASE = 8'h13;
  localparam logic [7:0] METAL_REVISION = 8'h00;

  (* keep, dont_touch = "true" *) logic [7:0] metal_revision;

  for (genvar i = 0; i < 8; i++) begin : g_revision_bit
    tie_cell #(
      .VALUE (METAL_REVISION[i])
    ) u_revision_tie (
      .level (metal_revision[i])
    );
  end

  logic        pending;
  logic [1:0]  valid;
  logic        aw_steer;
  logic        ar_store;
  logic        steer_locked;
  logic [31:0] register_data;
  logic        register_hit;
  logic [31:0] status;

  assign aw_steer = aw_word[9:5] == 5'd2;
  assign ar_store = (ar_word[9:5] == 5'd2) | (ar_word[9:5] == 5'd4);

  // a running segment still reads the inactive bank after a configuration reset alone
  assign steer_locked = busy & (running_bank == ~active_bank);

  assign status = {25'd0, stall, core_reset, busy, active_bank, pending, valid};

  always_comb begin
    register_hit = 1'b1;
    register_data = '0;
    case (ar_word)
      ID_WORD: register_data = 32'h4D564452;
      CONTROL_WORD: register_data = {31'd0, enable};
      STATUS_WORD: register_data = status;
      LOADING_WORD: register_data = loading;
      COMMIT_WORD: register_data = '0;
      SEGMENTS_WORD: register_data = segment_count;
      FRAMING_WORD: register_data = framing_errors;
      NO_STEERING_WORD: register_data = no_steering_count;
      SUBSTITUTES_WORD: register_data = substitute_count;
      MATRIX_EXP_WORD: register_data = {{24{matrix_exponent[7]}}, matrix_exponent};
      COMMITS_WORD: register_data = commit_count;
      WEIGHT_SEQ_WORD: register_data = weight_sequence;
      WEIGHT_COMMIT_WORD: register_data = weight_commit;
      WEIGHT_EXP01_WORD: register_data = {4'd0, weight_exponent[1], 4'd0, weight_exponent[0]};
      WEIGHT_EXP23_WORD: register_data = {4'd0, weight_exponent[3], 4'd0, weight_exponent[2]};
      REVISION_WORD: register_data = {16'd0, BASE_RELEASE, metal_revision};
      default: register_hit = 1'b0;
    endcase
  end

  // byte merge
  function automatic logic [31:0] merge(input logic [31:0] old_data, input logic [31:0] new_data, input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        old_data[8*i +: 8] = new_data[8*i +: 8];
      end
    end
    return old_data;
  endfunction

  // host-owned registers and bank bits
  logic commit_taken;

  assign commit_taken = start_write & (aw_word == COMMIT_WORD) & ~pending & w_strobe[0] & w_data[0];

  assign active_valid = valid[active_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      loading <= '0;
    end else if (start_write) begin
      if (aw_word == CONTROL_WORD && w_strobe[0]) begin
        enable <= w_data[0];
      end
      if (aw_word == LOADING_WORD) begin
        loading <= merge(loading, w_data, w_strobe);
      end
    end
  end

  // The swap reads PENDING as it stood before this edge, so a commit written on the
  // edge of a segment start waits for the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      valid <= 2'b00;
      pending <= 1'b0;
      commit_count <= '0;
    end else if (segment_start && pending) begin
      active_bank <= ~active_bank;
      pending <= 1'b0;
      commit_count <= commit_count + 32'd1;
    end else if (commit_taken) begin
      valid[~active_bank] <= 1'b1;
      pending <= 1'b1;
    end
  end

  // transfer service and responses
  logic store_done;

  assign store_done = store_request & store_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      bvalid_reg <= 1'b0;
      rvalid_reg <= 1'b0;
      store_request <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_write) begin
            if (aw_steer && !pending && !steer_locked) begin
              phase <= STORE;
            end else begin
              phase <= RESPOND;
              bvalid_reg <= 1'b1;
            end
          end else if (start_read) begin
            if (ar_store) begin
              phase <= STORE;
            end else begin
              phase <= RESPOND;
              rvalid_reg <= 1'b1;
            end
          end
        end
        STORE: begin
          if (store_done || core_reset) begin
            store_request <= 1'b0;
            phase <= RESPOND;
            bvalid_reg <= store_write;
            rvalid_reg <= ~store_write;
          end else if (!store_request && !store_acknowledge) begin
            store_request <= 1'b1;
          end
        end
        default: begin
          if (s_axil_bvalid && s_axil_bready) begin
            bvalid_reg <= 1'b0;
            phase <= IDLE;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            rvalid_reg <= 1'b0;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // response words
  always_ff @(posedge clk) begin
    if (start_write) begin
      s_axil_bresp <= SLVERR;
      if (aw_word == CONTROL_WORD || aw_word == LOADING_WORD || (aw_word == COMMIT_WORD && !pending)) begin
        s_axil_bresp <= OKAY;
      end
    end else if (phase == STORE) begin
      s_axil_bresp <= store_done ? OKAY : SLVERR;
    end
  end

  logic read_response_clk;

  clock_gate u_read_response_gate (
    .clk         (clk),
    .enable      (start_read | (phase == STORE)),
    .test_enable (scan_en),
    .gated_clk   (read_response_clk)
  );

  always_ff @(posedge read_response_clk) begin
    if (start_read) begin
      s_axil_rdata <= register_data;
      s_axil_rresp <= register_hit ? OKAY : SLVERR;
    end else begin
      s_axil_rdata <= store_done ? store_read_data : '0;
      s_axil_rresp <= store_done ? OKAY : SLVERR;
    end
  end

  // store access fields
  always_ff @(posedge clk) begin
    if (start_write) begin
      store_write <= 1'b1;
      store_weight <= 1'b0;
      store_element <= aw_word[4:0];
    end else if (start_read) begin
      store_write <= 1'b0;
      store_weight <= ar_word[7];
      store_element <= ar_word[4:0];
    end
  end

  logic store_data_clk;

  clock_gate u_store_data_gate (
    .clk         (clk),
    .enable      (start_write),
    .test_enable (scan_en),
    .gated_clk   (store_data_clk)
  );

  always_ff @(posedge store_data_clk) begin
    store_write_data <= w_data;
    store_strobe <= w_strobe;
  end

endmodule
