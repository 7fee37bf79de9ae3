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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wide leaves
#
# The tree builder clusters a leaf's sinks within 30 um, yet in the fourth
# top one leaf of the gated tree of u_ingress.count_clk
# (clknet_2_2__leaf_u_ingress.count_clk) drove 7 counter registers from
# x = 181 um to 354 um, and at sign-off its far clock pins had a slew of
# 125.3 ps at TT, against a limit of 60 ps. The sinks of each leaf are put
# in groups, a sink joining a group when it lies within 30 um of one of its
# members. The group nearest the leaf buffer stays on it; each other group
# gets a buffer of the same cell in its middle, fed from the leaf buffer's
# input net.
proc sink_groups {sinks reach} {
  set groups {}
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [center [$member getInst]] mx my
        if {abs($mx - $x) + abs($my - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $iterm]]
  }
  return $groups
}

proc split_wide_leaves {} {
  global block
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set made 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set master [$leaf getMaster]
    if {![string match BUF* [$master getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      lappend sinks $iterm
    }
    if {[llength $sinks] < 2} continue
    set groups [sink_groups $sinks $reach]
    if {[llength $groups] < 2} continue
    # the group nearest the leaf buffer stays
    lassign [center $leaf] lx ly
    set ranked {}
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [center [$iterm getInst]] sx sy
        incr x $sx
        incr y $sy
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      lappend ranked [list [expr {abs($x - $lx) + abs($y - $ly)}] $x $y $group]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set input [[$leaf findITerm A] getNet]
    foreach entry [lrange $ranked 1 end] {
      lassign $entry - x y group
      set buffer [odb::dbInst_create $block $master clkbuf_split_$made]
      set branch [odb::dbNet_create $block clknet_split_$made]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $branch
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      puts [format "%s: %d of its %d sinks onto %s at (%.1f, %.1f) um" [$net getName] \
        [llength $group] [llength $sinks] [$buffer getName] [microns $x] [microns $y]]
      incr made
    }
  }
  return $made
}

puts "wide leaves split: [split_wide_leaves]"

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
# A partition's registers see its clk pin later by their mean latency in
# the partition, which the view session writes beside each Liberty. The
# banks' pins and the sweep's each hang on the tree net that brings their
# registers nearest the top's mean register arrival at the slow corner.
# The fifth top took the mean of the views' min and max clock tree path
# figures instead, from views on a lighter extraction than the SPEF, and
# in flat timing its bank registers came about 52 ps after the top's.
proc view_insertion {master} {
  set path $::env(VIEWS)/${master}_slow.latency
  set figures [open $path]
  set text [read $figures]
  close $figures
  if {![regexp -line {^clk ([0-9.]+)$} $text -> delay]} {
    error "no latency of clk in $path"
  }
  if {$delay <= 0.0} {
    error "$path gives no tree latency: the views are of placed partitions"
  }
  return $delay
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

# Port registers onto the tree
#
# Sign-off holds the clock arrival at each port register within 5% of the
# period of their mean. The tree builder balances all sinks alike, and in
# the first routed top the free buffer's registers at the east end came
# 133 ps after that mean: a branch of the register tree reached them from
# the middle of the spine over one wire of 173 um, whose extracted delay
# was 130 ps. Here each group of port registers of clk that shares a leaf
# buffer (or a clock gate, for gated registers) is taken from its tree net
# to another ungated tree net over a chain of buffers at most 50 um apart,
# kept out of the partitions. The net is the one that brings the port
# registers' arrivals at the slow corner nearest their mean (the sum of
# their distances beyond 25 ps). Groups are taken worst first, each once,
# while the spread is over 30 ps. The search estimates clock wires on M5,
# as the tree is built. It had used the platform's clock wire estimate,
# which had come closer to the extraction on the first top's one long wire;
# but on the fourth routed top, whose chains were chosen with it, the free
# buffer's registers came 96 ps before u_ingress.cmd_ready on the extracted
# wires, 82 ps with the M5 estimate and only 37.5 ps with the platform's,
# so the chains clocked them early (port skew 80 ps at sign-off).
proc port_registers {clock} {
  set sources {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk hclk scan_en test_mode} && ![string match scan_in* [get_name $port]]} {
      lappend sources $port
    }
  }
  set sinks {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
      lappend sinks $port
    }
  }
  set found {}
  foreach cell [concat [get_fanout -from $sources -endpoints_only -only_cells] \
      [get_fanin -to $sinks -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq "" || [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
    dict set found [$inst getName] $inst
  }
  return [dict values $found]
}

# the input of the leaf buffer that clocks a register, or of the clock
# gate above it
proc tree_point {inst} {
  set leaf NULL
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell findITerm CLK]
    }
    if {![string match BUF* $master]} break
    if {$leaf eq "NULL"} {
      set leaf [$cell findITerm A]
    }
    set net [[$cell findITerm A] getNet]
  }
  return $leaf
}

