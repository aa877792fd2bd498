// ------------------------------------------------------------------
// kvg_fetch.sv    front end: descriptors, walker, fetch and landing
// ------------------------------------------------------------------

module kvg_fetch (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  // descriptor pins
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [63:0]   desc_data,
  // AXI4 read manager pins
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
  // configuration copy and commands
  input  logic          cfg_valid,
  input  logic [39:11]  cfg_data_base,
  input  logic [39:7]   cfg_scale_base,
  input  logic [4:0]    cfg_block_shift,
  input  logic [4:0]    cfg_scale_shift,
  input  logic          flush,
  // page queue to assembly
  output logic          page_valid,
  output logic          page_complete,
  output logic [3:0]    page_slot,
  output logic          page_int4,
  output logic          page_parity,
  output logic          page_error,
  output logic [15:0]   page_mask,
  output logic [11:0]   page_index,
  output logic [3:0]    page_head,
  output logic          page_kv,
  output logic          page_last,
  input  logic          page_take,
  input  logic          slots_free,
  input  logic          slots_free_int4,
  // landing and scale reads from assembly
  output logic          land_rd_grant,
  input  logic          land_rd_req,
  input  logic [7:0]    land_rd_addr0,
  input  logic [7:0]    land_rd_addr1,
  output logic          land_rd_valid,
  output logic [255:0]  land_rd_data0,
  output logic [255:0]  land_rd_data1,
  output logic          scale_rd_grant,
  input  logic          scale_rd_req,
  input  logic [7:0]    scale_rd_addr,
  output logic          scale_rd_valid,
  output logic [63:0]   scale_rd_data,
  // status and events
  output logic          fetch_idle,
  output logic          ev_desc_accepted,
  output logic          ev_desc_rejected,
  output logic          ev_error,
  output logic [3:0]    ev_error_code,
  output logic [11:0]   ev_error_page,
  output logic [3:0]    ev_error_head,
  output logic          ev_error_kv,
  output logic          ev_rstall,
  output logic          ev_bt_miss
);

  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;

  // ----------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------
  logic        reject_valid;
  logic        reject_take;
  logic [11:0] reject_page;
  logic [3:0]  reject_head;
  logic        reject_kv;
  logic        queue_valid;
  logic        queue_pop;
  logic [34:0] queue_pointer;
  logic [15:0] queue_first;
  logic [15:0] queue_last;
  logic [3:0]  queue_head;
  logic        queue_kv;
  logic        queue_busy;

  kvg_desc_queue u_desc_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .cfg_valid    (cfg_valid),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .accepted     (ev_desc_accepted),
    .reject_valid (reject_valid),
    .reject_take  (reject_take),
    .reject_page  (reject_page),
    .reject_head  (reject_head),
    .reject_kv    (reject_kv),
    .head_valid   (queue_valid),
    .head_pop     (queue_pop),
    .head_pointer (queue_pointer),
    .head_first   (queue_first),
    .head_last    (queue_last),
    .head_head    (queue_head),
    .head_kv      (queue_kv),
    .busy         (queue_busy)
  );

  // ----------------------------------------------------------------
  // Page walker
  // ----------------------------------------------------------------
  logic         line_req_valid;
  logic [1:0]   line_req_id;
  logic [34:0]  line_req_line;
  logic         line_req_take;
  logic         line_beat_valid;
  logic [1:0]   line_beat_id;
  logic         line_beat_error;
  logic [3:0]   line_in_flight;
  logic         line_ar_done;
  logic [255:0] beat_data;
  logic         walk_valid;
  logic         walk_take;
  logic [27:0]  walk_block;
  logic         walk_int4;
  logic         walk_error;
  logic         walk_error_line;
  logic [15:0]  walk_mask;
  logic [11:0]  walk_index;
  logic [3:0]   walk_head;
  logic         walk_kv;
  logic         walk_last;
  logic         walker_busy;

  // A table line's burst opens at its AR transfer
  assign line_ar_done = m_axi_arvalid && m_axi_arready && m_axi_arid[5:2] == 4'b1000;

  kvg_page_walker u_page_walker (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .desc_valid      (queue_valid),
    .desc_pop        (queue_pop),
    .desc_pointer    (queue_pointer),
    .desc_first      (queue_first),
    .desc_last       (queue_last),
    .desc_head       (queue_head),
    .desc_kv         (queue_kv),
    .line_req_valid  (line_req_valid),
    .line_req_id     (line_req_id),
    .line_req_line   (line_req_line),
    .line_req_take   (line_req_take),
    .line_ar_done    (line_ar_done),
    .line_ar_id      (m_axi_arid[1:0]),
    .line_beat_valid (line_beat_valid),
    .line_beat_id    (line_beat_id),
    .line_beat_error (line_beat_error),
    .line_beat_data  (beat_data),
    .line_in_flight  (line_in_flight),
    .walk_valid      (walk_valid),
    .walk_take       (walk_take),
    .walk_block      (walk_block),
    .walk_int4       (walk_int4),
    .walk_error      (walk_error),
    .walk_error_line (walk_error_line),
    .walk_mask       (walk_mask),
    .walk_index      (walk_index),
    .walk_head       (walk_head),
    .walk_kv         (walk_kv),
    .walk_last       (walk_last),
    .bt_miss         (ev_bt_miss),
    .busy            (walker_busy)
  );

  // ----------------------------------------------------------------
  // Fetch issue and page queue
  // ----------------------------------------------------------------
  logic        alloc_valid;
  logic [3:0]  alloc_slot;
  logic        alloc_int4;
  logic        alloc_parity;
  logic        alloc_fetch;
  logic [15:0] slot_complete;
  logic [15:0] slot_error;
  logic [15:0] slot_rlast_error;
  logic        page_error_event;
  logic [3:0]  page_error_code;
  logic        issue_busy;

  kvg_fetch_issue u_fetch_issue (
    .clk                (clk),
    .reset_n            (reset_n),
    .cfg_data_base      (cfg_data_base),
    .cfg_scale_base     (cfg_scale_base),
    .cfg_block_shift    (cfg_block_shift),
    .cfg_scale_shift    (cfg_scale_shift),
    .walk_valid         (walk_valid),
    .walk_take          (walk_take),
    .walk_block         (walk_block),
    .walk_int4          (walk_int4),
    .walk_error         (walk_error),
    .walk_error_line    (walk_error_line),
    .walk_mask          (walk_mask),
    .walk_index         (walk_index),
    .walk_head          (walk_head),
    .walk_kv            (walk_kv),
    .walk_last          (walk_last),
    .line_req_valid     (line_req_valid),
    .line_req_id        (line_req_id),
    .line_req_line      (line_req_line),
    .line_req_take      (line_req_take),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_int4         (alloc_int4),
    .alloc_parity       (alloc_parity),
    .alloc_fetch        (alloc_fetch),
    .slot_complete      (slot_complete),
    .slot_error         (slot_error),
    .slot_rlast_error   (slot_rlast_error),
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
    .page_error_event   (page_error_event),
    .page_error_code    (page_error_code),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_arlen        (m_axi_arlen),
    .busy               (issue_busy)
  );

  // ----------------------------------------------------------------
  // Fetch tracker
  // ----------------------------------------------------------------
  logic       land_room;
  logic       scale_room;
  logic       data_beat_valid;
  logic       data_beat_bank;
  logic [7:0] data_beat_address;
  logic [3:0] data_beat_slot;
  logic       scale_beat_valid;
  logic [3:0] scale_beat_slot;
  logic [1:0] scale_beat_quad;
  logic       land_written0;
  logic [3:0] land_written0_slot;
  logic       land_written1;
  logic [3:0] land_written1_slot;
  logic       scale_written;
  logic [3:0] scale_written_slot;
  logic       tracker_busy;

  kvg_fetch_tracker u_fetch_tracker (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_arid         (m_axi_arid),
    .line_in_flight     (line_in_flight),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_int4         (alloc_int4),
    .alloc_parity       (alloc_parity),
    .alloc_fetch        (alloc_fetch),
    .land_room          (land_room),
    .scale_room         (scale_room),
    .beat_data          (beat_data),
    .data_beat_valid    (data_beat_valid),
    .data_beat_bank     (data_beat_bank),
    .data_beat_address  (data_beat_address),
    .data_beat_slot     (data_beat_slot),
    .scale_beat_valid   (scale_beat_valid),
    .scale_beat_slot    (scale_beat_slot),
    .scale_beat_quad    (scale_beat_quad),
    .line_beat_valid    (line_beat_valid),
    .line_beat_id       (line_beat_id),
    .line_beat_error    (line_beat_error),
    .land_written0      (land_written0),
    .land_written0_slot (land_written0_slot),
    .land_written1      (land_written1),
    .land_written1_slot (land_written1_slot),
    .scale_written      (scale_written),
    .scale_written_slot (scale_written_slot),
    .slot_complete      (slot_complete),
    .slot_error         (slot_error),
    .slot_rlast_error   (slot_rlast_error),
    .ev_rstall          (ev_rstall),
    .busy               (tracker_busy)
  );

  // ----------------------------------------------------------------
  // Landing buffer and scale path
  // ----------------------------------------------------------------
  logic landing_busy;
  logic scale_busy;

  kvg_landing_buffer u_landing_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (data_beat_valid),
    .beat_bank     (data_beat_bank),
    .beat_address  (data_beat_address),
    .beat_slot     (data_beat_slot),
    .beat_data     (beat_data),
    .beat_room     (land_room),
    .written0      (land_written0),
    .written0_slot (land_written0_slot),
    .written1      (land_written1),
    .written1_slot (land_written1_slot),
    .land_rd_grant (land_rd_grant),
    .land_rd_req   (land_rd_req),
    .land_rd_addr0 (land_rd_addr0),
    .land_rd_addr1 (land_rd_addr1),
    .land_rd_valid (land_rd_valid),
    .land_rd_data0 (land_rd_data0),
    .land_rd_data1 (land_rd_data1),
    .busy          (landing_busy)
  );

  kvg_scale_path u_scale_path (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .beat_valid     (scale_beat_valid),
    .beat_slot      (scale_beat_slot),
    .beat_quad      (scale_beat_quad),
    .beat_data      (beat_data),
    .beat_room      (scale_room),
    .written        (scale_written),
    .written_slot   (scale_written_slot),
    .scale_rd_grant (scale_rd_grant),
    .scale_rd_req   (scale_rd_req),
    .scale_rd_addr  (scale_rd_addr),
    .scale_rd_valid (scale_rd_valid),
    .scale_rd_data  (scale_rd_data),
    .busy           (scale_busy)
  );

  // ----------------------------------------------------------------
  // Error events: page errors are raised when assembly takes the page
  // and never wait, so a rejected descriptor yields to them.
  // ----------------------------------------------------------------
  assign reject_take = reject_valid && !page_error_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_error         <= 1'b0;
      ev_desc_rejected <= 1'b0;
    end else begin
      ev_error         <= page_error_event || reject_valid;
      ev_desc_rejected <= reject_take;
    end
  end

  always_ff @(posedge clk) begin
    if (page_error_event) begin
      ev_error_code <= page_error_code;
      ev_error_page <= page_index;
      ev_error_head <= page_head;
      ev_error_kv   <= page_kv;
    end else if (reject_valid) begin
      ev_error_code <= 4'd1;
      ev_error_page <= reject_page;
      ev_error_head <= reject_head;
      ev_error_kv   <= reject_kv;
    end
  end

  // ----------------------------------------------------------------
  // Idle: taken as 1 through reset so the configuration copy can be
  // made on the first edge after it
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_idle <= 1'b1;
    end else begin
      fetch_idle <= !(queue_busy || walker_busy || issue_busy || tracker_busy ||
                      landing_busy || scale_busy || (desc_valid && desc_ready));
    end
  end

endmodule
