// ------------------------------------------------------------------
// kvg_desc_queue.sv    descriptor skid, range check and queue
// ------------------------------------------------------------------

module kvg_desc_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cfg_valid,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  output logic        accepted,
  output logic        reject_valid,
  input  logic        reject_take,
  output logic [11:0] reject_page,
  output logic [3:0]  reject_head,
  output logic        reject_kv,
  output logic        head_valid,
  input  logic        head_pop,
  output logic [34:0] head_pointer,
  output logic [15:0] head_first,
  output logic [15:0] head_last,
  output logic [3:0]  head_head,
  output logic        head_kv,
  output logic        busy
);

  // ----------------------------------------------------------------
  // Input skid
  // ----------------------------------------------------------------
  logic        skid_ready;
  logic        skid_valid;
  logic        skid_take;
  logic [63:0] skid_data;

  kvg_skid #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_window (1'b0),
    .in_valid  (desc_valid && cfg_valid),
    .in_ready  (skid_ready),
    .in_data   (desc_data),
    .out_valid (skid_valid),
    .out_ready (skid_take),
    .out_data  (skid_data)
  );

  assign desc_ready = skid_ready && cfg_valid;

  // DESC_COUNT counts a descriptor two edges after the skid takes it. From
  // the fall of rst_n the pin's ready is low while the skid's stays high, so
  // at the first edge after the fall the skid can take a descriptor that
  // was never transferred. The functional reset asserts at the next edge
  // and clears the counters at the one after, where such a count would
  // land, with no asynchronous path into these registers.
  logic taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken    <= 1'b0;
      accepted <= 1'b0;
    end else begin
      taken    <= desc_valid && desc_ready;
      accepted <= taken;
    end
  end

  // ----------------------------------------------------------------
  // Range check
  // ----------------------------------------------------------------
  logic [16:0] last_token;
  logic        out_of_range;
  logic        queue_full;
  logic        push;

  assign last_token   = {1'b0, skid_data[50:35]} + {9'd0, skid_data[58:51]};
  assign out_of_range = last_token[16];

  assign reject_valid = skid_valid && out_of_range;
  assign reject_page  = skid_data[50:39];
  assign reject_head  = skid_data[62:59];
  assign reject_kv    = skid_data[63];

  assign skid_take = out_of_range ? reject_take : !queue_full;
  assign push      = skid_valid && !out_of_range && !queue_full;

  // ----------------------------------------------------------------
  // Four-entry queue
  // ----------------------------------------------------------------
  logic [34:0] entry_pointer [4];
  logic [15:0] entry_first   [4];
  logic [15:0] entry_last    [4];
  logic [3:0]  entry_head    [4];
  logic        entry_kv      [4];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic        pop;

  assign queue_full = count[2];
  assign head_valid = count != 3'd0;
  assign pop        = head_pop && head_valid;

  // Reset is taken under the enable, because synthesis gates no register
  // whose reset overrides its enable.
  always_ff @(posedge clk) begin
    if (!reset_n || push || pop) begin
      if (!reset_n) begin
        write_ptr <= 2'd0;
        read_ptr  <= 2'd0;
        count     <= 3'd0;
      end else begin
        write_ptr <= write_ptr + {1'b0, push};
        read_ptr  <= read_ptr + {1'b0, pop};
        count     <= count + {2'd0, push} - {2'd0, pop};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_pointer[write_ptr] <= skid_data[34:0];
      entry_first[write_ptr]   <= skid_data[50:35];
      entry_last[write_ptr]    <= last_token[15:0];
      entry_head[write_ptr]    <= skid_data[62:59];
      entry_kv[write_ptr]      <= skid_data[63];
    end
  end

  assign head_pointer = entry_pointer[read_ptr];
  assign head_first   = entry_first[read_ptr];
  assign head_last    = entry_last[read_ptr];
  assign head_head    = entry_head[read_ptr];
  assign head_kv      = entry_kv[read_ptr];

  assign busy = skid_valid || head_valid;

endmodule
