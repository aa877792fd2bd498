// ------------------------------------------------------------------
// kvg_corner_turn.sv    in-place code transpose with alternating axes
// ------------------------------------------------------------------

module kvg_corner_turn
  import kvg_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   busy,
  // landing returns
  input  logic                   arrival,
  input  logic                   arrival_entry,
  input  logic [255:0]           land_rd_data0,
  input  logic [255:0]           land_rd_data1,
  // array write, decided one cycle ahead
  input  logic                   write_next,
  input  logic                   write_entry_next,
  input  logic [2:0]             write_pair_next,
  input  logic                   write_orient_next,
  input  logic                   write_swap_next,
  input  logic                   write_int4_next,
  input  logic                   write_half_next,
  // drain
  input  logic                   pass_start,
  input  logic                   pass_orient,
  output logic [LANES-1:0][7:0]  codes
);

  localparam int STEPS = (LANES == 32) ? 16 : 32;
  localparam logic [4:0] LAST_STEP = 5'(STEPS - 1);

  logic array_clock;

  kvg_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (array_clock)
  );

  // ----------------------------------------------------------------
  // Return entries
  // ----------------------------------------------------------------

  logic [1:0][511:0] entry;

  always_ff @(posedge array_clock) begin
    if (arrival) begin
      entry[arrival_entry] <= {land_rd_data1, land_rd_data0};
    end
  end

  // ----------------------------------------------------------------
  // Write source
  // ----------------------------------------------------------------

  // Codes of dimension pair k, dimension 2k in bits 7:0. INT4 codes sit
  // in the low nibble of each byte and the lane ignores the high nibble.
  logic [1:0][15:0][15:0] pair_codes;

  // The entry, half and format selects reach all 512 bits of the source,
  // so each group of four pairs of one token parity keeps its own copy of
  // them. The synthesis script stops Yosys merging the copies.
  for (genvar group = 0; group < 8; group++) begin : g_source
    localparam int PARITY = group / 4;
    localparam int FIRST  = 4 * (group % 4);

    logic         entry_copy;
    logic         swap_copy;
    logic         int4_copy;
    logic         half_copy;
    logic [511:0] source;
    logic [255:0] token_beat;

    always_ff @(posedge clk) begin
      if (write_next) begin
        entry_copy <= write_entry_next;
        swap_copy  <= write_swap_next;
        int4_copy  <= write_int4_next;
        half_copy  <= write_half_next;
      end
    end

    assign source     = entry_copy ? entry[1] : entry[0];
    assign token_beat = (swap_copy ^ PARITY[0]) ? source[511:256] : source[255:0];

    for (genvar k = FIRST; k < FIRST + 4; k++) begin : g_pair
      always_comb begin
        pair_codes[PARITY][k] = token_beat[16 * k +: 16];
        if (int4_copy) begin
          pair_codes[PARITY][k][3:0]  = token_beat[128 * half_copy + 8 * k +: 4];
          pair_codes[PARITY][k][11:8] = token_beat[128 * half_copy + 8 * k + 4 +: 4];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Slice control copies
  // ----------------------------------------------------------------

  // Four slices of four rows. Each keeps its own write enable, pair and
  // axis, and its own drain step, so the enables that reach the cells
  // and read multiplexers start at local flops.
  logic [3:0]         slice_write;
  logic [3:0][2:0]    slice_pair;
  logic [3:0]         slice_write_orient;
  logic [3:0][4:0]    slice_step;
  logic [3:0]         slice_orient;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slice_write[slice] <= 1'b0;
      end else begin
        slice_write[slice] <= write_next && (write_orient_next || (write_pair_next[2:1] == 2'(slice)));
      end
    end

    // Reset is taken under the enable, because synthesis gates no register
    // whose reset overrides its enable.
    always_ff @(posedge clk) begin
      if (!reset_n || pass_start || (slice_step[slice] != LAST_STEP)) begin
        if (!reset_n) begin
          slice_step[slice] <= LAST_STEP;
        end else if (pass_start) begin
          slice_step[slice] <= 5'd0;
        end else begin
          slice_step[slice] <= slice_step[slice] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_next) begin
        slice_pair[slice]         <= write_pair_next;
        slice_write_orient[slice] <= write_orient_next;
      end
      if (pass_start) begin
        slice_orient[slice] <= pass_orient;
      end
    end
  end

  // ----------------------------------------------------------------
  // Code array
  // ----------------------------------------------------------------

  // Axis 0 holds token i of a pass in row i, axis 1 in column i; cell
  // (i, j) holds one dimension pair. A pass is written across the axis
  // that the pass ahead of it drains, one token line per drained line.
  logic [15:0][15:0][15:0] codes_held;

  for (genvar row = 0; row < 16; row++) begin : g_row
    for (genvar column = 0; column < 16; column++) begin : g_column
      localparam int SLICE = row / 4;

      logic enable;

      assign enable = slice_write[SLICE] && (slice_write_orient[SLICE]
                                              ? (slice_pair[SLICE] == 3'(column / 2))
                                              : (slice_pair[SLICE] == 3'(row / 2)));

      always_ff @(posedge array_clock) begin
        if (enable) begin
          if (slice_write_orient[SLICE]) begin
            codes_held[row][column] <= pair_codes[column % 2][row];
          end else begin
            codes_held[row][column] <= pair_codes[row % 2][column];
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Drain multiplexers
  // ----------------------------------------------------------------

  for (genvar token = 0; token < 16; token++) begin : g_token
    localparam int SLICE = token / 4;

    logic [3:0]        line;
    logic [15:0][15:0] held_column;
    logic [15:0]       selected;

    for (genvar row = 0; row < 16; row++) begin : g_column
      assign held_column[row] = codes_held[row][token];
    end

    assign line     = (LANES == 32) ? slice_step[SLICE][3:0] : slice_step[SLICE][4:1];
    assign selected = slice_orient[SLICE] ? held_column[line] : codes_held[token][line];

    if (LANES == 32) begin : g_two
      assign codes[token]      = selected[7:0];
      assign codes[token + 16] = selected[15:8];
    end else begin : g_one
      assign codes[token] = slice_step[SLICE][0] ? selected[15:8] : selected[7:0];
    end
  end

endmodule
