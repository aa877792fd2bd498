# ------------------------------------------------------------------
# kv_gather.limits.toml    specification limits, KV gather unit
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

related_clocks = [["clk", "lite_clk"]]   # lite_clk is clk's source divided by two

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 5.0 # landing buffer
macro_mw.fakeram7_64x256 = 5.0 # tile buffer
macro_mw.fakeram_256x64  = 3.0 # scale buffer
macro_mw.fakeram7_256x32 = 3.0 # block-table cache

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = ["lite_clk"]
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.025]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

[[timing.port]]                # AXI4 read manager, west edge
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]                # gather descriptors, west edge
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]                # tile read port, east edge
name       = ["tile_*"]
modes      = ["func"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]                # AXI4-Lite and interrupt, north edge
name       = ["s_axil_*", "irq"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Drivers and loads, every port in every mode
# ------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ------------------------------------------------------------------
# Throughput, normalised to 32 lanes
# ------------------------------------------------------------------

[[goal]]
figure = "peak_page_cycles_32_lanes"
value  = "bench_peak_page_cycles * bench_lanes / 32"
max    = 68

[[goal]]
figure = "sustained_page_cycles_32_lanes"
value  = "bench_sustained_page_cycles * bench_lanes / 32"
max    = 72

# ------------------------------------------------------------------
# Outline, frozen with the RTL
# ------------------------------------------------------------------

[[goal]]                       # die 250.825 x 193.932 um, 52% starting utilization
figure = "die_area_um2"
max    = 48650
