source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Every pad stays, scan_en's too: the core reads it only once the flow has
# added the scan flops.
setattr -set keep 1 t:sg13g2_IOPad*

# REGISTERS KEEP THEIR NAMES
# Synthesis would merge registers that always hold the same value: the top
# bits of a FIFO's binary and Gray counts, and the write_run flags of FIFOs
# that leave reset together. The RTL match then finds no partner for the
# merged ones, and leaves what they feed unproved, so every register is kept.
yosys proc_clean
yosys proc
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$aldff} {t:$dffsr}

# COARSE, FLAT
synth -flatten -top $::env(DESIGN_NAME) -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print
opt -purge

# LATCHES AND FLOPS
techmap -map $::env(LATCH_MAP_FILE)

# Each flop takes the name of the register bit that it holds, so that the
# equivalence check and the scan stitching find it by name.
splitnets
yosys rename -wire t:*DFF*

set dff_lib [lindex $::env(SLOW_LIB_FILES) 0]
dfflibmap -liberty $dff_lib {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
