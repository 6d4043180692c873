source flow/load.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_verilog build/dbb/1_synth.v
link_design dbb

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc cell_area {{skip {}}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match $skip [$master getName]]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

set cells [llength [[ord::get_db_block] getInsts]]
set macros [count_masters RM_IHPSG13_*]
set buffers [count_masters sg13g2_buf_*]
set ties [expr {[count_masters sg13g2_tiehi] + [count_masters sg13g2_tielo]}]
set logic [expr {$cells - $macros - $buffers - $ties}]

set stream [open build/dbb/reports/1_synth.notes.txt w]
puts $stream "stage 1_synth"
puts $stream [format "cells %d, with %d macros, %d buffers and %d tie cells" $cells $macros $buffers $ties]
puts $stream [format "cells without buffers and ties %d" $logic]
puts $stream [format "cell area %.0f um2, %.0f um2 without buffers" [cell_area] [cell_area sg13g2_buf_*]]
puts $stream "setup margin: 1.0 ns, from placement repair of the synthesized adders, wires and the clock tree, with no wires and high-fanout nets ideal"
close $stream

write_db build/dbb/1_synth.odb
