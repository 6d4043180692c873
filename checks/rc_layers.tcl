set odb $::env(ODB)
set rules $::env(RCX_RULES)
set out $::env(OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

foreach path [list $odb $rules] {
  if {![file exists $path]} {
    utl::error CHK 1 "missing $path"
  }
}
set_thread_count $threads
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

# global-route length per layer and vias per cut layer, from the guides the
# router left in the database, counted as the estimate counts them
set guided 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set long [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    dict incr global($name) [$layer getName] $long
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL" && $via_layer ne $layer} {
      set lower [expr {[$layer getRoutingLevel] < [$via_layer getRoutingLevel] ? $layer : $via_layer}]
      dict incr guide_vias($name) [[$lower getUpperLayer] getName]
    }
    incr guided
  }
}
if {$guided == 0} {
  utl::error CHK 2 "$odb holds no global-route guides"
}

# gcell grid
set grid [$block getGCellGrid]
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
if {[llength $grid_x] < 3 || [llength $grid_y] < 3} {
  utl::error CHK 4 "$odb holds no gcell grid"
}

proc gcell_center {lines value} {
  set low 0
  set high [expr {[llength $lines] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  expr {([lindex $lines $low] + [lindex $lines [expr {$low + 1}]]) / 2}
}

# The global-route estimate joins every pin to the centre of its gcell with a
# wire on the layer above the pin and a via, and none of that is in the guides.
# The same wire is measured here so that the fit sees the length the estimate uses.
proc pin_top_layer {mterm} {
  set top NULL
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" \
          && ($top eq "NULL" || [$layer getRoutingLevel] > [$top getRoutingLevel])} {
        set top $layer
      }
    }
  }
  return $top
}

proc layer_above {layer} {
  [ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]
}

proc pin_wire {net} {
  global grid_x grid_y pin_layer
  set pins {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set key "[[$mterm getMaster] getName]/[$mterm getName]"
    if {![info exists pin_layer($key)]} {
      set top [pin_top_layer $mterm]
      set pin_layer($key) [expr {$top eq "NULL" ? "NULL" : [layer_above $top]}]
    }
    if {$pin_layer($key) ne "NULL"} {
      set box [$iterm getBBox]
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin_layer($key)
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set bpin [lindex [$bterm getBPins] 0]
    set layer [expr {$bpin eq "" ? "NULL" : [layer_above [[lindex [$bpin getBoxes] 0] getTechLayer]]}]
    if {$layer ne "NULL"} {
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer
    }
  }
  set wire {}
  set vias {}
  foreach {x y layer} $pins {
    dict incr wire [$layer getName] [expr {abs($x - [gcell_center $grid_x $x]) + abs($y - [gcell_center $grid_y $y])}]
    dict incr vias [[$layer getLowerLayer] getName]
  }
  return [list $wire $vias]
}

# one resistor a shape, so that every resistor and its node sit on one layer
extract_parasitics -ext_model_file $rules -max_res 0

set stream [open $out w]
puts $stream "net\tkind\tlayer\tglobal_um\tpin_um\trouted_um\tvias\tcap_ff\tres_ohm"
set routed_nets 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set name [$net getName]
  lassign [pin_wire $net] stubs vias
  if {[info exists guide_vias($name)]} {
    dict for {cut count} $guide_vias($name) {
      dict incr vias $cut $count
    }
  }
  set guides [expr {[info exists global($name)] ? $global($name) : {}}]
  set rows {}
  foreach layer [concat [dict keys $guides] [dict keys $stubs] [dict keys $vias]] {
    dict set rows $layer {0 0.0 0.0}
  }

  foreach rseg [$net getRSegs] {
    set id [$rseg getShapeId]
    if {$id <= 0} continue
    set shape [$wire getShape $id]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[[$via getTopLayer] getLowerLayer] getName]
      set long 0
    } else {
      set layer [[$shape getTechLayer] getName]
      set long [expr {max([$shape getDX], [$shape getDY])}]
    }
    if {![dict exists $rows $layer]} {
      dict set rows $layer {0 0.0 0.0}
    }

    # With a miller factor the call already adds the coupling of the node, so the
    # coupling segments must not be summed again.
    lassign [dict get $rows $layer] length cap res
    dict set rows $layer [list [expr {$length + $long}] [expr {$cap + [$rseg getCapacitance 0 1.0]}] \
      [expr {$res + [$rseg getResistance 0]}]]
  }

  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  foreach layer [lsort [dict keys $rows]] {
    lassign [dict get $rows $layer] length cap res
    set estimate [expr {[dict exists $guides $layer] ? [dict get $guides $layer] : 0}]
    set stub [expr {[dict exists $stubs $layer] ? [dict get $stubs $layer] : 0}]
    set count [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
    puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%d\t%.5f\t%.4f" $name $kind $layer \
      [expr {double($estimate) / $dbu}] [expr {double($stub) / $dbu}] [expr {double($length) / $dbu}] \
      $count $cap $res]
  }
}
close $stream
if {$routed_nets == 0} {
  utl::error CHK 3 "$odb has no routed signal net"
}
puts "rc_layers: $routed_nets routed nets written to $out"
