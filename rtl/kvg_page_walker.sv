// ------------------------------------------------------------------
// kvg_page_walker.sv    page walker and block-table cache
// ------------------------------------------------------------------

module kvg_page_walker (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic          flush,
  // descriptor queue head
  input  logic          desc_valid,
  output logic          desc_pop,
  input  logic [34:0]   desc_pointer,
  input  logic [15:0]   desc_first,
  input  logic [15:0]   desc_last,
  input  logic [3:0]    desc_head,
  input  logic          desc_kv,
  // block-table line requests and returns
  output logic          line_req_valid,
  output logic [1:0]    line_req_id,
  output logic [34:0]   line_req_line,
  input  logic          line_req_take,
  input  logic          line_ar_done,
  input  logic [1:0]    line_ar_id,
  input  logic          line_beat_valid,
  input  logic [1:0]    line_beat_id,
  input  logic          line_beat_error,
  input  logic [255:0]  line_beat_data,
  output logic [3:0]    line_in_flight,
  // walked pages
  output logic          walk_valid,
  input  logic          walk_take,
  output logic [27:0]   walk_block,
  output logic          walk_int4,
  output logic          walk_error,
  output logic          walk_error_line,
  output logic [15:0]   walk_mask,
  output logic [11:0]   walk_index,
  output logic [3:0]    walk_head,
  output logic          walk_kv,
  output logic          walk_last,
  output logic          bt_miss,
  output logic          busy
);

  localparam logic [2:0] W_IDLE  = 3'd0;
  localparam logic [2:0] W_LINE  = 3'd1;
  localparam logic [2:0] W_LOOK  = 3'd2;
  localparam logic [2:0] W_READ  = 3'd3;
  localparam logic [2:0] W_CHECK = 3'd4;
  localparam logic [2:0] W_EMIT  = 3'd5;

  localparam logic [1:0] S_FREE = 2'd0;
  localparam logic [1:0] S_REQ  = 2'd1;
  localparam logic [1:0] S_OUT  = 2'd2;
  localparam logic [1:0] S_FULL = 2'd3;

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  logic gated_clk;

  kvg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || flush || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  logic [2:0]   state;
  logic [34:0]  cur_pointer;
  logic [11:0]  cur_page;
  logic [11:0]  cur_first_page;
  logic [11:0]  cur_last_page;
  logic [3:0]   cur_first_low;
  logic [3:0]   cur_last_low;
  logic [3:0]   cur_head;
  logic         cur_kv;
  logic [34:0]  cur_line;
  logic [29:0]  cur_entry;
  logic         cur_from_line;
  logic         cur_fresh;
  logic         cur_line_error;
  logic         read_wait;

  logic         phase;
  logic         probe_valid;
  logic         probe_demand;
  logic         probe_fresh;
  logic [34:0]  probe_line;
  logic         result_valid;
  logic         result_demand;
  logic         result_match;
  logic         result_full;
  logic         result_error;
  logic         result_hit;
  logic [1:0]   result_id;
  logic [29:0]  result_entry;

  logic         near_valid;
  logic         far_valid;
  logic         next_valid;
  logic [34:0]  near_line;
  logic [34:0]  far_line;
  logic [34:0]  next_line;
  logic [1:0]   prefetch_select;

  logic [1:0]   stage_state [4];
  logic [3:0]   stage_stale;
  logic [3:0]   stage_error;
  logic [34:0]  stage_line  [4];
  logic [255:0] stage_data  [4];

  logic [29:0]  tag [32];
  logic [31:0]  line_ok;

  logic         install_active;
  logic         install_last;
  logic [1:0]   install_id;
  logic [2:0]   install_count;
  logic [4:0]   install_index;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [31:0]  ram_write_data;
  // Entry bits 29:28 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // ----------------------------------------------------------------
  // Block-table macro
  // ----------------------------------------------------------------
  kvg_ram_256x32 u_table_ram (
    .clk          (gated_clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // ----------------------------------------------------------------
  // Probe compare
  // ----------------------------------------------------------------
  logic        probe_match;
  logic        probe_full;
  logic        probe_error;
  logic [1:0]  probe_id;
  logic        probe_hit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] probe_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    probe_match = 1'b0;
    probe_full  = 1'b0;
    probe_error = 1'b0;
    probe_id    = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (stage_state[k] != S_FREE && !stage_stale[k] && stage_line[k] == probe_line) begin
        probe_match = 1'b1;
        probe_full  = stage_state[k] == S_FULL;
        probe_error = stage_error[k];
        probe_id    = 2'(k);
      end
    end
  end

  assign probe_entry = stage_data[probe_id][32*cur_page[2:0] +: 32];
  assign probe_hit   = line_ok[probe_line[4:0]] && tag[probe_line[4:0]] == probe_line[34:5] && !probe_fresh;

  // ----------------------------------------------------------------
  // Probe actions
  // ----------------------------------------------------------------
  logic       act;
  logic       demand_act;
  logic       take_line;
  logic       start_read;
  logic       allocate;
  logic       consume_error;
  logic       free_any;
  logic [1:0] free_id;
  logic       emit;
  logic       demand_probe;

  always_comb begin
    free_any = 1'b0;
    free_id  = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (stage_state[k] == S_FREE) begin
        free_any = 1'b1;
        free_id  = 2'(k);
      end
    end
  end

  assign act           = !phase && result_valid;
  assign demand_act    = act && result_demand;
  assign take_line     = demand_act && result_full;
  assign start_read    = demand_act && !result_match && result_hit;
  assign allocate      = act && !result_match && !result_hit && free_any;
  assign consume_error = take_line && result_error;
  assign emit          = state == W_EMIT && (!walk_valid || walk_take);
  assign demand_probe  = state == W_LOOK && !(result_valid && result_demand);
  assign desc_pop      = state == W_IDLE && desc_valid;

  // ----------------------------------------------------------------
  // Page sequencing
  // ----------------------------------------------------------------
  logic [3:0]  mask_low;
  logic [3:0]  mask_high;
  logic [15:0] mask;
  logic        entry_error;

  assign mask_low    = cur_page == cur_first_page ? cur_first_low : 4'd0;
  assign mask_high   = cur_page == cur_last_page ? cur_last_low : 4'd15;
  assign entry_error = cur_line_error || !cur_entry[29];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      mask[j] = 4'(j) >= mask_low && 4'(j) <= mask_high;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      state <= W_IDLE;
    end else begin
      case (state)
        W_IDLE: begin
          if (desc_valid) begin
            state <= W_LINE;
          end
        end
        W_LINE: begin
          state <= W_LOOK;
        end
        W_LOOK: begin
          if (take_line) begin
            state <= result_error ? W_EMIT : W_CHECK;
          end else if (start_read) begin
            state <= W_READ;
          end
        end
        W_READ: begin
          if (read_wait) begin
            state <= W_CHECK;
          end
        end
        W_CHECK: begin
          state <= cur_entry[29] || cur_from_line ? W_EMIT : W_LOOK;
        end
        default: begin
          if (emit) begin
            state <= cur_page == cur_last_page ? W_IDLE : W_LOOK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (desc_pop) begin
      cur_pointer    <= desc_pointer;
      cur_page       <= desc_first[15:4];
      cur_first_page <= desc_first[15:4];
      cur_last_page  <= desc_last[15:4];
      cur_first_low  <= desc_first[3:0];
      cur_last_low   <= desc_last[3:0];
      cur_head       <= desc_head;
      cur_kv         <= desc_kv;
    end else if (emit) begin
      cur_page <= cur_page + 12'd1;
    end

    if (state == W_LINE) begin
      cur_line <= cur_pointer + {26'd0, cur_page[11:3]};
    end else if (emit && cur_page[2:0] == 3'd7) begin
      cur_line <= cur_line + 35'd1;
    end

    read_wait <= state == W_READ && !read_wait;

    if (take_line) begin
      cur_entry <= result_entry;
    end else if (state == W_READ && read_wait) begin
      cur_entry <= {ram_read_data[31:30], ram_read_data[27:0]};
    end

    if (state == W_IDLE || emit) begin
      cur_from_line  <= 1'b0;
      cur_fresh      <= 1'b0;
      cur_line_error <= 1'b0;
    end else begin
      if (take_line) begin
        cur_from_line  <= 1'b1;
        cur_line_error <= result_error;
      end
      if (state == W_CHECK && !cur_entry[29]) begin
        cur_fresh <= 1'b1;
      end
    end
  end

  // Walked page register. Error pages hold one landing slot, so they show int4.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      walk_valid <= 1'b0;
    end else if (emit) begin
      walk_valid <= 1'b1;
    end else if (walk_take) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit) begin
      walk_block      <= cur_entry[27:0];
      walk_int4       <= cur_entry[28] || entry_error;
      walk_error      <= entry_error;
      walk_error_line <= cur_line_error;
      walk_mask       <= mask;
      walk_index      <= cur_page;
      walk_head       <= cur_head;
      walk_kv         <= cur_kv;
      walk_last       <= cur_page == cur_last_page;
    end
  end

  // ----------------------------------------------------------------
  // Prefetch candidates
  // ----------------------------------------------------------------
  logic [8:0] lines_left;
  logic       line_known;

  assign lines_left = cur_last_page[11:3] - cur_page[11:3];
  assign line_known = (state == W_LOOK || state == W_READ || state == W_CHECK || state == W_EMIT) && !emit;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      near_valid <= 1'b0;
      far_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      near_valid <= line_known && lines_left != 9'd0;
      far_valid  <= line_known && lines_left > 9'd1;
      next_valid <= line_known && lines_left < 9'd2 && desc_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    near_line <= cur_line + 35'd1;
    far_line  <= cur_line + 35'd2;
    next_line <= desc_pointer + {26'd0, desc_first[15:7]};
  end

  // ----------------------------------------------------------------
  // Probe pipeline: load and act in phase 0, compare in phase 1
  // ----------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      phase           <= 1'b0;
      probe_valid     <= 1'b0;
      result_valid    <= 1'b0;
      prefetch_select <= 2'd0;
    end else begin
      phase <= !phase;
      if (!phase) begin
        result_valid <= 1'b0;
        if (demand_probe) begin
          probe_valid <= 1'b1;
        end else begin
          case (prefetch_select)
            2'd0:    probe_valid <= near_valid;
            2'd1:    probe_valid <= far_valid;
            default: probe_valid <= next_valid;
          endcase
          prefetch_select <= prefetch_select == 2'd2 ? 2'd0 : prefetch_select + 2'd1;
        end
      end else begin
        result_valid <= probe_valid;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!phase) begin
      probe_demand <= demand_probe;
      probe_fresh  <= demand_probe && cur_fresh;
      if (demand_probe) begin
        probe_line <= cur_line;
      end else begin
        case (prefetch_select)
          2'd0:    probe_line <= near_line;
          2'd1:    probe_line <= far_line;
          default: probe_line <= next_line;
        endcase
      end
    end else begin
      result_demand <= probe_demand;
      result_match  <= probe_match;
      result_full   <= probe_full;
      result_error  <= probe_error;
      result_hit    <= probe_hit;
      result_id     <= probe_id;
      result_entry  <= {probe_entry[31:30], probe_entry[27:0]};
    end
  end

  // ----------------------------------------------------------------
  // Line staging
  // ----------------------------------------------------------------
  logic       install_write;
  logic       install_finish;
  logic       install_pick;
  logic [1:0] install_pick_id;

  // A staged line is installed only where it replaces no line that the
  // walker still needs: its current line and, while the descriptor has
  // another line, the line after it. A line that clashes with either waits
  // in its staging if it is the first line of the next descriptor in the
  // queue, and is dropped otherwise. The clash flags are registered to keep
  // the line compare off the tag clock-gate enables, so no line moves in the
  // cycle after the walker's line changes, while the flags catch up.
  logic        walker_on_line;
  logic        ahead_needed;
  logic        line_moving;
  logic        line_moved;
  logic [34:0] ahead_line;
  logic [3:0]  stage_clash;
  logic [3:0]  stage_next;
  logic [3:0]  stage_drop;

  assign walker_on_line = state == W_LOOK || state == W_READ || state == W_CHECK || state == W_EMIT;
  assign ahead_needed   = walker_on_line && lines_left != 9'd0;
  assign ahead_line     = cur_line + 35'd1;
  assign line_moving    = state == W_LINE || (state == W_IDLE && desc_valid) ||
                          (emit && (cur_page[2:0] == 3'd7 || cur_page == cur_last_page));

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      line_moved <= 1'b0;
    end else begin
      line_moved <= line_moving;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      stage_clash[k] <= (walker_on_line && stage_line[k][4:0] == cur_line[4:0] && stage_line[k] != cur_line) ||
                        (ahead_needed && stage_line[k][4:0] == ahead_line[4:0] && stage_line[k] != ahead_line);
      stage_next[k]  <= desc_valid && stage_line[k] == next_line;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stage_drop[k] = stage_state[k] == S_FULL && !stage_error[k] && !stage_stale[k] && stage_clash[k] &&
                      !stage_next[k] && !line_moved && !(install_active && install_id == 2'(k));
    end
  end

  always_comb begin
    install_pick    = 1'b0;
    install_pick_id = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (stage_state[k] == S_FULL && !stage_error[k] && !stage_stale[k] && !stage_clash[k] && !line_moved) begin
        install_pick    = 1'b1;
        install_pick_id = 2'(k);
      end
    end
  end

  assign install_finish = install_active && install_last && !stage_stale[install_id];
  assign install_write  = install_active && !install_last && !stage_stale[install_id] && !start_read;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 4; k++) begin
        stage_state[k] <= S_FREE;
      end
      stage_stale <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (allocate && free_id == 2'(k)) begin
          stage_state[k] <= S_REQ;
          stage_stale[k] <= 1'b0;
        end else if (line_req_valid && line_req_take && line_req_id == 2'(k)) begin
          stage_state[k] <= S_OUT;
        end else if (line_beat_valid && line_beat_id == 2'(k) && line_in_flight[k]) begin
          stage_state[k] <= stage_stale[k] ? S_FREE : S_FULL;
        end else if (stage_state[k] == S_FULL) begin
          if (stage_stale[k] || (install_finish && install_id == 2'(k)) || (consume_error && result_id == 2'(k)) ||
              stage_drop[k]) begin
            stage_state[k] <= S_FREE;
          end
        end
        if (flush && stage_state[k] != S_FREE) begin
          stage_stale[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (allocate && free_id == 2'(k)) begin
        stage_line[k] <= probe_line;
      end
      if (line_beat_valid && line_beat_id == 2'(k) && line_in_flight[k]) begin
        stage_data[k]  <= line_beat_data;
        stage_error[k] <= line_beat_error;
      end
    end
  end

  // Lines in flight: a line request leaves S_REQ when the AR output
  // register takes it, and its burst is open from its AR transfer until its
  // beat. A beat on its ID before that transfer is discarded.
  logic [3:0] stage_issued;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stage_issued <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (allocate && free_id == 2'(k)) begin
          stage_issued[k] <= 1'b0;
        end else if (line_ar_done && line_ar_id == 2'(k)) begin
          stage_issued[k] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      line_in_flight[k] = stage_state[k] == S_OUT && stage_issued[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      bt_miss <= 1'b0;
    end else begin
      bt_miss <= allocate;
    end
  end

  // Oldest pending line request
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      line_req_valid <= 1'b0;
    end else if (line_req_valid) begin
      if (line_req_take) begin
        line_req_valid <= 1'b0;
      end
    end else begin
      for (int k = 3; k >= 0; k--) begin
        if (stage_state[k] == S_REQ) begin
          line_req_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!line_req_valid) begin
      for (int k = 3; k >= 0; k--) begin
        if (stage_state[k] == S_REQ) begin
          line_req_id   <= 2'(k);
          line_req_line <= stage_line[k];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Install: eight entry writes, then the line turns valid. A walker
  // read takes the macro first, so it returns the line it hit on.
  // ----------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      install_active <= 1'b0;
      install_last   <= 1'b0;
      line_ok        <= 32'd0;
    end else begin
      if (install_active) begin
        if (stage_stale[install_id] || install_last) begin
          install_active <= 1'b0;
          install_last   <= 1'b0;
        end else if (install_write && install_count == 3'd7) begin
          install_last <= 1'b1;
        end
        if (install_finish) begin
          line_ok[install_index] <= 1'b1;
        end
      end else if (install_pick) begin
        install_active                        <= 1'b1;
        line_ok[stage_line[install_pick_id][4:0]] <= 1'b0;
      end
      if (flush) begin
        line_ok <= 32'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!install_active) begin
      install_id    <= install_pick_id;
      install_count <= 3'd0;
      install_index <= stage_line[install_pick_id][4:0];
      if (install_pick) begin
        tag[stage_line[install_pick_id][4:0]] <= stage_line[install_pick_id][34:5];
      end
    end else if (install_write) begin
      install_count <= install_count + 3'd1;
    end
  end

  // Macro input registers
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= start_read || install_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_read) begin
      ram_write   <= 1'b0;
      ram_address <= {probe_line[4:0], cur_page[2:0]};
    end else if (install_write) begin
      ram_write      <= 1'b1;
      ram_address    <= {install_index, install_count};
      ram_write_data <= stage_data[install_id][32*install_count +: 32];
    end
  end

  // ----------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------
  logic stage_busy;

  always_comb begin
    stage_busy = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (stage_state[k] != S_FREE) begin
        stage_busy = 1'b1;
      end
    end
  end

  assign busy = state != W_IDLE || desc_valid || walk_valid || stage_busy || install_active ||
                probe_valid || result_valid || near_valid || far_valid || next_valid ||
                line_req_valid || ram_enable || bt_miss;

endmodule
