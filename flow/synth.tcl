yosys -import

set top $::env(TOP)
set reports $::env(REPORTS)

# kit cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the project's macro models stand in for simulation only
set slang_args [list -D SYNTHESIS --keep-hierarchy --no-implicit-memories --compat=vcs --ignore-assertions --top $top]
foreach macro $::env(MACRO_NAMES) {
  lappend slang_args --blackboxed-module $macro
}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse synthesis by module
synth -top $top -run :coarse
yosys proc
opt_clean -purge

# Registers are kept from merging until they are mapped, because flat
# synthesis would otherwise let one flop of equal lanes serve every lane.
setattr -set keep 1 {t:$*dff*}
synth -top $top -run coarse:fine
synth -top $top -noabc -extra-map $::env(ADDER_MAP) -run fine:check
opt_dff
opt_clean -purge

# Clock gates go in by module ahead of flop mapping, so that each is named
# after the module whose registers it gates.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE
yosys rename -enumerate -pattern clock_gate_% {t:ICG*}

# registers named after their outputs inside their own module, then flat
# but for the adders
yosys rename -wire -suffix _reg {t:$_*DFF*}
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module\$*
}
flatten
opt -fast -full
opt_clean -purge

# Flops that flat optimization rebuilt take a name from one of their output
# wires, which may be the input of a submodule rather than their own.
set flops [split [tee -q -s result.string select -list {t:$_*DFF*}] "\n"]
puts "flops renamed after flattening: [llength [lsearch -all $flops {*/$*}]]"
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops of an unpacked array take the RTL's element index, so that the
# proof against the RTL pairs them by name. The flat vector counts from the
# last element.
set flop_list $reports/synth_flops.txt
set name_list $reports/synth_array_names.txt
tee -q -o $flop_list select -list {t:$_*DFF*}
set ast_read [lmap lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {string cat "read_liberty -lib $lib;"}]
exec yosys -q -p [concat {*}$ast_read read_slang $slang_args --dump-ast $::env(SYNTH_FILES)] > $reports/synth_ast.json
puts [exec python3 flow/array_names.py $reports/synth_ast.json $flop_list $name_list]
set pairs [lmap line [split [string trim [read [open $name_list]]] "\n"] {split $line}]
yosys cd $top
foreach pair $pairs {
  yosys rename [lindex $pair 0] [lindex $pair 0]__array
}
foreach pair $pairs {
  yosys rename [lindex $pair 0]__array [lindex $pair 1]
}
yosys cd ..
file delete $reports/synth_ast.json

setattr -unset keep {t:$_*DFF*}
opt_dff -nodffe -nosdff
opt_clean -purge

# flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt_clean -purge

# logic
set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
set constraints [open $reports/synth_abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
# Each adder is mapped for its own depth, without sizing, since ABC sizes for
# the worst path of the module that it maps. The rest is mapped flat.
set kept [lmap module $::env(SYNTH_KEEP_MODULES) {string cat $module {$*}}]
abc -script $::env(ABC_KEPT_SCRIPT) {*}$liberty_args {*}$dont_use -constr $reports/synth_abc.constr {*}$kept
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $reports/synth_abc.constr $top
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI_CELL) H -locell {*}$::env(TIE_LO_CELL) L

# reports
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
set synth_cells [lindex [tee -q -s result.string select -count {t:*}] 0]
set logic_cells [lindex [tee -q -s result.string select -count {t:*} {t:BUF*} {t:TIE*} %d %d] 0]
set slvt_cells [lindex [tee -q -s result.string select -count {t:*_ASAP7_75t_SL}] 0]
set counts [open $reports/synth_cells.txt w]
puts $counts "synth_cells $synth_cells"
puts $counts "logic_cells $logic_cells"
puts $counts [format "slvt_cells %d (%.1f%%)" $slvt_cells [expr {100.0 * $slvt_cells / $synth_cells}]]
close $counts

write_verilog -noexpr -noattr -nohex -nodec $::env(NETLIST)
