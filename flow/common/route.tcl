# Detailed route and antennas
source [file join [file dirname [info script]] setup.tcl]
load_stage grt tree
set_routing_layers -signal M2-M6 -clock M4-M6
if {![grt::have_routes]} {
  error "the global route did not reach the database"
}

# The M6 reservation stays as obstructions, so the router leaves every
# third M6 track free.
file mkdir $build_dir/reports
detailed_route -verbose 1 \
  -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10

# antennas
set rounds 0
while {[check_antennas -report_file $build_dir/reports/route_antennas.rpt] && $rounds < 5} {
  repair_antennas -jumper_only
  detailed_route -verbose 1 -output_drc $build_dir/reports/route_drc.rpt
  incr rounds
}

save_stage route
puts "router violations: [drt::detailed_route_num_drvs]"
