// ------------------------------------------------------------------
// kvg_assembly_control.sv    pass sequencer for tile assembly
// ------------------------------------------------------------------

module kvg_assembly_control
  import kvg_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  // page queue
  input  logic                   page_valid,
  input  logic                   page_complete,
  input  logic [3:0]             page_slot,
  input  logic                   page_int4,
  input  logic                   page_parity,
  input  logic                   page_error,
  input  logic [15:0]            page_mask,
  input  logic [11:0]            page_index,
  input  logic [3:0]             page_head,
  input  logic                   page_kv,
  input  logic                   page_last,
  output logic                   page_take,
  output logic                   slots_free,
  output logic                   slots_free_int4,
  // landing and scale reads
  input  logic                   land_rd_grant,
  output logic                   land_rd_req,
  output logic [7:0]             land_rd_addr0,
  output logic [7:0]             land_rd_addr1,
  input  logic                   land_rd_valid,
  input  logic                   scale_rd_grant,
  output logic                   scale_rd_req,
  output logic [7:0]             scale_rd_addr,
  input  logic                   scale_rd_valid,
  input  logic [63:0]            scale_rd_data,
  // corner-turn
  output logic                   array_busy,
  output logic                   arrival_entry,
  output logic                   array_write_next,
  output logic                   array_entry_next,
  output logic [2:0]             array_pair_next,
  output logic                   array_orient_next,
  output logic                   array_swap_next,
  output logic                   array_int4_next,
  output logic                   array_half_next,
  // drain
  output logic                   pass_start,
  output logic                   pass_continue,
  output logic                   pass_orient,
  output logic [15:0]            pass_mask,
  output logic                   pass_int4,
  output logic [15:0][15:0]      scales,
  // tile buffer and port
  output logic                   tile_write_next,
  output logic                   tile_write_pair_next,
  output logic [5:0]             tile_write_address_next,
  output logic                   tile_write_odd_next,
  output logic                   tile_write_last_next,
  output logic                   tile_begin,
  output logic                   tile_begin_pair,
  output logic [34:0]            tile_begin_info,
  input  logic                   release_accept,
  input  logic                   release_pair,
  output logic                   assemble_idle
);

  localparam int STEPS = (LANES == 32) ? 16 : 32;
  localparam logic [4:0] LAST_STEP = 5'(STEPS - 1);

  // ----------------------------------------------------------------
  // Pass records
  // ----------------------------------------------------------------

  // Passes carry a two-bit sequence number. At most three are live:
  // the pass draining, the pass behind it in the array, and one whose
  // pairs wait in the return entries. Bit 0 is the array axis.
  logic [3:0][1:0]  record_group;
  logic [3:0]       record_int4;
  logic [3:0]       record_error;
  logic [3:0][3:0]  record_slot;
  logic [3:0][15:0] record_mask;
  logic [3:0][11:0] record_index;
  logic [3:0][3:0]  record_head;
  logic [3:0]       record_kv;
  logic [3:0]       record_last;

  logic [1:0] start_seq;
  logic [1:0] drain_seq;
  logic [1:0] records_ahead;

  assign records_ahead = start_seq - drain_seq;

  // ----------------------------------------------------------------
  // Pass start and page take
  // ----------------------------------------------------------------

  logic [1:0]  next_group;
  logic [3:0]  current_slot;
  logic        current_int4;
  logic        current_parity;
  logic        current_error;
  logic [15:0] current_mask;
  logic [11:0] current_index;
  logic [3:0]  current_head;
  logic        current_kv;
  logic        current_last;

  logic        request_active;
  logic [2:0]  request_pair;
  logic [1:0]  request_group;

  logic        open_pass;
  logic        new_page;
  logic [1:0]  open_seq;

  assign new_page  = (next_group == 2'd0);
  assign open_seq  = start_seq + 2'd1;
  assign open_pass = (records_ahead < 2'd2) && !request_active && !page_take
                     && (!new_page || (page_valid && page_complete));

  logic        open_int4;
  logic        open_error;
  logic [3:0]  open_slot;

  assign open_int4  = new_page ? page_int4  : current_int4;
  assign open_error = new_page ? page_error : current_error;
  assign open_slot  = new_page ? page_slot  : current_slot;

  logic request_issue;
  logic request_done;

  assign request_done = request_issue && (request_pair == 3'd7);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_seq      <= 2'd3;
      next_group     <= 2'd0;
      request_active <= 1'b0;
      page_take      <= 1'b0;
    end else begin
      page_take <= open_pass && new_page;
      if (open_pass) begin
        start_seq      <= open_seq;
        next_group     <= next_group + 2'd1;
        request_active <= !open_error;
      end else if (request_done) begin
        request_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_pass && new_page) begin
      current_slot   <= page_slot;
      current_int4   <= page_int4;
      current_parity <= page_parity;
      current_error  <= page_error;
      current_mask   <= page_mask;
      current_index  <= page_index;
      current_head   <= page_head;
      current_kv     <= page_kv;
      current_last   <= page_last;
    end
    if (open_pass) begin
      record_group[open_seq] <= next_group;
      record_int4[open_seq]  <= open_int4;
      record_error[open_seq] <= open_error;
      record_slot[open_seq]  <= open_slot;
      record_mask[open_seq]  <= new_page ? page_mask  : current_mask;
      record_index[open_seq] <= new_page ? page_index : current_index;
      record_head[open_seq]  <= new_page ? page_head  : current_head;
      record_kv[open_seq]    <= new_page ? page_kv    : current_kv;
      record_last[open_seq]  <= new_page ? page_last  : current_last;
      request_group          <= next_group;
      request_pair           <= 3'd0;
    end else if (request_issue) begin
      request_pair <= request_pair + 3'd1;
    end
  end

  // ----------------------------------------------------------------
  // Drain state
  // ----------------------------------------------------------------

  logic       drain_active;
  logic [4:0] drain_step;
  logic [1:0] drain_group;
  logic       drain_pair;
  logic       next_pair;
  logic [1:0] pair_busy;
  logic       start_now;
  logic [1:0] start_seq_candidate;

  assign start_seq_candidate = drain_seq + 2'd1;

  // ----------------------------------------------------------------
  // Return entries and array writes
  // ----------------------------------------------------------------

  // Two entries hold landing returns until the array lines they go to
  // have drained. A request may take an entry that is still full when
  // the drain is known to empty it before the earliest return, so up to
  // four pairs are live with two entries.
  logic [2:0] issued;
  logic [2:0] arrived;
  logic [2:0] scheduled;
  logic [2:0] written;
  logic       array_write;

  logic [3:0][1:0] entry_seq;
  logic [3:0][2:0] entry_pair;
  logic [3:0]      entry_swap;
  logic [3:0]      entry_int4;
  logic [3:0]      entry_half;

  // Lines 2a and 2a+1 are free once the pass ahead has read step
  // threshold(a), counted in drain steps.
  function automatic logic [5:0] threshold(input logic [2:0] pair);
    if (LANES == 32) begin
      return {2'd0, pair, 1'b1};
    end else begin
      return {1'b0, pair, 2'b11};
    end
  endfunction

  logic [2:0] candidate;
  logic [1:0] candidate_seq;
  logic       candidate_full;
  logic       candidate_legal;
  logic [5:0] candidate_threshold;

  assign candidate           = scheduled;
  assign candidate_seq       = entry_seq[candidate[1:0]];
  assign candidate_threshold = threshold(entry_pair[candidate[1:0]]);
  assign candidate_full      = (arrived != candidate) || land_rd_valid;
  assign candidate_legal     = (drain_seq == candidate_seq - 2'd1)
                               && (!drain_active || ({1'b0, drain_step} + 6'd1 >= candidate_threshold));
  assign array_write_next    = (scheduled != issued) && candidate_full && candidate_legal;

  assign array_entry_next  = candidate[0];
  assign array_pair_next   = entry_pair[candidate[1:0]];
  assign array_orient_next = candidate_seq[0];
  assign array_swap_next   = entry_swap[candidate[1:0]];
  assign array_int4_next   = entry_int4[candidate[1:0]];
  assign array_half_next   = entry_half[candidate[1:0]];
  assign arrival_entry     = arrived[0];
  assign array_busy        = (issued != written);

  // Entry credit for a request registered now, returned four edges on.
  // The new pair lands in the entry of the pair issued two before it.
  // The limit of four live pairs bounds the descriptor ring.
  logic [2:0] occupied;
  logic [1:0] previous;
  logic [5:0] previous_threshold;
  logic       previous_free;
  logic       credit;

  assign occupied           = issued - written - {2'd0, array_write};
  assign previous           = issued[1:0] - 2'd2;
  assign previous_threshold = threshold(entry_pair[previous]);
  assign previous_free      = ((drain_seq == entry_seq[previous] - 2'd1)
                               && (!drain_active || ({1'b0, drain_step} + 6'd4 >= previous_threshold)))
                              || (start_now && (start_seq_candidate == entry_seq[previous] - 2'd1)
                                  && (previous_threshold <= 6'd3));
  assign credit             = (occupied < 3'd2) || ((occupied != 3'd4) && previous_free);
  assign request_issue      = request_active && (!land_rd_req || land_rd_grant) && credit;

  // Bank addresses of tokens 2a and 2a+1
  logic [7:0] even_address;
  logic [7:0] odd_address;
  logic       swap;

  always_comb begin
    if (current_int4) begin
      even_address = {current_slot, 4'd0} + {4'd0, request_pair, 1'b0};
      odd_address  = even_address + 8'd1;
      swap         = request_group[1] ^ current_parity;
    end else begin
      even_address = {current_slot, 4'd0} + {3'd0, request_pair, 2'd0} + {7'd0, request_group[1]};
      odd_address  = even_address + 8'd2;
      swap         = request_group[0] ^ current_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      land_rd_req <= 1'b0;
      issued      <= 3'd0;
      arrived     <= 3'd0;
      scheduled   <= 3'd0;
      written     <= 3'd0;
      array_write <= 1'b0;
    end else begin
      if (request_issue) begin
        land_rd_req <= 1'b1;
        issued      <= issued + 3'd1;
      end else if (land_rd_grant) begin
        land_rd_req <= 1'b0;
      end
      if (land_rd_valid) begin
        arrived <= arrived + 3'd1;
      end
      if (array_write_next) begin
        scheduled <= scheduled + 3'd1;
      end
      if (array_write) begin
        written <= written + 3'd1;
      end
      array_write <= array_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      land_rd_addr0      <= swap ? odd_address : even_address;
      land_rd_addr1      <= swap ? even_address : odd_address;
      entry_seq[issued[1:0]]  <= start_seq;
      entry_pair[issued[1:0]] <= request_pair;
      entry_swap[issued[1:0]] <= swap;
      entry_int4[issued[1:0]] <= current_int4;
      entry_half[issued[1:0]] <= request_group[0];
    end
  end

  // ----------------------------------------------------------------
  // Pass fill
  // ----------------------------------------------------------------

  logic       ready_valid;
  logic [3:0] pairs_written;
  logic [1:0] fill_seq;
  logic       fill_recorded;
  logic       fill_complete;
  logic       fill_done_alone;
  logic       fill_done;

  assign fill_seq        = drain_seq + 2'd1 + {1'b0, ready_valid};
  assign fill_recorded   = ready_valid ? (records_ahead == 2'd2) : (records_ahead != 2'd0);
  assign fill_complete   = record_error[fill_seq] || (pairs_written == 4'd8)
                           || ((pairs_written == 4'd7) && array_write);
  assign fill_done_alone = !ready_valid && fill_recorded && fill_complete;
  assign fill_done       = fill_recorded && fill_complete && (!ready_valid || start_now);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_valid <= 1'b0;
    end else begin
      ready_valid <= (ready_valid && !start_now) || (fill_done && !(start_now && !ready_valid));
    end
  end

  // Reset is taken under the enable here and below, because synthesis
  // gates no register whose reset overrides its enable.
  always_ff @(posedge clk) begin
    if (!reset_n || fill_done || array_write) begin
      if (!reset_n || fill_done) begin
        pairs_written <= 4'd0;
      end else begin
        pairs_written <= pairs_written + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Scale staging for the next pass to drain
  // ----------------------------------------------------------------

  logic [2:0]       scales_issued;
  logic [2:0]       scales_received;
  logic [3:0][63:0] scale_stage;
  logic             scale_issue;
  logic             scales_staged;

  assign scale_issue   = (records_ahead != 2'd0) && !record_error[start_seq_candidate]
                         && (scales_issued != 3'd4) && (!scale_rd_req || scale_rd_grant) && !start_now;
  assign scales_staged = record_error[start_seq_candidate] || (scales_received == 3'd4)
                         || ((scales_received == 3'd3) && scale_rd_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_rd_req    <= 1'b0;
      scales_issued   <= 3'd0;
      scales_received <= 3'd0;
    end else begin
      if (scale_issue) begin
        scale_rd_req <= 1'b1;
      end else if (scale_rd_grant) begin
        scale_rd_req <= 1'b0;
      end
      if (start_now) begin
        scales_issued   <= 3'd0;
        scales_received <= 3'd0;
      end else begin
        if (scale_issue) begin
          scales_issued <= scales_issued + 3'd1;
        end
        if (scale_rd_valid) begin
          scales_received <= scales_received + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_issue) begin
      scale_rd_addr <= {record_slot[start_seq_candidate], record_group[start_seq_candidate], scales_issued[1:0]};
    end
    if (scale_rd_valid) begin
      scale_stage[scales_received[1:0]] <= scale_rd_data;
    end
  end

  for (genvar token = 0; token < 16; token++) begin : g_scale
    assign scales[token] = scale_stage[token / 4][16 * (token % 4) +: 16];
  end

  // ----------------------------------------------------------------
  // Drain start
  // ----------------------------------------------------------------

  // A tile's first pass waits for its bank pair. The registered release
  // frees the pair in the same cycle, so the drain can follow at once.
  logic candidate_written;
  logic ahead_done;
  logic pair_open;

  assign candidate_written = ready_valid || fill_done_alone;
  assign ahead_done        = !drain_active || (drain_step == LAST_STEP);
  assign pair_open         = (record_group[start_seq_candidate] != 2'd0) || !pair_busy[next_pair]
                             || (release_accept && (release_pair == next_pair));
  assign start_now         = candidate_written && ahead_done && scales_staged && pair_open;

  // drain_step is below LAST_STEP only while drain_active is set, so
  // nothing here changes without start_now or drain_active.
  always_ff @(posedge clk) begin
    if (!reset_n || start_now || drain_active) begin
      if (!reset_n) begin
        drain_active <= 1'b0;
        drain_step   <= LAST_STEP;
        drain_seq    <= 2'd3;
      end else if (start_now) begin
        drain_active <= 1'b1;
        drain_step   <= 5'd0;
        drain_seq    <= start_seq_candidate;
      end else if (drain_step != LAST_STEP) begin
        drain_step <= drain_step + 5'd1;
      end else begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_pair  <= 1'b0;
      pair_busy  <= 2'b00;
      slots_free <= 1'b0;
    end else begin
      slots_free <= start_now && (record_group[start_seq_candidate] == 2'd3);
      for (int pair = 0; pair < 2; pair++) begin
        if (tile_begin && (next_pair == 1'(pair))) begin
          pair_busy[pair] <= 1'b1;
        end else if (release_accept && (release_pair == 1'(pair))) begin
          pair_busy[pair] <= 1'b0;
        end
      end
      if (tile_begin) begin
        next_pair <= !next_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      drain_group     <= record_group[start_seq_candidate];
      slots_free_int4 <= record_int4[start_seq_candidate];
    end
    if (tile_begin) begin
      drain_pair <= next_pair;
    end
  end

  assign pass_start      = start_now;
  assign pass_continue   = (drain_step != LAST_STEP);
  assign pass_orient     = start_seq_candidate[0];
  assign pass_mask       = record_error[start_seq_candidate] ? 16'd0 : record_mask[start_seq_candidate];
  assign pass_int4       = record_int4[start_seq_candidate];
  assign tile_begin      = start_now && (record_group[start_seq_candidate] == 2'd0);
  assign tile_begin_pair = next_pair;
  assign tile_begin_info = {record_last[start_seq_candidate],
                            record_error[start_seq_candidate],
                            record_kv[start_seq_candidate],
                            record_head[start_seq_candidate],
                            record_index[start_seq_candidate],
                            pass_mask};

  // ----------------------------------------------------------------
  // Tile write pipeline, aligned with the lane stages
  // ----------------------------------------------------------------

  logic [3:1]      stage_valid;
  logic [3:1]      stage_pair;
  logic [3:1][5:0] stage_address;
  logic [3:1]      stage_odd;
  logic [3:1]      stage_last;
  logic            write_pending;

  always_ff @(posedge clk) begin
    if (!reset_n || drain_active || (stage_valid != 3'd0) || write_pending) begin
      if (!reset_n) begin
        stage_valid   <= 3'd0;
        write_pending <= 1'b0;
      end else begin
        stage_valid   <= {stage_valid[2:1], drain_active};
        write_pending <= stage_valid[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_active) begin
      stage_pair[1]    <= drain_pair;
      stage_address[1] <= (LANES == 32) ? {drain_group, drain_step[3:0]} : {drain_group, drain_step[4:1]};
      stage_odd[1]     <= drain_step[0];
      stage_last[1]    <= (drain_group == 2'd3) && (drain_step == LAST_STEP);
    end
    for (int stage = 2; stage <= 3; stage++) begin
      if (stage_valid[stage - 1]) begin
        stage_pair[stage]    <= stage_pair[stage - 1];
        stage_address[stage] <= stage_address[stage - 1];
        stage_odd[stage]     <= stage_odd[stage - 1];
        stage_last[stage]    <= stage_last[stage - 1];
      end
    end
  end

  assign tile_write_next         = stage_valid[3];
  assign tile_write_pair_next    = stage_pair[3];
  assign tile_write_address_next = stage_address[3];
  assign tile_write_odd_next     = stage_odd[3];
  assign tile_write_last_next    = stage_last[3];

  // ----------------------------------------------------------------
  // Idle
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assemble_idle <= 1'b1;
    end else begin
      assemble_idle <= (records_ahead == 2'd0) && !drain_active && (stage_valid == 3'd0)
                       && !write_pending && (pair_busy == 2'b00) && !page_take && !slots_free;
    end
  end

endmodule
