// ------------------------------------------------------------------
// kv_gather.sv    paged KV-cache gather and dequantization unit
// ------------------------------------------------------------------

module kv_gather (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          lite_clk,
  input  logic          lite_rst_n,
  // test
  input  logic          scan_en,
  input  logic          test_mode,
  // Scan chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]    scan_out,
  // gather descriptors
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [63:0]   desc_data,
  // AXI4 read manager
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [5:0]    m_axi_arid,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [5:0]    m_axi_rid,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  // tile read port
  output logic          tile_ready,
  output logic [35:0]   tile_info,
  input  logic          tile_rd_en,
  input  logic [5:0]    tile_rd_addr,
  output logic [511:0]  tile_rd_data,
  input  logic          tile_release,
  // AXI4-Lite subordinate, address bits 1:0 are ignored
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]   s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]   s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          irq
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_reset_n_async;
  logic core_reset_n;
  logic lite_reset_n_async;
  logic lite_reset_n;

  kvg_reset_sync u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .test_mode     (test_mode),
    .reset_n_async (core_reset_n_async),
    .reset_n       (core_reset_n)
  );

  kvg_reset_sync u_lite_reset (
    .clk           (lite_clk),
    .reset_in_n    (lite_rst_n),
    .test_mode     (test_mode),
    .reset_n_async (lite_reset_n_async),
    .reset_n       (lite_reset_n)
  );

  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Internal signals
  // ------------------------------------------------------------------

  // Ungated handshake outputs
  logic          fetch_desc_ready;
  logic          fetch_arvalid;
  logic          fetch_rready;
  logic          assemble_tile_ready;
  logic          lite_awready;
  logic          lite_wready;
  logic          lite_arready;
  logic          lite_bvalid;
  logic          lite_rvalid;
  logic          lite_irq;

  // Configuration and commands
  logic          enable;
  logic          flush_toggle;
  logic [39:11]  data_base;
  logic [39:7]   scale_base;
  logic [3:0]    block_shift_code;
  logic [3:0]    scale_shift_code;
  logic          cfg_valid;
  logic [39:11]  cfg_data_base;
  logic [39:7]   cfg_scale_base;
  logic [4:0]    cfg_block_shift;
  logic [4:0]    cfg_scale_shift;
  logic          flush;

  // Page queue
  logic          page_valid;
  logic          page_complete;
  logic [3:0]    page_slot;
  logic          page_int4;
  logic          page_parity;
  logic          page_error;
  logic [15:0]   page_mask;
  logic [11:0]   page_index;
  logic [3:0]    page_head;
  logic          page_kv;
  logic          page_last;
  logic          page_take;
  logic          slots_free;
  logic          slots_free_int4;

  // Landing and scale reads
  logic          land_rd_grant;
  logic          land_rd_req;
  logic [7:0]    land_rd_addr0;
  logic [7:0]    land_rd_addr1;
  logic          land_rd_valid;
  logic [255:0]  land_rd_data0;
  logic [255:0]  land_rd_data1;
  logic          scale_rd_grant;
  logic          scale_rd_req;
  logic [7:0]    scale_rd_addr;
  logic          scale_rd_valid;
  logic [63:0]   scale_rd_data;

  // Status and events
  logic          fetch_idle;
  logic          assemble_idle;
  logic          tile_presented;
  logic          ev_desc_accepted;
  logic          ev_desc_rejected;
  logic          ev_error;
  logic [3:0]    ev_error_code;
  logic [11:0]   ev_error_page;
  logic [3:0]    ev_error_head;
  logic          ev_error_kv;
  logic          ev_rstall;
  logic          ev_bt_miss;
  logic          ev_tile_released;
  logic          ev_desc_done;
  logic          core_in_reset;
  logic [2:0]    status;
  logic [20:0]   err_info;
  logic [31:0]   desc_count;
  logic [31:0]   done_count;
  logic [31:0]   tile_count;
  logic [31:0]   err_count;
  logic [31:0]   rstall_count;
  logic [31:0]   bt_miss_count;

  // ------------------------------------------------------------------
  // Fetch
  // ------------------------------------------------------------------

  kvg_fetch u_fetch (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (fetch_desc_ready),
    .desc_data          (desc_data),
    .m_axi_arvalid      (fetch_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (fetch_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .cfg_valid          (cfg_valid),
    .cfg_data_base      (cfg_data_base),
    .cfg_scale_base     (cfg_scale_base),
    .cfg_block_shift    (cfg_block_shift),
    .cfg_scale_shift    (cfg_scale_shift),
    .flush              (flush),
    .page_valid         (page_valid),
    .page_complete      (page_complete),
    .page_slot          (page_slot),
    .page_int4          (page_int4),
    .page_parity        (page_parity),
    .page_error         (page_error),
    .page_mask          (page_mask),
    .page_index         (page_index),
    .page_head          (page_head),
    .page_kv            (page_kv),
    .page_last          (page_last),
    .page_take          (page_take),
    .slots_free         (slots_free),
    .slots_free_int4    (slots_free_int4),
    .land_rd_grant      (land_rd_grant),
    .land_rd_req        (land_rd_req),
    .land_rd_addr0      (land_rd_addr0),
    .land_rd_addr1      (land_rd_addr1),
    .land_rd_valid      (land_rd_valid),
    .land_rd_data0      (land_rd_data0),
    .land_rd_data1      (land_rd_data1),
    .scale_rd_grant     (scale_rd_grant),
    .scale_rd_req       (scale_rd_req),
    .scale_rd_addr      (scale_rd_addr),
    .scale_rd_valid     (scale_rd_valid),
    .scale_rd_data      (scale_rd_data),
    .fetch_idle         (fetch_idle),
    .ev_desc_accepted   (ev_desc_accepted),
    .ev_desc_rejected   (ev_desc_rejected),
    .ev_error           (ev_error),
    .ev_error_code      (ev_error_code),
    .ev_error_page      (ev_error_page),
    .ev_error_head      (ev_error_head),
    .ev_error_kv        (ev_error_kv),
    .ev_rstall          (ev_rstall),
    .ev_bt_miss         (ev_bt_miss)
  );

  // ------------------------------------------------------------------
  // Assembly
  // ------------------------------------------------------------------

  kvg_assemble u_assemble (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .page_valid         (page_valid),
    .page_complete      (page_complete),
    .page_slot          (page_slot),
    .page_int4          (page_int4),
    .page_parity        (page_parity),
    .page_error         (page_error),
    .page_mask          (page_mask),
    .page_index         (page_index),
    .page_head          (page_head),
    .page_kv            (page_kv),
    .page_last          (page_last),
    .page_take          (page_take),
    .slots_free         (slots_free),
    .slots_free_int4    (slots_free_int4),
    .land_rd_grant      (land_rd_grant),
    .land_rd_req        (land_rd_req),
    .land_rd_addr0      (land_rd_addr0),
    .land_rd_addr1      (land_rd_addr1),
    .land_rd_valid      (land_rd_valid),
    .land_rd_data0      (land_rd_data0),
    .land_rd_data1      (land_rd_data1),
    .scale_rd_grant     (scale_rd_grant),
    .scale_rd_req       (scale_rd_req),
    .scale_rd_addr      (scale_rd_addr),
    .scale_rd_valid     (scale_rd_valid),
    .scale_rd_data      (scale_rd_data),
    .tile_ready         (assemble_tile_ready),
    .tile_info          (tile_info),
    .tile_rd_en         (tile_rd_en),
    .tile_rd_addr       (tile_rd_addr),
    .tile_rd_data       (tile_rd_data),
    .tile_release       (tile_release),
    .assemble_idle      (assemble_idle),
    .tile_presented     (tile_presented),
    .ev_tile_released   (ev_tile_released),
    .ev_desc_done       (ev_desc_done)
  );

  // ------------------------------------------------------------------
  // Core control
  // ------------------------------------------------------------------

  kvg_core_ctrl u_core_ctrl (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .lite_reset_n       (lite_reset_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .flush_toggle       (flush_toggle),
    .data_base          (data_base),
    .scale_base         (scale_base),
    .block_shift_code   (block_shift_code),
    .scale_shift_code   (scale_shift_code),
    .cfg_valid          (cfg_valid),
    .cfg_data_base      (cfg_data_base),
    .cfg_scale_base     (cfg_scale_base),
    .cfg_block_shift    (cfg_block_shift),
    .cfg_scale_shift    (cfg_scale_shift),
    .flush              (flush),
    .fetch_idle         (fetch_idle),
    .assemble_idle      (assemble_idle),
    .tile_presented     (tile_presented),
    .ev_desc_accepted   (ev_desc_accepted),
    .ev_desc_rejected   (ev_desc_rejected),
    .ev_error           (ev_error),
    .ev_error_code      (ev_error_code),
    .ev_error_page      (ev_error_page),
    .ev_error_head      (ev_error_head),
    .ev_error_kv        (ev_error_kv),
    .ev_rstall          (ev_rstall),
    .ev_bt_miss         (ev_bt_miss),
    .ev_tile_released   (ev_tile_released),
    .ev_desc_done       (ev_desc_done),
    .core_in_reset      (core_in_reset),
    .status             (status),
    .err_info           (err_info),
    .desc_count         (desc_count),
    .done_count         (done_count),
    .tile_count         (tile_count),
    .err_count          (err_count),
    .rstall_count       (rstall_count),
    .bt_miss_count      (bt_miss_count)
  );

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------

  kvg_lite_regs u_lite_regs (
    .lite_clk           (lite_clk),
    .reset_n            (lite_reset_n),
    .reset_n_async      (lite_reset_n_async),
    .test_mode          (test_mode),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (lite_awready),
    .s_axil_awaddr      (s_axil_awaddr[11:2]),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (lite_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (lite_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (lite_arready),
    .s_axil_araddr      (s_axil_araddr[11:2]),
    .s_axil_rvalid      (lite_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .irq                (lite_irq),
    .core_in_reset      (core_in_reset),
    .status             (status),
    .err_info           (err_info),
    .desc_count         (desc_count),
    .done_count         (done_count),
    .tile_count         (tile_count),
    .err_count          (err_count),
    .rstall_count       (rstall_count),
    .bt_miss_count      (bt_miss_count),
    .enable             (enable),
    .flush_toggle       (flush_toggle),
    .data_base          (data_base),
    .scale_base         (scale_base),
    .block_shift_code   (block_shift_code),
    .scale_shift_code   (scale_shift_code)
  );

  // ------------------------------------------------------------------
  // Reset gating of handshake outputs
  // ------------------------------------------------------------------

  // Valid and ready pins fall as soon as a reset input asserts, two edges
  // before the functional reset reaches the registers behind them.
  assign desc_ready     = fetch_desc_ready && core_reset_n_async;
  assign m_axi_arvalid  = fetch_arvalid && core_reset_n_async;
  assign m_axi_rready   = fetch_rready && core_reset_n_async;
  assign tile_ready     = assemble_tile_ready && core_reset_n_async;

  assign s_axil_awready = lite_awready && lite_reset_n_async;
  assign s_axil_wready  = lite_wready && lite_reset_n_async;
  assign s_axil_arready = lite_arready && lite_reset_n_async;
  assign s_axil_bvalid  = lite_bvalid && lite_reset_n_async;
  assign s_axil_rvalid  = lite_rvalid && lite_reset_n_async;
  assign irq            = lite_irq && lite_reset_n_async;

endmodule
