module stall_check (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        s_axis_tvalid,
  input logic        s_axis_tlast,
  input logic        s_axis_tready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic        enable,
  input logic        stall
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FULL = 2'd1;
  localparam logic [1:0] UNKNOWN = 2'd2;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam int STALL_BIT = 6;

  longint cycle = 0;

  // core reset from the port
  // Bit k is core_rst_n sampled low k + 1 edges back. The core logic is in reset at an edge
  // three after one that sampled the port low, and ready is held low after any of the last four.
  logic [2:0] reset_samples = '0;
  logic       in_reset;
  logic       hold;

  assign in_reset = reset_samples[2];
  assign hold = core_rst_n !== 1'b1 || reset_samples != '0;

  // configuration reset from the port
  // The slave is reset at the cfg_clk edge after one that sampled cfg_rst_n low, which clears
  // CONTROL, so every core_clk edge before the next cfg_clk edge samples ENABLE clear.
  logic cfg_sampled_low = 1'b0;
  logic control_cleared = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_sampled_low <= cfg_rst_n !== 1'b1;
    control_cleared <= cfg_sampled_low;
  end

  // record of the last core_clk edge
  logic       primed = 1'b0;
  logic       last_primed = 1'b0;
  logic       last_reset = 1'b0;
  logic       last_hold = 1'b0;
  logic       last_enable = 1'b0;
  logic       last_valid = 1'b0;
  logic       last_taken = 1'b0;
  logic       last_tlast = 1'b0;
  logic       last_stall = 1'b0;
  logic       last_switch = 1'b0;
  logic       last_may_close = 1'b0;
  logic       last_cleared = 1'b0;
  logic [1:0] last_base = UNKNOWN;
  logic [1:0] last_before = UNKNOWN;
  longint     last_cycle = 0;

  // framing, one edge behind the transfers
  logic [6:0] position = '0;
  logic       discarding = 1'b0;

  // bank being filled
  // Ready after an edge with ENABLE set before it is high exactly when the bank being filled is
  // free after it, but for the one-cycle drop before beat 127 is written and the reset hold, so
  // it tells when a full bank was freed. The bank being filled turns full only where the banks
  // change over, so one found full after an edge was full before it too. Where ready tells
  // nothing, the state stays unknown, and a beat offered then leaves the edge undecided.
  logic       ready_says_full;
  logic [1:0] last_after;
  logic [1:0] last_sampled;

  always_comb begin
    ready_says_full = last_enable === 1'b1 && !last_hold && !last_may_close && s_axis_tready === 1'b0;
    if (last_reset || s_axis_tready === 1'b1)
      last_after = FREE;
    else if (ready_says_full)
      last_after = FULL;
    else if (last_base == FREE)
      last_after = FREE;
    else
      last_after = UNKNOWN;
    last_sampled = last_before;
    if (last_before == UNKNOWN && !last_switch && !last_reset && last_after == FULL)
      last_sampled = FULL;
  end

  // rule at the last edge
  logic checked;
  logic enabled;
  logic blocked;
  logic undecided;

  assign checked = last_primed && !last_reset;
  assign enabled = checked && last_enable === 1'b1;
  assign blocked = enabled && last_valid && last_sampled == FULL;
  assign undecided = enabled && last_valid && last_sampled == UNKNOWN && last_stall !== 1'b1;

  // counts for the summary
  int edges = 0;
  int sets = 0;
  int enable_clears = 0;
  int configuration_clears = 0;
  int core_reset_clears = 0;
  int undecided_edges = 0;
  int status_reads = 0;
  int boundary_reads = 0;

  always @(posedge core_clk) begin
    logic       banks_change;
    logic [6:0] position_next;
    logic       discarding_next;
    logic [1:0] base;

    cycle <= cycle + 1;
    reset_samples <= {reset_samples[1:0], core_rst_n !== 1'b1};

    // beat taken at the last edge
    banks_change = 1'b0;
    position_next = position;
    discarding_next = discarding;
    if (in_reset) begin
      position_next = '0;
      discarding_next = 1'b0;
    end else if (last_taken) begin
      if (discarding) begin
        discarding_next = !last_tlast;
      end else if (position == 7'd127) begin
        position_next = '0;
        banks_change = last_tlast;
        discarding_next = !last_tlast;
      end else if (last_tlast) begin
        position_next = '0;
      end else begin
        position_next = position + 7'd1;
      end
    end

    if (in_reset)
      base = FREE;
    else if (banks_change || last_after != FREE)
      base = UNKNOWN;
    else
      base = FREE;

    position <= position_next;
    discarding <= discarding_next;
    primed <= primed || in_reset;

    last_primed <= primed || in_reset;
    last_reset <= in_reset;
    last_hold <= hold;
    last_enable <= enable;
    last_valid <= s_axis_tvalid === 1'b1;
    last_taken <= s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    last_tlast <= s_axis_tlast === 1'b1;
    last_stall <= stall;
    last_switch <= banks_change;
    last_may_close <= s_axis_tready === 1'b1 && !discarding_next && position_next == 7'd127;
    last_cleared <= control_cleared;
    last_base <= base;
    last_before <= last_after;
    last_cycle <= cycle;

    // counts
    if (last_primed) begin
      if (!last_reset)
        edges <= edges + 1;
      if (last_stall === 1'b0 && stall === 1'b1)
        sets <= sets + 1;
      if (last_stall === 1'b1 && stall === 1'b0) begin
        if (last_reset)
          core_reset_clears <= core_reset_clears + 1;
        else if (last_cleared)
          configuration_clears <= configuration_clears + 1;
        else
          enable_clears <= enable_clears + 1;
      end
      if (undecided)
        undecided_edges <= undecided_edges + 1;
    end
  end

  // each core_clk edge checks the flag that the last one left
  cleared_at_core_reset : assert property (@(posedge core_clk) last_primed && last_reset |-> stall === 1'b0)
    else $error("stall check: STALL is %b after the core reset edge at cycle %0d",
                $sampled(stall), $sampled(last_cycle));

  enable_known : assert property (@(posedge core_clk) checked |-> !$isunknown(last_enable))
    else $error("stall check: ENABLE is unknown at cycle %0d", $sampled(last_cycle));

  cleared_by_enable : assert property (@(posedge core_clk) checked && last_enable === 1'b0 |-> stall === 1'b0)
    else $error("stall check: STALL is %b after cycle %0d, which sampled ENABLE clear",
                $sampled(stall), $sampled(last_cycle));

  set_by_blocked_beat : assert property (@(posedge core_clk) blocked |-> stall === 1'b1)
    else $error("stall check: STALL is %b after cycle %0d, which sampled a beat offered with ENABLE set and %s",
                $sampled(stall), $sampled(last_cycle), "the bank being filled full");

  kept_when_set : assert property (@(posedge core_clk) enabled && last_stall === 1'b1 |-> stall === 1'b1)
    else $error("stall check: STALL fell after cycle %0d with ENABLE set and no reset", $sampled(last_cycle));

  kept_when_clear : assert property (@(posedge core_clk)
      enabled && last_stall === 1'b0 && !(last_valid && last_sampled != FREE) |-> stall === 1'b0)
    else $error("stall check: STALL is %b after cycle %0d, which sampled %s", $sampled(stall), $sampled(last_cycle),
                $sampled(last_valid) ? "a beat offered with the bank being filled free" : "no beat offered");

  cleared_by_configuration_reset : assert property (@(posedge core_clk)
      last_primed && last_cleared |-> last_enable === 1'b0 && stall === 1'b0)
    else $error("stall check: ENABLE %b and STALL %b after cycle %0d, a core_clk edge after the slave's reset",
                $sampled(last_enable), $sampled(stall), $sampled(last_cycle));

  // The model reads ready as the state of the bank being filled, so a ready that breaks its rule
  // would make every later verdict unsound.
  ready_with_free_bank : assert property (@(posedge core_clk) checked && last_base == FREE |-> !ready_says_full)
    else $error("stall check: s_axis_tready is low after cycle %0d with ENABLE set and the bank being filled free",
                $sampled(last_cycle));

  // STATUS reads
  logic   read_status = 1'b0;
  logic   last_rvalid = 1'b0;
  logic   last_rready = 1'b0;
  logic   stall_at_load = 1'b0;
  longint load_cycle = 0;
  logic   loaded;

  assign loaded = s_axil_rvalid === 1'b1 && (last_rvalid !== 1'b1 || last_rready === 1'b1) && read_status;

  always @(posedge cfg_clk) begin
    if (cfg_sampled_low)
      read_status <= 1'b0;
    else if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
      read_status <= s_axil_araddr[11:2] == STATUS_WORD;
    last_rvalid <= s_axil_rvalid;
    last_rready <= s_axil_rready;
    stall_at_load <= stall;
    load_cycle <= cycle;
    if (loaded) begin
      status_reads <= status_reads + 1;
      if (stall_at_load !== last_stall)
        boundary_reads <= boundary_reads + 1;
    end
  end

  status_read_before_edge : assert property (@(posedge cfg_clk)
      loaded |-> s_axil_rdata[STALL_BIT] === stall_at_load)
    else $error("stall check: a STATUS read loaded at cycle %0d returns STALL %b, but the flag stood at %b before it",
                $sampled(load_cycle), $sampled(s_axil_rdata[STALL_BIT]), $sampled(stall_at_load));

  final
    $display("stall check: %0d edges out of reset, %0d sets, %s, %s", edges, sets,
             $sformatf("%0d clears by ENABLE, %0d by a configuration reset and %0d by a core reset",
                       enable_clears, configuration_clears, core_reset_clears),
             $sformatf("%0d STATUS reads (%0d at an edge that moved the flag), %0d edges undecided",
                       status_reads, boundary_reads, undecided_edges));

endmodule

bind turin_mvdr stall_check u_stall_check (
  .core_clk       (core_clk),
  .cfg_clk        (cfg_clk),
  .core_rst_n     (core_rst_n),
  .cfg_rst_n      (cfg_rst_n),
  .s_axis_tvalid  (s_axis_tvalid),
  .s_axis_tlast   (s_axis_tlast),
  .s_axis_tready  (s_axis_tready),
  .s_axil_araddr  (s_axil_araddr),
  .s_axil_arvalid (s_axil_arvalid),
  .s_axil_arready (s_axil_arready),
  .s_axil_rdata   (s_axil_rdata),
  .s_axil_rvalid  (s_axil_rvalid),
  .s_axil_rready  (s_axil_rready),
  .enable         (enable),
  .stall          (stall)
);
