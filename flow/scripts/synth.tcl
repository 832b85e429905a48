# Synthesis of one level at the slow corner
yosys -import

set top $::env(TOP)
set reports $::env(REPORTS)
set extra_libs [expr {[info exists ::env(EXTRA_LIB_FILES)] ? $::env(EXTRA_LIB_FILES) : {}}]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]
set keep_modules [expr {[info exists ::env(KEEP_MODULES)] ? $::env(KEEP_MODULES) : {}}]
set synth_options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : {}}]

set lib_args {}
foreach lib $::env(LIBS_SS) {
  lappend lib_args -liberty $lib
}
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

# Cells, macros and hardened blocks
foreach lib [concat $::env(LIBS_SS) $extra_libs] {
  read_liberty -lib -overwrite $lib
}

# Elaboration, package first
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 "${module}*"
}

# Generic synthesis
set adders [file join $::env(PLATFORM_DIR) .. common lcu_kogge_stone.v]
synth -top $top -flatten {*}$synth_options -run :fine
synth -top $top -run fine:check -noabc -extra-map $adders
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Flops from one Vt, without DFFHQx4, which has no scan twin
set flop_libs [lsearch -all -inline $::env(LIBS_SS) "*_SEQ_$::env(FLOP_VT)VT_*"]
dfflibmap -liberty [lindex $flop_libs 0] {*}$dont_use
opt
setundef -zero

# Mapping for delay against the clock period. Each output drives four BUFx2 inputs, as in the platform's setup.
set abc_constraints [file join $::env(BUILD_DIR) abc.constr]
set file [open $abc_constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$::env(FLOP_VT)"
puts $file "set_load 3.898"
close $file
abc -script [file join [file dirname [info script]] abc_delay.script] -D $::env(CLOCK_PERIOD_PS) \
  {*}$lib_args {*}$dont_use -constr $abc_constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf BUFx2_ASAP7_75t_$::env(FLOP_VT) A Y
check -assert -mapped

# Reports
set stat_libs $lib_args
foreach lib $extra_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_libs
if {[llength $keep_modules]} {
  tee -q -o $reports/synth_kept.txt select -list t:[join $keep_modules "* t:"]*
}

write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
