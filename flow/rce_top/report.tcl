# Timing and size reports of a stage after the tree, both corners

proc report_top_stage {stage parasitics} {
  set reports $::env(REPORTS)
  file mkdir $reports
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set report $reports/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set partition_area [expr {$partition_area + $area}]
      continue
    }
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "worst setup slack   %.1f ps (slow)" [sta::worst_slack -max -corner slow]]
  puts $summary [format "total negative      %.1f ps (slow)" [sta::total_negative_slack -max -corner slow]]
  puts $summary [format "worst hold slack    %.1f ps (fast), %.1f ps (slow)" \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  puts $summary [format "cells of the top    %d" $cells]
  puts $summary [format "outside partitions  %.1f %%" [expr {100.0 * $cell_area / ($core_area - $partition_area)}]]
  close $summary
  puts [exec cat $reports/${stage}_summary.txt]
}
