module steering_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        host_reset,
  input  logic        scan_en,

  input  logic        store_request,
  input  logic        store_write,
  input  logic [6:0]  store_address,
  input  logic [63:0] store_write_data,
  output logic [63:0] store_read_data,

  input  logic        active_bank,
  input  logic        weight_bank,
  input  logic        host_request,
  input  logic        host_write,
  input  logic        host_weight,
  input  logic [4:0]  host_element,
  input  logic [31:0] host_write_data,
  input  logic [3:0]  host_strobe,
  output logic        host_acknowledge,
  output logic [31:0] host_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    MERGE,
    WRITE,
    DONE
  } state_t;

  state_t      state;
  logic [63:0] host_word;
  logic [6:0]  host_address;
  logic        host_read_slot;
  logic        host_write_slot;
  logic        abort;

  // host word address
  assign host_address = {1'b0, host_weight, host_weight ? weight_bank : ~active_bank, host_element[4:1]};

  // the sequencer always goes first
  assign host_read_slot = (state == READ) & ~store_request & ~abort;
  assign host_write_slot = (state == WRITE) & ~store_request & ~abort;

  // Host accesses stop as soon as a core reset is seen, so that an access answered with
  // SLVERR has not reached the macro.
  assign abort = ~host_request | hold | host_reset;

  // macro
  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  assign sram_enable = store_request | host_read_slot | host_write_slot;
  assign sram_write = store_request ? store_write : host_write_slot;
  assign sram_address = store_request ? store_address : host_address;
  assign sram_write_data = store_request ? store_write_data : host_word;

  sram_128x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // read data register
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_issued <= sram_enable & ~sram_write;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    store_read_data <= sram_read_data;
  end

  // host read-modify-write
  logic [63:0] merged_word;

  always_comb begin
    merged_word = store_read_data;
    for (int i = 0; i < 4; i++) begin
      if (host_write && host_strobe[i] && host_element[0]) begin
        merged_word[32 + 8*i +: 8] = host_write_data[8*i +: 8];
      end
      if (host_write && host_strobe[i] && !host_element[0]) begin
        merged_word[8*i +: 8] = host_write_data[8*i +: 8];
      end
    end
  end

  logic host_word_clk;

  clock_gate u_host_word_gate (
    .clk         (clk),
    .enable      (state == MERGE),
    .test_enable (scan_en),
    .gated_clk   (host_word_clk)
  );

  always_ff @(posedge host_word_clk) begin
    host_word <= merged_word;
  end

  assign host_read_data = host_element[0] ? host_word[63:32] : host_word[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      host_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!abort) begin
            state <= READ;
          end
        end
        READ: begin
          if (abort) begin
            state <= IDLE;
          end else if (host_read_slot) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          state <= abort ? IDLE : MERGE;
        end
        MERGE: begin
          if (abort) begin
            state <= IDLE;
          end else if (host_write) begin
            state <= WRITE;
          end else begin
            state <= DONE;
            host_acknowledge <= 1'b1;
          end
        end
        WRITE: begin
          if (abort) begin
            state <= IDLE;
          end else if (host_write_slot) begin
            state <= DONE;
            host_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!host_request) begin
            state <= IDLE;
            host_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
