# Yosys synthesis of thornback at the SS corner
yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vt $::env(VT_PRIMARY)
set cell_libs {}
foreach family {AO INVBUF OA SIMPLE} {
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]

# Scan swap needs a twin for every flop, so the Q-output and asynchronous flops are barred
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $cell_libs $seq_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach vt_extra $::env(VT_BLACKBOX) {
  read_liberty -overwrite -setattr liberty_cell -lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt_extra}VT_SS_nldm_*.lib]
}
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# Elaborate
read_slang {*}$::env(RTL_FILES) --top $::env(DESIGN) {*}$::env(SYNTH_PARAMS)
hierarchy -check -top $::env(DESIGN)

# Generic synthesis
synth -top $::env(DESIGN) -flatten -booth -noabc -run :fine
opt -purge
synth -top $::env(DESIGN) -flatten -booth -noabc -run fine:check

# Registers keep the names of the variables they hold
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*} {t:$_DFFE*} {t:$_SDFFE*} {t:$_SDFFCE*}

# Flops
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Logic for the core clock
setundef -zero
set constr_file $::env(SYNTH_DIR)/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# ABC keeps the structure that Yosys built, balanced. Its default restructuring (dc2, dch) folds
# the prefix adders and carry-save trees into carry chains wherever its own delay model shows
# slack, and that model reads about 250 ps short of placed timing. Balancing alone still turns
# the linear OR chains of wide selects (the estimate FIFO lookup) into trees.
set abc_script "+strash;balance;&get,-n;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p"
abc {*}$liberty_args {*}$dont_use -D $::env(CLOCK_PERIOD_PS) -constr $constr_file -script $abc_script

# Clean netlist for the floorplan and for equivalence
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
tee -o $::env(SYNTH_DIR)/synth_check.txt check -assert -mapped
tee -o $::env(SYNTH_DIR)/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
