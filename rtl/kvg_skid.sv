// ------------------------------------------------------------------
// kvg_skid.sv    two-entry skid buffer with registered ready
// ------------------------------------------------------------------

module kvg_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_full;
  logic             spare_full;
  logic             in_fire;
  logic             out_fire;

  assign in_fire   = in_valid && in_ready;
  assign out_fire  = main_full && out_ready;
  assign out_valid = main_full;
  assign out_data  = main_data;

  // Occupancy
  logic main_full_next;
  logic spare_full_next;

  always_comb begin
    main_full_next  = main_full;
    spare_full_next = spare_full;
    if (out_fire) begin
      main_full_next  = spare_full || in_fire;
      spare_full_next = spare_full && in_fire;
    end else if (in_fire) begin
      main_full_next  = 1'b1;
      spare_full_next = main_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_full  <= 1'b0;
      spare_full <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      main_full  <= main_full_next;
      spare_full <= spare_full_next;
      in_ready   <= !spare_full_next;
    end
  end

  // Data
  // main_data loads only when an input is accepted or the spare moves up,
  // so that its clock gate stays closed while the channel is idle.
  always_ff @(posedge clk) begin
    if (out_fire && spare_full) begin
      main_data <= spare_data;
    end else if (in_fire && (out_fire || !main_full)) begin
      main_data <= in_data;
    end
    if (in_fire && main_full && !(out_fire && !spare_full)) begin
      spare_data <= in_data;
    end
  end

  // Held data check
  // An edge with no transfer must leave both entries as they were. The
  // copies exist only for the assertion and are swept out with it.
  logic [WIDTH-1:0] held_main;
  logic [WIDTH-1:0] held_spare;
  logic             held;

  always_ff @(posedge clk) begin
    held_main  <= main_data;
    held_spare <= spare_data;
    held       <= reset_n && !in_fire && !out_fire;
  end

  always_ff @(posedge clk) begin
    if (held) begin
      main_data_held : assert (main_data === held_main);
      spare_data_held : assert (spare_data === held_spare);
    end
  end

endmodule
