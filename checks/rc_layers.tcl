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

# global-route length per layer, from the guides the router left in the database
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set long [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    dict incr global([$net getName]) $layer $long
    incr guided
  }
}
if {$guided == 0} {
  utl::error CHK 2 "$odb holds no global-route guides"
}

# one resistor a shape, so that every resistor and its node sit on one layer
extract_parasitics -ext_model_file $rules -max_res 0

set stream [open $out w]
puts $stream "net\tlayer\tglobal_um\trouted_um\tcap_ff\tres_ohm"
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  array unset length
  array unset cap
  array unset res
  foreach rseg [$net getRSegs] {
    set id [$rseg getShapeId]
    if {$id <= 0} continue
    set shape [$wire getShape $id]
    set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
    if {![info exists length($layer)]} {
      set length($layer) 0
      set cap($layer) 0.0
      set res($layer) 0.0
    }
    if {![$shape isVia]} {
      incr length($layer) [expr {max([$shape getDX], [$shape getDY])}]
    }
    set node_cap [$rseg getCapacitance 0 1.0]
    set node [$rseg getTargetCapNode]
    if {$node ne "NULL"} {
      foreach coupling [$node getCCSegs] {
        set node_cap [expr {$node_cap + [$coupling getCapacitance 0]}]
      }
    }
    set cap($layer) [expr {$cap($layer) + $node_cap}]
    set res($layer) [expr {$res($layer) + [$rseg getResistance 0]}]
  }
  set name [$net getName]
  set guides [expr {[info exists global($name)] ? $global($name) : {}}]
  foreach layer [dict keys $guides] {
    if {![info exists length($layer)]} {
      set length($layer) 0
      set cap($layer) 0.0
      set res($layer) 0.0
    }
  }
  foreach layer [lsort [array names length]] {
    set estimate [expr {[dict exists $guides $layer] ? [dict get $guides $layer] : 0}]
    puts $stream [format "%s\t%s\t%.3f\t%.3f\t%.5f\t%.4f" $name $layer [expr {double($estimate) / $dbu}] \
      [expr {double($length($layer)) / $dbu}] $cap($layer) $res($layer)]
  }
}
close $stream
if {$routed_nets == 0} {
  utl::error CHK 3 "$odb has no routed signal net"
}
puts "rc_layers: $routed_nets routed nets written to $out"
