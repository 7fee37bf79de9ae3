# Detailed route and antennas

set top_corners {slow fast}
set top_tree 1
source $::env(TOP_FLOW)/open.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  error "the global route did not reach the database"
}

set reports $::env(REPORTS)
file mkdir $reports
detailed_route -verbose 1 \
  -output_drc $reports/route_drc.rpt -drc_report_iter_step 10

# antennas
set rounds 0
while {[check_antennas -report_file $reports/route_antennas.rpt] && $rounds < 5} {
  repair_antennas -jumper_only
  detailed_route -verbose 1 -output_drc $reports/route_drc.rpt
  incr rounds
}

write_db $::env(STAGE_OUTPUT)
puts "router violations: [drt::detailed_route_num_drvs]"
