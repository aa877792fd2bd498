// ------------------------------------------------------------------
// kvg_tile_port.sv    tile read port registers and presentation
// ------------------------------------------------------------------

module kvg_tile_port (
  input  logic          clk,
  input  logic          reset_n,
  // pins
  output logic          tile_ready,
  output logic [35:0]   tile_info,
  input  logic          tile_rd_en,
  input  logic [5:0]    tile_rd_addr,
  output logic [511:0]  tile_rd_data,
  input  logic          tile_release,
  // tiles from the sequencer and the buffer
  input  logic          tile_begin,
  input  logic          tile_begin_pair,
  input  logic [34:0]   tile_begin_info,
  input  logic          tile_written,
  input  logic          tile_written_pair,
  // buffer read
  output logic          read_issue,
  output logic          read_pair,
  output logic [5:0]    read_address,
  input  logic          read_valid,
  input  logic [511:0]  read_data,
  // status
  output logic          presented,
  output logic          release_accept,
  output logic          ev_tile_released,
  output logic          ev_desc_done
);

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  // A read or release is judged against the presentation that the consumer
  // saw at its sampling edge: one sampled while no tile is presented, at the
  // edge at which tile_ready rises too, is not registered. A release
  // accepted at that edge ends the presentation, so the registered request
  // is judged again below.
  logic       read_request;
  logic       release_request;
  logic [5:0] address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_request    <= 1'b0;
      release_request <= 1'b0;
    end else begin
      read_request    <= tile_rd_en && presented;
      release_request <= tile_release && presented;
    end
  end

  always_ff @(posedge clk) begin
    address <= tile_rd_addr;
  end

  // ----------------------------------------------------------------
  // Presentation
  // ----------------------------------------------------------------

  // Requests sampled while no tile is presented, or taken at an edge that
  // ends the presentation, are dropped, so they never reach a macro.
  logic       present_pair;
  logic       hold;
  logic [1:0] written;
  logic       present;

  assign read_issue     = read_request && presented;
  assign read_pair      = present_pair;
  assign read_address   = address;
  assign release_accept = release_request && presented;

  // After a release, hold keeps tile_ready low for a second cycle so
  // that the consumer sees the tag change before the next tile.
  assign present = !presented && !hold
                   && (written[present_pair] || (tile_written && (tile_written_pair == present_pair)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      presented    <= 1'b0;
      present_pair <= 1'b0;
      hold         <= 1'b0;
      written      <= 2'b00;
    end else begin
      hold <= release_accept;
      if (release_accept) begin
        presented    <= 1'b0;
        present_pair <= !present_pair;
      end else if (present) begin
        presented <= 1'b1;
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (present && (present_pair == 1'(pair))) begin
          written[pair] <= 1'b0;
        end else if (tile_written && (tile_written_pair == 1'(pair))) begin
          written[pair] <= 1'b1;
        end
      end
    end
  end

  assign tile_ready = presented;

  // ----------------------------------------------------------------
  // Tile information
  // ----------------------------------------------------------------

  logic [1:0][34:0] pair_info;

  always_ff @(posedge clk) begin
    if (tile_begin) begin
      pair_info[tile_begin_pair] <= tile_begin_info;
    end
    if (present) begin
      tile_info <= {present_pair, pair_info[present_pair]};
    end
  end

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_tile_released <= 1'b0;
      ev_desc_done     <= 1'b0;
    end else begin
      ev_tile_released <= release_accept;
      ev_desc_done     <= release_accept && tile_info[34];
    end
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (read_valid) begin
      tile_rd_data <= read_data;
    end
  end

endmodule