# the spread around the mean, the mean, and the sum of each register's
# distance from the mean beyond 25 ps, which the search makes smallest
proc port_spread {registers} {
  set times [lmap inst $registers {arrival [$inst getName]/CLK}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set excess 0.0
  foreach time $times {
    set worst [expr {max($worst, abs($time - $mean))}]
    set excess [expr {$excess + max(0.0, abs($time - $mean) - 25.0)}]
  }
  return [list $worst $mean $excess]
}

# a point moved up or down out of any partition, 2 um clear of its edge
proc clear_of_partitions {x y} {
  global block
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || \
        $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} continue
    set below [expr {[$box yMin] - $margin}]
    set above [expr {[$box yMax] + $margin}]
    set y [expr {$y - $below < $above - $y ? $below : $above}]
  }
  return [list $x $y]
}

# buffers from a tree net to a point, at most 50 um apart; returns them
proc port_chain {point net tag} {
  global block
  lassign [center [[driver_of $net] getInst]] x0 y0
  lassign [center [$point getInst]] x1 y1
  set spacing [expr {50 * [$block getDbUnitsPerMicron]}]
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($spacing))) - 1}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set made {}
  set current $net
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {$i / double($count + 1)}]
    lassign [clear_of_partitions [expr {round($x0 + $fraction * ($x1 - $x0))}] \
      [expr {round($y0 + $fraction * ($y1 - $y0))}]] x y
    set buffer [odb::dbInst_create $block $master clkbuf_port_${tag}_$i]
    set next [odb::dbNet_create $block clknet_port_${tag}_$i]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer $next
    set current $next
  }
  $point disconnect
  $point connect $current
  return $made
}

proc port_chain_undo {point home made} {
  $point disconnect
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $point connect $home
}

