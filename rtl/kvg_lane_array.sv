// ------------------------------------------------------------------
// kvg_lane_array.sv    lane groups with local enables and gates
// ------------------------------------------------------------------

module kvg_lane_array
  import kvg_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    pass_start,
  input  logic                    pass_continue,
  input  logic [15:0]             pass_mask,
  input  logic                    pass_int4,
  input  logic [LANES-1:0][7:0]   codes,
  input  logic [15:0][15:0]       scales,
  output logic [LANES-1:0][15:0]  results
);

  localparam int GROUPS = LANES / 4;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    // --------------------------------------------------------------
    // Group control copies
    // --------------------------------------------------------------

    // Each group keeps its own copy of the drain state so that the
    // start and stall enables leave a local flop. Every copy holds
    // itself in its next-state term, which keeps synthesis from
    // merging the copies into one register.
    logic       drain;
    logic       first;
    logic [3:0] mask;
    logic       int4;
    logic       stage1_valid;
    logic       stage2_valid;
    logic       stage3_valid;
    logic       group_clock;

    // Reset is taken under the enable, because synthesis gates no register
    // whose reset overrides its enable. first is set only along with drain.
    always_ff @(posedge clk) begin
      if (!reset_n || pass_start || drain || stage1_valid || stage2_valid || stage3_valid) begin
        if (!reset_n) begin
          drain        <= 1'b0;
          first        <= 1'b0;
          stage1_valid <= 1'b0;
          stage2_valid <= 1'b0;
          stage3_valid <= 1'b0;
        end else begin
          drain        <= pass_start || (drain && pass_continue);
          first        <= pass_start && !first;
          stage1_valid <= drain;
          stage2_valid <= stage1_valid;
          stage3_valid <= stage2_valid;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pass_start) begin
        mask <= pass_mask[(4 * group) % 16 +: 4];
        int4 <= pass_int4;
      end
    end

    kvg_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain || stage1_valid || stage2_valid || stage3_valid),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    // --------------------------------------------------------------
    // Lanes
    // --------------------------------------------------------------

    for (genvar index = 0; index < 4; index++) begin : g_lane
      localparam int LANE  = 4 * group + index;
      localparam int TOKEN = LANE % 16;

      kvg_lane u_lane (
        .clk           (group_clock),
        .input_enable  (drain),
        .code_enable   (drain && mask[index]),
        .scale_enable  (first),
        .stage2_enable (stage1_valid),
        .stage3_enable (stage2_valid),
        .result_enable (stage3_valid),
        .token_valid   (mask[index]),
        .int4          (int4),
        .code          (codes[LANE]),
        .scale         (scales[TOKEN]),
        .result        (results[LANE])
      );
    end

  end

endmodule
