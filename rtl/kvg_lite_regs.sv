// ------------------------------------------------------------------
// kvg_lite_regs.sv    AXI4-Lite subordinate and control registers
// ------------------------------------------------------------------

module kvg_lite_regs (
  input  logic          lite_clk,
  input  logic          reset_n,
  input  logic          reset_n_async,
  input  logic          test_mode,
  // AXI4-Lite subordinate
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [11:2]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [11:2]   s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          irq,
  // core levels
  input  logic          core_in_reset,
  input  logic [2:0]    status,
  input  logic [20:0]   err_info,
  input  logic [31:0]   desc_count,
  input  logic [31:0]   done_count,
  input  logic [31:0]   tile_count,
  input  logic [31:0]   err_count,
  input  logic [31:0]   rstall_count,
  input  logic [31:0]   bt_miss_count,
  // configuration
  output logic          enable,
  output logic          flush_toggle,
  output logic [39:11]  data_base,
  output logic [39:7]   scale_base,
  output logic [3:0]    block_shift_code,
  output logic [3:0]    scale_shift_code
);

  import kvg_pkg::*;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [11:2] ADDR_ID            = 10'h000;
  localparam logic [11:2] ADDR_CTRL          = 10'h001;
  localparam logic [11:2] ADDR_STATUS        = 10'h002;
  localparam logic [11:2] ADDR_IRQ_ENABLE    = 10'h003;
  localparam logic [11:2] ADDR_IRQ_STATUS    = 10'h004;
  localparam logic [11:2] ADDR_ERR_INFO      = 10'h005;
  localparam logic [11:2] ADDR_DATA_BASE_LO  = 10'h008;
  localparam logic [11:2] ADDR_DATA_BASE_HI  = 10'h009;
  localparam logic [11:2] ADDR_SCALE_BASE_LO = 10'h00A;
  localparam logic [11:2] ADDR_SCALE_BASE_HI = 10'h00B;
  localparam logic [11:2] ADDR_SHIFTS        = 10'h00C;
  localparam logic [11:2] ADDR_DESC_COUNT    = 10'h010;
  localparam logic [11:2] ADDR_DONE_COUNT    = 10'h011;
  localparam logic [11:2] ADDR_TILE_COUNT    = 10'h012;
  localparam logic [11:2] ADDR_ERR_COUNT     = 10'h013;
  localparam logic [11:2] ADDR_RSTALL_COUNT  = 10'h014;
  localparam logic [11:2] ADDR_BT_MISS_COUNT = 10'h015;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  localparam logic [31:0] ID_VALUE           = {16'h4B47, 8'(VERSION), 8'(LANES)};

  // ------------------------------------------------------------------
  // Request channels
  // ------------------------------------------------------------------

  // In functional mode the skids see the requests as they come, so that
  // reset_n_async, which changes between edges, reaches no flop D pin or
  // clock-gate enable. The ready outputs fall with lite_rst_n at the pins.
  // A request that a skid takes after the fall is performed at the edge at
  // which the functional reset asserts at the earliest. The core ignores
  // ENABLE and the flush toggle from that edge, the output gates hide the
  // response, and the reset clears every register at the next edge. In test
  // mode the functional reset follows the pin and is released at once, while
  // the output gate opens only at the second edge after the pin rises, so
  // there the skids see a request only while reset_n_async is high.
  logic         aw_offer;
  logic         w_offer;
  logic         ar_offer;
  logic         aw_valid;
  logic         w_valid;
  logic         ar_valid;
  logic [11:2]  aw_addr;
  logic [11:2]  ar_addr;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         write_fire;
  logic         read_fire;

  assign aw_offer = s_axil_awvalid && (reset_n_async || !test_mode);
  assign w_offer  = s_axil_wvalid && (reset_n_async || !test_mode);
  assign ar_offer = s_axil_arvalid && (reset_n_async || !test_mode);

  kvg_skid #(
    .WIDTH (10)
  ) u_aw_skid (
    .clk       (lite_clk),
    .reset_n   (reset_n),
    .in_window (1'b0),
    .in_valid  (aw_offer),
    .in_ready  (s_axil_awready),
    .in_data   (s_axil_awaddr),
    .out_valid (aw_valid),
    .out_ready (write_fire),
    .out_data  (aw_addr)
  );

  kvg_skid #(
    .WIDTH (36)
  ) u_w_skid (
    .clk       (lite_clk),
    .reset_n   (reset_n),
    .in_window (1'b0),
    .in_valid  (w_offer),
    .in_ready  (s_axil_wready),
    .in_data   ({s_axil_wstrb, s_axil_wdata}),
    .out_valid (w_valid),
    .out_ready (write_fire),
    .out_data  ({w_strb, w_data})
  );

  kvg_skid #(
    .WIDTH (10)
  ) u_ar_skid (
    .clk       (lite_clk),
    .reset_n   (reset_n),
    .in_window (1'b0),
    .in_valid  (ar_offer),
    .in_ready  (s_axil_arready),
    .in_data   (s_axil_araddr),
    .out_valid (ar_valid),
    .out_ready (read_fire),
    .out_data  (ar_addr)
  );

  // ------------------------------------------------------------------
  // Write path
  // ------------------------------------------------------------------

  // Write decode
  logic write_mapped;
  logic write_config;
  logic write_error;
  logic write_commit;
  logic b_load;

  always_comb begin
    case (aw_addr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_IRQ_STATUS,
      ADDR_ERR_INFO,
      ADDR_DESC_COUNT,
      ADDR_DONE_COUNT,
      ADDR_TILE_COUNT,
      ADDR_ERR_COUNT,
      ADDR_RSTALL_COUNT,
      ADDR_BT_MISS_COUNT: begin
        write_mapped = 1'b1;
        write_config = 1'b0;
      end
      ADDR_DATA_BASE_LO,
      ADDR_DATA_BASE_HI,
      ADDR_SCALE_BASE_LO,
      ADDR_SCALE_BASE_HI,
      ADDR_SHIFTS: begin
        write_mapped = 1'b1;
        write_config = 1'b1;
      end
      default: begin
        write_mapped = 1'b0;
        write_config = 1'b0;
      end
    endcase
  end

  // The response register loads whenever it is empty or taken in this cycle,
  // so bready acts on it directly and never through a flop.
  assign b_load       = !s_axil_bvalid || s_axil_bready;
  assign write_fire   = aw_valid && w_valid && b_load;
  assign write_error  = !write_mapped || (write_config && enable);
  assign write_commit = write_fire && !write_error;

  always_ff @(posedge lite_clk) begin
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (b_load) begin
      s_axil_bvalid <= write_fire;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (write_fire) begin
      s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Control and interrupt enables
  logic [1:0] irq_enable;

  always_ff @(posedge lite_clk) begin
    if (!reset_n) begin
      enable       <= 1'b0;
      flush_toggle <= 1'b0;
      irq_enable   <= '0;
    end else begin
      if (write_commit && (aw_addr == ADDR_CTRL) && w_strb[0]) begin
        enable <= w_data[0];
        if (w_data[1]) begin
          flush_toggle <= !flush_toggle;
        end
      end
      if (write_commit && (aw_addr == ADDR_IRQ_ENABLE) && w_strb[0]) begin
        irq_enable <= w_data[1:0];
      end
    end
  end

  // Configuration
  always_ff @(posedge lite_clk) begin
    if (!reset_n) begin
      data_base        <= '0;
      scale_base       <= '0;
      block_shift_code <= '0;
      scale_shift_code <= '0;
    end else if (write_commit) begin
      if (aw_addr == ADDR_DATA_BASE_LO) begin
        if (w_strb[1]) begin
          data_base[15:11] <= w_data[15:11];
        end
        if (w_strb[2]) begin
          data_base[23:16] <= w_data[23:16];
        end
        if (w_strb[3]) begin
          data_base[31:24] <= w_data[31:24];
        end
      end
      if ((aw_addr == ADDR_DATA_BASE_HI) && w_strb[0]) begin
        data_base[39:32] <= w_data[7:0];
      end
      if (aw_addr == ADDR_SCALE_BASE_LO) begin
        if (w_strb[0]) begin
          scale_base[7] <= w_data[7];
        end
        if (w_strb[1]) begin
          scale_base[15:8] <= w_data[15:8];
        end
        if (w_strb[2]) begin
          scale_base[23:16] <= w_data[23:16];
        end
        if (w_strb[3]) begin
          scale_base[31:24] <= w_data[31:24];
        end
      end
      if ((aw_addr == ADDR_SCALE_BASE_HI) && w_strb[0]) begin
        scale_base[39:32] <= w_data[7:0];
      end
      if (aw_addr == ADDR_SHIFTS) begin
        if (w_strb[0]) begin
          block_shift_code <= w_data[3:0];
        end
        if (w_strb[1]) begin
          scale_shift_code <= w_data[11:8];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Interrupt status
  // ------------------------------------------------------------------

  // A pending bit is the difference between a core counter and its
  // acknowledge copy. While either domain is in reset the copies follow the
  // counters, so that neither reset raises a bit without a new event.
  logic [31:0] error_ack;
  logic [31:0] done_ack;
  logic        error_pending;
  logic        done_pending;
  logic [1:0]  irq_status;

  assign error_pending = (err_count != error_ack) && !core_in_reset;
  assign done_pending  = (done_count != done_ack) && !core_in_reset;
  assign irq_status    = {done_pending, error_pending};

  always_ff @(posedge lite_clk) begin
    if (!reset_n || core_in_reset) begin
      error_ack <= err_count;
      done_ack  <= done_count;
    end else if (write_commit && (aw_addr == ADDR_IRQ_STATUS) && w_strb[0]) begin
      if (w_data[0]) begin
        error_ack <= err_count;
      end
      if (w_data[1]) begin
        done_ack <= done_count;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    irq <= |(irq_status & irq_enable);
  end

  // ------------------------------------------------------------------
  // Read path
  // ------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_error;
  logic        r_load;
  logic [31:0] data_base_low;
  logic [31:0] data_base_high;
  logic [31:0] scale_base_low;
  logic [31:0] scale_base_high;

  assign data_base_low   = {data_base[31:11], 11'd0};
  assign data_base_high  = {24'd0, data_base[39:32]};
  assign scale_base_low  = {scale_base[31:7], 7'd0};
  assign scale_base_high = {24'd0, scale_base[39:32]};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (ar_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = {31'd0, enable};
      ADDR_STATUS:        read_value = {29'd0, status};
      ADDR_IRQ_ENABLE:    read_value = {30'd0, irq_enable};
      ADDR_IRQ_STATUS:    read_value = {30'd0, irq_status};
      ADDR_ERR_INFO:      read_value = {11'd0, err_info};
      ADDR_DATA_BASE_LO:  read_value = data_base_low;
      ADDR_DATA_BASE_HI:  read_value = data_base_high;
      ADDR_SCALE_BASE_LO: read_value = scale_base_low;
      ADDR_SCALE_BASE_HI: read_value = scale_base_high;
      ADDR_SHIFTS:        read_value = {20'd0, scale_shift_code, 4'd0, block_shift_code};
      ADDR_DESC_COUNT:    read_value = desc_count;
      ADDR_DONE_COUNT:    read_value = done_count;
      ADDR_TILE_COUNT:    read_value = tile_count;
      ADDR_ERR_COUNT:     read_value = err_count;
      ADDR_RSTALL_COUNT:  read_value = rstall_count;
      ADDR_BT_MISS_COUNT: read_value = bt_miss_count;
      default:            read_error = 1'b1;
    endcase
  end

  // Same direct load enable as the write response
  assign r_load    = !s_axil_rvalid || s_axil_rready;
  assign read_fire = ar_valid && r_load;

  always_ff @(posedge lite_clk) begin
    if (!reset_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (r_load) begin
      s_axil_rvalid <= read_fire;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
