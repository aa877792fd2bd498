// ------------------------------------------------------------------
// reset_structure_async_config.v    configuration bit cleared by the asynchronous stage
// ------------------------------------------------------------------

// The ENABLE bit clears from the lite synchronizer's second stage, while
// the base bit clears two lite_clk edges later from the timed stage.
module reset_structure_async_config (clk, rst_n, lite_clk, lite_rst_n, write_data, enable, base);
  input clk;
  input rst_n;
  input lite_clk;
  input lite_rst_n;
  input [1:0] write_data;
  output enable;
  output base;

  wire tie_high;
  wire core_meta_q_n;
  wire \u_core_reset.meta_n ;
  wire core_sync_q_n;
  wire core_reset_n_async;
  wire core_timed1_q_n;
  wire \u_core_reset.timed1_n ;
  wire core_timed2_q_n;
  wire lite_meta_q_n;
  wire \u_lite_reset.meta_n ;
  wire lite_sync_q_n;
  wire lite_reset_n_async;
  wire lite_timed1_q_n;
  wire \u_lite_reset.timed1_n ;
  wire lite_timed2_q_n;
  wire lite_reset_n;
  wire enable_q_n;
  wire base_next;
  wire base_q_n;

  TIEHIx1_ASAP7_75t_L tie_high_cell (.H(tie_high));

  // Core reset synchronizer
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset.meta_n_reg  (.CLK(clk), .D(tie_high), .QN(core_meta_q_n), .RESETN(rst_n), .SETN(tie_high));
  INVx1_ASAP7_75t_R core_meta_inverter (.A(core_meta_q_n), .Y(\u_core_reset.meta_n ));
  DFFASRHQNx1_ASAP7_75t_L core_reset_n_async_reg (.CLK(clk), .D(\u_core_reset.meta_n ), .QN(core_sync_q_n), .RESETN(rst_n), .SETN(tie_high));
  INVx1_ASAP7_75t_R core_sync_inverter (.A(core_sync_q_n), .Y(core_reset_n_async));
  DFFHQNx1_ASAP7_75t_L \u_core_reset.timed1_n_reg  (.CLK(clk), .D(core_reset_n_async), .QN(core_timed1_q_n));
  INVx1_ASAP7_75t_R core_timed1_inverter (.A(core_timed1_q_n), .Y(\u_core_reset.timed1_n ));
  DFFHQNx1_ASAP7_75t_L \u_core_reset.timed2_n_reg  (.CLK(clk), .D(\u_core_reset.timed1_n ), .QN(core_timed2_q_n));

  // Lite reset synchronizer
  DFFASRHQNx1_ASAP7_75t_L \u_lite_reset.meta_n_reg  (.CLK(lite_clk), .D(tie_high), .QN(lite_meta_q_n), .RESETN(lite_rst_n), .SETN(tie_high));
  INVx1_ASAP7_75t_R lite_meta_inverter (.A(lite_meta_q_n), .Y(\u_lite_reset.meta_n ));
  DFFASRHQNx1_ASAP7_75t_L lite_reset_n_async_reg (.CLK(lite_clk), .D(\u_lite_reset.meta_n ), .QN(lite_sync_q_n), .RESETN(lite_rst_n), .SETN(tie_high));
  INVx1_ASAP7_75t_R lite_sync_inverter (.A(lite_sync_q_n), .Y(lite_reset_n_async));
  DFFHQNx1_ASAP7_75t_L \u_lite_reset.timed1_n_reg  (.CLK(lite_clk), .D(lite_reset_n_async), .QN(lite_timed1_q_n));
  INVx1_ASAP7_75t_R lite_timed1_inverter (.A(lite_timed1_q_n), .Y(\u_lite_reset.timed1_n ));
  DFFHQNx1_ASAP7_75t_L \u_lite_reset.timed2_n_reg  (.CLK(lite_clk), .D(\u_lite_reset.timed1_n ), .QN(lite_timed2_q_n));
  INVx1_ASAP7_75t_R lite_timed2_inverter (.A(lite_timed2_q_n), .Y(lite_reset_n));

  // Configuration bits
  DFFASRHQNx1_ASAP7_75t_L \u_lite_regs.enable_reg  (.CLK(lite_clk), .D(write_data[0]), .QN(enable_q_n), .RESETN(lite_reset_n_async), .SETN(tie_high));
  INVx1_ASAP7_75t_R enable_inverter (.A(enable_q_n), .Y(enable));
  AND2x2_ASAP7_75t_R base_clear (.A(write_data[1]), .B(lite_reset_n), .Y(base_next));
  DFFHQNx1_ASAP7_75t_L \u_lite_regs.base_reg  (.CLK(lite_clk), .D(base_next), .QN(base_q_n));
  INVx1_ASAP7_75t_R base_inverter (.A(base_q_n), .Y(base));
endmodule
