# ------------------------------------------------------------------
# kv_gather.toml    sign-off configuration of the KV gather unit
# ------------------------------------------------------------------

include  = "signoff/kv_gather.limits.toml"
design   = "design.json"
patience = 4

# The signed-off database is that of the timing ECO after the port
# buffers (make signoff). A flow variant and an earlier stage's database
# can be judged with -D variant=NAME and -D stage=5_1_grt (then without
# the decks).
[vars]
variant = "base_port_eco"
stage   = "6_final"

[files]
synth = "build/flow/results/asap7/kv_gather/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/kv_gather/$variant/$stage.odb"
gds   = "build/flow/results/asap7/kv_gather/$variant/6_final.gds"

# ------------------------------------------------------------------
# Random initial values
# ------------------------------------------------------------------

# The bench again with every flop and memory of the RTL at a random value
# before the reset, for the assertions whose reset qualifier is itself a
# flop. Sign-off runs it under coverage and mutants, not at a release.
[[extra_bench]]
top      = "kv_gather_tb"
files    = ["tb/kvg_ref_model.sv", "tb/kvg_axi_read_memory.sv", "tb/kv_gather_tb.sv"]
plusargs = ["+verilator+rand+reset+2 +test=idle", "+verilator+rand+reset+2 +test=lite_reset_phase"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/kv_gather.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/kv_gather.sdc"]

# ------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------

# The scan ports carry no functional traffic and the specification gives
# them no functional budget. In func they get half the clk period on each
# side, which keeps the chain heads and ends constrained.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where the chain that holds the lite_clk flops changes to clk"

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
          "m_axi_arburst", "m_axi_arsize", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI fields fixed by the interface: 32-byte aligned addresses, INCR bursts of 32-byte beats, at most 64 beats, and only OKAY or SLVERR responses"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "AXI4-Lite byte address bits below the 32-bit register are ignored"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "lite_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and are held static while shifting"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "asynchronous active-low resets, each released through its own two-stage synchronizer"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make views writes them from the routed database that is signed off,
# and make views-update copies them into views/ as generated files, to be
# committed again whenever that database changes. views/1.0 and views/1.1
# hold earlier releases' views.
[[rebuilt]]
committed = "views/kv_gather.lef"
built     = "build/views/kv_gather.lef"

[[rebuilt]]
committed = "views/kv_gather_ss.lib"
built     = "build/views/kv_gather_ss.lib"

[[rebuilt]]
committed = "views/kv_gather_ff.lib"
built     = "build/views/kv_gather_ff.lib"

# BEGIN bump-sources
# ------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------

# Generated by scripts/bump_sources.tcl from the 2_floorplan database build/flow/results/asap7/kv_gather/base/2_floorplan.odb
# 50 um bump pitch, 16 um pads fed every 2 um along their strap, die 250.825 x 193.932 um
# 20 bumps, 0 moved onto a strap of their net, 0 dropped
[power]
sources.VDD = [
  ["M9", 21.960, 13.966],
  ["M9", 32.760, 13.966],
  ["M9", 119.160, 13.966],
  ["M9", 129.960, 13.966],
  ["M9", 227.160, 13.966],
  ["M9", 21.960, 15.966],
  ["M9", 32.760, 15.966],
  ["M9", 119.160, 15.966],
  ["M9", 129.960, 15.966],
  ["M9", 227.160, 15.966],
  ["M9", 21.960, 17.966],
  ["M9", 32.760, 17.966],
  ["M9", 119.160, 17.966],
  ["M9", 129.960, 17.966],
  ["M9", 227.160, 17.966],
  ["M9", 21.960, 19.966],
  ["M9", 32.760, 19.966],
  ["M9", 119.160, 19.966],
  ["M9", 129.960, 19.966],
  ["M9", 227.160, 19.966],
  ["M9", 21.960, 21.966],
  ["M9", 32.760, 21.966],
  ["M9", 119.160, 21.966],
  ["M9", 129.960, 21.966],
  ["M9", 227.160, 21.966],
  ["M9", 21.960, 23.966],
  ["M9", 32.760, 23.966],
  ["M9", 119.160, 23.966],
  ["M9", 129.960, 23.966],
  ["M9", 227.160, 23.966],
  ["M9", 21.960, 25.966],
  ["M9", 32.760, 25.966],
  ["M9", 119.160, 25.966],
  ["M9", 129.960, 25.966],
  ["M9", 227.160, 25.966],
  ["M9", 21.960, 27.966],
  ["M9", 32.760, 27.966],
  ["M9", 119.160, 27.966],
  ["M9", 129.960, 27.966],
  ["M9", 227.160, 27.966],
  ["M9", 21.960, 29.966],
  ["M9", 32.760, 29.966],
  ["M9", 119.160, 29.966],
  ["M9", 129.960, 29.966],
  ["M9", 227.160, 29.966],
  ["M9", 75.960, 63.966],
  ["M9", 173.160, 63.966],
  ["M9", 75.960, 65.966],
  ["M9", 173.160, 65.966],
  ["M9", 75.960, 67.966],
  ["M9", 173.160, 67.966],
  ["M9", 75.960, 69.966],
  ["M9", 173.160, 69.966],
  ["M9", 75.960, 71.966],
  ["M9", 173.160, 71.966],
  ["M9", 75.960, 73.966],
  ["M9", 173.160, 73.966],
  ["M9", 75.960, 75.966],
  ["M9", 173.160, 75.966],
  ["M9", 75.960, 77.966],
  ["M9", 173.160, 77.966],
  ["M9", 75.960, 79.966],
  ["M9", 173.160, 79.966],
  ["M9", 21.960, 113.966],
  ["M9", 32.760, 113.966],
  ["M9", 119.160, 113.966],
  ["M9", 129.960, 113.966],
  ["M9", 227.160, 113.966],
  ["M9", 21.960, 115.966],
  ["M9", 32.760, 115.966],
  ["M9", 119.160, 115.966],
  ["M9", 129.960, 115.966],
  ["M9", 227.160, 115.966],
  ["M9", 21.960, 117.966],
  ["M9", 32.760, 117.966],
  ["M9", 119.160, 117.966],
  ["M9", 129.960, 117.966],
  ["M9", 227.160, 117.966],
  ["M9", 21.960, 119.966],
  ["M9", 32.760, 119.966],
  ["M9", 119.160, 119.966],
  ["M9", 129.960, 119.966],
  ["M9", 227.160, 119.966],
  ["M9", 21.960, 121.966],
  ["M9", 32.760, 121.966],
  ["M9", 119.160, 121.966],
  ["M9", 129.960, 121.966],
  ["M9", 227.160, 121.966],
  ["M9", 21.960, 123.966],
  ["M9", 32.760, 123.966],
  ["M9", 119.160, 123.966],
  ["M9", 129.960, 123.966],
  ["M9", 227.160, 123.966],
  ["M9", 21.960, 125.966],
  ["M9", 32.760, 125.966],
  ["M9", 119.160, 125.966],
  ["M9", 129.960, 125.966],
  ["M9", 227.160, 125.966],
  ["M9", 21.960, 127.966],
  ["M9", 32.760, 127.966],
  ["M9", 119.160, 127.966],
  ["M9", 129.960, 127.966],
  ["M9", 227.160, 127.966],
  ["M9", 21.960, 129.966],
  ["M9", 32.760, 129.966],
  ["M9", 119.160, 129.966],
  ["M9", 129.960, 129.966],
  ["M9", 227.160, 129.966],
  ["M9", 75.960, 163.966],
  ["M9", 173.160, 163.966],
  ["M9", 75.960, 165.966],
  ["M9", 173.160, 165.966],
  ["M9", 75.960, 167.966],
  ["M9", 173.160, 167.966],
  ["M9", 75.960, 169.966],
  ["M9", 173.160, 169.966],
  ["M9", 75.960, 171.966],
  ["M9", 173.160, 171.966],
  ["M9", 75.960, 173.966],
  ["M9", 173.160, 173.966],
  ["M9", 75.960, 175.966],
  ["M9", 173.160, 175.966],
  ["M9", 75.960, 177.966],
  ["M9", 173.160, 177.966],
  ["M9", 75.960, 179.966],
  ["M9", 173.160, 179.966],
]
sources.VSS = [
  ["M9", 72.360, 13.966],
  ["M9", 83.160, 13.966],
  ["M9", 169.560, 13.966],
  ["M9", 180.360, 13.966],
  ["M9", 72.360, 15.966],
  ["M9", 83.160, 15.966],
  ["M9", 169.560, 15.966],
  ["M9", 180.360, 15.966],
  ["M9", 72.360, 17.966],
  ["M9", 83.160, 17.966],
  ["M9", 169.560, 17.966],
  ["M9", 180.360, 17.966],
  ["M9", 72.360, 19.966],
  ["M9", 83.160, 19.966],
  ["M9", 169.560, 19.966],
  ["M9", 180.360, 19.966],
  ["M9", 72.360, 21.966],
  ["M9", 83.160, 21.966],
  ["M9", 169.560, 21.966],
  ["M9", 180.360, 21.966],
  ["M9", 72.360, 23.966],
  ["M9", 83.160, 23.966],
  ["M9", 169.560, 23.966],
  ["M9", 180.360, 23.966],
  ["M9", 72.360, 25.966],
  ["M9", 83.160, 25.966],
  ["M9", 169.560, 25.966],
  ["M9", 180.360, 25.966],
  ["M9", 72.360, 27.966],
  ["M9", 83.160, 27.966],
  ["M9", 169.560, 27.966],
  ["M9", 180.360, 27.966],
  ["M9", 72.360, 29.966],
  ["M9", 83.160, 29.966],
  ["M9", 169.560, 29.966],
  ["M9", 180.360, 29.966],
  ["M9", 18.360, 63.966],
  ["M9", 29.160, 63.966],
  ["M9", 126.360, 63.966],
  ["M9", 223.560, 63.966],
  ["M9", 18.360, 65.966],
  ["M9", 29.160, 65.966],
  ["M9", 126.360, 65.966],
  ["M9", 223.560, 65.966],
  ["M9", 18.360, 67.966],
  ["M9", 29.160, 67.966],
  ["M9", 126.360, 67.966],
  ["M9", 223.560, 67.966],
  ["M9", 18.360, 69.966],
  ["M9", 29.160, 69.966],
  ["M9", 126.360, 69.966],
  ["M9", 223.560, 69.966],
  ["M9", 18.360, 71.966],
  ["M9", 29.160, 71.966],
  ["M9", 126.360, 71.966],
  ["M9", 223.560, 71.966],
  ["M9", 18.360, 73.966],
  ["M9", 29.160, 73.966],
  ["M9", 126.360, 73.966],
  ["M9", 223.560, 73.966],
  ["M9", 18.360, 75.966],
  ["M9", 29.160, 75.966],
  ["M9", 126.360, 75.966],
  ["M9", 223.560, 75.966],
  ["M9", 18.360, 77.966],
  ["M9", 29.160, 77.966],
  ["M9", 126.360, 77.966],
  ["M9", 223.560, 77.966],
  ["M9", 18.360, 79.966],
  ["M9", 29.160, 79.966],
  ["M9", 126.360, 79.966],
  ["M9", 223.560, 79.966],
  ["M9", 72.360, 113.966],
  ["M9", 83.160, 113.966],
  ["M9", 169.560, 113.966],
  ["M9", 180.360, 113.966],
  ["M9", 72.360, 115.966],
  ["M9", 83.160, 115.966],
  ["M9", 169.560, 115.966],
  ["M9", 180.360, 115.966],
  ["M9", 72.360, 117.966],
  ["M9", 83.160, 117.966],
  ["M9", 169.560, 117.966],
  ["M9", 180.360, 117.966],
  ["M9", 72.360, 119.966],
  ["M9", 83.160, 119.966],
  ["M9", 169.560, 119.966],
  ["M9", 180.360, 119.966],
  ["M9", 72.360, 121.966],
  ["M9", 83.160, 121.966],
  ["M9", 169.560, 121.966],
  ["M9", 180.360, 121.966],
  ["M9", 72.360, 123.966],
  ["M9", 83.160, 123.966],
  ["M9", 169.560, 123.966],
  ["M9", 180.360, 123.966],
  ["M9", 72.360, 125.966],
  ["M9", 83.160, 125.966],
  ["M9", 169.560, 125.966],
  ["M9", 180.360, 125.966],
  ["M9", 72.360, 127.966],
  ["M9", 83.160, 127.966],
  ["M9", 169.560, 127.966],
  ["M9", 180.360, 127.966],
  ["M9", 72.360, 129.966],
  ["M9", 83.160, 129.966],
  ["M9", 169.560, 129.966],
  ["M9", 180.360, 129.966],
  ["M9", 18.360, 163.966],
  ["M9", 29.160, 163.966],
  ["M9", 126.360, 163.966],
  ["M9", 223.560, 163.966],
  ["M9", 18.360, 165.966],
  ["M9", 29.160, 165.966],
  ["M9", 126.360, 165.966],
  ["M9", 223.560, 165.966],
  ["M9", 18.360, 167.966],
  ["M9", 29.160, 167.966],
  ["M9", 126.360, 167.966],
  ["M9", 223.560, 167.966],
  ["M9", 18.360, 169.966],
  ["M9", 29.160, 169.966],
  ["M9", 126.360, 169.966],
  ["M9", 223.560, 169.966],
  ["M9", 18.360, 171.966],
  ["M9", 29.160, 171.966],
  ["M9", 126.360, 171.966],
  ["M9", 223.560, 171.966],
  ["M9", 18.360, 173.966],
  ["M9", 29.160, 173.966],
  ["M9", 126.360, 173.966],
  ["M9", 223.560, 173.966],
  ["M9", 18.360, 175.966],
  ["M9", 29.160, 175.966],
  ["M9", 126.360, 175.966],
  ["M9", 223.560, 175.966],
  ["M9", 18.360, 177.966],
  ["M9", 29.160, 177.966],
  ["M9", 126.360, 177.966],
  ["M9", 223.560, 177.966],
  ["M9", 18.360, 179.966],
  ["M9", 29.160, 179.966],
  ["M9", 126.360, 179.966],
  ["M9", 223.560, 179.966],
]
# END bump-sources
