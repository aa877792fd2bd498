// ------------------------------------------------------------------
// kvg_fetch_issue.sv    slot allocation, page queue and AR channel
// ------------------------------------------------------------------

module kvg_fetch_issue (
  input  logic          clk,
  input  logic          reset_n,
  input  logic [39:11]  cfg_data_base,
  input  logic [39:7]   cfg_scale_base,
  input  logic [4:0]    cfg_block_shift,
  input  logic [4:0]    cfg_scale_shift,
  // walked pages
  input  logic          walk_valid,
  output logic          walk_take,
  input  logic [27:0]   walk_block,
  input  logic          walk_int4,
  input  logic          walk_error,
  input  logic          walk_error_line,
  input  logic [15:0]   walk_mask,
  input  logic [11:0]   walk_index,
  input  logic [3:0]    walk_head,
  input  logic          walk_kv,
  input  logic          walk_last,
  // block-table line requests
  input  logic          line_req_valid,
  input  logic [1:0]    line_req_id,
  input  logic [34:0]   line_req_line,
  output logic          line_req_take,
  // slot allocation to the tracker and slot status back
  output logic          alloc_valid,
  output logic [3:0]    alloc_slot,
  output logic          alloc_int4,
  output logic          alloc_parity,
  output logic          alloc_fetch,
  input  logic [15:0]   slot_complete,
  input  logic [15:0]   slot_error,
  input  logic [15:0]   slot_rlast_error,
  // page queue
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
  output logic          page_error_event,
  output logic [3:0]    page_error_code,
  // AR channel
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [5:0]    m_axi_arid,
  output logic [7:0]    m_axi_arlen,
  output logic          busy
);

  // ----------------------------------------------------------------
  // Slot allocation
  // ----------------------------------------------------------------
  logic [3:0] alloc_ptr;
  logic [4:0] slots_used;
  logic       parity;
  logic       two_slots;
  logic       slot_room;
  logic       address_idle;
  logic       address_valid;
  logic       data_req_valid;
  logic       scale_req_valid;

  assign two_slots    = !walk_int4;
  assign slot_room    = two_slots ? slots_used <= 5'd14 : slots_used <= 5'd15;
  assign address_idle = !address_valid && !data_req_valid && !scale_req_valid;
  assign walk_take    = walk_valid && slot_room && (walk_error || address_idle);

  assign alloc_valid  = walk_take;
  assign alloc_slot   = alloc_ptr;
  assign alloc_int4   = walk_int4;
  assign alloc_parity = parity;
  assign alloc_fetch  = !walk_error;

  // Reset is taken under each enable in this module, because synthesis
  // gates no register whose reset overrides its enable.
  always_ff @(posedge clk) begin
    if (!reset_n || walk_take) begin
      if (!reset_n) begin
        alloc_ptr <= 4'd0;
        parity    <= 1'b0;
      end else begin
        alloc_ptr <= alloc_ptr + (two_slots ? 4'd2 : 4'd1);
        parity    <= !parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || walk_take || slots_free) begin
      if (!reset_n) begin
        slots_used <= 5'd0;
      end else begin
        slots_used <= slots_used + (walk_take ? (two_slots ? 5'd2 : 5'd1) : 5'd0)
                                 - (slots_free ? (slots_free_int4 ? 5'd1 : 5'd2) : 5'd0);
      end
    end
  end

  // ----------------------------------------------------------------
  // Address pipeline: shift, then add
  // ----------------------------------------------------------------
  logic [23:0] data_shifted;
  logic [27:0] scale_shifted;
  logic [4:0]  address_head_kv;
  logic [3:0]  address_slot;
  logic        address_int4;
  logic [3:0]  data_amount;
  logic [3:0]  scale_amount;
  logic [39:11] data_req_address;
  logic [39:7]  scale_req_address;
  logic [3:0]   data_req_slot;
  logic         data_req_int4;
  logic [3:0]   scale_req_slot;

  assign data_amount  = 4'(cfg_block_shift - 5'd16);
  assign scale_amount = 4'(cfg_scale_shift - 5'd12);

  always_ff @(posedge clk) begin
    if (walk_take && !walk_error) begin
      data_shifted    <= 24'(walk_block << data_amount);
      scale_shifted   <= walk_block << scale_amount;
      address_head_kv <= {walk_head, walk_kv};
      address_slot    <= alloc_ptr;
      address_int4    <= walk_int4;
    end
    if (address_valid) begin
      data_req_address  <= cfg_data_base + {data_shifted, address_head_kv};
      scale_req_address <= cfg_scale_base + {scale_shifted, address_head_kv};
      data_req_slot     <= address_slot;
      data_req_int4     <= address_int4;
      scale_req_slot    <= address_slot;
    end
  end

  // ----------------------------------------------------------------
  // AR channel: line requests first, then data, then scales.
  // arready loads the output registers directly.
  // ----------------------------------------------------------------
  logic ar_load;
  logic data_take;
  logic scale_take;
  logic ar_take;

  assign ar_load       = !m_axi_arvalid || m_axi_arready;
  assign line_req_take = ar_load && line_req_valid;
  assign data_take     = ar_load && !line_req_valid && data_req_valid;
  assign scale_take    = ar_load && !line_req_valid && !data_req_valid && scale_req_valid;
  assign ar_take       = line_req_take || data_take || scale_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid   <= 1'b0;
      data_req_valid  <= 1'b0;
      scale_req_valid <= 1'b0;
      m_axi_arvalid   <= 1'b0;
    end else begin
      address_valid <= walk_take && !walk_error;
      if (address_valid) begin
        data_req_valid  <= 1'b1;
        scale_req_valid <= 1'b1;
      end else begin
        if (data_take) begin
          data_req_valid <= 1'b0;
        end
        if (scale_take) begin
          scale_req_valid <= 1'b0;
        end
      end
      if (ar_load) begin
        m_axi_arvalid <= line_req_valid || data_req_valid || scale_req_valid;
      end
    end
  end

  // The common enable comes first so that synthesis does not take the
  // constant fields of a line request for a reset, which would leave
  // these registers ungated.
  always_ff @(posedge clk) begin
    if (ar_take) begin
      if (line_req_take) begin
        m_axi_araddr <= {line_req_line, 5'd0};
        m_axi_arid   <= {4'b1000, line_req_id};
        m_axi_arlen  <= 8'd0;
      end else if (data_take) begin
        m_axi_araddr <= {data_req_address, 11'd0};
        m_axi_arid   <= {2'b00, data_req_slot};
        m_axi_arlen  <= data_req_int4 ? 8'd31 : 8'd63;
      end else begin
        m_axi_araddr <= {scale_req_address, 7'd0};
        m_axi_arid   <= {2'b01, scale_req_slot};
        m_axi_arlen  <= 8'd3;
      end
    end
  end

  // ----------------------------------------------------------------
  // Page queue (in order, 16 entries)
  // ----------------------------------------------------------------
  localparam int ENTRY_BITS = 42;

  logic [ENTRY_BITS-1:0] queue [16];
  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [ENTRY_BITS-1:0] page_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic [3:0]            write_ptr;
  logic [3:0]            read_ptr;
  logic [4:0]            count;
  logic [4:0]            count_next;
  logic [3:0]            read_next;
  logic                  take;
  logic                  head_is_new;
  logic                  next_is_new;
  logic                  next_valid;
  logic                  head_error_walk;
  logic                  head_error_line;
  logic [3:0]            head_slot;

  // Entry layout: slot, int4, parity, error, line error, mask, index, head, kv, last
  assign new_entry = {alloc_ptr, walk_int4, parity, walk_error, walk_error_line,
                      walk_mask, walk_index, walk_head, walk_kv, walk_last};

  assign take       = page_take && page_valid;
  assign read_next  = read_ptr + {3'd0, take};
  assign count_next = count + {4'd0, walk_take} - {4'd0, take};

  assign head_is_new = walk_take && (take ? !next_valid : !page_valid);
  assign next_is_new = walk_take && write_ptr == read_next + 4'd1;

  always_comb begin
    if (take) begin
      head_entry = next_valid ? second_entry : new_entry;
    end else begin
      head_entry = page_valid ? page_entry : new_entry;
    end
    next_entry = next_is_new ? new_entry : queue[read_next + 4'd1];
  end

  assign head_slot       = head_entry[41:38];
  assign head_error_walk = head_entry[35];
  assign head_error_line = head_entry[34];

  always_ff @(posedge clk) begin
    if (walk_take) begin
      queue[write_ptr] <= new_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || walk_take || take) begin
      if (!reset_n) begin
        write_ptr  <= 4'd0;
        read_ptr   <= 4'd0;
        count      <= 5'd0;
        page_valid <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        write_ptr  <= write_ptr + {3'd0, walk_take};
        read_ptr   <= read_next;
        count      <= count_next;
        page_valid <= count_next != 5'd0;
        next_valid <= count_next > 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_complete <= 1'b0;
    end else begin
      page_complete <= head_error_walk || (!head_is_new && slot_complete[head_slot]);
    end
  end

  // The head entries load only when the queue moves, and the error flags
  // only while a page is queued, so that their clock gates stay closed at
  // idle. Each is read only while its valid is set.
  always_ff @(posedge clk) begin
    if (take || head_is_new) begin
      page_entry <= head_entry;
    end
    if (take || next_is_new) begin
      second_entry <= next_entry;
    end
    if (count_next != 5'd0) begin
      page_error <= head_error_walk || (!head_is_new && slot_error[head_slot]);
      if (head_error_walk) begin
        page_error_code <= head_error_line ? 4'd3 : 4'd2;
      end else begin
        page_error_code <= slot_rlast_error[head_slot] ? 4'd5 : 4'd4;
      end
    end
  end

  assign page_slot       = page_entry[41:38];
  assign page_int4       = page_entry[37];
  assign page_parity     = page_entry[36];
  assign page_mask       = page_entry[33:18];
  assign page_index      = page_entry[17:6];
  assign page_head       = page_entry[5:2];
  assign page_kv         = page_entry[1];
  assign page_last       = page_entry[0];

  assign page_error_event = take && page_error;

  assign busy = page_valid || address_valid || data_req_valid || scale_req_valid || m_axi_arvalid;

endmodule
