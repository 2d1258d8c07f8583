module turin_mvdr #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // the chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic core_hold;
  logic cfg_reset;
  logic core_reset_cfg;
  logic cfg_reset_core;

  reset_ctrl u_reset (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .core_reset     (core_reset),
    .core_hold      (core_hold),
    .cfg_reset      (cfg_reset),
    .core_reset_cfg (core_reset_cfg),
    .cfg_reset_core (cfg_reset_core)
  );

  // host side
  logic             enable;
  logic [31:0]      loading;
  logic             active_bank;
  logic             active_valid;
  logic [31:0]      commit_count;
  logic             segment_start;
  logic             busy;
  logic             stall;
  logic             running_bank;
  logic             weight_bank;
  logic [31:0]      segment_count;
  logic [31:0]      framing_errors;
  logic [31:0]      no_steering_count;
  logic [31:0]      substitute_count;
  logic [7:0]       matrix_exponent;
  logic [31:0]      weight_sequence;
  logic [31:0]      weight_commit;
  logic [3:0][11:0] weight_exponent;
  logic             host_request;
  logic             host_write;
  logic             host_weight;
  logic [4:0]       host_element;
  logic [31:0]      host_write_data;
  logic [3:0]       host_strobe;
  logic             host_acknowledge;
  logic [31:0]      host_read_data;

  host_ctrl u_host (
    .clk               (cfg_clk),
    .rst               (cfg_reset),
    .core_reset        (core_reset_cfg),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .enable            (enable),
    .loading           (loading),
    .active_bank       (active_bank),
    .active_valid      (active_valid),
    .commit_count      (commit_count),
    .segment_start     (segment_start),
    .busy              (busy),
    .stall             (stall),
    .running_bank      (running_bank),
    .segment_count     (segment_count),
    .framing_errors    (framing_errors),
    .no_steering_count (no_steering_count),
    .substitute_count  (substitute_count),
    .matrix_exponent   (matrix_exponent),
    .weight_sequence   (weight_sequence),
    .weight_commit     (weight_commit),
    .weight_exponent   (weight_exponent),
    .store_request     (host_request),
    .store_write       (host_write),
    .store_weight      (host_weight),
    .store_element     (host_element),
    .store_write_data  (host_write_data),
    .store_strobe      (host_strobe),
    .store_acknowledge (host_acknowledge),
    .store_read_data   (host_read_data)
  );

  // steering store
  logic        store_request;
  logic        store_write;
  logic [6:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_read_data;

  steering_store u_store (
    .clk              (core_clk),
    .rst              (core_reset),
    .hold             (core_hold),
    .host_reset       (cfg_reset_core),
    .scan_en          (scan_en),
    .store_request    (store_request),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .active_bank      (active_bank),
    .weight_bank      (weight_bank),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_weight      (host_weight),
    .host_element     (host_element),
    .host_write_data  (host_write_data),
    .host_strobe      (host_strobe),
    .host_acknowledge (host_acknowledge),
    .host_read_data   (host_read_data)
  );

  // samples in
  logic         buffer_write;
  logic         buffer_write_bank;
  logic [6:0]   buffer_write_address;
  logic [255:0] buffer_write_data;
  logic [1:0]   bank_full;
  logic         bank_release;
  logic         release_bank;

  sample_ingest u_ingest (
    .clk            (core_clk),
    .rst            (core_reset),
    .hold           (core_hold),
    .scan_en        (scan_en),
    .enable         (enable),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .write          (buffer_write),
    .write_bank     (buffer_write_bank),
    .write_address  (buffer_write_address),
    .write_data     (buffer_write_data),
    .bank_full      (bank_full),
    .bank_release   (bank_release),
    .release_bank   (release_bank),
    .framing_errors (framing_errors),
    .stall          (stall)
  );

  logic         buffer_read;
  logic [3:0]   buffer_pairs;
  logic         buffer_bank;
  logic [6:0]   buffer_address;
  logic [255:0] buffer_data;

  sample_buffer u_buffer (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .write         (buffer_write),
    .write_bank    (buffer_write_bank),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read),
    .read_pairs    (buffer_pairs),
    .read_bank     (buffer_bank),
    .read_address  (buffer_address),
    .read_data     (buffer_data)
  );

  // core
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][1:0]  result_beam;
  logic [LANES-1:0][79:0] result_data;
  logic                   result_end;
  logic                   result_last;
  logic                   beam_ready;
  logic [3:0][11:0]       beam_exponent;

  mvdr_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .bank_full         (bank_full),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .buffer_read       (buffer_read),
    .buffer_pairs      (buffer_pairs),
    .buffer_bank       (buffer_bank),
    .buffer_address    (buffer_address),
    .buffer_data       (buffer_data),
    .segment_start     (segment_start),
    .loading           (loading),
    .active_bank       (active_bank),
    .active_valid      (active_valid),
    .commit_count      (commit_count),
    .store_request     (store_request),
    .store_write       (store_write),
    .store_address     (store_address),
    .store_write_data  (store_write_data),
    .store_read_data   (store_read_data),
    .result_valid      (result_valid),
    .result_beam       (result_beam),
    .result_data       (result_data),
    .result_end        (result_end),
    .result_last       (result_last),
    .beam_ready        (beam_ready),
    .beam_exponent     (beam_exponent),
    .busy              (busy),
    .running_bank      (running_bank),
    .weight_bank       (weight_bank),
    .segment_count     (segment_count),
    .no_steering_count (no_steering_count),
    .substitute_count  (substitute_count),
    .matrix_exponent   (matrix_exponent),
    .weight_sequence   (weight_sequence),
    .weight_commit     (weight_commit),
    .weight_exponent   (weight_exponent)
  );

  // beams out
  beam_output #(
    .LANES (LANES)
  ) u_beams (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_beam   (result_beam),
    .result_data   (result_data),
    .result_end    (result_end),
    .result_last   (result_last),
    .beam_exponent (beam_exponent),
    .beam_ready    (beam_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
