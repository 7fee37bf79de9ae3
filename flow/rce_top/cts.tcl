# Clock trees of clk and hclk, post-tree repair and legalization

set top_corners {slow fast}
source $::env(TOP_FLOW)/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Partition clock pins leave the net
#
# The tree builder puts the partitions and the clock gates on one macro
# tree and balances the gates against the partitions' insertion delay,
# which clocked the gated registers 250 ps after the others. We build the
# top's tree alone and tap the partitions onto it afterwards.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq $clock_net} {
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# Clock buffers far from their loads
#
# The tree builder moves a clock gate to the middle of its registers. The
# gate of cmd_count, whose registers lie on both sides of the sweep, landed
# on the sweep, and its subtree's buffers then sat up to 100 um from their
# registers. Each clock buffer or gate over 20 um from the middle of its
# loads moves there, leaves first, and the legalizer takes it to the
# nearest free site. The buffers that placement put on the clock port's
# wire stay where they are.
proc load_center {inst} {
  set output [$inst getFirstOutput]
  set x 0
  set y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set far [expr {20 * [$block getDbUnitsPerMicron]}]
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] && ![string match ICG* $master]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [load_center $inst] x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $far} {
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      incr moved
    }
  }
  puts "clock buffers moved to their loads, pass $pass: $moved"
}

set reach {90 70}
detailed_placement -max_displacement $reach

# Port budgets after the tree
#
# The constraints are read again with the tree built, so that the port
# delays count from the registers' mean clock arrival. Hold repair also
# covers the shift paths, which scan_en holds off in the functional mode.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Partitions onto the tree
#
# A partition's registers see its clk pin later by its clock tree delay,
# which its timing view gives. One buffer beside the partitions' clock pins
# drives all five, and it hangs on the tree net that brings their registers
# nearest the top's mean register arrival at the slow corner.
proc view_insertion {master} {
  set view [open $::env(VIEWS)/${master}_slow.lib]
  set text [read $view]
  close $view
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> delay]} {
      error "no $type in the view of $master"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set total [expr {$total + [dict get $corners slow]}]
    incr count
  }
  return [expr {$total / $count * 1e12}]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc partition_skew {pins insertion target} {
  set total 0.0
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set total [expr {$total + [arrival $name/clk] + [dict get $insertion $name] - $target}]
  }
  return [expr {$total / [llength $pins]}]
}

# the nets of the ungated tree after the port, the partitions' own aside
proc clock_taps {clock_net skip} {
  set taps {}
  set frontier [list $clock_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || $inst in $skip} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend taps $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $taps
}

# Taps are tried from the earliest on, until the partitions' registers come
# well after the top's, and the buffer stays on the best.
proc tap_partitions {buffer taps pins insertion target} {
  set ranked {}
  foreach net $taps {
    set driver [driver_of $net]
    lappend ranked [list [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] $net]
  }
  set best_net NULL
  set best_skew inf
  set input [$buffer findITerm A]
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate time net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set skew [partition_skew $pins $insertion $target]
    puts [format "tap %s (%.1f ps): partition registers %+.1f ps from the mean" [$net getName] $time $skew]
    if {abs($skew) < abs($best_skew)} {
      set best_skew $skew
      set best_net $net
    }
    if {$skew > 20.0} break
  }
  $input disconnect
  $input connect $best_net
  estimate_parasitics -placement
  return [list $best_net $best_skew]
}

set target [mean_register_latency clk]
puts [format "top registers' mean arrival %.1f ps" $target]

# one buffer for the banks and one for the sweep, beside their clock pins
set insertion {}
set groups {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  dict set insertion [$inst getName] [view_insertion $master]
  dict lappend groups $master $iterm
  puts [format "%s clock tree delay %.1f ps" [$inst getName] [dict get $insertion [$inst getName]]]
}
# Each partition's clock pin gets a buffer of its own right outside it.
# In the first routed top one buffer drove the four banks' pins over 88 fF,
# with the wire from each pin to the bank's root buffer, which the view's
# 4.5 fF pin capacitance leaves out: flat timing read 104 ps from that
# buffer through each bank's root buffer, against 17 ps for the root buffer
# in the bank's own run, and the bank registers came about 100 ps after
# the top's.
proc pin_buffer {iterm net} {
  global block
  set inst [$iterm getInst]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_$name]
  set local [odb::dbNet_create $block clknet_$name]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $local
  $iterm connect $local
  # just outside the partition's edge nearest the pin
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edge [$inst getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] \
    [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {set x [expr {[$edge xMin] - $step}]}
    1 {set x [expr {[$edge xMax] + $step / 4}]}
    2 {set y [expr {[$edge yMin] - $step}]}
    3 {set y [expr {[$edge yMax] + $step / 4}]}
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set buffers {}
dict for {master pins} $groups {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_$master]
  set net [odb::dbNet_create $block clknet_$master]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    pin_buffer $iterm $net
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  dict set buffers $master $buffer
}
global_connect

# The port net is no tap, since only the port's driver would drive the
# partitions' wire from the west edge. Where even the earliest tap leaves
# a group late, buffers in series after that tap hold back the top's own
# tree, one at a time, and the taps are tried again.
set clock_net [[$block findBTerm clk] getNet]
for {set delay 0} {1} {incr delay} {
  set taps [clock_taps $clock_net [dict values $buffers]]
  set late 0
  dict for {master pins} $groups {
    lassign [tap_partitions [dict get $buffers $master] $taps $pins $insertion $target] net skew
    dict set tapped $master $net
    if {$skew > 10.0} {
      set late 1
    }
  }
  if {!$late || $delay == 8} break
  set first [lindex [lsort -real -index 0 [lmap net $taps {
    set driver [driver_of $net]
    list [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] $net
  }]] 0 1]
  set loads {}
  foreach iterm [$first getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni [dict values $buffers]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set location [[[driver_of $first] getInst] getLocation]
  insert_buffer -net [$first getName] -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L \
    -location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}] \
    -buffer_name clkbuf_hold_back_$delay -net_name clknet_hold_back_$delay
  estimate_parasitics -placement
  set target [mean_register_latency clk]
  puts [format "%d buffers hold back the top's tree: its registers' mean %.1f ps" [expr {$delay + 1}] $target]
}
detailed_placement -max_displacement {90 70}
estimate_parasitics -placement
set target [mean_register_latency clk]
dict for {master net} $tapped {
  puts [format "%s on %s" $master [$net getName]]
}
puts [format "top registers' mean arrival %.1f ps" $target]
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  puts [format "%s registers %+.1f ps" $name [expr {[arrival $name/clk] + [dict get $insertion $name] - $target}]]
}

set reports $::env(REPORTS)
file mkdir $reports
set report $reports/cts_tree.rpt
report_clock_skew -setup -digits 1 > $report
report_clock_latency -digits 1 >> $report
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_sweep} {
  report_checks -path_delay max -scenes slow -to [get_pins $partition/*] \
    -format full_clock_expanded -digits 1 >> $report
}

# repair
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 18 -max_buffer_percent 40 -verbose
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUTPUT)

source $::env(TOP_FLOW)/report.tcl
report_top_stage cts placement
