// ------------------------------------------------------------------
// kvg_tile_buffer.sv    two ping-ponged tile macro pairs
// ------------------------------------------------------------------

module kvg_tile_buffer
  import kvg_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  // write side, one cycle before the macro write
  input  logic                    write_next,
  input  logic                    write_pair_next,
  input  logic [5:0]              write_address_next,
  input  logic                    write_odd_next,
  input  logic                    write_last_next,
  input  logic [LANES-1:0][15:0]  results,
  output logic                    tile_written,
  output logic                    tile_written_pair,
  // read side
  input  logic                    read_issue,
  input  logic                    read_pair,
  input  logic [5:0]              read_address,
  input  logic                    presented,
  input  logic                    presented_pair,
  output logic                    read_valid,
  output logic [511:0]            read_data
);

  // ----------------------------------------------------------------
  // Write registers
  // ----------------------------------------------------------------

  logic       write_valid;
  logic       write_pair;
  logic [5:0] write_address;
  logic       write_odd;
  logic       write_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      write_pair    <= write_pair_next;
      write_address <= write_address_next;
      write_odd     <= write_odd_next;
      write_last    <= write_last_next;
    end
  end

  assign tile_written      = write_valid && write_last;
  assign tile_written_pair = write_pair;

  logic [1:0][255:0] write_word;

  if (LANES == 32) begin : g_two_words
    for (genvar token = 0; token < 16; token++) begin : g_token
      assign write_word[0][16 * token +: 16] = results[token];
      assign write_word[1][16 * token +: 16] = results[token + 16];
    end
  end else begin : g_one_word
    for (genvar token = 0; token < 16; token++) begin : g_token
      assign write_word[0][16 * token +: 16] = results[token];
      assign write_word[1][16 * token +: 16] = results[token];
    end
  end

  // ----------------------------------------------------------------
  // Read stage flags
  // ----------------------------------------------------------------

  logic macro_valid;
  logic macro_pair;
  logic capture_valid;
  logic capture_pair;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      macro_valid   <= read_issue;
      capture_valid <= macro_valid;
      read_valid    <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      macro_pair <= read_pair;
    end
    if (macro_valid) begin
      capture_pair <= macro_pair;
    end
  end

  logic busy;

  assign busy = write_valid || read_issue || macro_valid || capture_valid;

  logic buffer_clock;

  kvg_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  // ----------------------------------------------------------------
  // Macros, pair p holds even dimensions in macro 2p, odd in 2p+1
  // ----------------------------------------------------------------

  logic [3:0][255:0] macro_data;
  logic [3:0][255:0] capture;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    localparam logic PAIR = 1'(macro / 2);
    localparam logic ODD  = 1'(macro % 2);

    logic       write_enable;
    logic       read_enable;
    logic [5:0] address;

    assign write_enable = write_valid && (write_pair == PAIR) && ((LANES == 32) || (write_odd == ODD));
    assign read_enable  = read_issue && (read_pair == PAIR);
    assign address      = write_enable ? write_address : read_address;

    kvg_ram_64x256 u_ram (
      .clk          (buffer_clock),
      .enable       (write_enable || read_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_word[ODD]),
      .read_data    (macro_data[macro])
    );

    always_ff @(posedge buffer_clock) begin
      if (macro_valid && (macro_pair == PAIR)) begin
        capture[macro] <= macro_data[macro];
      end
    end
  end

  // ----------------------------------------------------------------
  // Pair multiplexer register
  // ----------------------------------------------------------------

  always_ff @(posedge buffer_clock) begin
    if (capture_valid) begin
      if (capture_pair) begin
        read_data <= {capture[3], capture[2]};
      end else begin
        read_data <= {capture[1], capture[0]};
      end
    end
  end

  // ----------------------------------------------------------------
  // Access checks
  // ----------------------------------------------------------------

  // reset_n comes from a flop without reset and is arbitrary until the first
  // reset reaches it, so the checks start once reset_n has been sampled low.
  // reset_seen is given a start value for that reason, and it is swept out
  // with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && reset_n) begin
      no_read_of_written_pair : assert (!(write_valid && read_issue && (write_pair == read_pair)));
      no_write_of_presented_pair : assert (!(write_valid && presented && (write_pair == presented_pair)));
    end
  end

endmodule