# The nets that a group may move to: those on the right side of its own
# arrival, the 12 nearest and the 12 whose arrival is nearest to the one
# that would bring the group to the mean. Each trial re-times the top, and
# with every tree net tried the search took most of an hour on 8 threads;
# with the 12 nearest alone, late groups found no net that helped.
proc candidate_nets {point nets own now gap} {
  lassign [center [$point getInst]] x1 y1
  set near {}
  set timed {}
  foreach net $nets {
    if {$net eq $own || [string match clknet_port_* [$net getName]]} continue
    set driver [driver_of $net]
    set time [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {($gap > 0 && $time > $now) || ($gap < 0 && $time < $now - 60.0)} continue
    lassign [center [$driver getInst]] x0 y0
    lappend near [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $net]
    lappend timed [list [expr {abs($time - ($now - $gap))}] $net]
  }
  set picked [lmap pair [lrange [lsort -integer -index 0 $near] 0 11] {lindex $pair 1}]
  foreach pair [lrange [lsort -real -index 0 $timed] 0 11] {
    if {[lindex $pair 1] ni $picked} {
      lappend picked [lindex $pair 1]
    }
  }
  return $picked
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set registers [port_registers clk]
set groups {}
foreach inst $registers {
  set point [tree_point $inst]
  if {$point ne "NULL"} {
    dict lappend groups $point $inst
  }
}
lassign [port_spread $registers] spread mean excess
puts [format "%d port registers of clk in %d groups: spread %.1f ps around %.1f ps" \
  [llength $registers] [dict size $groups] $spread $mean]
set settled {}
set heads {}
set tag 0
while {$spread > 30.0} {
  # the group furthest from the mean that has not been moved yet
  set worst NULL
  set worst_gap 0.0
  dict for {point members} $groups {
    if {$point in $settled} continue
    set times [lmap inst $members {arrival [$inst getName]/CLK}]
    set gap [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {abs($gap) > abs($worst_gap)} {
      set worst $point
      set worst_gap $gap
    }
  }
  if {$worst eq "NULL"} break
  lappend settled $worst
  set name [[$worst getInst] getName]/[[$worst getMTerm] getName]
  set home [$worst getNet]
  set own [[$worst getInst] getFirstOutput]
  set own [expr {$own eq "NULL" ? "NULL" : [$own getNet]}]
  set now [arrival $name]
  # a late group tries the nets that are earlier than its own, an early
  # group those that are later
  set best NULL
  set best_excess $excess
  foreach net [candidate_nets $worst [clock_taps $clock_net [dict values $buffers]] $own $now $worst_gap] {
    set made [port_chain $worst $net trial]
    estimate_parasitics -placement
    set failed [catch {lassign [port_spread $registers] - - trial} message]
    port_chain_undo $worst $home $made
    if {$failed} {
      puts "$name not tried on [$net getName]: $message"
      continue
    }
    if {$trial < $best_excess - 1.0} {
      set best $net
      set best_excess $trial
    }
  }
  if {$best ne "NULL"} {
    set made [port_chain $worst $best $tag]
    lappend heads $worst [expr {[llength $made] ? [[lindex $made 0] findITerm A] : $worst}]
    incr tag
  }
  estimate_parasitics -placement
  lassign [port_spread $registers] spread mean excess
  puts [format "%s (%d port registers, %+.1f ps) on %s: spread %.1f ps around %.1f ps" \
    $name [llength [dict get $groups $worst]] $worst_gap \
    [expr {$best eq "NULL" ? "its own net" : [$best getName]}] $spread $mean]
}

# The legalizer moves a chain's buffers off their planned places (to the
# ends of a channel, when the channels had no rows), and the wire between
# them can be longer than the search assumed. With the buffers legalized, each chain's
# first buffer takes the tree net again that brings the port registers
# nearest their mean; the chain's other buffers stay where they are.
if {[llength $heads]} {
  detailed_placement -max_displacement {90 70}
  estimate_parasitics -placement
  lassign [port_spread $registers] spread mean excess
  puts [format "chains legalized: spread %.1f ps around %.1f ps" $spread $mean]
  foreach {point head} $heads {
    set home [$head getNet]
    set own [[$point getInst] getFirstOutput]
    set own [expr {$own eq "NULL" ? "NULL" : [$own getNet]}]
    set best $home
    set now [arrival [[$head getInst] getName]/[[$head getMTerm] getName]]
    foreach net [candidate_nets $head [clock_taps $clock_net [dict values $buffers]] $own $now 0.0] {
      if {$net eq $home} continue
      $head disconnect
      $head connect $net
      estimate_parasitics -placement
      # a net that leaves some port register without a finite arrival
      # (a loop through the chain) is not taken
      if {[catch {lassign [port_spread $registers] - - trial} message]} {
        puts "[[$head getInst] getName] not tried on [$net getName]: $message"
        continue
      }
      if {$trial < $excess - 1.0} {
        set best $net
        set excess $trial
      }
    }
    $head disconnect
    $head connect $best
    estimate_parasitics -placement
    lassign [port_spread $registers] spread mean excess
    puts [format "%s/%s through %s on %s: spread %.1f ps around %.1f ps" \
      [[$point getInst] getName] [[$point getMTerm] getName] [[$head getInst] getName] \
      [$best getName] $spread $mean]
  }
}
set_wire_rc -clock -layer M5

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
