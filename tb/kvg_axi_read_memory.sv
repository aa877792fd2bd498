// ------------------------------------------------------------------
// kvg_axi_read_memory.sv    AXI4 read subordinate model for the testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module kvg_axi_read_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          arvalid,
  output logic          arready,
  input  logic [39:0]   araddr,
  input  logic [5:0]    arid,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  input  logic [1:0]    arburst,
  output logic          rvalid,
  input  logic          rready,
  output logic [255:0]  rdata,
  output logic [5:0]    rid,
  output logic [1:0]    rresp,
  output logic          rlast
);

  import kvg_ref_model::*;

  // ----------------------------------------------------------------
  // Settings, written by the test
  // ----------------------------------------------------------------

  // Return order: 0 oldest burst first, 1 beat by beat round robin over the
  // oldest data bursts, 2 random burst per beat
  int order_mode       = 0;
  int stretch_cycles   = 0;       // not 0: order mode rotates every stretch
  int interleave_ways  = 8;
  int latency_min      = 100;
  int latency_max      = 100;
  int rvalid_gap_pct   = 0;
  int arready_mode     = 0;       // 0 high, 1 random gaps, 2 low
  int arready_gap_pct  = 50;
  bit cluster_scales   = 0;
  bit cluster_lines    = 0;
  int cluster_timeout  = 64;
  longint hold_until   = 0;

  // Block table, one 32-bit entry per 4-byte address
  logic [31:0] table_entry [logic [39:0]];

  // Errors by burst address: {kind, beat}; kind 1 SLVERR, 2 DECERR,
  // 3 early rlast, 4 missing rlast, 5 burst cut off before that beat
  logic [15:0] error_plan [logic [39:0]];

  // Extra latency by burst address
  int latency_extra [logic [39:0]];

  // Table lines whose next request alone returns SLVERR
  bit line_error_once [logic [39:0]];

  // Not 0: the rest of a burst waits this long after a faulty beat
  int error_pause      = 0;

  // One beat on an ID with no burst open, offered for the edge of this cycle
  longint     stray_cycle = -1;
  int         stray_id    = 0;
  logic [1:0] stray_resp  = 2'd0;
  bit         stray_last  = 1'b1;

  // ----------------------------------------------------------------
  // Statistics, read by the test
  // ----------------------------------------------------------------

  int          ar_count;
  int          line_requests;
  int          rstall_cycles;
  int          beat_count;
  int          fetched [logic [39:0]];
  int          error_beats;
  int          error_beats_adjacent;
  int          line_run;
  int          line_run_max;
  int          interleave_max;
  int          protocol_errors;
  int          active_count;
  int          boundary_bursts;
  int          stray_taken;
  int          stray_open_bursts;
  bit          stray_id_open;
  string       first_protocol_error;

  // ----------------------------------------------------------------
  // Outstanding bursts, one per ID
  // ----------------------------------------------------------------

  bit          active       [64];
  logic [39:0] burst_address [64];
  int          burst_length [64];
  int          burst_beat   [64];
  longint      burst_due    [64];
  logic [15:0] burst_error  [64];
  logic [255:0] line_snapshot [64];
  bit          released     [64];
  longint      ready_since  [64];
  bit          in_group     [64];

  longint      cycle;
  int          current_id;
  int          round_robin;
  bit          previous_stall;
  logic [39:0] held_addr;
  logic [5:0]  held_id;
  logic [7:0]  held_len;
  longint      last_error_cycle;
  int          recent_ids [$];
  bit          stray_pending;

  function automatic void protocol_error(input string message);
    protocol_errors++;
    if (protocol_errors == 1) begin
      first_protocol_error = $sformatf("%0t: %s", $realtime, message);
    end
  endfunction

  function automatic void clear_bursts();
    for (int i = 0; i < 64; i++) begin
      active[i] = 1'b0;
      released[i] = 1'b0;
      in_group[i] = 1'b0;
    end
    active_count = 0;
    current_id = -1;
    recent_ids.delete();
    stray_pending = 1'b0;
  endfunction

  function automatic void clear_statistics();
    ar_count = 0;
    line_requests = 0;
    rstall_cycles = 0;
    beat_count = 0;
    error_beats = 0;
    error_beats_adjacent = 0;
    line_run = 0;
    line_run_max = 0;
    interleave_max = 0;
    boundary_bursts = 0;
    stray_taken = 0;
    last_error_cycle = -10;
    fetched.delete();
  endfunction

  function automatic logic [255:0] line_beat(input logic [39:0] line_address);
    logic [255:0] beat;
    logic [39:0] entry_address;
    for (int e = 0; e < 8; e++) begin
      entry_address = {line_address[39:5], 5'd0} + 40'(4 * e);
      beat[32*e +: 32] = table_entry.exists(entry_address) ? table_entry[entry_address] : 32'h0;
    end
    return beat;
  endfunction

  function automatic int current_mode();
    if (stretch_cycles == 0) begin
      return order_mode;
    end
    return int'((cycle / longint'(stretch_cycles)) % 3);
  endfunction

  // ----------------------------------------------------------------
  // AR acceptance
  // ----------------------------------------------------------------

  function automatic void accept_request();
    int id;
    int expected_length;
    longint latency;
    id = int'(arid);
    if (arsize != 3'd5) begin
      protocol_error($sformatf("arsize %0d, expected 5", arsize));
    end
    if (arburst != 2'd1) begin
      protocol_error($sformatf("arburst %0d, expected 1 (INCR)", arburst));
    end
    if (id < 16) begin
      expected_length = (arlen == 8'd31) ? 31 : 63;
    end else if (id < 32) begin
      expected_length = 3;
    end else if (id < 36) begin
      expected_length = 0;
    end else begin
      expected_length = -1;
      protocol_error($sformatf("arid %0d outside 0..35", id));
    end
    if (int'(arlen) != expected_length) begin
      protocol_error($sformatf("arid %0d with arlen %0d", id, arlen));
    end
    if (id < 16 && araddr[9:0] != 10'd0) begin
      protocol_error($sformatf("data burst address %h not page aligned", araddr));
    end
    if (id >= 16 && id < 32 && araddr[6:0] != 7'd0) begin
      protocol_error($sformatf("scale burst address %h not 128-byte aligned", araddr));
    end
    if (araddr[4:0] != 5'd0) begin
      protocol_error($sformatf("address %h not 32-byte aligned", araddr));
    end
    // 4 KB boundaries, with the bursts that end on one counted
    if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096) begin
      protocol_error($sformatf("arid %0d burst at %h with arlen %0d crosses a 4 KB boundary", id, araddr, arlen));
    end
    if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) == 4096) begin
      boundary_bursts++;
    end
    if (active[id]) begin
      protocol_error($sformatf("second burst on arid %0d while one is outstanding (address %h)", id, araddr));
    end
    latency = longint'(latency_min);
    if (latency_max > latency_min) begin
      latency += longint'($urandom_range(latency_max - latency_min));
    end
    if (latency_extra.exists(araddr)) begin
      latency += longint'(latency_extra[araddr]);
    end
    active[id] = 1'b1;
    active_count++;
    burst_address[id] = araddr;
    burst_length[id] = int'(arlen) + 1;
    burst_beat[id] = 0;
    burst_due[id] = cycle + latency;
    burst_error[id] = error_plan.exists(araddr) ? error_plan[araddr] : 16'h0;
    released[id] = 1'b0;
    in_group[id] = 1'b0;
    ready_since[id] = -1;
    if (id >= 32) begin
      line_snapshot[id] = line_beat(araddr);
      line_requests++;
      if (line_error_once.exists(araddr)) begin
        burst_error[id] = {8'd1, 8'd0};
        line_error_once.delete(araddr);
      end
    end
    ar_count++;
    if (fetched.exists(araddr)) begin
      fetched[araddr] = fetched[araddr] + 1;
    end else begin
      fetched[araddr] = 1;
    end
  endfunction

  // ----------------------------------------------------------------
  // Beat selection
  // ----------------------------------------------------------------

  function automatic bit cut_off(input int id);
    return burst_error[id][15:8] == 8'd5 && burst_beat[id] >= int'(burst_error[id][7:0]);
  endfunction

  function automatic bit eligible(input int id);
    return active[id] && burst_due[id] <= cycle && cycle >= hold_until && !cut_off(id);
  endfunction

  // Scale bursts or block-table lines wait for a cluster of four, or a timeout
  function automatic void release_clusters();
    int waiting_scales;
    int waiting_lines;
    bit scale_timeout;
    bit line_timeout;
    waiting_scales = 0;
    waiting_lines = 0;
    scale_timeout = 1'b0;
    line_timeout = 1'b0;
    for (int id = 0; id < 36; id++) begin
      if (eligible(id) && ready_since[id] < 0) begin
        ready_since[id] = cycle;
      end
      if (eligible(id) && !released[id]) begin
        if (id >= 16 && id < 32) begin
          waiting_scales++;
          scale_timeout |= (cycle - ready_since[id]) >= longint'(cluster_timeout);
        end else if (id >= 32) begin
          waiting_lines++;
          line_timeout |= (cycle - ready_since[id]) >= longint'(cluster_timeout);
        end
      end
    end
    for (int id = 16; id < 36; id++) begin
      if (eligible(id) && !released[id]) begin
        if (id < 32 && (!cluster_scales || waiting_scales >= 4 || scale_timeout)) begin
          released[id] = 1'b1;
        end
        if (id >= 32 && (!cluster_lines || waiting_lines >= 4 || line_timeout)) begin
          released[id] = 1'b1;
        end
      end
    end
  endfunction

  function automatic int oldest(input int low, input int high, input bit need_release);
    int best;
    best = -1;
    for (int id = low; id < high; id++) begin
      if (eligible(id) && (!need_release || released[id])) begin
        if (best < 0 || burst_due[id] < burst_due[best]) begin
          best = id;
        end
      end
    end
    return best;
  endfunction

  function automatic int choose_beat();
    int mode;
    int choice;
    int count;
    release_clusters();

    // Line and scale bursts go whole and back to back once released
    if (current_id >= 16 && active[current_id] && released[current_id] && burst_due[current_id] <= cycle
        && !cut_off(current_id)) begin
      return current_id;
    end
    choice = oldest(32, 36, 1'b1);
    if (choice >= 0) begin
      return choice;
    end
    if (cluster_scales) begin
      choice = oldest(16, 32, 1'b1);
      if (choice >= 0) begin
        return choice;
      end
    end

    mode = current_mode();
    if (mode == 0) begin
      if (current_id >= 0 && eligible(current_id) && (current_id < 16 || released[current_id])) begin
        return current_id;
      end
      choice = -1;
      for (int id = 0; id < 32; id++) begin
        if (eligible(id) && (id < 16 || released[id])) begin
          if (choice < 0 || burst_due[id] < burst_due[choice]) begin
            choice = id;
          end
        end
      end
      return choice;
    end

    if (mode == 1) begin
      // Beat by beat round robin over the oldest interleave_ways data bursts
      for (int id = 0; id < 16; id++) begin
        in_group[id] = 1'b0;
      end
      for (int n = 0; n < interleave_ways; n++) begin
        choice = -1;
        for (int id = 0; id < 16; id++) begin
          if (eligible(id) && !in_group[id] && (choice < 0 || burst_due[id] < burst_due[choice])) begin
            choice = id;
          end
        end
        if (choice >= 0) begin
          in_group[choice] = 1'b1;
        end
      end
      for (int step = 1; step <= 32; step++) begin
        choice = (round_robin + step) % 32;
        if ((choice < 16 && in_group[choice]) || (choice >= 16 && eligible(choice) && released[choice])) begin
          round_robin = choice;
          return choice;
        end
      end
      return -1;
    end

    count = 0;
    for (int id = 0; id < 32; id++) begin
      count += int'(eligible(id) && (id < 16 || released[id]));
    end
    if (count == 0) begin
      return -1;
    end
    choice = $urandom_range(count - 1);
    for (int id = 0; id < 32; id++) begin
      if (eligible(id) && (id < 16 || released[id])) begin
        if (choice == 0) begin
          return id;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  // ----------------------------------------------------------------
  // Channel process
  // ----------------------------------------------------------------

  initial begin
    clear_bursts();
    clear_statistics();
    protocol_errors = 0;
    cycle = 0;
    round_robin = 0;
    previous_stall = 1'b0;
    arready = 1'b0;
    rvalid = 1'b0;
    scramble_payload();
  end

  // R payload is a don't-care while rvalid is low, so it is driven at random
  function automatic void scramble_payload();
    for (int w = 0; w < 8; w++) begin
      rdata[32*w +: 32] = $urandom;
    end
    rid = 6'($urandom);
    rresp = 2'($urandom);
    rlast = 1'($urandom);
  endfunction

  always @(negedge rst_n) begin
    clear_bursts();
    rvalid = 1'b0;
    scramble_payload();
    previous_stall = 1'b0;
  end

  always @(posedge clk) begin
    int id;
    int beat;
    logic [15:0] plan;
    bit last;
    bit faulty;
    bit keep;
    bit seen [16];
    int distinct;
    cycle++;

    if (!rst_n) begin
      previous_stall = 1'b0;
    end else begin
      // AR checks and acceptance
      if (previous_stall) begin
        if (!arvalid) begin
          protocol_error("arvalid withdrawn before arready");
        end else if (araddr != held_addr || arid != held_id || arlen != held_len) begin
          protocol_error($sformatf("AR payload changed while waiting (address %h to %h, id %0d to %0d)",
                                   held_addr, araddr, held_id, arid));
        end
      end
      previous_stall = arvalid && !arready;
      held_addr = araddr;
      held_id = arid;
      held_len = arlen;
      if (arvalid && arready) begin
        accept_request();
      end

      // R transfer
      if (rvalid && !rready) begin
        rstall_cycles++;
      end
      if (rvalid && rready && stray_pending) begin
        stray_pending = 1'b0;
        stray_taken++;
        stray_open_bursts = active_count;
        stray_id_open = active[int'(rid)];
      end else if (rvalid && rready) begin
        id = int'(rid);
        beat_count++;
        faulty = rresp != 2'd0 || rlast != (burst_beat[id] == burst_length[id] - 1);
        if (faulty) begin
          error_beats++;
          if (last_error_cycle == cycle - 1) begin
            error_beats_adjacent++;
          end
          last_error_cycle = cycle;
        end
        if (id >= 32) begin
          line_run++;
          if (line_run > line_run_max) begin
            line_run_max = line_run;
          end
        end else begin
          line_run = 0;
        end
        if (id < 16) begin
          recent_ids.push_back(id);
          if (recent_ids.size() > 8) begin
            void'(recent_ids.pop_front());
          end
          distinct = 0;
          foreach (seen[i]) begin
            seen[i] = 1'b0;
          end
          foreach (recent_ids[i]) begin
            distinct += int'(!seen[recent_ids[i]]);
            seen[recent_ids[i]] = 1'b1;
          end
          if (distinct > interleave_max) begin
            interleave_max = distinct;
          end
        end
        burst_beat[id]++;
        if (faulty && error_pause > 0) begin
          burst_due[id] = cycle + longint'(error_pause);
        end
        if (burst_beat[id] == burst_length[id]) begin
          active[id] = 1'b0;
          active_count--;
          in_group[id] = 1'b0;
          released[id] = 1'b0;
          if (current_id == id) begin
            current_id = -1;
          end
        end
      end else if (!rvalid) begin
        line_run = 0;
      end
    end

    keep = rvalid && !rready;
    @(negedge clk);
    if (!rst_n) begin
      rvalid = 1'b0;
      scramble_payload();
      arready = 1'b0;
    end else begin
      case (arready_mode)
        0:       arready = 1'b1;
        1:       arready = ($urandom_range(99) >= arready_gap_pct);
        default: arready = 1'b0;
      endcase
      if (!keep && cycle + 1 == stray_cycle) begin
        rvalid = 1'b1;
        rid = 6'(stray_id);
        rdata = {8{32'hDEAD_BEEF}};
        rresp = stray_resp;
        rlast = stray_last;
        stray_pending = 1'b1;
      end else if (!keep) begin
        id = -1;
        if (rvalid_gap_pct == 0 || $urandom_range(99) >= rvalid_gap_pct) begin
          id = choose_beat();
        end
        if (id < 0) begin
          rvalid = 1'b0;
          scramble_payload();
        end else begin
          current_id = id;
          beat = burst_beat[id];
          plan = burst_error[id];
          last = (beat == burst_length[id] - 1);
          rvalid = 1'b1;
          rid = 6'(id);
          if (id >= 32) begin
            rdata = line_snapshot[id];
          end else if (id >= 16) begin
            rdata = scale_beat(burst_address[id] + 40'(32 * beat), scale_profile);
          end else begin
            rdata = data_beat(burst_address[id] + 40'(32 * beat));
          end
          rresp = 2'd0;
          rlast = last;
          if (plan != 16'h0 && int'(plan[7:0]) == beat) begin
            case (plan[15:8])
              8'd1:    rresp = 2'd2;
              8'd2:    rresp = 2'd3;
              8'd3:    rlast = 1'b1;
              default: rlast = 1'b0;
            endcase
          end
        end
      end
    end
  end

endmodule
