# Whole reroute after an ECO on the routed top
#
# Guides come from a whole global route, then every signal wire is cleared
# and routed again, since a detailed route over the routed wires stopped with
# DRT-1231 on nets that the ECO had not touched.

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_route -congestion_iterations 50 -verbose {*}$whole_route_options \
  -congestion_report_file $reports/eco_congestion_whole.rpt

set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: wires of $cleared nets cleared, guides kept"

detailed_route -verbose 1 -output_drc $reports/eco_drc.rpt
set rounds 0
while {[check_antennas -report_file $reports/eco_antennas.rpt] && $rounds < 5} {
  repair_antennas -jumper_only
  detailed_route -verbose 1 -output_drc $reports/eco_drc.rpt
  incr rounds
}
