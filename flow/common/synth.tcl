# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
# The coarse steps of synth are run one by one, so that the memory pass keeps every word and
# every output register under its RTL name. Widened words and registers folded into read ports
# give flops that sign-off can't pair with the RTL.
procs
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean

# Check memories before they become flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Map to gates
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Fold resets into enables
# A flop whose synchronous reset overrides its enable can't be gated as it is, so the
# reset joins the enable and the shared OR gates are merged before gating.
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_???_} 01 -cell {$_DFFE_??_} 01 -cell {$_DFFE_????_} 01 \
  -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01 -cell {$_DLATCH_?_} 01
opt_merge

# Gate clocks
# Each group of flops that shares a clock and an enable gets one ICG. Its test enable goes
# to the scan enable port, so that shift clocks every flop.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set gates [split [string trim [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]] "\n"]
yosys cd $::env(DESIGN_NAME)
foreach gate $gates {
  connect -port [lindex [split $gate /] 1] SE $::env(SCAN_ENABLE_PORT)
}
yosys cd ..
puts "Clock gates inferred: [llength $gates]"

# Map latches and flops
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map logic
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
