# Synthesis

yosys -import
source flow/kit.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read cell and macro views as black boxes
set libs [kit_cell_libs SS]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $kit_macros {
  read_liberty -overwrite -setattr liberty_cell -lib [kit_macro_lib $macro]
}

# Elaborate the RTL, with macros and hardened blocks left as black boxes
set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach dir [split [string trim $::env(RTL_INCLUDES)]] {
  lappend slang_args -I $dir
}
foreach name [concat $kit_macros $::env(HARD_BLOCKS)] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Drop initial values, which slang keeps on every variable
setattr -unset init
hierarchy -check -top $design

# Map each array element to its own register, as the RTL names it
# Left to synth, Yosys merges the elements of an array written at once into wide words and folds a
# registered case table into a ROM, so the flops would lose the names that the RTL comparison matches.
yosys proc -norom
memory_collect
memory_map

# Count clock gates before mapping
proc count_cells {pattern} {
  set text [tee -q -s result.string select -count t:$pattern]
  regexp {(\d+)} $text -> count
  return $count
}
set gates_before [count_cells ICG*]

# Map generic logic, keeping every module, with Kogge-Stone carry trees
# Yosys's own ABC pass and the kit's full-adder cells are skipped, because they leave the INT8 multipliers far slower on ASAP7.
synth -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name each flop after the register that it holds
yosys rename -wire -suffix _reg t:*DFF*

# Map latches and flops
techmap -map $kit_dir/yoSys/cells_latch_L.v
set dont_use_args {}
foreach cell $kit_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [glob $kit_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0] {*}$dont_use_args
opt
setundef -zero

# Map combinational logic for the core period at SS
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$lib_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Stop if a clock gate was lost
set gates_after [count_cells ICG*]
puts "clock gates: $gates_before in the RTL, $gates_after mapped"
if {$gates_after != $gates_before} {
  error "synthesis removed [expr {$gates_before - $gates_after}] clock gates"
}

# Report and write the netlist
tee -q -o $report_dir/synth_check.txt check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat -top $design {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
