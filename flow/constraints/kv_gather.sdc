# ------------------------------------------------------------------
# kv_gather.sdc    timing constraints for every mode
# ------------------------------------------------------------------
#
# Units are ps and fF. Sign-off reads this file once per mode with
# SIGNOFF_MODE set to func or shift. Without it the flow mode applies: the
# functional clocks and budgets with scan_en and test_mode left free, so
# that the shift paths and the reset bypass get repaired as well.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "kv_gather.sdc: unknown mode $mode"
}

# In the flow the tree is built once POST_CTS_TCL sets clock_tree_built.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {[info exists ::env(OPENLANE_SDC_IDEAL_CLOCKS)] && $::env(OPENLANE_SDC_IDEAL_CLOCKS) == 1} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# lite_clk is clk's source divided by two, so its rising edges fall on
# every second clk edge and crossings are timed as synchronous paths.
if {$mode eq "shift"} {
  set clk_period  5000
  set lite_period 5000
} else {
  set clk_period  889
  set lite_period 1778
}

create_clock -name clk      -period $clk_period  -waveform [list 0 [expr {$clk_period / 2.0}]]  [get_ports clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 [expr {$lite_period / 2.0}]] [get_ports lite_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram macros have a typical view only, so they carry twice the margin.
set typical_only_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# Functional mode holds the scan enable and the reset bypass inactive.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds every flop in its scan path and the synchronizers bypassed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Run 12's placement buffers drove nets of about 100 loads, whose slew
# reached 343 ps at SS once extracted, against the library's 320 ps.
set_max_fanout 64 [current_design]

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

set axi_inputs   [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs  [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set desc_inputs  [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]
set tile_inputs  [get_ports {tile_rd_en tile_rd_addr[*] tile_release}]
set tile_outputs [get_ports {tile_ready tile_info[*] tile_rd_data[*]}]
set lite_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]

# ------------------------------------------------------------------
# clk: AXI4 read manager, descriptors, tile read port
# ------------------------------------------------------------------

if {$mode ne "shift"} {
  set tile_budget [expr {0.65 * $clk_period}]

  set_input_delay  {*}$core_clock -max 400 $axi_inputs
  set_input_delay  {*}$core_clock -min 0   $axi_inputs
  set_output_delay {*}$core_clock -max 400 $axi_outputs
  set_output_delay {*}$core_clock -min 0   $axi_outputs

  set_input_delay  {*}$core_clock -max 356 $desc_inputs
  set_input_delay  {*}$core_clock -min 0   $desc_inputs
  set_output_delay {*}$core_clock -max 356 $desc_outputs
  set_output_delay {*}$core_clock -min 0   $desc_outputs

  set_input_delay  {*}$core_clock -max $tile_budget $tile_inputs
  set_input_delay  {*}$core_clock -min 0            $tile_inputs
  set_output_delay {*}$core_clock -max $tile_budget $tile_outputs
  set_output_delay {*}$core_clock -min 0            $tile_outputs
}

# ------------------------------------------------------------------
# lite_clk: AXI4-Lite subordinate and interrupt
# ------------------------------------------------------------------

if {$mode ne "shift"} {
  set lite_budget [expr {0.5 * $lite_period}]

  set_input_delay  {*}$lite_clock -max $lite_budget $lite_inputs
  set_input_delay  {*}$lite_clock -min 0            $lite_inputs
  set_output_delay {*}$lite_clock -max $lite_budget $lite_outputs
  set_output_delay {*}$lite_clock -min 0            $lite_outputs
}

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# rst_n and lite_rst_n are asynchronous in functional mode. They reach the
# clear pins of the two first synchronizer stages, whose arrival is bounded
# to half a clk period, and hold is not checked because the synchronizer
# absorbs any phase of the release. The zero input delay only gives the
# ports a clock; the bound replaces its requirement at the clear pins.
if {$mode eq "func"} {
  set reset_clear_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"] -filter "name == RESETN"]

  # The ports take their clock without the register reference pin, so
  # that the bound runs from the pin itself: with the reference pin the
  # launch came 410 to 446 ps late while -ignore_clock_latency removed the
  # latency only at the capture side (run 12: recovery -147 ps at SS on a
  # path of 168 ps).
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock lite_clk 0 [get_ports lite_rst_n]
  # Asynchronous reset assertion reaches the synchronizers within half a cycle
  set_max_delay [expr {0.5 * $clk_period}] -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}] -to $reset_clear_pins
  # The synchronizers absorb any phase of the reset release, so no hold check
  set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
}

# With test_mode high the resets bypass the synchronizers and are timed as
# ordinary inputs of their own domain.
if {$mode ne "func"} {
  if {$mode eq "shift"} {
    set reset_budget 2000
  } else {
    set reset_budget 0
  }
  set_input_delay {*}$core_clock -max $reset_budget [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0             [get_ports rst_n]
  set_input_delay {*}$lite_clock -max $reset_budget [get_ports lite_rst_n]
  set_input_delay {*}$lite_clock -min 0             [get_ports lite_rst_n]
}

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# Both clocks shift in phase at 200 MHz, and every port has 2.0 ns outside.
if {$mode eq "shift"} {
  set_input_delay  {*}$core_clock -max 2000 [concat $axi_inputs $desc_inputs $tile_inputs $test_inputs]
  set_input_delay  {*}$core_clock -min 0    [concat $axi_inputs $desc_inputs $tile_inputs $test_inputs]
  set_output_delay {*}$core_clock -max 2000 [concat $axi_outputs $desc_outputs $tile_outputs $test_outputs]
  set_output_delay {*}$core_clock -min 0    [concat $axi_outputs $desc_outputs $tile_outputs $test_outputs]

  set_input_delay  {*}$lite_clock -max 2000 $lite_inputs
  set_input_delay  {*}$lite_clock -min 0    $lite_inputs
  set_output_delay {*}$lite_clock -max 2000 $lite_outputs
  set_output_delay {*}$lite_clock -min 0    $lite_outputs
}

# The scan ports carry no functional traffic and have no functional budget
# in the specification. Outside shift mode they get half the clk period on
# each side, which keeps the chain ends constrained in every mode and is
# well inside the shift budget. The flow leaves scan_en and test_mode free
# so that both data paths of every scan flop and the reset bypass are
# repaired.
if {$mode ne "shift"} {
  set scan_budget [expr {0.5 * $clk_period}]
  if {$mode eq "flow"} {
    set_input_delay {*}$core_clock 0 [get_ports {scan_en test_mode}]

    # test_mode is static in every mode, so no path starts at it. The reset
    # paths through its bypass stay timed from rst_n and lite_rst_n.
    set_false_path -from [get_ports test_mode]

    # scan_en is held still in both sign-off modes and changes only between
    # shift and capture, many cycles apart, so its tree to the 19,000 scan
    # flops and 1,600 clock gates needs no setup repair at the clk period.
    # Its hold checks stay.
    set_false_path -setup -from [get_ports scan_en]
  }
  set_input_delay  {*}$core_clock -max $scan_budget [get_ports {scan_in[*]}]
  set_input_delay  {*}$core_clock -min 0            [get_ports {scan_in[*]}]
  set_output_delay {*}$core_clock -max $scan_budget $test_outputs
  set_output_delay {*}$core_clock -min 0            $test_outputs
}
