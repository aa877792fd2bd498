// ------------------------------------------------------------------
// kv_gather_tb.sv    self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module kv_gather_tb;

  import kvg_ref_model::*;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] REG_ERR_INFO      = 12'h014;
  localparam logic [11:0] REG_DATA_BASE_LO  = 12'h020;
  localparam logic [11:0] REG_DATA_BASE_HI  = 12'h024;
  localparam logic [11:0] REG_SCALE_BASE_LO = 12'h028;
  localparam logic [11:0] REG_SCALE_BASE_HI = 12'h02C;
  localparam logic [11:0] REG_SHIFTS        = 12'h030;
  localparam logic [11:0] REG_DESC_COUNT    = 12'h040;
  localparam logic [11:0] REG_DONE_COUNT    = 12'h044;
  localparam logic [11:0] REG_TILE_COUNT    = 12'h048;
  localparam logic [11:0] REG_ERR_COUNT     = 12'h04C;
  localparam logic [11:0] REG_RSTALL_COUNT  = 12'h050;
  localparam logic [11:0] REG_BT_MISS_COUNT = 12'h054;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  real    period_ns;
  real    high_ns;
  real    low_ns;
  logic   clk;
  logic   lite_clk;
  longint cycle;
  longint lite_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    lite_clk = 1'b0;
    cycle = 0;
    lite_cycle = 0;
    forever begin
      #(low_ns);
      cycle++;
      if (!lite_clk) begin
        lite_cycle++;
      end
      clk = 1'b1;
      lite_clk = !lite_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic          rst_n;
  logic          lite_rst_n;
  logic [7:0]    scan_out;
  logic          desc_valid;
  logic          desc_ready;
  logic [63:0]   desc_data;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [39:0]   m_axi_araddr;
  logic [5:0]    m_axi_arid;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [255:0]  m_axi_rdata;
  logic [5:0]    m_axi_rid;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic          tile_ready;
  logic [35:0]   tile_info;
  logic          tile_rd_en;
  logic [5:0]    tile_rd_addr;
  logic [511:0]  tile_rd_data;
  logic          tile_release;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [11:0]   s_axil_awaddr;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          irq;

  kv_gather dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .tile_ready     (tile_ready),
    .tile_info      (tile_info),
    .tile_rd_en     (tile_rd_en),
    .tile_rd_addr   (tile_rd_addr),
    .tile_rd_data   (tile_rd_data),
    .tile_release   (tile_release),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  kvg_axi_read_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------

  string test_name;
  bit    finished;
  longint max_cycles;
  longint progress_cycle;

  function automatic void fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL test=%s time %0.3f ns cycle %0d: %s", test_name, $realtime, cycle, message);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %s", message);
  endfunction

  // ----------------------------------------------------------------
  // Expected state
  // ----------------------------------------------------------------

  typedef struct {
    logic [39:0] data_base;
    logic [39:0] scale_base;
    logic [3:0]  block_code;
    logic [3:0]  scale_code;
  } config_t;

  typedef struct {
    page_t page;
    bit    has_alt;
    page_t alt;
    int    code;
  } expect_t;

  config_t     core_config;
  expect_t     expected_tiles [$];
  logic [31:0] entry_alternative [logic [39:0]];
  bit          line_allowed [logic [39:0]];

  int          desc_accepted;
  int          desc_rejected;
  int          tiles_released;
  int          descs_done;
  int          errors_expected;
  logic [20:0] last_error_info;
  longint      last_accept_cycle;
  bit          require_drain;
  longint      accept_deadline;

  bit          enable_model;
  logic [1:0]  irq_enable_model;
  logic [31:0] ack_error;
  logic [31:0] ack_done;
  bit          irq_must_be_low;

  // ----------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------

  typedef struct {
    logic [63:0] data;
    longint      not_before;
  } offer_t;

  offer_t offers [$];
  int     desc_gap_pct;
  bit     offered;
  longint offer_edge;

  function automatic logic [63:0] descriptor(input logic [34:0] pointer, input int first, input int count,
                                             input int head, input bit kv);
    return {kv, 4'(head), 8'(count - 1), 16'(first), pointer};
  endfunction

  function automatic void offer(input logic [63:0] data, input longint not_before = 0);
    offer_t entry;
    entry.data = data;
    entry.not_before = not_before;
    offers.push_back(entry);
  endfunction

  function automatic int plan_code(input logic [39:0] address);
    logic [15:0] plan;
    if (!memory.error_plan.exists(address)) begin
      return 0;
    end
    plan = memory.error_plan[address];
    if (plan[15:8] == 8'd5) begin
      return 0;
    end
    return (plan[15:8] <= 8'd2) ? 4 : 5;
  endfunction

  function automatic page_t make_page(input logic [63:0] d, input int index, input logic [31:0] entry,
                                      output int code);
    page_t page;
    logic [39:0] entry_address;
    logic [39:0] line_address;
    int first;
    int last;
    first = int'(d[50:35]);
    last = first + int'(d[58:51]);
    entry_address = {d[34:0], 5'd0} + 40'(4 * index);
    line_address = {entry_address[39:5], 5'd0};
    for (int j = 0; j < 16; j++) begin
      page.mask[j] = (16 * index + j >= first) && (16 * index + j <= last);
    end
    page.index = 12'(index);
    page.head = d[62:59];
    page.kv = d[63];
    page.last = (index == (last >> 4));
    page.int4 = entry[30];
    page.special = (scale_profile != 0);
    page.data_address = page_address(core_config.data_base, entry[27:0], core_config.block_code,
                                     page.head, page.kv);
    page.scale_address = scale_address(core_config.scale_base, entry[27:0], core_config.scale_code,
                                       page.head, page.kv);
    code = 0;
    if (memory.error_plan.exists(line_address) && memory.error_plan[line_address][15:8] <= 8'd2) begin
      code = 3;
    end else if (!entry[31]) begin
      code = 2;
    end else if (plan_code(page.data_address) != 0) begin
      code = plan_code(page.data_address);
    end else if (plan_code(page.scale_address) != 0) begin
      code = plan_code(page.scale_address);
    end
    page.error = (code != 0);
    return page;
  endfunction

  function automatic void accept_descriptor(input logic [63:0] d);
    int first;
    int last;
    int code;
    int alt_code;
    logic [39:0] entry_address;
    logic [31:0] entry;
    expect_t tile;
    first = int'(d[50:35]);
    last = first + int'(d[58:51]);
    desc_accepted++;
    last_accept_cycle = cycle;
    progress_cycle = cycle;
    if (accept_deadline >= 0 && cycle > accept_deadline) begin
      fail($sformatf("descriptor %h accepted at cycle %0d, after desc_ready had to fall (cycle %0d)",
                     d, cycle, accept_deadline));
    end
    if (require_drain) begin
      if (expected_tiles.size() != 0 || consumer_busy) begin
        fail($sformatf("descriptor accepted after re-enable while %0d earlier tiles were not released",
                       expected_tiles.size() + int'(consumer_busy)));
      end
      require_drain = 1'b0;
    end
    if (last > 65535) begin
      desc_rejected++;
      errors_expected++;
      last_error_info = {d[63], d[62:59], 12'(first >> 4), 4'd1};
      return;
    end
    for (int i = first >> 4; i <= (last >> 4); i++) begin
      entry_address = {d[34:0], 5'd0} + 40'(4 * i);
      line_allowed[{entry_address[39:5], 5'd0}] = 1'b1;
      entry = memory.table_entry.exists(entry_address) ? memory.table_entry[entry_address] : 32'h0;
      tile.page = make_page(d, i, entry, code);
      tile.code = code;
      tile.has_alt = entry_alternative.exists(entry_address);
      if (tile.has_alt) begin
        tile.alt = make_page(d, i, entry_alternative[entry_address], alt_code);
      end else begin
        tile.alt = tile.page;
      end
      if (code != 0) begin
        errors_expected++;
        last_error_info = {tile.page.kv, tile.page.head, tile.page.index, 4'(code)};
      end
      expected_tiles.push_back(tile);
    end
  endfunction

  initial begin : descriptor_driver
    desc_valid = 1'b0;
    desc_data = '0;
    offered = 1'b0;
    forever begin
      @(posedge clk);
      if (desc_valid && desc_ready) begin
        accept_descriptor(desc_data);
        void'(offers.pop_front());
        offered = 1'b0;
      end
      @(negedge clk);
      if (!offered) begin
        if (offers.size() != 0 && cycle >= offers[0].not_before
            && (desc_gap_pct == 0 || $urandom_range(99) >= desc_gap_pct)) begin
          desc_valid = 1'b1;
          desc_data = offers[0].data;
          offered = 1'b1;
          offer_edge = cycle + 1;
        end else begin
          desc_valid = 1'b0;
          desc_data = {$urandom, $urandom};
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Don't-care inputs
  // ----------------------------------------------------------------

  // Every driver sets its valid at the falling clk edge, so the payloads
  // that are then don't-care are drawn just after that edge
  initial begin : dont_care_driver
    forever begin
      @(negedge clk);
      #0.01;
      if (s_axil_awvalid !== 1'b1) begin
        s_axil_awaddr = 12'($urandom);
      end
      if (s_axil_wvalid !== 1'b1) begin
        s_axil_wdata = $urandom;
        s_axil_wstrb = 4'($urandom);
      end
      if (s_axil_arvalid !== 1'b1) begin
        s_axil_araddr = 12'($urandom);
      end
      if (tile_rd_en !== 1'b1) begin
        tile_rd_addr = 6'($urandom);
      end
    end
  end

  // ----------------------------------------------------------------
  // Idle stretches
  // ----------------------------------------------------------------

  // idle_hold is high at the edges at which no input is valid. The unit
  // accepts nothing there and its ready outputs must stay high.
  bit idle_hold;

  always @(posedge clk) begin
    if (idle_hold && rst_n) begin
      if (desc_valid !== 1'b0 || m_axi_rvalid !== 1'b0 || tile_rd_en !== 1'b0 || tile_release !== 1'b0
          || s_axil_awvalid !== 1'b0 || s_axil_wvalid !== 1'b0 || s_axil_arvalid !== 1'b0) begin
        fail($sformatf("idle stretch: desc_valid %b rvalid %b tile_rd_en %b tile_release %b awvalid %b wvalid %b arvalid %b, expected all 0",
                       desc_valid, m_axi_rvalid, tile_rd_en, tile_release, s_axil_awvalid, s_axil_wvalid,
                       s_axil_arvalid));
      end
      if (desc_ready !== 1'b1 || m_axi_rready !== 1'b1 || m_axi_arvalid !== 1'b0 || tile_ready !== 1'b0) begin
        fail($sformatf("idle stretch: desc_ready %b m_axi_rready %b m_axi_arvalid %b tile_ready %b, expected 1 1 0 0",
                       desc_ready, m_axi_rready, m_axi_arvalid, tile_ready));
      end
      if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1 || s_axil_bvalid !== 1'b0
          || s_axil_rvalid !== 1'b0) begin
        fail($sformatf("idle stretch: awready %b wready %b arready %b bvalid %b rvalid %b, expected 1 1 1 0 0",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
  end

  task automatic hold_idle(input int cycles);
    @(negedge clk);
    note($sformatf("idle stretch of %0d edges from edge %0d", cycles, cycle + 1));
    idle_hold = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
    end
    idle_hold = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Tile consumer
  // ----------------------------------------------------------------

  // 0 fast, 1 slow with random order and gaps, 2 fast with reads and a
  // release in the two cycles after each release
  int     consumer_mode;
  bit     consumer_pause;
  bit     consumer_busy;
  int     consumer_read_limit;
  bit     consumer_holding;
  logic   expected_tag;
  longint release_edge;
  longint release_cycles [$];
  int     tile_serial;

  logic [511:0] words [64];
  logic [511:0] alt_words [64];

  // Read request as seen by the read checker
  bit           read_expects_data;
  logic [511:0] read_word;
  logic [511:0] read_alt;
  bit           read_has_alt;
  int           read_tile;
  expect_t      current_tile;

  function automatic string describe_mismatch(input page_t page, input int word, input logic [511:0] seen,
                                              input logic [511:0] want);
    int dim;
    int token;
    logic [39:0] beat_address;
    for (int half = 0; half < 2; half++) begin
      for (int t = 0; t < 16; t++) begin
        if (seen[256*half + 16*t +: 16] !== want[256*half + 16*t +: 16]) begin
          dim = 2 * word + half;
          token = t;
          if (page.int4) begin
            beat_address = page.data_address + 40'(32 * (2 * token + (dim >> 6)));
          end else begin
            beat_address = page.data_address + 40'(32 * (4 * token + (dim >> 5)));
          end
          return $sformatf("page %0d head %0d kv %0d %s (data %h, scales %h): word %0d dim %0d token %0d expected %h seen %h (code %h, scale %h)",
                           page.index, page.head, page.kv, page.int4 ? "INT4" : "FP8", page.data_address,
                           page.scale_address, word, dim, token, want[256*half + 16*t +: 16],
                           seen[256*half + 16*t +: 16],
                           page.int4 ? 8'(data_nibble(beat_address, dim & 63)) : data_byte(beat_address, dim & 31),
                           scale_element(page.scale_address + 40'(32 * (token >> 2)), 4 * (token & 3) + (dim >> 5), page.special));
        end
      end
    end
    return "no difference";
  endfunction

  task automatic drive_read(input int address, input bit expect_data, input bit release_now);
    tile_rd_en = 1'b1;
    tile_rd_addr = 6'(address);
    tile_release = release_now;
    read_expects_data = expect_data;
    read_word = words[address];
    read_alt = alt_words[address];
    read_has_alt = current_tile.has_alt;
    read_tile = tile_serial;
  endtask

  task automatic drive_idle();
    tile_rd_en = 1'b0;
    tile_rd_addr = 6'($urandom);
    tile_release = 1'b0;
    read_expects_data = 1'b0;
  endtask

  task automatic consume_tile();
    int order [64];
    int swap_with;
    int swap_value;
    logic [35:0] info;
    bit primary_info;
    bit alt_info;

    consumer_busy = 1'b1;
    if (expected_tiles.size() == 0) begin
      fail($sformatf("tile presented with no tile expected (tile_info %h)", tile_info));
    end
    current_tile = expected_tiles.pop_front();
    tile_serial++;
    info = tile_info;
    primary_info = (info === kvg_ref_model::tile_info(current_tile.page, expected_tag));
    alt_info = current_tile.has_alt && (info === kvg_ref_model::tile_info(current_tile.alt, expected_tag));
    if (!primary_info && !alt_info) begin
      fail($sformatf("tile_info %h, expected %h (tile %0d)", info,
                     kvg_ref_model::tile_info(current_tile.page, expected_tag), tile_serial));
    end
    if (!primary_info) begin
      current_tile.page = current_tile.alt;
      current_tile.has_alt = 1'b0;
    end else if (!alt_info) begin
      current_tile.has_alt = 1'b0;
    end
    for (int a = 0; a < 64; a++) begin
      words[a] = kvg_ref_model::tile_word(current_tile.page, a);
      alt_words[a] = current_tile.has_alt ? kvg_ref_model::tile_word(current_tile.alt, a) : words[a];
      order[a] = a;
    end
    if (consumer_mode != 0) begin
      for (int a = 63; a > 0; a--) begin
        swap_with = $urandom_range(a);
        swap_value = order[a];
        order[a] = order[swap_with];
        order[swap_with] = swap_value;
      end
    end
    if (consumer_mode == 1) begin
      repeat ($urandom_range(12)) begin
        @(posedge clk);
        if (!rst_n) begin
          consumer_busy = 1'b0;
          return;
        end
      end
    end

    for (int n = 0; n < 64; n++) begin
      // Tile left half read until the core reset
      if (n == consumer_read_limit) begin
        @(negedge clk);
        drive_idle();
        consumer_holding = 1'b1;
        wait (!rst_n);
        consumer_holding = 1'b0;
        consumer_busy = 1'b0;
        return;
      end
      @(negedge clk);
      if (consumer_mode == 1 && $urandom_range(99) < 30) begin
        drive_idle();
        n--;
      end else begin
        drive_read(order[n], 1'b1, consumer_mode != 1 && n == 63);
      end
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        drive_idle();
        consumer_busy = 1'b0;
        return;
      end
    end
    if (consumer_mode == 1) begin
      @(negedge clk);
      drive_idle();
      repeat ($urandom_range(6)) begin
        @(negedge clk);
      end
      tile_release = 1'b1;
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        drive_idle();
        consumer_busy = 1'b0;
        return;
      end
    end

    // Release sampled at this edge
    release_edge = cycle;
    release_cycles.push_back(cycle);
    progress_cycle = cycle;
    tiles_released++;
    if (current_tile.page.last) begin
      descs_done++;
    end
    expected_tag = !expected_tag;
    @(negedge clk);
    if (consumer_mode == 2) begin
      drive_read($urandom_range(63), 1'b0, 1'b1);
      @(negedge clk);
      drive_read($urandom_range(63), 1'b0, 1'b0);
      @(negedge clk);
    end
    drive_idle();
    consumer_busy = 1'b0;
  endtask

  initial begin : consumer
    consumer_busy = 1'b0;
    consumer_holding = 1'b0;
    consumer_read_limit = 64;
    expected_tag = 1'b0;
    tile_serial = 0;
    release_edge = -10;
    drive_idle();
    forever begin
      @(posedge clk);
      if (rst_n && !consumer_pause && tile_ready && tile_info[35] == expected_tag) begin
        consume_tile();
      end
    end
  end

  // Release held high while no tile is presented. It is driven just after
  // each falling edge, once the consumer has driven its inputs for the
  // cycle, and every rise of tile_ready that it meets is counted.
  bit stray_release;
  int stray_release_rises;

  always @(negedge clk) begin
    if (stray_release) begin
      #0.01;
      if (!consumer_busy) begin
        tile_release = !tile_ready;
      end
    end
  end

  always @(posedge clk) begin
    if (stray_release && rst_n && tile_release === 1'b1 && tile_ready === 1'b0) begin
      #0.001;
      if (tile_ready === 1'b1) begin
        stray_release_rises++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Tile port checks
  // ----------------------------------------------------------------

  typedef struct {
    bit           valid;
    bit           expect_data;
    logic [5:0]   address;
    logic [511:0] word;
    logic [511:0] alt;
    bit           has_alt;
    int           tile;
    longint       edge_sampled;
  } read_t;

  read_t        read_pipe [$];
  bit           have_data;
  logic [511:0] held_data;
  int           alt_choice_tile;
  int           alt_choice;
  bit           previous_ready;
  logic [35:0]  previous_info;
  longint       reset_edge;

  always @(posedge clk) begin
    read_t request;
    read_t due;
    bit primary_match;
    bit alt_match;
    if (!rst_n) begin
      read_pipe.delete();
      have_data = 1'b0;
      previous_ready = 1'b0;
      reset_edge = cycle;
    end else begin
      // From C1 on, only a read that reached a macro may change the data
      if (cycle == reset_edge + 1) begin
        have_data = 1'b1;
        held_data = tile_rd_data;
      end
      // Read data, four edges after the sampled request
      if (read_pipe.size() == 5) begin
        due = read_pipe.pop_front();
        if (due.valid && due.expect_data) begin
          primary_match = (tile_rd_data === due.word);
          alt_match = due.has_alt && (tile_rd_data === due.alt);
          if (due.tile != alt_choice_tile) begin
            alt_choice_tile = due.tile;
            alt_choice = 0;
          end
          if (alt_choice == 1) begin
            alt_match = 1'b0;
          end else if (alt_choice == 2) begin
            primary_match = 1'b0;
          end
          if (!primary_match && !alt_match) begin
            fail($sformatf("tile_rd_data for the read sampled at cycle %0d (address %0d, tile %0d): %s",
                           due.edge_sampled, due.address, due.tile,
                           describe_mismatch(current_tile.page, int'(due.address), tile_rd_data, due.word)));
          end
          if (due.has_alt && primary_match != alt_match) begin
            alt_choice = primary_match ? 1 : 2;
          end
          have_data = 1'b1;
          held_data = tile_rd_data;
        end else if (have_data && tile_rd_data !== held_data) begin
          fail($sformatf("tile_rd_data changed at cycle %0d without a read four edges earlier%s",
                         cycle, due.valid ? " (that read was sampled while no tile was presented)" : ""));
        end
      end
      request.valid = tile_rd_en;
      request.expect_data = read_expects_data;
      request.address = tile_rd_addr;
      request.word = read_word;
      request.alt = read_alt;
      request.has_alt = read_has_alt;
      request.tile = read_tile;
      request.edge_sampled = cycle;
      read_pipe.push_back(request);

      // tile_ready and tile_info
      if (tile_ready && previous_ready && tile_info !== previous_info) begin
        fail($sformatf("tile_info changed from %h to %h while tile_ready stayed high", previous_info, tile_info));
      end
      if (!tile_ready && previous_ready && cycle > release_edge + 2 && cycle > reset_edge + 1) begin
        fail("tile_ready fell without a release");
      end
      if (tile_ready && (cycle == release_edge + 2 || cycle == release_edge + 3)) begin
        fail($sformatf("tile_ready high %0d edges after the release sampled at cycle %0d",
                       cycle - release_edge, release_edge));
      end
      if (tile_ready && (tile_info[35] !== 1'b0 && tile_info[35] !== 1'b1)) begin
        fail("tile_info tag unknown while tile_ready is high");
      end
      previous_ready = tile_ready;
      previous_info = tile_info;
    end
  end

  // ----------------------------------------------------------------
  // Reset and constant outputs
  // ----------------------------------------------------------------

  bit     checks_armed;
  longint line_request_cycle [64];
  longint flush_cycle;

  function automatic void check_core_reset_outputs(input string when);
    if (desc_ready !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || tile_ready !== 1'b0) begin
      fail($sformatf("%s: desc_ready %b m_axi_arvalid %b m_axi_rready %b tile_ready %b, all must be 0 while rst_n is low",
                     when, desc_ready, m_axi_arvalid, m_axi_rready, tile_ready));
    end
  endfunction

  function automatic void check_lite_reset_outputs(input string when);
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
        || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("%s: awready %b wready %b arready %b bvalid %b rvalid %b irq %b, all must be 0 while lite_rst_n is low",
                     when, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq));
    end
  endfunction

  always @(negedge rst_n) begin
    if (checks_armed) begin
      #0.001;
      check_core_reset_outputs("just after rst_n fell");
    end
  end

  always @(negedge lite_rst_n) begin
    if (checks_armed) begin
      #0.001;
      check_lite_reset_outputs("just after lite_rst_n fell");
    end
  end

  always @(posedge clk) begin
    if (checks_armed) begin
      if (!rst_n) begin
        check_core_reset_outputs("rising clk edge in reset");
      end
      if (m_axi_arvalid === 1'b1 && (m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'd1)) begin
        fail($sformatf("arsize %0d arburst %0d with arvalid", m_axi_arsize, m_axi_arburst));
      end

      // Table lines only up to the last page of the accepted descriptors,
      // and never a second time while a request issued after the last flush
      // is still outstanding
      if (rst_n && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_arid >= 6'd32) begin
        if (!line_allowed.exists(m_axi_araddr)) begin
          fail($sformatf("table line %h requested on ID %0d, but no accepted descriptor has a page in it",
                         m_axi_araddr, m_axi_arid));
        end
        for (int id = 32; id < 36; id++) begin
          if (id != int'(m_axi_arid) && memory.active[id] && memory.burst_address[id] == m_axi_araddr
              && line_request_cycle[id] > flush_cycle) begin
            fail($sformatf("table line %h requested on ID %0d while its request on ID %0d (cycle %0d) is outstanding",
                           m_axi_araddr, m_axi_arid, id, line_request_cycle[id]));
          end
        end
        line_request_cycle[int'(m_axi_arid)] = cycle;
      end
      if (memory.protocol_errors != 0) begin
        fail({"AXI4 read: ", memory.first_protocol_error});
      end
      if (rst_n && (desc_ready === 1'bx || m_axi_arvalid === 1'bx || m_axi_rready === 1'bx || tile_ready === 1'bx)
          && cycle > reset_edge + 8) begin
        fail("unknown value on desc_ready, m_axi_arvalid, m_axi_rready or tile_ready");
      end
    end
  end

  always @(posedge lite_clk) begin
    if (checks_armed) begin
      if (!lite_rst_n) begin
        check_lite_reset_outputs("rising lite_clk edge in reset");
      end
      if (irq_must_be_low && irq !== 1'b0) begin
        fail("irq rose without a cause");
      end
    end
  end

  // Event trace for debugging (+trace)
  bit trace;

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (desc_valid && desc_ready) begin
        $display("TRACE %0d desc %h", cycle, desc_data);
      end
      if (m_axi_arvalid && m_axi_arready) begin
        $display("TRACE %0d AR id %0d addr %h len %0d", cycle, m_axi_arid, m_axi_araddr, m_axi_arlen);
      end
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast) begin
        $display("TRACE %0d R last id %0d resp %0d", cycle, m_axi_rid, m_axi_rresp);
      end
      if (tile_ready && !previous_ready) begin
        $display("TRACE %0d tile %h", cycle, tile_info);
      end
      if (tile_release) begin
        $display("TRACE %0d release", cycle);
      end
    end
  end

  // Watchdog
  initial begin
    progress_cycle = 0;
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      end
      if ((offers.size() != 0 || expected_tiles.size() != 0 || consumer_busy) && !consumer_pause
          && cycle - progress_cycle > 6000) begin
        fail($sformatf("watchdog: no descriptor accepted and no tile released for 6000 cycles (%0d offers, %0d tiles expected)",
                       offers.size(), expected_tiles.size()));
      end
    end
  end

  // ----------------------------------------------------------------
  // AXI4-Lite manager
  // ----------------------------------------------------------------

  int          lite_aw_count;
  int          lite_w_count;
  int          lite_b_count;
  int          lite_ar_count;
  int          lite_r_count;
  logic [1:0]  lite_bresp;
  logic [31:0] lite_rdata;
  logic [1:0]  lite_rresp;
  int          bready_mode;
  int          rready_mode;
  bit          b_stalled;
  bit          r_stalled;
  logic [1:0]  b_held;
  logic [33:0] r_held;
  logic [1:0]  b_log [$];
  logic [33:0] r_log [$];

  always @(posedge lite_clk) begin
    int aw_before;
    int w_before;
    int ar_before;
    if (!lite_rst_n) begin
      lite_aw_count = 0;
      lite_w_count = 0;
      lite_b_count = 0;
      lite_ar_count = 0;
      lite_r_count = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end else if (checks_armed) begin
      aw_before = lite_aw_count;
      w_before = lite_w_count;
      ar_before = lite_ar_count;
      if (b_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held)) begin
        fail("AXI4-Lite B response withdrawn or changed before bready");
      end
      if (r_stalled && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held)) begin
        fail("AXI4-Lite R response withdrawn or changed before rready");
      end
      if (s_axil_awvalid && s_axil_awready) begin
        lite_aw_count++;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        lite_w_count++;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        lite_ar_count++;
      end
      if (s_axil_bvalid === 1'b1 && (aw_before <= lite_b_count || w_before <= lite_b_count)) begin
        fail("AXI4-Lite bvalid without an outstanding write");
      end
      if (s_axil_rvalid === 1'b1 && ar_before <= lite_r_count) begin
        fail("AXI4-Lite rvalid without an outstanding read");
      end
      if (s_axil_bvalid && s_axil_bready) begin
        lite_b_count++;
        lite_bresp = s_axil_bresp;
        b_log.push_back(s_axil_bresp);
        progress_cycle = cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        lite_r_count++;
        lite_rdata = s_axil_rdata;
        r_log.push_back({s_axil_rresp, s_axil_rdata});
        lite_rresp = s_axil_rresp;
        progress_cycle = cycle;
      end
      b_stalled = s_axil_bvalid && !s_axil_bready;
      r_stalled = s_axil_rvalid && !s_axil_rready;
      b_held = s_axil_bresp;
      r_held = {s_axil_rresp, s_axil_rdata};
    end
  end

  // Ready inputs change between lite_clk edges. Modes: 0 high out of reset,
  // 1 random out of reset, 2 low, 3 high.
  initial begin
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    forever begin
      @(negedge clk);
      if (!lite_clk) begin
        continue;
      end
      case (bready_mode)
        0:       s_axil_bready = lite_rst_n;
        1:       s_axil_bready = lite_rst_n && $urandom_range(1);
        3:       s_axil_bready = 1'b1;
        default: s_axil_bready = 1'b0;
      endcase
      case (rready_mode)
        0:       s_axil_rready = lite_rst_n;
        1:       s_axil_rready = lite_rst_n && $urandom_range(1);
        3:       s_axil_rready = 1'b1;
        default: s_axil_rready = 1'b0;
      endcase
    end
  end

  // Waits for the clk falling edge in the first half of the next lite_clk cycle
  task automatic lite_step();
    @(posedge lite_clk);
    @(negedge clk);
  endtask

  // Requests are queued to one engine, so that the handshake code exists once
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          w_delay;
    int          aw_delay;
    bit          check;
    logic [31:0] expected;
    logic [31:0] mask;
    string       name;
  } lite_request_t;

  lite_request_t lite_requests [$];
  int            lite_posted;
  int            lite_completed;
  logic [31:0]   lite_result_data [int];
  logic [1:0]    lite_result_response [int];

  function automatic int lite_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input int w_delay, input int aw_delay, input bit check,
                                   input logic [31:0] expected, input logic [31:0] mask, input string name);
    lite_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.w_delay = w_delay;
    request.aw_delay = aw_delay;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    request.name = name;
    lite_requests.push_back(request);
    lite_posted++;
    return lite_posted;
  endfunction

  initial begin : lite_engine
    lite_request_t request;
    int target;
    bit aw_done;
    bit w_done;
    bit ar_done;
    int aw_wait;
    int w_wait;
    lite_posted = 0;
    lite_completed = 0;
    forever begin
      @(negedge clk);
      if (lite_requests.size() == 0) begin
        continue;
      end
      request = lite_requests.pop_front();
      if (request.write) begin
        target = lite_b_count + 1;
        aw_done = 1'b0;
        w_done = 1'b0;
        aw_wait = request.aw_delay;
        w_wait = request.w_delay;
        while (!aw_done || !w_done) begin
          if (!aw_done) begin
            s_axil_awvalid = (aw_wait == 0);
            s_axil_awaddr = request.address;
          end
          if (!w_done) begin
            s_axil_wvalid = (w_wait == 0);
            s_axil_wdata = request.data;
            s_axil_wstrb = request.strobe;
          end
          @(posedge lite_clk);
          aw_done |= s_axil_awvalid && s_axil_awready;
          w_done |= s_axil_wvalid && s_axil_wready;
          @(negedge clk);
          if (aw_done) begin
            s_axil_awvalid = 1'b0;
            s_axil_awaddr = 12'($urandom);
          end
          if (w_done) begin
            s_axil_wvalid = 1'b0;
            s_axil_wdata = $urandom;
          end
          aw_wait -= int'(aw_wait > 0);
          w_wait -= int'(w_wait > 0);
        end
        while (lite_b_count < target) begin
          lite_step();
        end
        lite_result_response[lite_completed + 1] = lite_bresp;
        lite_result_data[lite_completed + 1] = 32'h0;
      end else begin
        target = lite_r_count + 1;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = request.address;
        ar_done = 1'b0;
        while (!ar_done) begin
          @(posedge lite_clk);
          ar_done = s_axil_arvalid && s_axil_arready;
          @(negedge clk);
        end
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'($urandom);
        while (lite_r_count < target) begin
          lite_step();
        end
        lite_result_response[lite_completed + 1] = lite_rresp;
        lite_result_data[lite_completed + 1] = lite_rdata;
        if (request.check) begin
          if (lite_rresp !== OKAY) begin
            fail($sformatf("read of %s returned response %0d", request.name, lite_rresp));
          end
          if ((lite_rdata & request.mask) !== (request.expected & request.mask)) begin
            fail($sformatf("%s reads %h, expected %h (mask %h)", request.name, lite_rdata, request.expected,
                           request.mask));
          end
        end
      end
      lite_completed++;
    end
  end

  task automatic lite_wait(input int ticket);
    while (lite_completed < ticket) begin
      @(negedge clk);
    end
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int w_delay = 0, input int aw_delay = 0);
    int ticket;
    ticket = lite_post(1'b1, address, data, strobe, w_delay, aw_delay, 1'b0, 32'h0, 32'h0, "");
    lite_wait(ticket);
    response = lite_result_response[ticket];
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    ticket = lite_post(1'b0, address, 32'h0, 4'h0, 0, 0, 1'b0, 32'h0, 32'h0, "");
    lite_wait(ticket);
    data = lite_result_data[ticket];
    response = lite_result_response[ticket];
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    lite_write(address, data, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to register %h returned response %0d, expected OKAY", data, address, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    lite_wait(lite_post(1'b0, address, 32'h0, 4'h0, 0, 0, 1'b1, expected, mask, name));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of register %h returned response %0d", address, response));
    end
  endtask

  // ----------------------------------------------------------------
  // Pipelined AXI4-Lite traffic
  // ----------------------------------------------------------------

  // One channel at one transfer per lite_clk cycle, after delay idle cycles
  task automatic stream_aw(input logic [11:0] addresses [$], input int delay);
    bit done;
    repeat (delay) begin
      lite_step();
    end
    foreach (addresses[i]) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = addresses[i];
      done = 1'b0;
      while (!done) begin
        @(posedge lite_clk);
        done = s_axil_awvalid && s_axil_awready;
        @(negedge clk);
      end
    end
    s_axil_awvalid = 1'b0;
  endtask

  task automatic stream_w(input logic [31:0] values [$], input int delay);
    bit done;
    repeat (delay) begin
      lite_step();
    end
    foreach (values[i]) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = values[i];
      s_axil_wstrb = 4'hF;
      done = 1'b0;
      while (!done) begin
        @(posedge lite_clk);
        done = s_axil_wvalid && s_axil_wready;
        @(negedge clk);
      end
    end
    s_axil_wvalid = 1'b0;
  endtask

  task automatic stream_ar(input logic [11:0] addresses [$]);
    bit done;
    foreach (addresses[i]) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = addresses[i];
      done = 1'b0;
      while (!done) begin
        @(posedge lite_clk);
        done = s_axil_arvalid && s_axil_arready;
        @(negedge clk);
      end
    end
    s_axil_arvalid = 1'b0;
  endtask

  task automatic wait_lite_responses(input int writes, input int reads, input string where);
    int steps;
    steps = 0;
    while (b_log.size() < writes || r_log.size() < reads) begin
      lite_step();
      steps++;
      if (steps > 100) begin
        fail($sformatf("%s: %0d of %0d B and %0d of %0d R responses after 100 lite_clk cycles", where,
                       b_log.size(), writes, r_log.size(), reads));
      end
    end
    lite_step();
    if (b_log.size() != writes || r_log.size() != reads) begin
      fail($sformatf("%s: %0d B and %0d R responses, expected %0d and %0d", where, b_log.size(), r_log.size(),
                     writes, reads));
    end
  endtask

  // Writes streamed with AW ahead of W, together, and behind W, each set read
  // back by reads streamed while rready is held low. Runs while disabled.
  task automatic lite_stream_checks();
    logic [11:0] write_addresses [$];
    logic [1:0]  write_responses [$];
    logic [31:0] values [$];
    logic [11:0] read_addresses [$];
    logic [33:0] expected [$];
    int          lags [4];
    lite_wait(lite_posted);
    write_addresses = '{REG_DATA_BASE_LO, 12'h034, REG_DATA_BASE_HI, REG_SCALE_BASE_LO, 12'h038,
                        REG_SCALE_BASE_HI, REG_SHIFTS, REG_IRQ_ENABLE};
    write_responses = '{OKAY, SLVERR, OKAY, OKAY, SLVERR, OKAY, OKAY, OKAY};
    read_addresses = '{REG_DATA_BASE_LO, REG_DATA_BASE_HI, REG_SCALE_BASE_LO, REG_SCALE_BASE_HI, REG_SHIFTS,
                       REG_IRQ_ENABLE, REG_ID, 12'h034};
    lags = '{3, 0, -3, 1};
    for (int pass = 0; pass < 4; pass++) begin
      values.delete();
      for (int i = 0; i < 8; i++) begin
        values.push_back(32'h1357_9BDF * 32'(8 * pass + i + 1));
      end
      expected = '{{OKAY, values[0][31:11], 11'h0}, {OKAY, 24'h0, values[2][7:0]}, {OKAY, values[3][31:7], 7'h0},
                   {OKAY, 24'h0, values[5][7:0]}, {OKAY, 20'h0, values[6][11:8], 4'h0, values[6][3:0]},
                   {OKAY, 30'h0, values[7][1:0]}, {OKAY, 32'h4B47_0100 | 32'(lanes)}, {SLVERR, 32'h0}};

      // Writes, with bready held low for a while in the last pass
      b_log.delete();
      r_log.delete();
      bready_mode = (pass == 3) ? 2 : 0;
      lite_step();
      fork
        stream_aw(write_addresses, (lags[pass] < 0) ? -lags[pass] : 0);
        stream_w(values, (lags[pass] > 0) ? lags[pass] : 0);
        begin
          repeat (6) begin
            lite_step();
          end
          bready_mode = 0;
        end
      join
      wait_lite_responses(8, 0, $sformatf("streamed writes, W %0d cycles behind AW", lags[pass]));
      foreach (write_responses[i]) begin
        if (b_log[i] !== write_responses[i]) begin
          fail($sformatf("streamed writes, W %0d cycles behind AW: response %0d is %0d, expected %0d",
                         lags[pass], i, b_log[i], write_responses[i]));
        end
      end

      // Reads queued behind a held R response
      rready_mode = (pass == 3) ? 1 : 2;
      fork
        stream_ar(read_addresses);
        begin
          repeat (8) begin
            lite_step();
          end
          rready_mode = 0;
        end
      join
      wait_lite_responses(8, 8, "streamed reads behind a held response");
      foreach (expected[i]) begin
        if (r_log[i] !== expected[i]) begin
          fail($sformatf("streamed reads (pass %0d): read %0d of register %h returned %h with response %0d, expected %h with %0d",
                         pass, i, read_addresses[i], r_log[i][31:0], r_log[i][33:32], expected[i][31:0],
                         expected[i][33:32]));
        end
      end
    end
    write_ok(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ----------------------------------------------------------------
  // Configuration and register checks
  // ----------------------------------------------------------------

  int lanes;

  task automatic write_config(input config_t c);
    write_ok(REG_DATA_BASE_LO, c.data_base[31:0]);
    write_ok(REG_DATA_BASE_HI, {24'h0, c.data_base[39:32]});
    write_ok(REG_SCALE_BASE_LO, c.scale_base[31:0]);
    write_ok(REG_SCALE_BASE_HI, {24'h0, c.scale_base[39:32]});
    write_ok(REG_SHIFTS, {20'h0, c.scale_code, 4'h0, c.block_code});
  endtask

  task automatic read_config(input config_t c, input string when);
    post_check(REG_DATA_BASE_LO, {c.data_base[31:11], 11'h0}, 32'hFFFF_FFFF, {"DATA_BASE_LO ", when});
    post_check(REG_DATA_BASE_HI, {24'h0, c.data_base[39:32]}, 32'h0000_00FF, {"DATA_BASE_HI ", when});
    post_check(REG_SCALE_BASE_LO, {c.scale_base[31:7], 7'h0}, 32'hFFFF_FFFF, {"SCALE_BASE_LO ", when});
    post_check(REG_SCALE_BASE_HI, {24'h0, c.scale_base[39:32]}, 32'h0000_00FF, {"SCALE_BASE_HI ", when});
    post_check(REG_SHIFTS, {20'h0, c.scale_code, 4'h0, c.block_code}, 32'h0000_0F0F, {"SHIFTS ", when});
    lite_wait(lite_posted);
  endtask

  // A line requested before the flush is seen may be stale and read again.
  // The flush is seen by the B response, the margin covers the crossing.
  task automatic flush_table_cache();
    flush_cycle = longint'(1) << 62;
    write_ok(REG_CTRL, {31'h0, enable_model} | 32'h2);
    flush_cycle = cycle + 8;
  endtask

  task automatic set_irq_enable(input logic [1:0] value);
    write_ok(REG_IRQ_ENABLE, {30'h0, value});
    irq_enable_model = value;
  endtask

  task automatic set_enable(input bit value);
    write_ok(REG_CTRL, {31'h0, value});
    enable_model = value;
  endtask

  task automatic configure(input config_t c, input logic [1:0] irq_bits);
    write_config(c);
    set_irq_enable(irq_bits);
    core_config = c;
    set_enable(1'b1);
  endtask

  // Acknowledge both pending bits
  task automatic acknowledge(input logic [1:0] bits);
    write_ok(REG_IRQ_STATUS, {30'h0, bits});
    if (bits[0]) begin
      ack_error = errors_expected;
    end
    if (bits[1]) begin
      ack_done = descs_done + desc_rejected;
    end
  endtask

  task automatic wait_drained(input string where);
    longint start;
    start = cycle;
    while (offers.size() != 0 || expected_tiles.size() != 0 || consumer_busy || outstanding_bursts() != 0) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("%s: not drained after 40000 cycles (%0d offers, %0d tiles expected, %0d bursts)",
                       where, offers.size(), expected_tiles.size(), outstanding_bursts()));
      end
    end
    repeat (24) begin
      @(posedge clk);
    end
    if (tile_ready) begin
      fail($sformatf("%s: tile presented after every expected tile was released (tile_info %h)", where, tile_info));
    end
  endtask

  function automatic int outstanding_bursts();
    return memory.active_count;
  endfunction

  task automatic check_registers(input string where);
    logic [31:0] pending;
    pending = {30'h0, 32'(descs_done + desc_rejected) != ack_done, 32'(errors_expected) != ack_error};
    post_register_checks(where, pending);
    lite_wait(lite_posted);
    lite_step();
    lite_step();
    if (irq !== ((pending[1:0] & irq_enable_model) != 2'b00)) begin
      fail($sformatf("%s: irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", where, irq, pending[1:0], irq_enable_model));
    end
  endtask

  function automatic void post_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                     input string name);
    void'(lite_post(1'b0, address, 32'h0, 4'h0, 0, 0, 1'b1, expected, mask, name));
  endfunction

  function automatic void post_register_checks(input string where, input logic [31:0] pending);
    post_check(REG_DESC_COUNT, desc_accepted, 32'hFFFF_FFFF, {"DESC_COUNT ", where});
    post_check(REG_DONE_COUNT, descs_done + desc_rejected, 32'hFFFF_FFFF, {"DONE_COUNT ", where});
    post_check(REG_TILE_COUNT, tiles_released, 32'hFFFF_FFFF, {"TILE_COUNT ", where});
    post_check(REG_ERR_COUNT, errors_expected, 32'hFFFF_FFFF, {"ERR_COUNT ", where});
    post_check(REG_RSTALL_COUNT, memory.rstall_cycles, 32'hFFFF_FFFF, {"RSTALL_COUNT ", where});
    post_check(REG_BT_MISS_COUNT, memory.line_requests, 32'hFFFF_FFFF, {"BT_MISS_COUNT ", where});
    post_check(REG_CTRL, {31'h0, enable_model}, 32'h0000_0003, {"CTRL ", where});
    post_check(REG_STATUS, {29'h0, 1'b0, enable_model, 1'b1}, 32'h0000_0007, {"STATUS ", where});
    post_check(REG_IRQ_ENABLE, {30'h0, irq_enable_model}, 32'h0000_0003, {"IRQ_ENABLE ", where});
    post_check(REG_IRQ_STATUS, pending, 32'h0000_0003, {"IRQ_STATUS ", where});
  endfunction

  task automatic check_error_info(input logic [20:0] expected, input bit code_only, input string where);
    logic [31:0] value;
    read_value(REG_ERR_INFO, value);
    if (code_only ? (value[3:0] !== expected[3:0] || value[20:16] !== expected[20:16]) : (value[20:0] !== expected)) begin
      fail($sformatf("%s: ERR_INFO %h, expected code %0d page %0d head %0d kv %0d", where, value[20:0],
                     expected[3:0], expected[15:4], expected[19:16], expected[20]));
    end
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  function automatic void clear_core_expectations();
    expected_tiles.delete();
    desc_accepted = 0;
    desc_rejected = 0;
    tiles_released = 0;
    descs_done = 0;
    errors_expected = 0;
    ack_error = 0;
    ack_done = 0;
    expected_tag = 1'b0;
    line_allowed.delete();
    release_edge = -10;
    memory.clear_statistics();
  endfunction

  // Releases rst_n between edges and checks the ports from C1 to C6. With
  // expect_enabled the descriptor already offered must transfer at C6. With
  // poke_ports a stray R beat is offered for C6, and tile reads and releases
  // from C1 on, all of which must be dropped.
  task automatic release_core_reset(input bit expect_enabled, input bit poke_ports = 1'b0);
    longint c1;
    int stray_before;
    @(negedge clk);
    rst_n = 1'b1;
    c1 = cycle + 1;
    stray_before = memory.stray_taken;
    if (poke_ports) begin
      memory.stray_id = $urandom_range(1) ? 0 : 32;
      memory.stray_cycle = c1 + 5;
    end
    for (int n = 1; n <= 6; n++) begin
      if (poke_ports) begin
        tile_rd_en = 1'b1;
        tile_rd_addr = 6'($urandom);
        tile_release = n[0];
        read_expects_data = 1'b0;
      end
      @(posedge clk);
      if (n <= 5 && (desc_ready !== 1'b0 || m_axi_rready !== 1'b0 || tile_ready !== 1'b0)) begin
        fail($sformatf("edge C%0d after core reset: desc_ready %b m_axi_rready %b tile_ready %b, expected 0",
                       n, desc_ready, m_axi_rready, tile_ready));
      end
      if (m_axi_arvalid !== 1'b0) begin
        fail($sformatf("edge C%0d after core reset: m_axi_arvalid high", n));
      end
      if (n == 6 && m_axi_rready !== 1'b1) begin
        fail("edge C6 after core reset: m_axi_rready is not high");
      end
      if (n == 6 && expect_enabled && (desc_ready !== 1'b1 || desc_valid !== 1'b1)) begin
        fail($sformatf("edge C6 after core reset: desc_ready %b with desc_valid %b, expected a transfer",
                       desc_ready, desc_valid));
      end
      if (n == 6 && !expect_enabled && desc_ready !== 1'b0) begin
        fail("edge C6 after core reset: desc_ready high while CTRL.ENABLE is 0");
      end
      @(negedge clk);
    end
    if (poke_ports) begin
      drive_idle();
      memory.stray_cycle = -1;
      if (memory.stray_taken != stray_before + 1) begin
        fail($sformatf("stray R beat on ID %0d offered for C6 was not taken at C6", memory.stray_id));
      end
    end
    if (expect_enabled) begin
      if (last_accept_cycle != c1 + 5) begin
        fail($sformatf("descriptor offered through reset accepted at cycle %0d, expected C6 (cycle %0d)",
                       last_accept_cycle, c1 + 5));
      end
    end
  endtask

  // Releases lite_rst_n, then reads ID and writes it (read-only, so the write
  // is ignored with OKAY) with AR, AW and W first offered at L6
  task automatic release_lite_reset(input string when);
    logic [31:0] id;
    logic [1:0] response;
    bit done;
    bit write_done;
    @(posedge lite_clk);
    @(negedge clk);
    @(negedge clk);
    lite_rst_n = 1'b1;
    for (int n = 1; n <= 5; n++) begin
      @(posedge lite_clk);
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
        fail($sformatf("%s: edge L%0d after lite reset: awready %b wready %b arready %b, expected 0",
                       when, n, s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_ID;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_ID;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'hFFFF_FFFF;
    s_axil_wstrb = 4'hF;
    @(posedge lite_clk);
    done = s_axil_arvalid && s_axil_arready;
    write_done = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    if (!done || !write_done) begin
      fail($sformatf("%s: edge L6 after lite reset: arready %b awready %b wready %b, expected a read and a write transfer",
                     when, s_axil_arready, s_axil_awready, s_axil_wready));
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (lite_r_count < 1 || lite_b_count < 1) begin
      lite_step();
    end
    if (lite_bresp !== OKAY) begin
      fail($sformatf("%s: write to ID at L6 returned response %0d, expected OKAY", when, lite_bresp));
    end
    id = lite_rdata;
    response = lite_rresp;
    if (response !== OKAY || id[31:8] !== 24'h4B_4701 || (id[7:0] != 8'd16 && id[7:0] != 8'd32)) begin
      fail($sformatf("%s: ID reads %h response %0d, expected 0x4B4701 with 16 or 32 lanes", when, id, response));
    end
    lanes = int'(id[7:0]);
    enable_model = 1'b0;
    irq_enable_model = 2'b00;
    ack_error = 0;
    ack_done = 0;
  endtask

  task automatic startup();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    #0.1;
    checks_armed = 1'b1;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (12) begin
      @(posedge clk);
    end
    clear_core_expectations();
    fork
      release_core_reset(1'b0);
      release_lite_reset("start");
    join
  endtask

  // ----------------------------------------------------------------
  // Block tables
  // ----------------------------------------------------------------

  // Fills entries 0..pages-1 of a table with distinct blocks
  function automatic void build_table(input logic [34:0] pointer, input int pages, input int int4_pct,
                                      input logic [27:0] first_block);
    logic [39:0] entry_address;
    for (int i = 0; i < pages; i++) begin
      entry_address = {pointer, 5'd0} + 40'(4 * i);
      memory.table_entry[entry_address] = {1'b1, ($urandom_range(99) < int4_pct) ? 1'b1 : 1'b0, 2'b00,
                                           first_block + 28'(7 * i + $urandom_range(3))};
    end
  endfunction

  function automatic void set_entry(input logic [34:0] pointer, input int index, input logic [31:0] value);
    memory.table_entry[{pointer, 5'd0} + 40'(4 * index)] = value;
  endfunction

  function automatic logic [31:0] get_entry(input logic [34:0] pointer, input int index);
    logic [39:0] entry_address;
    entry_address = {pointer, 5'd0} + 40'(4 * index);
    return memory.table_entry.exists(entry_address) ? memory.table_entry[entry_address] : 32'h0;
  endfunction

  function automatic config_t make_config(input logic [39:0] data_base, input logic [39:0] scale_base,
                                          input int block_code, input int scale_code);
    config_t c;
    c.data_base = {data_base[39:11], 11'h0};
    c.scale_base = {scale_base[39:7], 7'h0};
    c.block_code = 4'(block_code);
    c.scale_code = 4'(scale_code);
    return c;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Page throughput over releases first..last
  function automatic real page_cycles(input int first, input int last);
    if (last <= first || release_cycles.size() <= last) begin
      return 0.0;
    end
    return real'(release_cycles[last] - release_cycles[first]) / real'(last - first);
  endfunction

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  task automatic test_workload();
    config_t c;
    logic [34:0] pointers [4];
    int pages;
    int first;
    int count;
    int total;
    logic [31:0] value;
    max_cycles = 40000;
    startup();
    c = make_config(40'h12_3456_7800, 40'h9A_BCDE_F080, 3, 5);
    configure(c, 2'b11);
    for (int s = 0; s < 4; s++) begin
      pointers[s] = 35'h1_2340_0000 + 35'(s * 64);
      build_table(pointers[s], 64, 50, 28'h0100_000 * 28'(s + 1));
    end
    memory.latency_min = 150;
    memory.latency_max = 350;
    memory.stretch_cycles = 500;
    memory.interleave_ways = 8;
    memory.cluster_scales = 1'b1;
    memory.cluster_timeout = 32;
    memory.hold_until = cycle + 300;
    consumer_mode = 0;
    total = 0;
    while (total < 150) begin
      first = ($urandom_range(3) == 0) ? $urandom_range(700) : 16 * $urandom_range(40);
      count = ($urandom_range(3) == 0) ? $urandom_range(1, 64) : $urandom_range(128, 256);
      pages = ((first + count - 1) >> 4) - (first >> 4) + 1;
      offer(descriptor(pointers[$urandom_range(3)], first, count, $urandom_range(15), $urandom_range(1)));
      total += pages;
    end
    wait_drained("workload");
    $display("FIGURE sustained_page_cycles %0.1f", page_cycles(16, tiles_released - 4));
    $display("FIGURE lanes %0d", lanes);
    read_value(REG_RSTALL_COUNT, value);
    $display("FIGURE rstall_cycles %0d", value);
    note($sformatf("workload: %0d tiles, %0d R beats, widest interleave over 8 beats %0d pages",
                   tiles_released, memory.beat_count, memory.interleave_max));
    check_registers("after the workload");
  endtask

  task automatic test_peak();
    config_t c;
    logic [34:0] pointer;
    real cycles;
    max_cycles = 30000;
    startup();
    c = make_config(40'h00_8000_0000, 40'h00_4000_0000, 0, 0);
    configure(c, 2'b00);
    pointer = 35'h0_0001_0000;
    build_table(pointer, 32, 0, 28'h0000_200);
    memory.latency_min = 120;
    memory.latency_max = 120;
    consumer_mode = 0;
    for (int d = 0; d < 7; d++) begin
      offer(descriptor(pointer, 0, 256, d, d & 1));
    end
    wait_drained("peak");
    cycles = page_cycles(24, tiles_released - 2);
    $display("FIGURE peak_page_cycles %0.1f", cycles);
    $display("FIGURE lanes %0d", lanes);
    check_registers("after the peak run");
  endtask

  task automatic test_idle();
    config_t c;
    logic [1:0] response;
    logic [31:0] value;
    max_cycles = 12000;
    startup();
    register_access_checks();
    lite_stream_checks();
    c = make_config(40'h01_0000_0000, 40'h02_0000_0000, 2, 2);
    configure(c, 2'b11);
    wait_cycles(200);
    fork
      hold_idle(3000);
      for (int n = 0; n < 3000; n++) begin
        @(posedge clk);
        if (m_axi_arvalid !== 1'b0 || tile_ready !== 1'b0 || desc_ready !== 1'b1 || m_axi_rready !== 1'b1) begin
          fail($sformatf("idle: m_axi_arvalid %b tile_ready %b desc_ready %b m_axi_rready %b, expected 0 0 1 1",
                         m_axi_arvalid, tile_ready, desc_ready, m_axi_rready));
        end
        if (irq !== 1'b0) begin
          fail("idle: irq high");
        end
      end
    join
    check_registers("idle");
  endtask

  // Register access rules, checked while disabled
  task automatic register_access_checks();
    logic [1:0] response;
    logic [31:0] value;
    read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    read_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after reset");
    read_config(make_config(40'h0, 40'h0, 0, 0), "after reset");
    write_ok(REG_DATA_BASE_LO, 32'hFFFF_FFFF);
    read_expect(REG_DATA_BASE_LO, 32'hFFFF_F800, 32'hFFFF_FFFF, "DATA_BASE_LO, bits 10:0 read 0");
    lite_write(REG_DATA_BASE_LO, 32'h0000_0000, 4'b0100, response);
    read_expect(REG_DATA_BASE_LO, 32'hFF00_F800, 32'hFFFF_FFFF, "DATA_BASE_LO after a write of byte 2 only");
    lite_write(REG_SCALE_BASE_LO, 32'h1234_5678, 4'b0011, response, 2, 0);
    read_expect(REG_SCALE_BASE_LO, 32'h0000_5600, 32'hFFFF_FFFF, "SCALE_BASE_LO after a write of bytes 1:0");
    lite_write(REG_SCALE_BASE_HI, 32'h0000_00A5, 4'b0001, response, 0, 3);
    read_expect(REG_SCALE_BASE_HI, 32'h0000_00A5, 32'h0000_00FF, "SCALE_BASE_HI");
    write_ok(REG_SHIFTS, 32'hFFFF_FFFF);
    read_expect(REG_SHIFTS, 32'h0000_0F0F, 32'h0000_0F0F, "SHIFTS");
    write_ok(REG_DATA_BASE_HI, 32'h0000_005A);
    read_expect(REG_DATA_BASE_HI, 32'h0000_005A, 32'h0000_00FF, "DATA_BASE_HI");
    write_ok(REG_IRQ_ENABLE, 32'h0000_0002);
    read_expect(REG_IRQ_ENABLE, 32'h0000_0002, 32'h0000_0003, "IRQ_ENABLE");
    write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
    read_expect(REG_IRQ_ENABLE, 32'h0000_0001, 32'h0000_0003, "IRQ_ENABLE");
    write_ok(REG_IRQ_ENABLE, 32'h0000_0000);
    read_expect(REG_ID, 32'h4B47_0100 | 32'(lanes), 32'hFFFF_FFFF, "ID");
    read_expect(REG_ERR_INFO, 32'h0, 32'h001F_FFFF, "ERR_INFO after reset");
    lite_read(12'h018, value, response);
    if (response !== SLVERR || value !== 32'h0) begin
      fail($sformatf("read of unmapped 0x018 returned %h response %0d, expected 0 with SLVERR", value, response));
    end
    lite_read(12'hFFC, value, response);
    if (response !== SLVERR || value !== 32'h0) begin
      fail($sformatf("read of unmapped 0xFFC returned %h response %0d, expected 0 with SLVERR", value, response));
    end
    lite_write(12'h034, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== SLVERR) begin
      fail($sformatf("write to unmapped 0x034 returned response %0d, expected SLVERR", response));
    end
    lite_write(REG_DESC_COUNT, 32'h1234, 4'hF, response);
    read_expect(REG_DESC_COUNT, 32'h0, 32'hFFFF_FFFF, "DESC_COUNT after a write");
    write_ok(REG_CTRL, 32'h0000_0002);
    read_expect(REG_CTRL, 32'h0, 32'h0000_0003, "CTRL after a flush (FLUSH reads 0)");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h0000_0003, "IRQ_STATUS after reset");
  endtask

  // Transfers after an idle stretch
  task automatic test_idle_wake();
    config_t c;
    logic [34:0] pointer;
    int first;
    max_cycles = 24000;
    startup();
    c = make_config(40'h03_1234_5800, 40'h04_8765_4380, 1, 2);
    configure(c, 2'b00);
    pointer = 35'h0_0C00_0000;
    build_table(pointer, 48, 50, 28'h0011_000);
    memory.latency_min = 30;
    memory.latency_max = 250;
    memory.order_mode = 2;
    consumer_mode = 0;
    wait_cycles(100);

    // After reset, with the block-table cache empty
    hold_idle($urandom_range(300, 500));
    first = $urandom_range(400);
    wake(c, descriptor(pointer, first, $urandom_range(1, 64), $urandom_range(15), $urandom_range(1)), "after reset");
    wait_drained("transfers after the idle stretch after reset");
    read_config(c, "after the idle stretch after reset");
    check_registers("after the idle stretch after reset");

    // A workload drained, then the same on warm table lines
    offer(descriptor(pointer, 0, 256, 14, 1'b1));
    offer(descriptor(pointer, 256, 128, 15, 1'b0));
    for (int n = 0; n < 6; n++) begin
      offer(descriptor(pointer, $urandom_range(380), $urandom_range(1, 128), n, n & 1));
    end
    wait_drained("workload before the second idle stretch");
    check_registers("workload before the second idle stretch");
    wait_cycles(100);
    hold_idle($urandom_range(300, 500));
    first = 16 * $urandom_range(20);
    wake(c, descriptor(pointer, first, $urandom_range(16, 48), $urandom_range(15), $urandom_range(1)),
         "after a workload");
    wait_drained("transfers after the idle stretch after a workload");
    read_config(c, "after the idle stretch after a workload");
    check_registers("after the idle stretch after a workload");
  endtask

  // A descriptor, an AXI4-Lite read and an AXI4-Lite write are each offered
  // on a random cycle, and each must transfer at the first edge at which it
  // is offered, as must the first R beat that follows
  task automatic wake(input config_t c, input logic [63:0] d, input string where);
    int accepted_before;
    accepted_before = desc_accepted;
    offer(d, cycle + $urandom_range(1, 48));
    fork
      begin
        wait (desc_accepted == accepted_before + 1);
        if (last_accept_cycle != offer_edge) begin
          fail($sformatf("%s: descriptor offered for edge %0d accepted at edge %0d", where, offer_edge,
                         last_accept_cycle));
        end
        note($sformatf("%s: descriptor %h accepted at edge %0d, the first it was offered for", where, d,
                       last_accept_cycle));
      end
      expect_first_beat_taken(where);
      lite_read_first_edge(REG_DATA_BASE_LO, {c.data_base[31:11], 11'h0}, $urandom_range(24), where);
      lite_write_first_edge(REG_SHIFTS, $urandom, SLVERR, $urandom_range(24), where);
    join
  endtask

  task automatic expect_first_beat_taken(input string where);
    longint start;
    start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: no R beat within 4000 cycles", where));
      end
    end while (m_axi_rvalid !== 1'b1);
    if (m_axi_rready !== 1'b1) begin
      fail($sformatf("%s: first R beat (ID %0d) offered at edge %0d with m_axi_rready low", where, m_axi_rid, cycle));
    end
    note($sformatf("%s: first R beat (ID %0d) taken at edge %0d", where, m_axi_rid, cycle));
  endtask

  task automatic lite_read_first_edge(input logic [11:0] address, input logic [31:0] expected, input int delay,
                                      input string where);
    int target;
    int steps;
    repeat (delay + 1) begin
      lite_step();
    end
    target = lite_r_count + 1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    @(posedge lite_clk);
    if (s_axil_arready !== 1'b1) begin
      fail($sformatf("%s: AXI4-Lite read of %h offered at lite edge %0d with arready low", where, address, lite_cycle));
    end
    note($sformatf("%s: AXI4-Lite read of %h taken at lite edge %0d", where, address, lite_cycle));
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    steps = 0;
    while (lite_r_count < target) begin
      lite_step();
      steps++;
      if (steps > 100) begin
        fail($sformatf("%s: no R response to the AXI4-Lite read of %h", where, address));
      end
    end
    if (lite_rresp !== OKAY || lite_rdata !== expected) begin
      fail($sformatf("%s: AXI4-Lite read of %h returned %h with response %0d, expected %h with OKAY", where, address,
                     lite_rdata, lite_rresp, expected));
    end
  endtask

  task automatic lite_write_first_edge(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                                       input int delay, input string where);
    int target;
    int steps;
    repeat (delay + 1) begin
      lite_step();
    end
    target = lite_b_count + 1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    @(posedge lite_clk);
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
      fail($sformatf("%s: AXI4-Lite write of %h offered at lite edge %0d with awready %b wready %b", where, address,
                     lite_cycle, s_axil_awready, s_axil_wready));
    end
    note($sformatf("%s: AXI4-Lite write of %h taken at lite edge %0d", where, address, lite_cycle));
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    steps = 0;
    while (lite_b_count < target) begin
      lite_step();
      steps++;
      if (steps > 100) begin
        fail($sformatf("%s: no B response to the AXI4-Lite write of %h", where, address));
      end
    end
    if (lite_bresp !== expected) begin
      fail($sformatf("%s: AXI4-Lite write of %h returned response %0d, expected %0d", where, address, lite_bresp,
                     expected));
    end
  endtask

  task automatic test_quarter();
    config_t c;
    logic [34:0] pointer;
    longint start;
    max_cycles = 20000;
    startup();
    c = make_config(40'hFF_FFF0_0000, 40'h7F_0000_0000, 4, 1);
    configure(c, 2'b10);
    pointer = 35'h7_FFFF_FFF0;
    build_table(pointer, 16, 0, 28'h0FF_FFF0);
    memory.latency_min = 150;
    memory.latency_max = 150;
    consumer_mode = 0;
    // A quarter of the peak rate, one page per 68 cycles at 32 lanes
    start = cycle + 20;
    for (int n = 0; n < 14; n++) begin
      offer(descriptor(pointer, 16 * (n % 16), 16, n % 16, n & 1), start + (4 * 68 * 32 / lanes) * n);
    end
    wait_drained("quarter");
    check_registers("after the quarter-rate run");
  endtask

  task automatic test_special();
    config_t c;
    logic [34:0] pointer;
    logic [34:0] high_pointer;
    int boundary_before;
    max_cycles = 40000;
    if (self_test() != 0) begin
      fail($sformatf("reference model self-test: %0d known products differ", self_test()));
    end
    startup();
    scale_profile = 1;
    c = make_config(40'h3C_0000_0800, 40'h44_0000_0080, 15, 15);
    configure(c, 2'b00);
    pointer = 35'h0_0ABC_0000;
    build_table(pointer, 24, 50, 28'hFFF_FF00);
    set_entry(pointer, 0, {1'b1, 1'b1, 2'b00, 28'hFFF_FFFF});
    set_entry(pointer, 1, {1'b1, 1'b0, 2'b00, 28'h000_0000});
    high_pointer = 35'h0_0DEF_0000 - 35'(4080 / 8);
    for (int i = 4080; i < 4096; i++) begin
      set_entry(high_pointer, i, {1'b1, 1'(i & 1), 2'b00, 28'(28'h55_0000 + i)});
    end
    memory.latency_min = 40;
    memory.latency_max = 200;
    memory.order_mode = 2;
    consumer_mode = 0;
    offer(descriptor(pointer, 0, 256, 3, 1'b0));
    offer(descriptor(pointer, 5, 30, 7, 1'b1));
    offer(descriptor(pointer, 17, 1, 15, 1'b0));
    offer(descriptor(pointer, 31, 2, 0, 1'b1));
    offer(descriptor(pointer, 8, 256, 9, 1'b1));
    offer(descriptor(pointer, 100, 3, 12, 1'b0));
    offer(descriptor(high_pointer, 65280, 256, 2, 1'b1));
    offer(descriptor(high_pointer, 65535, 1, 4, 1'b0));
    offer(descriptor(high_pointer, 65530, 6, 5, 1'b1));
    wait_drained("special values");
    check_registers("after special values");

    // Bases at the top of the address space and the largest shifts, so
    // that page, scale and table addresses wrap at 2^40
    c = make_config(40'hFF_FFFF_F800, 40'hFF_FFFF_FF80, 15, 15);
    set_enable(1'b0);
    write_config(c);
    core_config = c;
    set_enable(1'b1);
    read_config(c, "at the address limits");
    pointer = 35'h7_FFFF_FFFE;
    build_table(pointer, 32, 50, 28'hFFF_FF80);
    set_entry(pointer, 0, {1'b1, 1'b0, 2'b00, 28'hFFF_FFFF});
    set_entry(pointer, 1, {1'b1, 1'b1, 2'b00, 28'hFFF_FFFF});
    set_entry(pointer, 2, {1'b1, 1'b0, 2'b00, 28'h000_0000});
    set_entry(pointer, 3, {1'b1, 1'b1, 2'b00, 28'h800_0001});
    memory.latency_min = 40;
    memory.latency_max = 90;
    offer(descriptor(pointer, 0, 256, 15, 1'b1));
    offer(descriptor(pointer, 8, 256, 0, 1'b0));
    offer(descriptor(pointer, 300, 200, 15, 1'b0));
    wait_drained("address limits");
    check_registers("after the address limits");

    // Every writable base bit set and the smallest shifts, with block 0 and
    // the largest block. The scale bursts of head 0 and K, and every FP8
    // page of K, end on a 4 KB boundary. The base registers are read back
    // only after the traffic, so that a base bit that should read 0 shows
    // first as a burst across a boundary.
    set_enable(1'b0);
    write_ok(REG_DATA_BASE_LO, 32'hFFFF_FFFF);
    write_ok(REG_DATA_BASE_HI, 32'hFFFF_FFFF);
    write_ok(REG_SCALE_BASE_LO, 32'hFFFF_FFFF);
    write_ok(REG_SCALE_BASE_HI, 32'hFFFF_FFFF);
    write_ok(REG_SHIFTS, 32'h0000_0000);
    c = make_config(40'hFF_FFFF_FFFF, 40'hFF_FFFF_FFFF, 0, 0);
    core_config = c;
    set_enable(1'b1);
    pointer = 35'h0_0ABC_1000;
    build_table(pointer, 16, 50, 28'hFFF_FF00);
    set_entry(pointer, 0, {1'b1, 1'b0, 2'b00, 28'h000_0000});
    set_entry(pointer, 1, {1'b1, 1'b0, 2'b00, 28'hFFF_FFFF});
    set_entry(pointer, 2, {1'b1, 1'b1, 2'b00, 28'hFFF_FFFF});
    set_entry(pointer, 3, {1'b1, 1'b0, 2'b00, 28'h800_0000});
    boundary_before = memory.boundary_bursts;
    offer(descriptor(pointer, 0, 256, 0, 1'b0));
    offer(descriptor(pointer, 0, 64, 15, 1'b1));
    offer(descriptor(pointer, 32, 16, 8, 1'b0));
    offer(descriptor(pointer, 100, 50, 7, 1'b1));
    wait_drained("bases and shifts at their extremes");
    read_config(c, "with every writable base bit set");
    note($sformatf("special: %0d bursts end on a 4 KB boundary", memory.boundary_bursts - boundary_before));
    if (memory.boundary_bursts - boundary_before < 16) begin
      fail($sformatf("bases at their extremes: %0d bursts end on a 4 KB boundary, expected at least 16",
                     memory.boundary_bursts - boundary_before));
    end
    check_registers("after bases and shifts at their extremes");
  endtask

  // ----------------------------------------------------------------
  // Stray R beats
  // ----------------------------------------------------------------

  // Waits for the AR transfer at address and holds arready low from the
  // next edge on. Returns the ID of the transfer.
  task automatic stop_ar_after(input logic [39:0] address, input string where, output int id);
    longint start;
    start = cycle;
    id = -1;
    while (id < 0) begin
      @(posedge clk);
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_araddr === address) begin
        memory.arready_mode = 2;
        id = int'(m_axi_arid);
      end else if (cycle - start > 4000) begin
        fail($sformatf("%s: no AR transfer at %h within 4000 cycles", where, address));
      end
    end
  endtask

  // Offers one beat on an ID with no burst open for the edge after next,
  // and waits until it is taken. Another burst must be open at that edge,
  // so that the beat reaches the R skid rather than being dropped at it.
  task automatic send_stray(input int id, input logic [1:0] resp, input bit last, input string where);
    int taken_before;
    longint start;
    taken_before = memory.stray_taken;
    memory.stray_id = id;
    memory.stray_resp = resp;
    memory.stray_last = last;
    memory.stray_cycle = cycle + 2;
    start = cycle;
    while (memory.stray_taken == taken_before) begin
      @(posedge clk);
      if (cycle - start > 100) begin
        fail($sformatf("%s: stray beat on ID %0d not taken within 100 cycles", where, id));
      end
    end
    memory.stray_cycle = -1;
    if (memory.stray_id_open || memory.stray_open_bursts == 0) begin
      fail($sformatf("%s: stray beat on ID %0d taken with %0d bursts open, %s on its own ID", where, id,
                     memory.stray_open_bursts, memory.stray_id_open ? "one" : "none"));
    end
    note($sformatf("%s: stray beat on ID %0d (rresp %0d, rlast %0d) taken at edge %0d with %0d bursts open",
                   where, id, resp, last, cycle, memory.stray_open_bursts));
  endtask

  // An FP8 page and an INT4 page, with arready held low from the data AR
  // of the first. The second page's slot is allocated behind the held AR
  // channel, and a stray beat arrives on an ID of the pair whose AR has not
  // been transferred: either burst of the second page, or the scale burst
  // of the first, which waits at the pins. The beat must be discarded.
  task automatic stray_slot_checks(input config_t c);
    logic [34:0] pointer;
    logic [27:0] block;
    logic [39:0] data_address;
    int first_slot;
    int id;
    string where;
    int targets [6];
    logic [1:0] responses [6];
    bit lasts [6];
    targets = '{0, 0, 0, 0, 1, 2};
    responses = '{2'd0, 2'd2, 2'd0, 2'd2, 2'd0, 2'd0};
    lasts = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    memory.latency_min = 100;
    memory.latency_max = 100;
    for (int n = 0; n < 6; n++) begin
      pointer = 35'h0_0280_0000 + 35'(n);
      block = 28'h0006_000 + 28'(16 * n);
      set_entry(pointer, 0, {1'b1, 1'b0, 2'b00, block});
      set_entry(pointer, 1, {1'b1, 1'b1, 2'b00, block + 28'd1});
      data_address = page_address(c.data_base, block, c.block_code, 4'(n), n[0]);
      offer(descriptor(pointer, 0, 32, n, n[0]));
      where = $sformatf("stray beat on a slot ID, case %0d", n);
      stop_ar_after(data_address, where, first_slot);
      wait_cycles(12);
      case (targets[n])
        0:       id = 16 + (first_slot + 2) % 16;
        1:       id = (first_slot + 2) % 16;
        default: id = 16 + first_slot;
      endcase
      send_stray(id, responses[n], lasts[n], where);
      wait_cycles(20);
      memory.arready_mode = 0;
      wait_drained(where);
      check_registers(where);
    end
  endtask

  // A table line request waits in the AR output register while the page
  // burst of an earlier descriptor is open, and a stray beat arrives on the
  // line's ID. It must not be taken for the line.
  task automatic stray_line_checks(input config_t c);
    logic [34:0] earlier;
    logic [34:0] pointer;
    logic [31:0] entry;
    logic [39:0] data_address;
    logic [39:0] scale_addr;
    longint start;
    int id;
    string where;
    memory.latency_min = 60;
    memory.latency_max = 60;
    for (int n = 0; n < 2; n++) begin
      where = $sformatf("stray beat on a table line ID, case %0d", n);
      earlier = 35'h0_0290_0000 + 35'(n);
      pointer = 35'h0_02A0_0000 + 35'(n);
      build_table(earlier, 1, 50, 28'h0006_800 + 28'(16 * n));
      build_table(pointer, 8, 50, 28'h0006_900 + 28'(16 * n));
      entry = get_entry(earlier, 0);
      data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'(n + 8), 1'b0);
      scale_addr = scale_address(c.scale_base, entry[27:0], c.scale_code, 4'(n + 8), 1'b0);
      hold_page(earlier, 0, n + 8, 1'b0, 400);
      offer(descriptor(earlier, 0, 16, n + 8, 1'b0));
      start = cycle;
      while (!memory.fetched.exists(data_address) || !memory.fetched.exists(scale_addr)) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("%s: bursts of the earlier page not issued", where));
        end
      end
      memory.arready_mode = 2;
      wait_cycles(4);

      // Line request held at the pins
      offer(descriptor(pointer, 16 * n, 48, n + 10, 1'b1));
      start = cycle;
      id = -1;
      while (id < 0) begin
        @(posedge clk);
        if (m_axi_arvalid === 1'b1 && m_axi_arid >= 6'd32 && m_axi_araddr === table_line(pointer, 0)) begin
          id = int'(m_axi_arid);
        end else if (cycle - start > 4000) begin
          fail($sformatf("%s: line %h not requested", where, table_line(pointer, 0)));
        end
      end
      wait_cycles(4);
      send_stray(id, n == 0 ? 2'd0 : 2'd2, n == 0, where);
      wait_cycles(20);
      memory.arready_mode = 0;
      wait_drained(where);
      memory.latency_extra.delete();
      check_registers(where);
    end
  endtask

  // Reports how soon the ID of a burst is reused after the burst closes
  task automatic reuse_gap(input logic [39:0] address, input string where);
    int id;
    longint closed;
    longint start;
    id = -1;
    start = cycle;
    while (id < 0) begin
      @(posedge clk);
      for (int n = 0; n < 16; n++) begin
        if (memory.active[n] && memory.burst_address[n] == address) begin
          id = n;
        end
      end
      if (cycle - start > 4000) begin
        fail($sformatf("%s: burst at %h never issued", where, address));
      end
    end
    while (memory.active[id]) begin
      @(posedge clk);
    end
    closed = cycle;
    while (!memory.active[id]) begin
      @(posedge clk);
      if (cycle - closed > 4000) begin
        fail($sformatf("%s: ID %0d not reused after its burst closed", where, id));
      end
    end
    note($sformatf("%s: ID %0d reused %0d cycles after its burst closed", where, id, cycle - closed));
  endtask

  task automatic test_errors();
    config_t c;
    logic [34:0] pointer;
    logic [39:0] data_address;
    logic [39:0] scale_addr;
    logic [31:0] entry;
    logic [31:0] value;
    int requests;
    max_cycles = 48000;
    startup();
    c = make_config(40'h20_0000_0000, 40'h30_0000_0000, 1, 3);
    configure(c, 2'b01);
    pointer = 35'h0_0200_0000;
    build_table(pointer, 64, 40, 28'h0001_000);
    consumer_mode = 0;

    // Stray beats on IDs with no burst open
    stray_slot_checks(c);
    stray_line_checks(c);
    memory.latency_min = 60;
    memory.latency_max = 90;

    // Data burst with SLVERR
    entry = get_entry(pointer, 2);
    data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'd6, 1'b1);
    memory.error_plan[data_address] = {8'd1, 8'd5};
    offer(descriptor(pointer, 0, 64, 6, 1'b1));
    wait_drained("data SLVERR");
    check_error_info({1'b1, 4'd6, 12'd2, 4'd4}, 1'b0, "data SLVERR");
    check_registers("data SLVERR");
    if (irq !== 1'b1) begin
      fail("irq low with an error pending and enabled");
    end
    acknowledge(2'b01);
    check_registers("error acknowledged");
    set_irq_enable(2'b10);
    check_registers("done interrupt enabled");
    acknowledge(2'b10);
    check_registers("done acknowledged");
    set_irq_enable(2'b01);

    // Scale burst with DECERR
    entry = get_entry(pointer, 5);
    scale_addr = scale_address(c.scale_base, entry[27:0], c.scale_code, 4'd1, 1'b0);
    memory.error_plan[scale_addr] = {8'd2, 8'd2};
    offer(descriptor(pointer, 80, 16, 1, 1'b0));
    wait_drained("scale DECERR");
    check_error_info({1'b0, 4'd1, 12'd5, 4'd4}, 1'b0, "scale DECERR");
    check_registers("scale DECERR");

    // Early and missing rlast
    entry = get_entry(pointer, 9);
    data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'd3, 1'b0);
    memory.error_plan[data_address] = {8'd3, 8'd7};
    offer(descriptor(pointer, 144, 16, 3, 1'b0));
    wait_drained("early rlast");
    check_error_info({1'b0, 4'd3, 12'd9, 4'd5}, 1'b0, "early rlast");
    check_registers("rlast errors");

    // Invalid entry in a line not yet cached: no fetch of its page
    entry = get_entry(pointer, 28);
    set_entry(pointer, 28, {1'b0, entry[30:0]});
    data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'd8, 1'b1);
    offer(descriptor(pointer, 432, 48, 8, 1'b1));
    wait_drained("invalid entry");
    check_error_info({1'b1, 4'd8, 12'd28, 4'd2}, 1'b0, "invalid entry");
    if (memory.fetched.exists(data_address)) begin
      fail($sformatf("page of an invalid entry was fetched (address %h)", data_address));
    end
    check_registers("invalid entry");

    // Block-table line with SLVERR, used by one page only
    build_table(35'h0_0300_0000, 8, 0, 28'h0002_000);
    memory.error_plan[{35'h0_0300_0000, 5'd0}] = {8'd1, 8'd0};
    offer(descriptor(35'h0_0300_0000, 48, 16, 11, 1'b0));
    wait_drained("table line SLVERR");
    check_error_info({1'b0, 4'd11, 12'd3, 4'd3}, 1'b0, "table line SLVERR");
    check_registers("table line SLVERR");

    // Past token 65,535: no fetch, no tile
    requests = memory.ar_count;
    offer(descriptor(pointer, 65530, 7, 13, 1'b1));
    offer(descriptor(pointer, 65535, 256, 14, 1'b0));
    wait_drained("range past 65,535");
    if (memory.ar_count != requests) begin
      fail($sformatf("rejected descriptors caused %0d read requests", memory.ar_count - requests));
    end
    check_error_info({1'b0, 4'd14, 12'd4095, 4'd1}, 1'b1, "range past 65,535");
    check_registers("range past 65,535");
    done_beside_rejected(pointer);

    // Errors on consecutive cycles: the same error beat in eight bursts
    // released together and returned round robin
    memory.order_mode = 1;
    memory.latency_min = 200;
    memory.latency_max = 200;
    for (int i = 16; i < 24; i++) begin
      entry = get_entry(pointer, i);
      data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'd15, 1'b1);
      memory.error_plan[data_address] = {(i & 1) ? 8'd1 : 8'd3, 8'd20};
    end
    offer(descriptor(pointer, 256, 128, 15, 1'b1));
    begin
      int data_bursts;
      longint start;
      start = cycle;
      data_bursts = 0;
      while (data_bursts < 8 && cycle - start < 400) begin
        @(posedge clk);
        data_bursts = 0;
        for (int id = 0; id < 16; id++) begin
          data_bursts += int'(memory.active[id]);
        end
      end
    end
    memory.hold_until = cycle + 250;
    wait_drained("consecutive errors");
    note($sformatf("errors: %0d error beats, %0d directly after another", memory.error_beats,
                   memory.error_beats_adjacent));
    check_registers("consecutive errors");

    // One INT4 page per descriptor, so one error page in every landing
    // slot, with OKAY beats after the error beat. ERR_INFO after each.
    memory.order_mode = 0;
    memory.latency_min = 20;
    memory.latency_max = 40;
    build_table(35'h0_0310_0000, 16, 100, 28'h0003_000);
    for (int i = 0; i < 16; i++) begin
      entry = get_entry(35'h0_0310_0000, i);
      if (i & 1) begin
        scale_addr = scale_address(c.scale_base, entry[27:0], c.scale_code, 4'(i), 1'b1);
        memory.error_plan[scale_addr] = {8'd2, 8'd1};
      end else begin
        data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'(i), 1'b1);
        memory.error_plan[data_address] = {8'd1, 8'd9};
      end
      offer(descriptor(35'h0_0310_0000, 16 * i, 16, i, 1'b1));
      wait_drained("error beat in each slot");
      check_error_info({1'b1, 4'(i), 12'(i), 4'd4}, 1'b0, $sformatf("error beat in page %0d", i));
    end
    check_registers("error beat in each slot");

    // Error on the first beat of a data burst and of a scale burst, the
    // rest of each burst held back while a fast consumer frees the slots
    // around them. Reusing the slot before both bursts close would put a
    // second burst on the ID or land the late beats in another page.
    memory.error_pause = 1200;
    build_table(35'h0_0320_0000, 40, 50, 28'h0004_000);
    entry = get_entry(35'h0_0320_0000, 1);
    data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'd2, 1'b0);
    memory.error_plan[data_address] = {8'd1, 8'd0};
    entry = get_entry(35'h0_0320_0000, 17);
    scale_addr = scale_address(c.scale_base, entry[27:0], c.scale_code, 4'd3, 1'b0);
    memory.error_plan[scale_addr] = {8'd2, 8'd0};
    offer(descriptor(35'h0_0320_0000, 0, 256, 2, 1'b0));
    offer(descriptor(35'h0_0320_0000, 256, 256, 3, 1'b0));
    offer(descriptor(35'h0_0320_0000, 512, 128, 4, 1'b1));
    wait_drained("error on the first beat");
    memory.error_pause = 0;
    check_error_info({1'b0, 4'd3, 12'd17, 4'd4}, 1'b0, "error on the first beat");
    check_registers("error on the first beat");

    // Early rlast on beat 5, the rest of the burst 1,000 cycles later while
    // the ring fills. The slot is reused at once when the burst closes, and
    // the page that reuses it must hold only its own beats.
    memory.order_mode = 0;
    memory.latency_min = 20;
    memory.latency_max = 40;
    memory.error_pause = 1000;
    build_table(35'h0_0330_0000, 32, 0, 28'h0005_000);
    entry = get_entry(35'h0_0330_0000, 1);
    data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'd5, 1'b1);
    memory.error_plan[data_address] = {8'd3, 8'd5};
    offer(descriptor(35'h0_0330_0000, 0, 256, 5, 1'b1));
    offer(descriptor(35'h0_0330_0000, 256, 256, 5, 1'b1));
    reuse_gap(data_address, "early rlast");
    wait_drained("slot reused after an early rlast");
    memory.error_pause = 0;
    check_error_info({1'b1, 4'd5, 12'd1, 4'd5}, 1'b0, "slot reused after an early rlast");
    check_registers("slot reused after an early rlast");

    // W1C of both IRQ_STATUS bits with its W 40 lite_clk cycles behind the
    // AW, and a rejected descriptor counted in between. The write is
    // performed after the event, so both events are acknowledged.
    acknowledge(2'b11);
    set_irq_enable(2'b11);
    check_registers("before the split W1C");
    begin
      int aw_before;
      int w_before;
      int rejected_before;
      logic [1:0] response;
      aw_before = lite_aw_count;
      w_before = lite_w_count;
      rejected_before = desc_rejected;
      fork
        lite_write(REG_IRQ_STATUS, 32'h3, 4'hF, response, 40, 0);
        begin
          while (lite_aw_count == aw_before) begin
            lite_step();
          end
          repeat (10) begin
            lite_step();
          end
          offer(descriptor(pointer, 65534, 3, 2, 1'b0));
          while (desc_rejected == rejected_before) begin
            @(posedge clk);
          end
          wait_cycles(8);
          if (lite_w_count != w_before) begin
            fail("split W1C: W transferred before the event was counted");
          end
        end
      join
      if (response !== OKAY) begin
        fail($sformatf("split W1C returned response %0d", response));
      end
    end
    ack_error = errors_expected;
    ack_done = descs_done + desc_rejected;
    check_registers("after a W1C with an event between its AW and W");
    offer(descriptor(pointer, 65535, 2, 1, 1'b1));
    wait_drained("event after the split W1C");
    check_registers("event after the split W1C");
    set_irq_enable(2'b01);

    // Missing rlast on a scale burst, run last so that a hang here leaves
    // the other cases checked
    memory.order_mode = 0;
    memory.latency_min = 60;
    memory.latency_max = 90;
    entry = get_entry(pointer, 10);
    scale_addr = scale_address(c.scale_base, entry[27:0], c.scale_code, 4'd3, 1'b1);
    memory.error_plan[scale_addr] = {8'd4, 8'd3};
    offer(descriptor(pointer, 160, 16, 3, 1'b1));
    wait_drained("missing rlast");
    check_error_info({1'b1, 4'd3, 12'd10, 4'd5}, 1'b0, "missing rlast");
    check_registers("missing rlast");
    acknowledge(2'b11);
    check_registers("all acknowledged");
  endtask

  // The last tile of a one-page descriptor is released at the edge at which
  // a rejected descriptor transfers, and one and two edges before and after
  // it. The consumer takes the held tile at the edge after it is let go and
  // releases it 64 edges later. Each pair adds 2 to DONE_COUNT.
  task automatic done_beside_rejected(input logic [34:0] pointer);
    longint taken;
    for (int offset = -2; offset <= 2; offset++) begin
      consumer_pause = 1'b1;
      offer(descriptor(pointer, 16 * (offset + 34), 16, 9, 1'(offset & 1)));
      wait (tile_ready && !consumer_busy);
      @(negedge clk);
      taken = cycle + 1;
      offer(descriptor(pointer, 65530, 8, offset + 4, 1'(offset & 1)), taken + 63 + offset);
      consumer_pause = 1'b0;
      wait_drained($sformatf("descriptor done %0d edges from a rejection", offset));
      if (release_edge != taken + 64 || last_accept_cycle != release_edge + offset) begin
        fail($sformatf("done beside a rejection: release at cycle %0d and rejected descriptor at %0d, expected %0d and %0d",
                       release_edge, last_accept_cycle, taken + 64, taken + 64 + offset));
      end
      check_error_info(last_error_info, 1'b0, $sformatf("descriptor done %0d edges from a rejection", offset));
      check_registers($sformatf("descriptor done %0d edges from a rejection", offset));
    end
  endtask

  // Holds rst_n low with one descriptor offered through the reset, which
  // must transfer at C6. The caller drops rst_n.
  task automatic core_reset_pulse(input logic [63:0] held, input int cycles);
    wait_cycles(3);
    while (offers.size() > 1) begin
      void'(offers.pop_back());
    end
    if (offers.size() == 0) begin
      offer(held);
    end else begin
      offers[0].data = held;
      offers[0].not_before = 0;
      if (offered) begin
        desc_data = held;
      end
    end
    wait_cycles(cycles);
    clear_core_expectations();
    release_core_reset(1'b1, 1'b1);
  endtask

  task automatic expect_first_tag(input string where);
    wait (tile_ready);
    @(negedge clk);
    if (tile_info[35] !== 1'b0) begin
      fail($sformatf("%s: first tile after the core reset has tag %b, expected 0", where, tile_info[35]));
    end
  endtask

  task automatic test_core_reset();
    config_t c;
    logic [34:0] pointer;
    logic [34:0] cut;
    logic [31:0] entry;
    logic [31:0] value;
    logic [39:0] data_address;
    int target;
    int cut_id;
    max_cycles = 40000;
    startup();
    c = make_config(40'h05_5555_5000, 40'h06_6666_6600, 2, 4);
    configure(c, 2'b01);
    pointer = 35'h0_0400_0000;
    build_table(pointer, 48, 50, 28'h0003_000);
    memory.latency_min = 80;
    memory.latency_max = 160;
    memory.order_mode = 2;
    consumer_mode = 0;

    // First batch with one invalid entry, acknowledged
    entry = get_entry(pointer, 3);
    set_entry(pointer, 3, {1'b0, entry[30:0]});
    offer(descriptor(pointer, 0, 128, 2, 1'b0));
    wait_drained("before core reset");
    set_entry(pointer, 3, entry);
    check_registers("before core reset");
    check_error_info(last_error_info, 1'b0, "before core reset");
    acknowledge(2'b11);
    check_registers("acknowledged before core reset");
    irq_must_be_low = 1'b1;

    // Mid-traffic core reset with a descriptor held on the port. The core
    // registers read 0 during the reset, and the ports are poked at C1 to C6.
    for (int d = 0; d < 8; d++) begin
      offer(descriptor(pointer, 16 * d, 160, d, d & 1));
    end
    wait (tiles_released >= 4 && desc_valid && !desc_ready);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(3);
    while (offers.size() > 1) begin
      void'(offers.pop_back());
    end
    offers[0].data = descriptor(pointer, 0, 32, 9, 1'b1);
    desc_data = offers[0].data;
    set_entry(pointer, 1, {1'b1, 1'b1, 2'b00, 28'h0ABC_DEF});
    read_expect(REG_ERR_INFO, 32'h0, 32'h001F_FFFF, "ERR_INFO during core reset");
    read_expect(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERR_COUNT during core reset");
    read_expect(REG_DESC_COUNT, 32'h0, 32'hFFFF_FFFF, "DESC_COUNT during core reset");
    read_expect(REG_TILE_COUNT, 32'h0, 32'hFFFF_FFFF, "TILE_COUNT during core reset");
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h0000_0003, "IRQ_STATUS during core reset");
    wait_cycles(8);
    clear_core_expectations();
    release_core_reset(1'b1, 1'b1);
    offer(descriptor(pointer, 16, 16, 4, 1'b0));
    offer(descriptor(pointer, 40, 200, 5, 1'b1));
    wait_drained("after core reset");
    read_config(c, "after core reset");
    check_registers("after core reset");
    check_error_info(21'h0, 1'b0, "after core reset");

    // rst_n falls in the first, second and third cycle after a release. The
    // next tile must carry tag 0 whatever tag the consumer last released.
    for (int k = 0; k < 3; k++) begin
      for (int d = 0; d < 6; d++) begin
        offer(descriptor(pointer, 16 * d + 64, 64, d + 8, d & 1));
      end
      target = tiles_released + 3 + k;
      wait (tiles_released == target);
      repeat (k) begin
        @(posedge clk);
      end
      #(period_ns * 0.3);
      rst_n = 1'b0;
      core_reset_pulse(descriptor(pointer, 32, 40, 12 + k, k & 1), 8);
      expect_first_tag($sformatf("release %0d edges before the core reset", k));
      wait_drained($sformatf("release %0d edges before the core reset", k));
      check_registers($sformatf("after the release %0d edges before the core reset", k));
    end

    // Tile half read when the reset comes
    consumer_read_limit = 32;
    for (int d = 0; d < 4; d++) begin
      offer(descriptor(pointer, 16 * d + 200, 48, d + 3, d & 1));
    end
    wait (consumer_holding);
    wait_cycles(12);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    consumer_read_limit = 64;
    core_reset_pulse(descriptor(pointer, 256, 64, 6, 1'b0), 8);
    expect_first_tag("tile half read at the core reset");
    wait_drained("tile half read at the core reset");
    check_registers("after the half-read tile");

    // Data burst cut off after 20 beats with no rlast: its page and every
    // later one are held, and no burst reuses the ID, until a core reset
    cut = 35'h0_0410_0000;
    build_table(cut, 8, 0, 28'h0004_100);
    entry = get_entry(cut, 2);
    data_address = page_address(c.data_base, entry[27:0], c.block_code, 4'd3, 1'b0);
    memory.error_plan[data_address] = {8'd5, 8'd20};
    memory.order_mode = 0;
    target = tiles_released + 2;
    offer(descriptor(cut, 0, 96, 3, 1'b0));
    wait (tiles_released == target);
    wait_cycles(1500);
    cut_id = -1;
    for (int id = 0; id < 16; id++) begin
      if (memory.active[id] && memory.burst_address[id] == data_address) begin
        cut_id = id;
      end
    end
    if (cut_id < 0 || memory.burst_beat[cut_id] != 20) begin
      fail("truncated burst: the cut data burst is not outstanding at beat 20");
    end
    if (tiles_released != target || tile_ready !== 1'b0) begin
      fail($sformatf("truncated burst: %0d tiles released and tile_ready %b, expected %0d and 0 with page 2 held",
                     tiles_released, tile_ready, target));
    end
    read_expect(REG_STATUS, 32'h2, 32'h7, "STATUS with a truncated burst held");
    read_expect(REG_TILE_COUNT, tiles_released, 32'hFFFF_FFFF, "TILE_COUNT with a truncated burst held");
    read_expect(REG_ERR_COUNT, errors_expected, 32'hFFFF_FFFF, "ERR_COUNT with a truncated burst held");
    note($sformatf("core_reset: page with a truncated burst on ID %0d held for %0d cycles", cut_id,
                   cycle - release_cycles[release_cycles.size() - 1]));
    memory.error_plan.delete(data_address);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_pulse(descriptor(cut, 0, 96, 3, 1'b0), 8);
    offer(descriptor(pointer, 300, 100, 7, 1'b1));
    wait_drained("after the truncated burst");
    check_registers("after the truncated burst");
    desc_count_through_reset(pointer);
    irq_must_be_low = 1'b0;
  endtask

  // rst_n falls between clk edges X and X + 1 with a descriptor offered for
  // X + 1, which desc_ready at the pin no longer takes. DESC_COUNT, read at
  // every lite_clk edge from before the fall, must show the transfers up to
  // X and then 0. X is a lite_clk edge or the clk edge after one, and the
  // fall lies at four points within the cycle.
  task automatic desc_count_through_reset(input logic [34:0] pointer);
    real         offsets [4];
    logic [11:0] addresses [$];
    logic [63:0] held;
    longint      first_lite;
    int          count;
    bit          cleared;
    string       where;
    offsets = '{0.05, 0.3 * period_ns, 0.7 * period_ns, period_ns - 0.05};
    for (int n = 0; n < 14; n++) begin
      addresses.push_back(REG_DESC_COUNT);
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int phase = 0; phase < 4; phase++) begin
        where = $sformatf("rst_n falling %0.3f ns after %s", offsets[phase],
                          parity == 1 ? "a lite_clk edge" : "the clk edge after a lite_clk edge");
        held = descriptor(pointer, 32 * phase, 24, phase + 4 * parity, 1'(parity));
        offer(descriptor(pointer, 16 * phase + 100, 20, 15 - phase, 1'(parity)));
        wait_drained({"before ", where});
        count = desc_accepted;

        // Reads from four lite_clk cycles before the fall
        b_log.delete();
        r_log.delete();
        lite_step();
        first_lite = lite_cycle;
        fork
          stream_ar(addresses);
          begin
            repeat (4) begin
              lite_step();
            end
            @(posedge lite_clk);
            if (parity == 0) begin
              @(posedge clk);
            end
            offer(held, cycle);
            #(offsets[phase]);
            rst_n = 1'b0;
          end
        join
        if (lite_cycle - first_lite != addresses.size()) begin
          fail($sformatf("%s: %0d reads of DESC_COUNT took %0d lite_clk cycles, expected one each", where,
                         addresses.size(), lite_cycle - first_lite));
        end
        wait_lite_responses(0, addresses.size(), where);
        cleared = 1'b0;
        foreach (r_log[i]) begin
          if (r_log[i][33:32] !== OKAY) begin
            fail($sformatf("%s: read %0d of DESC_COUNT returned response %0d", where, i, r_log[i][33:32]));
          end
          if (r_log[i][31:0] === 32'h0) begin
            cleared = 1'b1;
          end else if (cleared || r_log[i][31:0] !== 32'(count)) begin
            fail($sformatf("%s: read %0d of DESC_COUNT returned %0d, expected %0d until the reset is seen, then 0",
                           where, i, r_log[i][31:0], count));
          end
        end
        if (!cleared) begin
          fail($sformatf("%s: DESC_COUNT never read 0 during the core reset", where));
        end

        core_reset_pulse(held, 4);
        wait_drained(where);
        check_registers(where);
      end
    end
  endtask

  task automatic test_lite_reset();
    config_t a;
    config_t b;
    config_t d;
    logic [34:0] pointer;
    logic [1:0] response;
    logic [31:0] value;
    longint fall;
    longint second_lite_edge;
    int accepted_before;
    logic [34:0] kept;
    int lines;
    max_cycles = 60000;
    startup();
    a = make_config(40'h0A_0000_0000, 40'h0B_0000_0000, 1, 1);
    b = make_config(40'h1A_0000_4000, 40'h1B_0000_0400, 2, 3);
    d = make_config(40'h2A_0000_8000, 40'h2B_0000_8000, 2, 3);
    configure(a, 2'b11);
    pointer = 35'h0_0500_0000;
    build_table(pointer, 48, 50, 28'h0004_000);
    memory.latency_min = 100;
    memory.latency_max = 200;
    consumer_mode = 1;

    // Lite reset with desc_valid held
    // More descriptors than the queue and the landing ring can hold, so one
    // is waiting at the pins whatever formats and latencies are drawn
    for (int n = 0; n < 28; n++) begin
      offer(descriptor(pointer, 16 * (n % 40), 32, n, n & 1));
    end
    wait (tiles_released >= 2 && desc_valid && !desc_ready);
    wait (desc_ready);
    @(posedge clk);
    #(period_ns * 0.4);
    lite_rst_n = 1'b0;
    fall = cycle;
    @(posedge lite_clk);
    @(posedge lite_clk);
    second_lite_edge = cycle;
    accept_deadline = second_lite_edge + 1;
    irq_must_be_low = 1'b1;
    check_ready_falls(second_lite_edge, 1'b0, "lite reset with desc_valid held");
    wait_cycles(10);

    // No release near the end of the lite reset, so the acknowledge copies,
    // which follow the counters during the reset, are known exactly
    consumer_pause = 1'b1;
    wait (!consumer_busy);
    wait_cycles(10);
    release_lite_reset("mid-traffic");
    ack_error = errors_expected;
    ack_done = descs_done + desc_rejected;
    if (descs_done == 0) begin
      fail("lite reset test: no descriptor was done before the reset, so IRQ_STATUS is not tested");
    end
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS right after lite reset");
    consumer_pause = 1'b0;
    read_expect(REG_CTRL, 32'h0, 32'h3, "CTRL after lite reset");
    read_config(make_config(40'h0, 40'h0, 0, 0), "after lite reset");
    read_expect(REG_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE after lite reset");
    accepted_before = desc_accepted;
    consumer_mode = 0;
    while (expected_tiles.size() != 0 || consumer_busy) begin
      @(posedge clk);
    end
    wait_cycles(100);
    if (desc_accepted != accepted_before) begin
      fail("descriptor accepted after the lite reset");
    end
    read_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after lite reset drained");
    read_expect(REG_DESC_COUNT, desc_accepted, 32'hFFFF_FFFF, "DESC_COUNT after lite reset");
    read_expect(REG_TILE_COUNT, tiles_released, 32'hFFFF_FFFF, "TILE_COUNT after lite reset");
    read_expect(REG_IRQ_STATUS, {30'h0, 32'(descs_done + desc_rejected) != ack_done, 32'(errors_expected) != ack_error},
                32'h3, "IRQ_STATUS after lite reset");
    irq_must_be_low = 1'b0;

    // New configuration: the held descriptor and the rest run with it
    accept_deadline = -1;
    configure(b, 2'b10);
    wait_drained("after re-enable");
    acknowledge(2'b11);
    check_registers("configuration B");

    // Configuration writes while enabled
    lite_write(REG_DATA_BASE_LO, 32'h7777_7800, 4'hF, response);
    if (response !== SLVERR) begin
      fail($sformatf("DATA_BASE_LO write while enabled returned %0d, expected SLVERR", response));
    end
    lite_write(REG_SHIFTS, 32'h0000_0707, 4'hF, response);
    if (response !== SLVERR) begin
      fail($sformatf("SHIFTS write while enabled returned %0d, expected SLVERR", response));
    end
    lite_write(REG_SCALE_BASE_HI, 32'h0000_0077, 4'hF, response);
    if (response !== SLVERR) begin
      fail($sformatf("SCALE_BASE_HI write while enabled returned %0d, expected SLVERR", response));
    end
    read_config(b, "after writes while enabled");

    // Quick re-enable with work queued and tiles held
    consumer_pause = 1'b1;
    for (int n = 0; n < 3; n++) begin
      offer(descriptor(pointer, 32 * n, 20, n + 4, 1'b0));
    end
    while (offers.size() != 0) begin
      @(posedge clk);
    end
    set_enable(1'b0);
    write_ok(REG_DATA_BASE_LO, d.data_base[31:0]);
    write_ok(REG_DATA_BASE_HI, {24'h0, d.data_base[39:32]});
    write_ok(REG_SCALE_BASE_LO, d.scale_base[31:0]);
    write_ok(REG_SCALE_BASE_HI, {24'h0, d.scale_base[39:32]});
    core_config = d;
    require_drain = 1'b1;
    set_enable(1'b1);
    for (int n = 0; n < 3; n++) begin
      offer(descriptor(pointer, 64 + 16 * n, 20, n + 9, 1'b1));
    end
    wait (tile_ready);
    wait_cycles(40);
    read_expect(REG_STATUS, 32'h4, 32'h7, "STATUS with a tile held after re-enable");
    consumer_pause = 1'b0;
    wait_drained("quick re-enable");
    if (require_drain) begin
      fail("no descriptor accepted after the quick re-enable");
    end
    check_registers("after quick re-enable");

    // One flush before the idle lite reset, so that the reset clears a flush
    // toggle that is set. The lines read after the flush are then cached.
    kept = 35'h0_0510_0000;
    build_table(kept, 16, 50, 28'h0004_800);
    flush_table_cache();
    wait_cycles(16);
    offer(descriptor(kept, 0, 144, 7, 1'b0));
    wait_drained("table lines read after one flush");
    expect_line_reads(table_line(kept, 0), 1, "table lines read after one flush");
    expect_line_reads(table_line(kept, 1), 1, "table lines read after one flush");

    // Lite reset of an idle, enabled unit: desc_ready is high up to edge
    // LA + 1 and low after it. ERR_INFO and the counters are kept.
    offer(descriptor(pointer, 65528, 12, 6, 1'b1));
    wait_drained("rejected descriptor before the idle lite reset");
    check_error_info(last_error_info, 1'b0, "before the idle lite reset");
    wait_cycles(($urandom_range(1) == 1) ? 3 : 4);
    @(negedge clk);
    if (desc_ready !== 1'b1) begin
      fail("idle lite reset: desc_ready low before the reset");
    end
    lite_rst_n = 1'b0;
    @(posedge lite_clk);
    @(posedge lite_clk);
    second_lite_edge = cycle;
    check_ready_falls(second_lite_edge, 1'b1, "idle lite reset");
    wait_cycles(10);
    release_lite_reset("idle");
    ack_error = errors_expected;
    ack_done = descs_done + desc_rejected;
    accept_deadline = -1;
    check_registers("after the idle lite reset");
    check_error_info(last_error_info, 1'b0, "after the idle lite reset");

    // The reset caused no flush: the same pages hit the cached lines
    lines = memory.line_requests;
    configure(d, 2'b00);
    offer(descriptor(kept, 0, 144, 8, 1'b1));
    wait_drained("cached lines after a lite reset with the flush toggle set");
    if (memory.line_requests != lines) begin
      fail($sformatf("lite reset with the flush toggle set: %0d table lines requested again, expected none",
                     memory.line_requests - lines));
    end
    check_registers("after a lite reset with the flush toggle set");

    lite_reset_phases();
  endtask

  // Checks desc_ready after edge LA (second lite_clk edge of the reset) and
  // after the next clk edge. Called just after edge LA.
  task automatic check_ready_falls(input longint la, input bit expect_high_after_la, input string where);
    if (cycle != la) begin
      fail($sformatf("%s: ready check called at cycle %0d, not at LA (%0d)", where, cycle, la));
    end
    @(negedge clk);
    if (expect_high_after_la && desc_ready !== 1'b1) begin
      fail($sformatf("%s: desc_ready fell at edge LA (cycle %0d), expected it high until edge LA + 1", where, la));
    end
    @(posedge clk);
    @(negedge clk);
    if (desc_ready !== 1'b0) begin
      fail($sformatf("%s: desc_ready still high after edge LA + 1 (cycle %0d)", where, la + 1));
    end
    repeat (4) begin
      @(negedge clk);
      if (desc_ready !== 1'b0) begin
        fail($sformatf("%s: desc_ready high again at cycle %0d during the lite reset", where, cycle));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Lite reset at several lite_clk phases
  // ----------------------------------------------------------------

  // While reset_window is high the lite outputs are checked at every clk edge
  // of the reset, 1 ps after the edge so that they have settled. desc_ready
  // may be high there only up to cycle ready_allowed_until.
  bit     reset_window;
  longint ready_allowed_until;
  bit     ready_seen;

  always @(clk) begin
    if (reset_window) begin
      #0.001;
      if (!lite_rst_n) begin
        check_lite_reset_outputs($sformatf("clk edge at cycle %0d in the lite reset", cycle));
      end
      if (desc_ready === 1'b1) begin
        ready_seen = 1'b1;
      end
      if (desc_ready !== 1'b0 && cycle > ready_allowed_until) begin
        if (ready_allowed_until < 0) begin
          fail($sformatf("desc_ready %b at cycle %0d in the lite reset, expected 0 with ENABLE not set before edge LA",
                         desc_ready, cycle));
        end else begin
          fail($sformatf("desc_ready %b after edge LA + 1 (cycle %0d) in the lite reset, expected 0", desc_ready,
                         cycle));
        end
      end
    end
  end

  // Phases of the lite_rst_n fall against edge T, the first edge at which the
  // requests can be taken
  //   0  mid-cycle   half a lite_clk period before T
  //   1  before T    50 ps before T
  //   2  at T        at T, after a #0
  //   3  after T     50 ps after T
  //   4  mid-cycle, with AW and W first offered after the fall and kept up
  //      to edge LA
  // Responses waiting at the fall
  //   0  none
  //   1  a B and an R, with bready and rready low through the reset
  //   2  a B and an R, with bready and rready high from the first edge after
  //      the fall
  // The requests are a CTRL write of ENABLE and FLUSH and a CTRL read. At
  // phases 2 and 3 the write is taken before the fall and is performed at the
  // next edge unless a B response still waits there for bready. Every other
  // write must have no effect.
  task automatic lite_reset_at_phase(input int phase, input int responses, input config_t c,
                                     input logic [34:0] kept, input int head, inout int lines);
    string       where;
    real         lite_period;
    real         release_delay;
    bit          acts;
    bit          aw_taken;
    bit          w_taken;
    bit          ar_taken;
    longint      la;
    logic [31:0] id;

    lite_period = 2.0 * period_ns;
    acts = (phase == 2 || phase == 3) && responses != 1;
    case (phase)
      0:       where = "lite reset in mid-cycle";
      1:       where = "lite reset just before an edge";
      2:       where = "lite reset at an edge";
      3:       where = "lite reset just after an edge";
      default: where = "lite reset with AW and W offered after the fall";
    endcase
    if (responses == 1) begin
      where = {where, ", B and R held"};
    end else if (responses == 2) begin
      where = {where, ", B and R held, then ready"};
    end
    note(where);

    // Disabled, with a done interrupt pending and enabled
    set_enable(1'b0);
    repeat (4) begin
      lite_step();
    end
    ready_allowed_until = -1;
    ready_seen = 1'b0;
    reset_window = 1'b1;
    if (irq !== 1'b1) begin
      fail($sformatf("%s: irq %b before the reset, expected 1 with DONE pending and enabled", where, irq));
    end

    // Responses held at the pins
    if (responses != 0) begin
      bready_mode = 2;
      rready_mode = 2;
      fork
        stream_aw('{REG_IRQ_ENABLE}, 0);
        stream_w('{32'h2}, 0);
        stream_ar('{REG_ID});
      join
      repeat (3) begin
        lite_step();
      end
      if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) begin
        fail($sformatf("%s: bvalid %b rvalid %b, expected both responses held", where, s_axil_bvalid,
                       s_axil_rvalid));
      end
    end

    // Requests offered 100 ps after the edge before T
    @(posedge lite_clk);
    #0.1;
    if (phase != 4) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = REG_CTRL;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = 32'h3;
      s_axil_wstrb = 4'hF;
      s_axil_arvalid = 1'b1;
      s_axil_araddr = REG_CTRL;
    end

    // Fall
    case (phase)
      1: begin
        #(lite_period - 0.15);
      end
      2, 3: begin
        @(posedge lite_clk);
        aw_taken = s_axil_awready;
        w_taken = s_axil_wready;
        ar_taken = s_axil_arready;
        if (!aw_taken || !w_taken || !ar_taken) begin
          fail($sformatf("%s: awready %b wready %b arready %b at edge T, expected 1 1 1",
                         where, aw_taken, w_taken, ar_taken));
        end
        // The #0 lets every process of edge T sample the pins before the
        // fall, as a flop whose removal time is met would.
        if (phase == 3) begin
          #0.05;
        end else begin
          #0;
        end
      end
      default: begin
        #(0.5 * lite_period - 0.1);
      end
    endcase
    lite_rst_n = 1'b0;
    irq_must_be_low = 1'b1;
    if (acts) begin
      ready_allowed_until = longint'(1) << 62;
    end
    if (responses == 2) begin
      bready_mode = 3;
      rready_mode = 3;
    end
    if (phase == 4) begin
      #0.1;
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = REG_CTRL;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = 32'h3;
      s_axil_wstrb = 4'hF;
    end

    // Edge LA, the second after the fall. desc_ready must be low after LA + 1.
    repeat (2) begin
      @(posedge lite_clk);
    end
    la = cycle;
    if (acts) begin
      ready_allowed_until = la;
    end
    if (phase == 4) begin
      @(negedge clk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
    end

    // The manager drops its requests after edge LA + 1
    @(posedge lite_clk);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    bready_mode = 0;
    rready_mode = 0;
    repeat (4) begin
      @(posedge lite_clk);
    end
    if (acts && !ready_seen) begin
      fail($sformatf("%s: desc_ready stayed low, so the ENABLE of the CTRL write taken before the fall did not act",
                     where));
    end

    // Release 50 ps after an edge, mid-cycle or 50 ps before an edge
    case (phase)
      1, 3:    release_delay = 0.5 * lite_period;
      2:       release_delay = lite_period - 0.05;
      default: release_delay = 0.05;
    endcase
    #(release_delay);
    lite_rst_n = 1'b1;

    // AR, AW and W offered from L1 on, taken at L6
    for (int n = 1; n <= 6; n++) begin
      @(posedge lite_clk);
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      ar_taken = s_axil_arvalid && s_axil_arready;
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail($sformatf("%s: edge L%0d after the reset: bvalid %b rvalid %b, expected no response",
                       where, n, s_axil_bvalid, s_axil_rvalid));
      end
      if (n < 6 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
        fail($sformatf("%s: edge L%0d after the reset: awready %b wready %b arready %b, expected 0",
                       where, n, s_axil_awready, s_axil_wready, s_axil_arready));
      end
      if (n == 6 && (!aw_taken || !w_taken || !ar_taken)) begin
        fail($sformatf("%s: edge L6 after the reset: AW %b W %b AR %b taken, expected all three",
                       where, aw_taken, w_taken, ar_taken));
      end
      if (n == 1) begin
        @(negedge clk);
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = REG_ID;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = 32'hFFFF_FFFF;
        s_axil_wstrb = 4'hF;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = REG_ID;
      end
    end
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    wait_lite_responses_after_reset(where);
    id = lite_rdata;
    if (lite_bresp !== OKAY || lite_rresp !== OKAY || id !== (32'h4B47_0100 | 32'(lanes))) begin
      fail($sformatf("%s: first write response %0d, first read %h response %0d, expected OKAY and ID",
                     where, lite_bresp, id, lite_rresp));
    end

    // Registers at their reset values, BT_MISS_COUNT kept
    enable_model = 1'b0;
    irq_enable_model = 2'b00;
    ack_error = errors_expected;
    ack_done = descs_done + desc_rejected;
    read_expect(REG_CTRL, 32'h0, 32'h3, {"CTRL after the ", where});
    read_expect(REG_IRQ_ENABLE, 32'h0, 32'h3, {"IRQ_ENABLE after the ", where});
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h3, {"IRQ_STATUS after the ", where});
    read_expect(REG_BT_MISS_COUNT, lines, 32'hFFFF_FFFF, {"BT_MISS_COUNT after the ", where});
    read_config(make_config(40'h0, 40'h0, 0, 0), {"after the ", where});
    reset_window = 1'b0;
    irq_must_be_low = 1'b0;

    // The same pages again: lines read again only after a flush
    configure(c, 2'b10);
    offer(descriptor(kept, 0, 144, head, head & 1));
    wait_drained({"table lines after the ", where});
    if (acts && memory.line_requests == lines) begin
      fail($sformatf("%s: no table line requested again, so the FLUSH of the CTRL write taken before the fall did not act",
                     where));
    end
    if (!acts && memory.line_requests != lines) begin
      fail($sformatf("%s: %0d table lines requested again, so a flush reached the core", where,
                     memory.line_requests - lines));
    end
    read_expect(REG_BT_MISS_COUNT, memory.line_requests, 32'hFFFF_FFFF, {"BT_MISS_COUNT after the drain, ", where});
    lines = memory.line_requests;
  endtask

  task automatic wait_lite_responses_after_reset(input string where);
    int steps;
    steps = 0;
    while (lite_b_count < 1 || lite_r_count < 1) begin
      lite_step();
      steps++;
      if (steps > 20) begin
        fail($sformatf("%s: %0d B and %0d R responses 20 lite_clk cycles after L6, expected 1 and 1",
                       where, lite_b_count, lite_r_count));
      end
    end
    lite_step();
    lite_step();
    if (lite_b_count != 1 || lite_r_count != 1) begin
      fail($sformatf("%s: %0d B and %0d R responses after L6, expected 1 and 1", where, lite_b_count,
                     lite_r_count));
    end
  endtask

  task automatic lite_reset_phases();
    config_t     c;
    logic [34:0] kept;
    int          lines;
    int          head;
    c = make_config(40'h3A_0000_0000, 40'h3B_0000_0000, 1, 2);
    kept = 35'h0_0520_0000;
    build_table(kept, 16, 50, 28'h0005_000);
    set_enable(1'b0);
    configure(c, 2'b10);
    offer(descriptor(kept, 0, 144, 0, 1'b0));
    wait_drained("table lines cached before the phased lite resets");
    lines = memory.line_requests;
    head = 1;
    for (int responses = 0; responses < 3; responses++) begin
      for (int phase = 0; phase < 5; phase++) begin
        lite_reset_at_phase(phase, responses, c, kept, head % 16, lines);
        head++;
      end
    end
    acknowledge(2'b11);
    check_registers("after the phased lite resets");
  endtask

  task automatic test_lite_reset_phase();
    max_cycles = 40000;
    startup();
    lite_reset_phases();
  endtask

  task automatic test_backpressure();
    config_t c;
    logic [34:0] pointer;
    logic [1:0] response;
    logic [31:0] value;
    int requests;
    max_cycles = 40000;
    startup();
    c = make_config(40'h0C_0000_0000, 40'h0D_0000_0000, 5, 6);
    configure(c, 2'b11);
    pointer = 35'h0_0600_0000;
    build_table(pointer, 48, 50, 28'h0005_000);
    memory.latency_min = 20;
    memory.latency_max = 200;
    memory.order_mode = 2;
    memory.rvalid_gap_pct = 30;
    memory.arready_mode = 1;
    memory.arready_gap_pct = 60;
    consumer_mode = 1;
    desc_gap_pct = 50;
    for (int n = 0; n < 10; n++) begin
      offer(descriptor(pointer, $urandom_range(400), $urandom_range(1, 100), n, n & 1));
    end

    // Lite responses held and released while traffic runs
    bready_mode = 2;
    fork
      lite_write(REG_IRQ_ENABLE, 32'h3, 4'hF, response);
      begin
        repeat (20) begin
          lite_step();
        end
        bready_mode = 0;
      end
    join
    if (response !== OKAY || lite_b_count != lite_aw_count) begin
      fail("held B response not delivered exactly once");
    end
    rready_mode = 2;
    fork
      lite_read(REG_CTRL, value, response);
      begin
        repeat (20) begin
          lite_step();
        end
        rready_mode = 0;
      end
    join
    if (response !== OKAY || value[0] !== 1'b1 || lite_r_count != lite_ar_count) begin
      fail("held R response not delivered exactly once");
    end
    bready_mode = 1;
    rready_mode = 1;
    for (int n = 0; n < 12; n++) begin
      read_expect(REG_CTRL, 32'h1, 32'h3, "CTRL with random rready");
      lite_write(REG_IRQ_ENABLE, 32'h3, 4'hF, response, n % 3, (n + 1) % 3);
    end
    bready_mode = 0;
    rready_mode = 0;

    // AR held off, then arready held high
    wait (memory.ar_count > 20);
    memory.arready_mode = 2;
    wait_cycles(300);
    memory.arready_mode = 0;
    wait (memory.ar_count > 40);
    memory.arready_mode = 1;
    consumer_mode = 0;
    for (int n = 0; n < 6; n++) begin
      offer(descriptor(pointer, 16 * n, 256, n + 8, 1'b0));
    end
    wait_cycles(2000);
    memory.rvalid_gap_pct = 0;
    memory.arready_mode = 0;
    consumer_mode = 1;
    wait_drained("back-pressure");
    desc_gap_pct = 0;
    check_registers("after back-pressure");
  endtask

  task automatic test_release();
    config_t c;
    logic [34:0] pointer;
    max_cycles = 30000;
    startup();
    c = make_config(40'h0E_0000_0000, 40'h0E_8000_0000, 0, 0);
    configure(c, 2'b10);
    pointer = 35'h0_0700_0000;
    build_table(pointer, 32, 50, 28'h0006_000);
    memory.latency_min = 30;
    memory.latency_max = 60;

    // Release and reads with no tile presented
    @(negedge clk);
    tile_release = 1'b1;
    tile_rd_en = 1'b1;
    @(negedge clk);
    drive_idle();
    consumer_mode = 2;
    for (int n = 0; n < 6; n++) begin
      offer(descriptor(pointer, 16 * n, 64 - 8 * n, n, n & 1));
    end
    wait (tiles_released >= 6);

    // Tile held: STATUS shows it presented
    consumer_pause = 1'b1;
    wait (!consumer_busy);
    wait (tile_ready);
    wait_cycles(4);
    read_expect(REG_STATUS, 32'h6, 32'h7, "STATUS with a tile presented");
    consumer_pause = 1'b0;
    wait_drained("release turnaround");

    // Reads and a release after the last tile are dropped
    for (int n = 0; n < 8; n++) begin
      @(negedge clk);
      tile_rd_en = 1'b1;
      tile_rd_addr = 6'($urandom);
      tile_release = (n == 3);
      read_expects_data = 1'b0;
    end
    @(negedge clk);
    drive_idle();
    wait_cycles(20);
    consumer_mode = 1;
    offer(descriptor(pointer, 0, 16, 1, 1'b1));
    wait_drained("release at idle");
    check_registers("after release turnaround");

    // Release held high whenever no tile is presented, from a core reset
    // on. It meets the rise of the first tile after the reset and of each
    // tile after a release, and must be dropped every time.
    consumer_mode = 0;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_pulse(descriptor(pointer, 40, 40, 6, 1'b0), 8);
    stray_release_rises = 0;
    stray_release = 1'b1;
    for (int n = 0; n < 4; n++) begin
      offer(descriptor(pointer, 16 * n + 64, 16 * n + 16, n + 11, n & 1));
    end
    wait_drained("release held while no tile is presented");
    stray_release = 1'b0;
    @(negedge clk);
    tile_release = 1'b0;
    if (stray_release_rises != tiles_released) begin
      fail($sformatf("release held while no tile is presented: it met the rise of %0d of %0d tiles",
                     stray_release_rises, tiles_released));
    end
    check_registers("after releases held while no tile is presented");
  endtask

  task automatic test_bt_cache();
    config_t c;
    logic [34:0] pointer;
    logic [34:0] cold;
    logic [31:0] entry;
    logic [39:0] entry_address;
    int lines;
    logic [1:0] response;
    max_cycles = 90000;
    startup();
    c = make_config(40'h10_0000_0000, 40'h11_0000_0000, 2, 2);
    configure(c, 2'b00);
    pointer = 35'h0_0800_0000;
    build_table(pointer, 5, 50, 28'h0007_000);
    memory.latency_min = 60;
    memory.latency_max = 120;
    consumer_mode = 0;

    // Append: entries 5..7 share the line cached for pages 0..4
    offer(descriptor(pointer, 0, 80, 1, 1'b0));
    wait_drained("table before append");
    for (int i = 5; i < 8; i++) begin
      set_entry(pointer, i, {1'b1, 1'(i & 1), 2'b00, 28'(28'h0007_100 + i)});
    end
    offer(descriptor(pointer, 64, 64, 2, 1'b1));
    wait_drained("appended entries");

    // Rewrite without flush: old or new block
    entry = get_entry(pointer, 2);
    entry_address = {pointer, 5'd0} + 40'd8;
    entry_alternative[entry_address] = entry;
    set_entry(pointer, 2, {entry[31:28], 28'h0007_222});
    offer(descriptor(pointer, 32, 16, 3, 1'b0));
    wait_drained("rewrite without flush");
    entry_alternative.delete();

    // Rewrite with flush: new block only
    set_entry(pointer, 2, {entry[31:28], 28'h0007_333});
    flush_table_cache();
    wait_cycles(16);
    offer(descriptor(pointer, 32, 16, 4, 1'b1));
    wait_drained("rewrite with flush");

    // Flush while a line is in flight: the returning line is stale
    cold = 35'h0_0900_0000;
    build_table(cold, 8, 50, 28'h0008_000);
    entry = get_entry(cold, 0);
    entry_address = {cold, 5'd0};
    entry_alternative[entry_address] = {entry[31:28], 28'h0008_777};
    memory.latency_extra[{cold, 5'd0}] = 400;
    offer(descriptor(cold, 0, 16, 5, 1'b0));
    while (!memory.fetched.exists({cold, 5'd0})) begin
      @(posedge clk);
    end
    memory.latency_extra.delete();
    entry_alternative.delete();
    set_entry(cold, 0, {entry[31:28], 28'h0008_777});
    set_entry(cold, 1, {entry[31:28], 28'h0008_778});
    flush_table_cache();
    wait_cycles(16);
    offer(descriptor(cold, 16, 16, 6, 1'b1));
    offer(descriptor(cold, 0, 16, 7, 1'b1));
    wait_drained("flush with a line in flight");

    // Lines held until four are outstanding, then returned back to back. A
    // flush while lines are in flight leaves stale lines on their IDs, so
    // the walker can reach four.
    memory.cluster_lines = 1'b1;
    memory.cluster_timeout = 300;
    build_table(35'h0_0A00_0000, 24, 50, 28'h0009_000);
    build_table(35'h0_0A00_0400, 8, 50, 28'h0009_400);
    lines = memory.line_requests;
    offer(descriptor(35'h0_0A00_0000, 0, 384, 0, 1'b0));
    offer(descriptor(35'h0_0A00_0400, 0, 32, 1, 1'b0));
    wait_cycles(60);
    flush_table_cache();
    wait_drained("four lines");
    note($sformatf("bt_cache: %0d line requests, longest run of line beats %0d", memory.line_requests - lines,
                   memory.line_run_max));
    memory.cluster_lines = 1'b0;
    check_registers("after four lines");
    prefetch_checks();
    check_registers("after block-table cases");
    line_stream_checks();
    check_registers("after lines past the cache");
    clash_line_checks();
    check_registers("after table lines that share an index");
  endtask

  function automatic logic [39:0] table_line(input logic [34:0] pointer, input int line);
    return {pointer + 35'(line), 5'd0};
  endfunction

  task automatic wait_line_fetched(input logic [39:0] address, input string where);
    longint start;
    start = cycle;
    while (!memory.fetched.exists(address)) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: table line %h never requested", where, address));
      end
    end
  endtask

  function automatic void expect_line_reads(input logic [39:0] address, input int count, input string where);
    int seen;
    seen = memory.fetched.exists(address) ? memory.fetched[address] : 0;
    if (seen != count) begin
      fail($sformatf("%s: table line %h requested %0d times, expected %0d", where, address, seen, count));
    end
  endfunction

  // Line prefetch and error lines in every staging entry. Each descriptor
  // here covers pages 7 to 22, so lines 0 to 2 of its table.
  task automatic prefetch_checks();
    logic [34:0] ahead;
    logic [34:0] next;
    logic [34:0] errored;
    logic [34:0] flushed;
    logic [34:0] marked;
    logic [34:0] stale;
    logic [34:0] refetched;
    logic [34:0] limit;
    int lines;
    memory.latency_min = 60;
    memory.latency_max = 120;

    // Lines +1 and +2 while the demand line is held, not the next
    // descriptor's line, which follows once fewer than two lines remain
    ahead = 35'h0_0B00_0000;
    next = 35'h0_0B00_0008;
    build_table(ahead, 24, 50, 28'h000A_000);
    build_table(next, 8, 50, 28'h000A_400);
    lines = memory.line_requests;
    memory.latency_extra[table_line(ahead, 0)] = 500;
    offer(descriptor(ahead, 112, 256, 1, 1'b0));
    offer(descriptor(next, 0, 16, 2, 1'b1));
    wait_line_fetched(table_line(ahead, 0), "prefetch");
    wait_cycles(200);
    expect_line_reads(table_line(ahead, 1), 1, "prefetch while line 0 is held");
    expect_line_reads(table_line(ahead, 2), 1, "prefetch while line 0 is held");
    expect_line_reads(table_line(next, 0), 0, "prefetch while line 0 is held");
    if (memory.line_requests - lines != 3) begin
      fail($sformatf("prefetch: %0d line requests while line 0 is held, expected 3", memory.line_requests - lines));
    end
    wait_drained("prefetch");
    memory.latency_extra.delete();
    for (int n = 0; n < 3; n++) begin
      expect_line_reads(table_line(ahead, n), 1, "prefetch");
    end
    expect_line_reads(table_line(next, 0), 1, "prefetch");
    if (memory.line_requests - lines != 4) begin
      fail($sformatf("prefetch: %0d line requests, expected 4", memory.line_requests - lines));
    end
    check_registers("prefetch");

    // Prefetched lines 1 and 2 return errors while line 0 is held
    errored = 35'h0_0B00_0100;
    build_table(errored, 24, 50, 28'h000B_000);
    memory.latency_extra[table_line(errored, 0)] = 300;
    memory.error_plan[table_line(errored, 1)] = {8'd1, 8'd0};
    memory.error_plan[table_line(errored, 2)] = {8'd2, 8'd0};
    offer(descriptor(errored, 112, 256, 3, 1'b0));
    wait_drained("error lines ahead");
    memory.latency_extra.delete();
    check_error_info({1'b0, 4'd3, 12'd22, 4'd3}, 1'b0, "error lines ahead");

    // Flush with three lines in flight: the lines read again take the
    // fourth staging entry, and every read of these lines fails
    flushed = 35'h0_0B00_0200;
    build_table(flushed, 24, 50, 28'h000C_000);
    for (int n = 0; n < 3; n++) begin
      memory.latency_extra[table_line(flushed, n)] = 600;
      memory.error_plan[table_line(flushed, n)] = {8'd1, 8'd0};
    end
    offer(descriptor(flushed, 112, 256, 4, 1'b1));
    wait_line_fetched(table_line(flushed, 2), "error lines after a flush");
    flush_table_cache();
    memory.latency_extra.delete();
    wait_drained("error lines after a flush");
    check_error_info({1'b1, 4'd4, 12'd22, 4'd3}, 1'b0, "error lines after a flush");

    // An error line consumed from staging entry 1, then a line in flight
    // in that entry goes stale and returns an error: the page must use the
    // line read again after the flush
    marked = 35'h0_0B00_0300;
    build_table(marked, 16, 50, 28'h000D_000);
    memory.error_plan[table_line(marked, 1)] = {8'd1, 8'd0};
    offer(descriptor(marked, 112, 32, 5, 1'b0));
    wait_drained("error line before a stale one");
    stale = 35'h0_0B00_0400;
    build_table(stale, 16, 50, 28'h000E_000);
    memory.latency_extra[table_line(stale, 1)] = 800;
    memory.line_error_once[table_line(stale, 1)] = 1'b1;
    offer(descriptor(stale, 112, 32, 6, 1'b1));
    wait_line_fetched(table_line(stale, 1), "stale error line");
    memory.latency_extra.delete();
    wait_cycles(250);
    flush_table_cache();
    wait_drained("stale error line");
    expect_line_reads(table_line(stale, 1), 2, "stale error line");
    check_error_info({1'b0, 4'd5, 12'd8, 4'd3}, 1'b0, "stale error line");

    // Flush with three lines in flight, then the lines read again are held
    // longer than the stale ones: the entry that frees first must not take
    // a second request for a line already outstanding in the fourth entry
    refetched = 35'h0_0B00_0500;
    build_table(refetched, 24, 50, 28'h000F_000);
    for (int n = 0; n < 3; n++) begin
      memory.latency_extra[table_line(refetched, n)] = 300;
    end
    offer(descriptor(refetched, 112, 256, 7, 1'b0));
    wait_line_fetched(table_line(refetched, 2), "lines read again after a flush");
    for (int n = 0; n < 3; n++) begin
      memory.latency_extra[table_line(refetched, n)] = 900;
    end
    flush_table_cache();
    wait_drained("lines read again after a flush");
    memory.latency_extra.delete();
    for (int n = 0; n < 3; n++) begin
      expect_line_reads(table_line(refetched, n), 2, "lines read again after a flush");
    end

    // Prefetch stops at the line of the last accepted page, although the
    // table holds valid entries beyond it. The next descriptor is offered
    // only after the walker has sat on the held line for a while. Its table
    // starts eight cache lines on, so that neither table evicts the other.
    limit = 35'h0_0B00_0600;
    build_table(limit, 24, 50, 28'h0010_000);
    build_table(limit + 35'h48, 24, 50, 28'h0010_400);
    lines = memory.line_requests;
    memory.latency_extra[table_line(limit, 0)] = 400;
    offer(descriptor(limit, 0, 128, 8, 1'b0));
    wait_line_fetched(table_line(limit, 0), "prefetch limit");
    offer(descriptor(limit + 35'h48, 96, 48, 9, 1'b1), cycle + 300);
    wait_cycles(250);
    expect_line_reads(table_line(limit, 1), 0, "prefetch limit, last page in line 0");
    expect_line_reads(table_line(limit + 35'h48, 0), 0, "prefetch limit, next descriptor not yet offered");
    wait_drained("prefetch limit");
    memory.latency_extra.delete();
    expect_line_reads(table_line(limit, 1), 0, "prefetch limit, last page in line 0");
    expect_line_reads(table_line(limit, 2), 0, "prefetch limit, last page in line 0");
    expect_line_reads(table_line(limit + 35'h48, 0), 1, "prefetch limit, second descriptor");
    expect_line_reads(table_line(limit + 35'h48, 1), 1, "prefetch limit, second descriptor");
    expect_line_reads(table_line(limit + 35'h48, 2), 0, "prefetch limit, last page on the first entry of line 1");
    if (memory.line_requests - lines != 3) begin
      fail($sformatf("prefetch limit: %0d line requests, expected 3", memory.line_requests - lines));
    end
  endtask

  // Peak bursts and lines outstanding
  int open_burst_peak;
  int open_line_peak;

  always @(posedge clk) begin
    int open_lines;
    open_lines = 0;
    for (int id = 32; id < 36; id++) begin
      open_lines += int'(memory.active[id]);
    end
    if (memory.active_count > open_burst_peak) begin
      open_burst_peak = memory.active_count;
    end
    if (open_lines > open_line_peak) begin
      open_line_peak = open_lines;
    end
  end

  // Page bursts held back
  function automatic void hold_page(input logic [34:0] pointer, input int page, input int head, input bit kv,
                                    input int cycles);
    logic [31:0] entry;
    entry = get_entry(pointer, page);
    memory.latency_extra[page_address(core_config.data_base, entry[27:0], core_config.block_code, 4'(head),
                                      kv)] = cycles;
    memory.latency_extra[scale_address(core_config.scale_base, entry[27:0], core_config.scale_code, 4'(head),
                                       kv)] = cycles;
  endfunction

  // Lines past the cache, three in flight at once
  // Each step reads two pages across a line boundary of one new table and one
  // page of another. Data and scale bursts are held until the whole batch is
  // issued, so that it drains from about 30 open bursts, and a burst count
  // that missed line closes would read zero there with beats still due.
  task automatic line_stream_checks();
    logic [34:0] tables;
    logic [34:0] pointer;
    int sequence_number;
    int page;
    int first;
    int last;
    int head;
    bit kv;
    int lines;
    int shallowest;
    longint start;
    tables = 35'h0_0C00_0000;
    lines = memory.line_requests;
    shallowest = 64;
    memory.latency_min = 40;
    memory.latency_max = 40;

    for (int batch = 0; batch < 12; batch++) begin
      open_burst_peak = 0;
      open_line_peak = 0;
      start = cycle + 10;
      for (int step = 0; step < 5; step++) begin
        // Two pages across a line boundary
        sequence_number = 2 * (5 * batch + step);
        pointer = tables + 35'(4 * sequence_number);
        build_table(pointer, 32, 100, 28'h0020_000 + 28'(256 * sequence_number));
        page = 8 * $urandom_range(2) + 7;
        first = 16 * page + $urandom_range(15);
        last = 16 * (page + 1) + $urandom_range(15);
        head = $urandom_range(15);
        kv = 1'($urandom_range(1));
        hold_page(pointer, page, head, kv, 900 - 150 * step);
        hold_page(pointer, page + 1, head, kv, 900 - 150 * step);
        offer(descriptor(pointer, first, last - first + 1, head, kv), start + 150 * step);

        // One page
        sequence_number++;
        pointer = tables + 35'(4 * sequence_number);
        build_table(pointer, 32, 100, 28'h0020_000 + 28'(256 * sequence_number));
        page = $urandom_range(31);
        first = 16 * page + $urandom_range(15);
        head = $urandom_range(15);
        kv = 1'($urandom_range(1));
        hold_page(pointer, page, head, kv, 900 - 150 * step);
        offer(descriptor(pointer, first, $urandom_range(1, 16 * page + 16 - first), head, kv), start + 150 * step);
      end
      wait_drained($sformatf("lines past the cache, batch %0d", batch));
      if (open_line_peak < 3 || open_burst_peak < 24) begin
        fail($sformatf("lines past the cache, batch %0d: at most %0d lines and %0d bursts open at once, expected 3 and 24",
                       batch, open_line_peak, open_burst_peak));
      end
      if (open_burst_peak < shallowest) begin
        shallowest = open_burst_peak;
      end
    end

    memory.latency_extra.delete();
    if (memory.line_requests - lines != 180) begin
      fail($sformatf("lines past the cache: %0d line requests, expected 180", memory.line_requests - lines));
    end
    note($sformatf("bt_cache: 180 lines past the cache, at least %0d bursts open in each batch", shallowest));
  endtask

  // Table lines that share an index
  // The second line of each descriptor's table has the cache index of the
  // next descriptor's first line. A line installed over the walker's current
  // or next line makes the walker read it again, so every line must be read
  // exactly once. Reads return whole 200 cycles after their AR transfer.
  task automatic clash_line_checks();
    logic [34:0] pointers [3];
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    int lines;
    int accepted;
    longint first_accept;
    pointers = '{35'h1_0000_0000, 35'h2_0000_0001, 35'h3_0000_0002};
    for (int d = 0; d < 3; d++) begin
      build_table(pointers[d], 16, 0, 28'h0030_000 + 28'(28'h400 * d));
    end
    memory.latency_min = 200;
    memory.latency_max = 200;
    memory.order_mode = 0;
    read_value(REG_BT_MISS_COUNT, misses_before);
    lines = memory.line_requests;
    accepted = desc_accepted;

    // Three descriptors on consecutive edges
    for (int d = 0; d < 3; d++) begin
      offer(descriptor(pointers[d], 0, 256, 0, 1'b0));
    end
    while (desc_accepted < accepted + 1) begin
      @(negedge clk);
    end
    first_accept = last_accept_cycle;
    while (desc_accepted < accepted + 3) begin
      @(negedge clk);
    end
    if (last_accept_cycle != first_accept + 2) begin
      fail($sformatf("table lines that share an index: descriptors accepted at cycles %0d to %0d, expected three consecutive edges",
                     first_accept, last_accept_cycle));
    end
    wait_drained("table lines that share an index");

    read_value(REG_BT_MISS_COUNT, misses_after);
    note($sformatf("bt_cache: %0d line requests and BT_MISS_COUNT up by %0d for 6 lines that share indices",
                   memory.line_requests - lines, misses_after - misses_before));
    if (memory.line_requests - lines != 6 || misses_after - misses_before != 6) begin
      fail($sformatf("table lines that share an index: %0d line requests and BT_MISS_COUNT up by %0d, expected 6 and 6",
                     memory.line_requests - lines, misses_after - misses_before));
    end
    for (int d = 0; d < 3; d++) begin
      for (int n = 0; n < 2; n++) begin
        expect_line_reads(table_line(pointers[d], n), 1, "table lines that share an index");
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Workload on tables that share an index
  // ----------------------------------------------------------------

  // Page time goal, written for 32 lanes
  function automatic real clash_goal();
    return 72.0 * 32.0 / real'(lanes);
  endfunction

  // One draw of whole tables at random addresses, each table's first line at
  // the cache index of the previous table's last line with another tag. The
  // draw is reseeded first, so that its tables repeat on any RTL.
  task automatic clash_draw(input int seed, input int pages, input int descriptors, output real cycles,
                            inout string misses);
    logic [34:0] pointer;
    logic [34:0] last_line;
    bit          taken;
    bit          lines_used [logic [34:0]];
    int          table_lines;
    int          first_release;
    int          lines;
    string       draw;
    void'($urandom(seed));
    table_lines = (pages + 7) / 8;
    first_release = tiles_released;
    lines = memory.line_requests;
    last_line = '0;
    for (int d = 0; d < descriptors; d++) begin
      do begin
        pointer = {30'($urandom), (d == 0) ? 5'($urandom) : last_line[4:0]};
        taken = (d != 0 && pointer[34:5] == last_line[34:5]) || pointer[34:5] == '1;
        for (int n = 0; n < table_lines; n++) begin
          taken |= lines_used.exists(pointer + 35'(n));
        end
      end while (taken);
      for (int n = 0; n < table_lines; n++) begin
        lines_used[pointer + 35'(n)] = 1'b1;
      end
      build_table(pointer, pages, 50, 28'h0100_000 + 28'(28'h400 * d));
      offer(descriptor(pointer, 0, 16 * pages, $urandom_range(15), 1'($urandom_range(1))));
      last_line = pointer + 35'(table_lines - 1);
    end
    draw = $sformatf("seed %0d, %0d descriptors of %0d pages", seed, descriptors, pages);
    wait_drained({"workload on shared indices, ", draw});

    cycles = page_cycles(first_release + 4, tiles_released - 1);
    note($sformatf("workload_clash %s: %0.1f cycles per page from page 4 on (goal %0.1f), %0d line requests for %0d lines",
                   draw, cycles, clash_goal(), memory.line_requests - lines, descriptors * table_lines));
    if (cycles > clash_goal()) begin
      misses = {misses, (misses.len() != 0) ? "; " : "",
                $sformatf("%s: %0.1f cycles per page from page 4 on", draw, cycles)};
    end
  endtask

  // Sustained workload on tables that share an index, at the workload's
  // latency with beats of the open bursts interleaved at random. +seed=N
  // runs one draw of that seed, with +pages=8 for one-line tables.
  task automatic test_workload_clash();
    config_t c;
    int seeds [$];
    int pages [$];
    int seed;
    int draw_pages;
    int lines;
    real cycles;
    real slowest;
    string misses;
    startup();
    c = make_config(40'h12_3456_7800, 40'h9A_BCDE_F080, 3, 5);
    configure(c, 2'b11);
    memory.latency_min = 150;
    memory.latency_max = 350;
    memory.order_mode = 2;
    memory.cluster_scales = 1'b1;
    memory.cluster_timeout = 32;
    consumer_mode = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      if (!$value$plusargs("pages=%d", draw_pages)) begin
        draw_pages = 16;
      end
      seeds = '{seed};
      pages = '{draw_pages};
    end else begin
      seeds = '{1, 1, 3};
      pages = '{8, 16, 16};
    end
    max_cycles = 2000 + 192 * 200 * 32 / lanes * seeds.size();
    lines = memory.line_requests;
    slowest = 0.0;
    misses = "";
    foreach (seeds[i]) begin
      clash_draw(seeds[i], pages[i], 192 / pages[i], cycles, misses);
      if (cycles > slowest) begin
        slowest = cycles;
      end
    end
    $display("FIGURE clash_page_cycles %0.1f", slowest);
    $display("FIGURE clash_line_requests %0d", memory.line_requests - lines);
    $display("FIGURE lanes %0d", lanes);
    if (misses.len() != 0) begin
      fail($sformatf("workload on shared indices over %0.1f cycles per page: %s", clash_goal(), misses));
    end
    check_registers("after the workload on shared indices");
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  bit run_started;

  initial begin
    run_started = 1'b0;
    finished = 1'b0;
    checks_armed = 1'b0;
    max_cycles = 100000;
    desc_gap_pct = 0;
    consumer_mode = 0;
    consumer_pause = 1'b0;
    require_drain = 1'b0;
    accept_deadline = -1;
    flush_cycle = 0;
    irq_must_be_low = 1'b0;
    idle_hold = 1'b0;
    reset_window = 1'b0;
    stray_release = 1'b0;
    offer_edge = -1;
    bready_mode = 0;
    rready_mode = 0;
    enable_model = 1'b0;
    irq_enable_model = 2'b00;
    reset_edge = 0;
    alt_choice_tile = -1;
    alt_choice = 0;
    lanes = 32;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    run_started = 1'b1;
  end

  // The $finish of a failure takes effect only once the failing process
  // waits, so a test that fails in its last step would print a pass too.
  task automatic finish_run();
    if (finished) begin
      return;
    end
    if (lite_aw_count != lite_b_count || lite_w_count != lite_b_count || lite_ar_count != lite_r_count) begin
      fail("AXI4-Lite requests and responses do not pair up");
    end
    $display("NOTE %s: %0d cycles, %0d tiles checked", test_name, cycle, tiles_released);
    $display("BENCH PASS");
    $finish;
  endtask

  // One process per test keeps each generated routine small
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "peak") begin
      test_peak();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle_wake") begin
      test_idle_wake();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "quarter") begin
      test_quarter();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "special") begin
      test_special();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lite_reset") begin
      test_lite_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lite_reset_phase") begin
      test_lite_reset_phase();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "release") begin
      test_release();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bt_cache") begin
      test_bt_cache();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload_clash") begin
      test_workload_clash();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "peak", "idle", "idle_wake", "quarter", "special", "errors", "core_reset",
                            "lite_reset", "lite_reset_phase", "backpressure", "release", "bt_cache",
                            "workload_clash"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
  end

endmodule
