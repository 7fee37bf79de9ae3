# Detailed placement, checks and the placed timing

source $::env(TOP_FLOW)/open.tcl

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# The legalizer may move a cell up to half a sweep width. With rows in the
# channels this reach is seldom used; it was set when the channels had none
# and port buffers there had to reach a channel's mouth.
set reach {90 70}
detailed_placement -max_displacement $reach

# Repair puts some buffers of the spine crossings over the sweep, and the
# legalizer moves them well away. Electrical and setup repair again from
# legal positions mend what that cost, with the test controls free as in the
# repair stage. The last legalization still costs the worst spine crossing
# 20 to 25 ps, which the 40 ps setup margin covers.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 40
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# timing at the slow corner, in functional operation
set reports $::env(REPORTS)
file mkdir $reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set report $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# cells and area
set cells 0
set slvt 0
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Partitions
#
# The summary counts the partitions' signal pins that miss the top's track
# of their layer, and gives each channel between facing partitions, which
# must stay within 12 um.
set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    }
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin count step
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($center - $origin) % $step != 0} {
      incr off_track
    }
  }
}
set channels [dict create \
  "u_bank2 to u_bank3" [expr {[[box u_bank3] xMin] - [[box u_bank2] xMax]}] \
  "u_bank0 to u_bank1" [expr {[[box u_bank1] xMin] - [[box u_bank0] xMax]}] \
  "u_bank3 to u_sweep" [expr {[[box u_sweep] yMin] - [[box u_bank3] yMax]}] \
  "u_sweep to u_bank1" [expr {[[box u_bank1] yMin] - [[box u_sweep] yMax]}]]

set summary [open $reports/placed_summary.txt w]
puts $summary [format "worst setup slack   %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total negative      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst hold slack    %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cells of the top    %d" $cells]
puts $summary [format "SLVT share          %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization         %.1f %%" [expr {100.0 * ($cell_area + $partition_area) / $core_area}]]
puts $summary [format "outside partitions  %.1f %%" [expr {100.0 * $cell_area / ($core_area - $partition_area)}]]
puts $summary [format "die                 %.3f x %.3f um" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
dict for {pair width} $channels {
  puts $summary [format "channel %-19s %.3f um" $pair [microns $width]]
}
puts $summary [format "partition pins off track  %d" $off_track]
close $summary
puts [exec cat $reports/placed_summary.txt]
