// ------------------------------------------------------------------
// kvg_skid.sv    two-entry skid buffer with registered ready
// ------------------------------------------------------------------

module kvg_skid #(
  parameter int WIDTH          = 8,
  parameter bit LOAD_IN_WINDOW = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_window,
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
  logic             in_take;
  logic             out_fire;
  logic             load_open;

  assign in_fire   = in_valid && in_ready;
  assign out_fire  = main_full && out_ready;
  assign out_valid = main_full;
  assign out_data  = main_data;

  // Load window
  // With LOAD_IN_WINDOW the data entries load while in_window is high rather
  // than on an accepted transfer, so that no input port reaches the enable of
  // their clock gate. in_window must come from a register and be high in every
  // cycle in which a transfer can arrive. A transfer accepted outside it is
  // dropped, since no entry holds a copy of it.
  assign in_take   = LOAD_IN_WINDOW ? in_fire && in_window : in_fire;
  assign load_open = LOAD_IN_WINDOW ? in_window : in_fire;

  // Occupancy
  logic main_full_next;
  logic spare_full_next;

  always_comb begin
    main_full_next  = main_full;
    spare_full_next = spare_full;
    if (out_fire) begin
      main_full_next  = spare_full || in_take;
      spare_full_next = spare_full && in_take;
    end else if (in_take) begin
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
  // An entry is written only while it is empty or moving, and only when an
  // input can arrive, so that its clock gate stays closed while the channel
  // is idle. An empty entry may take a payload with no transfer behind it.
  always_ff @(posedge clk) begin
    if (out_fire && spare_full) begin
      main_data <= spare_data;
    end else if (load_open && (out_fire || !main_full)) begin
      main_data <= in_data;
    end
    if (load_open && main_full && !spare_full && !out_fire) begin
      spare_data <= in_data;
    end
  end

  // Held data check
  // An edge with no output transfer must leave both entries as they were
  // when no input is accepted, or with LOAD_IN_WINDOW while the window is
  // closed. The copies exist only for the assertion and are swept out with it.
  // reset_n comes from a flop without reset and is arbitrary until the first
  // reset reaches it, so the check starts once reset_n has been sampled low.
  // reset_seen is given a start value for that reason, and like the copies it
  // is swept out with the assertion.
  logic [WIDTH-1:0] held_main;
  logic [WIDTH-1:0] held_spare;
  logic             held;
  logic             reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    held_main  <= main_data;
    held_spare <= spare_data;
    held       <= reset_seen && reset_n && !out_fire && !load_open;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && held) begin
      main_data_held : assert (main_data === held_main);
      spare_data_held : assert (spare_data === held_spare);
    end
  end

endmodule
