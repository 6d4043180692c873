source flow/load.tcl
read_db build/dbb/2_floorplan.odb
set block [ord::get_db_block]

# supply nets, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $kit_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $kit_supply_layer -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers [list Metal1 $kit_supply_layer]

# SRAM grid
# the SRAM supply pins run north-south on Metal4, so Metal5 straps cross them over the whole macro
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $kit_macros -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $kit_supply_layer]

pdngen

# every supply pin on a net, and both nets reach the macros and the rows (cells are placed later)
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 20 "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set stream [open build/dbb/reports/3_pdn.notes.txt w]
puts $stream "stage 3_pdn"
puts $stream "setup margin: 0.5 ns, from wires of up to 0.5 ns on the long lane and tracker nets, repair buffers and the clock tree, with no wires and high-fanout nets ideal"
close $stream

write_db build/dbb/3_pdn.odb
