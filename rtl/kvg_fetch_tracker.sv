// ------------------------------------------------------------------
// kvg_fetch_tracker.sv    R channel decode and per-page beat tracking
// ------------------------------------------------------------------

module kvg_fetch_tracker (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  // R channel
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [5:0]    m_axi_rid,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  // AR handshake and table lines in flight
  input  logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [5:0]    m_axi_arid,
  input  logic [3:0]    line_in_flight,
  // slot allocation
  input  logic          alloc_valid,
  input  logic [3:0]    alloc_slot,
  input  logic          alloc_int4,
  input  logic          alloc_parity,
  input  logic          alloc_fetch,
  // beat destinations
  input  logic          land_room,
  input  logic          scale_room,
  output logic [255:0]  beat_data,
  output logic          data_beat_valid,
  output logic          data_beat_bank,
  output logic [7:0]    data_beat_address,
  output logic [3:0]    data_beat_slot,
  output logic          scale_beat_valid,
  output logic [3:0]    scale_beat_slot,
  output logic [1:0]    scale_beat_quad,
  output logic          line_beat_valid,
  output logic [1:0]    line_beat_id,
  output logic          line_beat_error,
  // writes done in the landing and scale macros
  input  logic          land_written0,
  input  logic [3:0]    land_written0_slot,
  input  logic          land_written1,
  input  logic [3:0]    land_written1_slot,
  input  logic          scale_written,
  input  logic [3:0]    scale_written_slot,
  // slot status
  output logic [15:0]   slot_complete,
  output logic [15:0]   slot_error,
  output logic [15:0]   slot_rlast_error,
  output logic          ev_rstall,
  output logic          busy
);

  // ----------------------------------------------------------------
  // R skid
  // ----------------------------------------------------------------
  logic         beat_valid;
  logic         beat_take;
  logic [264:0] beat;
  logic [5:0]   beat_id;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic         read_outstanding;

  kvg_skid #(
    .WIDTH          (265),
    .LOAD_IN_WINDOW (1'b1)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_window (read_outstanding),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rlast, m_axi_rresp, m_axi_rid, m_axi_rdata}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  (beat)
  );

  assign beat_data = beat[255:0];
  assign beat_id   = beat[261:256];
  assign beat_resp = beat[263:262];
  assign beat_last = beat[264];

  // Both rooms are registered, so the skid's ready path stays short.
  assign beat_take = land_room && scale_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_rstall <= 1'b0;
    end else begin
      ev_rstall <= m_axi_rvalid && !m_axi_rready;
    end
  end

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  logic gated_clk;

  kvg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || alloc_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ----------------------------------------------------------------
  // Per-slot state, indexed by the first landing slot of a page
  // ----------------------------------------------------------------
  // A slot's burst is open from its AR transfer (data_issued, scale_issued)
  // until its expected last beat, and its page waits on it from the slot's
  // allocation (data_open, scale_open) until that beat.
  logic [15:0] data_open;
  logic [15:0] scale_open;
  logic [15:0] data_issued;
  logic [15:0] scale_issued;
  logic [15:0] slot_int4;
  logic [15:0] slot_parity;
  logic [5:0]  data_count  [16];
  logic [1:0]  scale_count [16];
  logic [3:0]  pending     [16];

  // ----------------------------------------------------------------
  // Beat decode
  // ----------------------------------------------------------------
  logic       fire;
  logic       is_data;
  logic       is_scale;
  logic [3:0] slot;
  logic [5:0] beat_number;
  logic       data_end;
  logic       scale_end;
  logic       data_hit;
  logic       scale_hit;
  logic       bad_resp;
  logic       data_mismatch;
  logic       scale_mismatch;

  assign fire        = beat_valid && beat_take;
  assign is_data     = beat_id[5:4] == 2'b00;
  assign is_scale    = beat_id[5:4] == 2'b01;
  assign slot        = beat_id[3:0];
  assign beat_number = data_count[slot];
  assign data_end    = beat_number == (slot_int4[slot] ? 6'd31 : 6'd63);
  assign scale_end   = scale_count[slot] == 2'd3;
  assign bad_resp    = beat_resp != 2'b00;

  assign data_hit       = fire && is_data && data_open[slot] && data_issued[slot];
  assign scale_hit      = fire && is_scale && scale_open[slot] && scale_issued[slot];
  assign data_mismatch  = beat_last != data_end;
  assign scale_mismatch = beat_last != scale_end;

  // A burst closes only at its expected last beat, so that the rest of a burst
  // with an early rlast can never land in the next page on the same ID. An rlast
  // on any other beat, or none on the last, is a protocol error.
  assign data_beat_valid   = data_hit;
  assign data_beat_slot    = slot;
  assign data_beat_address = {slot + {3'd0, beat_number[5]}, beat_number[4:1]};
  assign data_beat_bank    = beat_number[0] ^ (slot_int4[slot] ? beat_number[1] : beat_number[2]) ^
                             slot_parity[slot];

  assign scale_beat_valid = scale_hit;
  assign scale_beat_slot  = slot;
  assign scale_beat_quad  = scale_count[slot];

  assign line_beat_valid = fire && beat_id[5:2] == 4'b1000;
  assign line_beat_id    = beat_id[1:0];
  assign line_beat_error = bad_resp;

  // ----------------------------------------------------------------
  // Bursts outstanding
  // ----------------------------------------------------------------
  // A burst counts from its AR handshake until the tracker or the walker
  // closes it at its expected last beat, not at rlast, so that an early
  // rlast keeps the window open for the rest of the burst. At most 36 are
  // outstanding (16 data, 16 scale, 4 lines). The count and its flag have
  // no enable, because an enable here would put m_axi_arready on a clock
  // gate.
  logic [5:0] open_bursts;
  logic [5:0] open_bursts_next;
  logic       burst_issued;
  logic       burst_closed;

  assign burst_issued     = m_axi_arvalid && m_axi_arready;
  assign burst_closed     = (data_hit && data_end) || (scale_hit && scale_end) ||
                            (line_beat_valid && line_in_flight[line_beat_id]);
  assign open_bursts_next = open_bursts + {5'd0, burst_issued} - {5'd0, burst_closed};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_bursts      <= 6'd0;
      read_outstanding <= 1'b0;
    end else begin
      open_bursts      <= open_bursts_next;
      read_outstanding <= open_bursts_next != 6'd0;
    end
  end

  // Beat window check
  // A beat on an ID whose burst is open (AR transferred, expected last beat
  // not yet taken) must arrive while a burst is outstanding, or the skid
  // drops it. A beat on any other ID is discarded in either case.
  logic beat_expected;

  always_comb begin
    case (m_axi_rid[5:4])
      2'b00:   beat_expected = data_open[m_axi_rid[3:0]] && data_issued[m_axi_rid[3:0]];
      2'b01:   beat_expected = scale_open[m_axi_rid[3:0]] && scale_issued[m_axi_rid[3:0]];
      default: beat_expected = m_axi_rid[5:2] == 4'b1000 && line_in_flight[m_axi_rid[1:0]];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_n && m_axi_rvalid && m_axi_rready && beat_expected) begin
      beat_outstanding : assert (read_outstanding);
    end
  end

  // Once nothing is open the count must be zero, or the skid's gate would
  // stay open at idle with every port unchanged.
  always_ff @(posedge clk) begin
    if (reset_n && data_open == 16'd0 && scale_open == 16'd0 && line_in_flight == 4'd0) begin
      bursts_closed : assert (open_bursts == 6'd0);
    end
  end

  // ----------------------------------------------------------------
  // Slot updates
  // ----------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      data_open  <= 16'd0;
      scale_open <= 16'd0;
      slot_error <= 16'd0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (alloc_valid && alloc_slot == 4'(s)) begin
          data_open[s]        <= alloc_fetch;
          scale_open[s]       <= alloc_fetch;
          slot_error[s]       <= 1'b0;
          slot_rlast_error[s] <= 1'b0;
          slot_int4[s]        <= alloc_int4;
          slot_parity[s]      <= alloc_parity;
          data_count[s]       <= 6'd0;
          scale_count[s]      <= 2'd0;
        end else if (slot == 4'(s)) begin
          if (data_hit) begin
            if (!data_end) begin
              data_count[s] <= data_count[s] + 6'd1;
            end
            if (data_end) begin
              data_open[s] <= 1'b0;
            end
          end
          if (scale_hit) begin
            if (!scale_end) begin
              scale_count[s] <= scale_count[s] + 2'd1;
            end
            if (scale_end) begin
              scale_open[s] <= 1'b0;
            end
          end
          if (!slot_error[s] && ((data_hit && (bad_resp || data_mismatch)) ||
                                 (scale_hit && (bad_resp || scale_mismatch)))) begin
            slot_error[s]       <= 1'b1;
            slot_rlast_error[s] <= !bad_resp;
          end
        end
      end
    end
  end

  // A slot's bursts count as issued from their AR transfers. The AR channel
  // serves them at least two edges after the slot's allocation, so the two
  // never meet on one slot; the allocation comes first here regardless.
  logic data_ar;
  logic scale_ar;

  assign data_ar  = burst_issued && m_axi_arid[5:4] == 2'b00;
  assign scale_ar = burst_issued && m_axi_arid[5:4] == 2'b01;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      data_issued  <= 16'd0;
      scale_issued <= 16'd0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (alloc_valid && alloc_slot == 4'(s)) begin
          data_issued[s]  <= 1'b0;
          scale_issued[s] <= 1'b0;
        end else begin
          if (data_ar && m_axi_arid[3:0] == 4'(s)) begin
            data_issued[s] <= 1'b1;
          end
          if (scale_ar && m_axi_arid[3:0] == 4'(s)) begin
            scale_issued[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Beats taken but not yet written into a macro
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 16; s++) begin
        pending[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        pending[s] <= pending[s]
                      + {3'd0, (data_beat_valid || scale_beat_valid) && slot == 4'(s)}
                      - {3'd0, land_written0 && land_written0_slot == 4'(s)}
                      - {3'd0, land_written1 && land_written1_slot == 4'(s)}
                      - {3'd0, scale_written && scale_written_slot == 4'(s)};
      end
    end
  end

  logic any_pending;

  always_comb begin
    any_pending = 1'b0;
    for (int s = 0; s < 16; s++) begin
      slot_complete[s] = !data_open[s] && !scale_open[s] && pending[s] == 4'd0;
      if (pending[s] != 4'd0) begin
        any_pending = 1'b1;
      end
    end
  end

  assign busy = beat_valid || any_pending || data_open != 16'd0 || scale_open != 16'd0;

endmodule
