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

source flow/parasitics.tcl
read_routed_parasitics $views/dbb.spef
file rename -force $views/dbb.spef.$corner $views/dbb_$corner.spef
file delete $views/dbb.spef

write_timing_model -scene $corner -library_name dbb_$corner -cell_name dbb $views/dbb_$corner.lib

if {$corner eq "typ"} {
  read_constraints func
  write_sdc $views/dbb.sdc
  write_abstract_lef -bloat_occupied_layers $views/dbb.lef
  write_verilog -remove_cells $kit_fill_cells $views/dbb.v
}
