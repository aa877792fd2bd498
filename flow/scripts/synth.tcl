# ------------------------------------------------------------------
# synth.tcl    Yosys synthesis with clock gating
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

yosys proc

# Registers as the RTL has them
# Sign-off pairs every flop of the netlist with a register of the RTL
# (rtl check). On run 10's netlist 4,142 registers were not proved: Yosys
# merged equal registers (AXI length bits, a landing bank's address copy,
# the corner-turn's select copies), absorbed a register into the read port
# of the issue queue (second_entry), widened the pending counters into two
# 32-bit words, and re-encoded the page walker's state registers. So the
# arrays become flops here, as the RTL reading of the check makes them,
# every flop is kept, and no state machine is re-encoded. With these the
# check passes on the synthesised netlist (runs/12); without -nofsm it
# left the page walker's 10 state registers.
memory_collect
memory_map
setattr -set keep 1 t:\$*dff*

# Generic synthesis, flat
set synth_args [concat $::env(SYNTH_ARGS) -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Register names
# Every flop takes the name of the bit it drives, so that the scan and
# timing reports can be read against the RTL.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Clock gates
# Registers that share an enable move behind one ICG. Its test enable is
# tied low here and joined to scan_en with the scan flops after floorplan.
# An enable of fewer than four flops keeps its mux, which is smaller.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
