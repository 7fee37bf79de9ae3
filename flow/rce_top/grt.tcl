# Global route, repair on its parasitics, and the gate to detailed routing

set top_corners {slow fast}
set top_tree 1
source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/report.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]

# M2 carries most pin access, so the global route leaves more of it free.
# M6 over the partitions is theirs up to their obstructions, and M7 runs
# the spine crossings over the banks.
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(REPORTS)
file mkdir $reports
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/grt_congestion.rpt
report_top_stage grt_first global_routing

# Electrical repair only. Timing repair on global routing parasitics took
# about thirty seconds a move at this level, since every move reroutes, so
# setup stands from the clock tree stage and hold is repaired on the routed
# database (eco.tcl).
set reach {90 70}
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
check_placement -verbose

report_top_stage grt global_routing

# Detailed routing starts only from setup that is nearly met, and from hold
# misses that the repair on the routed database can take.
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
if {$setup_slack < -20 || $hold_slack < -40} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_unmet.odb
  error [format "timing at global route is not near closure: setup %.1f ps, hold %.1f ps" \
    $setup_slack $hold_slack]
}

write_db $::env(STAGE_OUTPUT)
