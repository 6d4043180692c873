yosys -import

source build/kit/kit.tcl
set top dbb
set out build/dbb
set reports $out/reports
file mkdir $reports

set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set slow_cell_lib [lindex $kit_libs(slow) 0]

# kit cells and SRAM macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$kit_libs(slow)

set slang_args [list --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# read_slang leaves init attributes on registers with a reset
setattr -unset init
hierarchy -check -top $top

# keep lanes as modules so their cells carry the lane instance name
set lanes [tee -q -s result.string select -list-mod corr_lane*]
if {[llength $lanes] == 0} {
  log_error "no corr_lane module found"
}
setattr -mod -set keep_hierarchy 1 {*}$lanes

synth -top $top -flatten -run :fine
synth -top $top -run fine:check
opt -purge

# register names survive mapping for the equivalence proofs
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt
setundef -zero

abc -script flow/abc.script -liberty $slow_cell_lib {*}$dont_use_args -constr build/kit/abc.constr

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low

check -mapped
tee -q -o $out/lanes.txt select -list $top/t:corr_lane*
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -liberty $slow_cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
