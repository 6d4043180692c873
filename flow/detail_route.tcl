source flow/load.tcl
set_thread_count 12
read_db build/dbb/6_1_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $kit_min_routing_layer-$kit_max_routing_layer

detailed_route -output_drc build/dbb/reports/6_2_drt.drc.rpt -drc_report_iter_step 8 -verbose 1

# antennas left after routing get diodes, and the router runs again around them
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc build/dbb/reports/6_2_drt.drc.rpt -verbose 1
}

# plain fill only, because the kit's decap cells break rule M1.b
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

utl::redirectStringBegin
check_antennas -report_file build/dbb/reports/6_2_drt.antenna.rpt
set antenna_log [utl::redirectStringEnd]
puts $antenna_log

set markers 0
if {[file exists build/dbb/reports/6_2_drt.drc.rpt]} {
  set stream [open build/dbb/reports/6_2_drt.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets

set stream [open build/dbb/reports/6_2_drt.notes.txt w]
puts $stream "stage 6_2_drt"
puts $stream "router markers $markers, antenna violations on $antenna_nets nets"
# The report reads the same extraction as sign-off now that every loaded driver is
# annotated, so the margin covers only what the ECO stage repairs: 0.006 ns on run
# 07 once its 16 lost clock nets were read, and detail routing that read 0.20 ns
# behind global route on a trial of the copied gates, twice that held back. The
# 0.49 and 0.46 ns of runs 03 and 05 came from reports that could lose nets in the
# same way, and are not relied on.
puts $stream "setup margin: 0.4 ns, from the ECO stage's setup repair on the same extraction as sign-off (0.006 ns on run 07 with every net annotated, up to 0.2 ns seen behind global route)"
close $stream

write_db build/dbb/6_2_drt.odb
