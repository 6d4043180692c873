source flow/load.tcl
read_db build/dbb/1_synth.odb
read_constraints func
set block [ord::get_db_block]

# ties and abc buffers
set tie_low [lindex $kit_tie_low 0]
set tie_high [lindex $kit_tie_high 0]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_low/[lindex $kit_tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_high/[lindex $kit_tie_high 1]]
remove_buffers

proc area_of {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $pattern [$master getName]]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# The outline was fixed at RTL freeze from the frozen RTL's synthesized cell
# area (868,089 um2) and the macro area (519,249 um2) at 52% starting
# utilization and an aspect of 5:1. It stays fixed, so a later change shows
# as a change of utilization.
set site_width 0.48
set row_height 3.78
set cell_area [area_of sg13g2_*]
set macro_area [area_of RM_IHPSG13_*]
set core_width 3652.32
set core_height 729.54
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source build/kit/tracks.tcl

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_x0 + $core_x1) / 2}]
set start_utilization [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, die_area_um2 %.0f, utilization %.1f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {$die_width * $die_height}] [expr {100 * $start_utilization}]]

proc find_macro {master suffix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${suffix}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "expected one $master named *$suffix*, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# places macros side by side eastwards from x and returns the gaps between them
proc place_row {insts x y orientation gap} {
  global core_x0 site_width
  set blockages {}
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  foreach inst $insts {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    if {$inst ne [lindex $insts end]} {
      lappend blockages [list [expr {$x + $width}] $y [expr {$x + $width + $gap}] [expr {$y + $height}]]
    }
    set x [expr {$x + $width + $gap}]
  }
  return $blockages
}

# south row, capture buffers with pins facing north and the clock gap at the middle
set capture RM_IHPSG13_1P_256x48_c2_bm_bist
set west_capture [list [find_macro $capture cap_a0] [find_macro $capture cap_a1]]
set east_capture [list [find_macro $capture cap_b0] [find_macro $capture cap_b1]]
set neighbour_gap 20.0
set clock_gap 60.0
set capture_width [ord::dbu_to_microns [[[lindex $west_capture 0] getMaster] getWidth]]
set south_x [expr {$middle - $clock_gap / 2 - 2 * $capture_width - $neighbour_gap}]
set blockages [place_row $west_capture $south_x $core_y0 MX $neighbour_gap]
lappend blockages {*}[place_row $east_capture [expr {$middle + $clock_gap / 2}] $core_y0 MX $neighbour_gap]

# north row, interleaver and survivor banks with pins facing south, clear of the east end
set east_clearance 200.0
set north [list [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist ileave] \
  [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist surv0] [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist surv1]]
set north_width [expr {([llength $north] - 1) * $neighbour_gap}]
foreach inst $north {
  set north_width [expr {$north_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set north_height [ord::dbu_to_microns [[[lindex $north 0] getMaster] getHeight]]
set north_x [expr {$core_x1 - $east_clearance - $north_width}]
lappend blockages {*}[place_row $north $north_x [expr {$core_y1 - $north_height}] R0 $neighbour_gap]

# keep-outs
set halo 10.0
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
foreach box $blockages {
  create_blockage -region $box
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
set south_pins_east [expr {$south_x - $halo}]
set north_pins_west [expr {$north_x + $north_width + $halo}]
set_io_pin_constraint -pin_names [get_ports {rx_i[*]}] -region bottom:0-$south_pins_east -group -order
set_io_pin_constraint -pin_names [get_ports {rx_q[*]}] -region bottom:0-$south_pins_east -group -order
set_io_pin_constraint -pin_names [get_ports {rx_valid agc_gain[*]}] -region bottom:0-$south_pins_east
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[expr {$middle - $clock_gap / 2 + 5}]-[expr {$middle + $clock_gap / 2 - 5}]
set_io_pin_constraint -pin_names [get_ports {byte_data[*]}] -region top:$north_pins_west-$die_width -group -order
set_io_pin_constraint -pin_names [get_ports {byte_valid byte_ready ring_*}] -region top:$north_pins_west-$die_width
set_io_pin_constraint -pin_names [get_ports {scan_in[*]}] -region right:0-$die_height -group -order
set_io_pin_constraint -pin_names [get_ports {scan_out[*]}] -region right:0-$die_height -group -order
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode}] -region right:0-$die_height
place_pins -hor_layers $kit_pin_layer_hor -ver_layers $kit_pin_layer_ver -min_distance 2

# scan flops, before the power grid because scan_replace fails once it exists
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

# scan_replace leaves the scan pins open. Until the chains are stitched, each scan input
# takes its own flop's Q and the enables go to scan_en, which keeps every pin driven and
# the load on each Q close to that of the chain.
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  }
}
set scan_utilization [expr {([area_of sg13g2_*] + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]

# macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      utl::error FLW 11 "[$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 12 "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 13 "[$inst getName] overlaps [$other getName]"
    }
  }
}

set stream [open build/dbb/reports/2_floorplan.notes.txt w]
puts $stream "stage 2_floorplan"
puts $stream [format "die %.2f x %.2f um, die_area_um2 %.0f" $die_width $die_height [expr {$die_width * $die_height}]]
puts $stream [format "core %.2f x %.2f um, core_area_um2 %.0f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]
puts $stream [format "cells %d, cell area %.0f um2, macro area %.0f um2" [llength [$block getInsts]] [area_of sg13g2_*] $macro_area]
puts $stream [format "utilization %.1f %% from synthesis, %.1f %% after scan replacement" \
  [expr {100 * $start_utilization}] [expr {100 * $scan_utilization}]]
puts $stream "setup margin: 0.5 ns, from wires of up to 0.5 ns on the long lane and tracker nets, repair buffers and the clock tree, with no wires and high-fanout nets ideal"
close $stream

write_db build/dbb/2_floorplan.odb
write_def build/dbb/2_floorplan.def
