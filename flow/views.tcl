source flow/load.tcl

set corner $::env(CORNERS)
set views build/dbb/views
file mkdir $views
read_db build/dbb/6_final.odb
set ::clock_tree_built 1

# The clock port's driving cell would be counted into every arc of the model, so
# the views are timed from a copy of the SDC without set_driving_cell.
set stream [open constraints/func.sdc]
set lines [split [read $stream] \n]
close $stream
set stream [open $views/dbb.$corner.model.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $stream
read_sdc $views/dbb.$corner.model.sdc

# The kit's extraction rules are nominal, so slow and fast take 12% more and less
# capacitance, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/dbb.$corner.nominal.spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set stream [open $views/dbb.$corner.nominal.spef]
set text [read $stream]
close $stream
file delete $views/dbb.$corner.nominal.spef
set stream [open $views/dbb_$corner.spef w]
puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $stream
read_spef $views/dbb_$corner.spef

write_timing_model -scene $corner -library_name dbb_$corner -cell_name dbb $views/dbb_$corner.lib

if {$corner eq "typ"} {
  read_constraints func
  write_sdc $views/dbb.sdc
  write_abstract_lef -bloat_occupied_layers $views/dbb.lef
  write_verilog -remove_cells $kit_fill_cells $views/dbb.v
}
