# Clock tree from the clk pin, post-tree timing repair and legalization
source [file join [file dirname [info script]] setup.tcl]
load_stage placed corners
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform's clock wire figure is M2's resistance. The tree is routed
# on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5

# Macro clock pins leave the net
#
# The tree builder puts every macro on a tree of its own, which clocks the
# SRAMs well ahead of their registers. We take their clock pins off the net
# for the build and join them to the register tree afterwards.
set clock_net [[[block] findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "macros held off the tree: [dict size $macro_clock_pins]"

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Macro clock pins onto the register tree
#
# Each macro gets a clock buffer of its own beside its clock pins. It hangs
# on the net that feeds the ungated leaf whose register lies nearest those
# pins, so the macro is clocked with its registers. A macro clock pin loads
# as much as forty flops, which would spoil the slew of a shared leaf.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ungated {net root} {
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_sinks {}
set gated {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {[dict exists $gated $net]} continue
  if {![dict exists $leaf_sinks $net] && ![ungated $net $clock_net]} {
    dict set gated $net 1
    continue
  }
  dict lappend leaf_sinks $net [center $clock_pin]
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
dict for {macro pins} $macro_clock_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [center $iterm] x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]

  set best_net NULL
  set best_distance inf
  dict for {net sinks} $leaf_sinks {
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  if {$best_net eq "NULL" || $best_net eq $clock_net} {
    error "no buffered ungated leaf for [$macro getName]"
  }
  set feed [[[driver_of $best_net] getInst] findITerm A]

  set buffer [odb::dbInst_create [block] $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create [block] clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$feed getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s beside %s, %.1f um from its nearest register" [$macro getName] \
    [$net getName] [$best_net getName] [um $best_distance]]
  incr index
}
global_connect
detailed_placement

# Scan chains by clock leaf
#
# The chains were stitched by location before the tree. A shift path between
# two flops of one leaf net sees no skew, so each chain is reordered to take
# every leaf's flops in a row, in the order in which it first met them. The
# chains keep their flops and ports, and only their shift paths change.
proc scan_successor {net {through_buffers 1}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {!$through_buffers} {
    return NULL
  }
  # Repair may have put a buffer between a flop and the next one's scan
  # input, where that flop's output also has other loads: the chain goes
  # on behind it. The reordering below joins the flops directly.
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [scan_successor [[[$iterm getInst] findITerm Y] getNet]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  # The scan input's port buffer stays on the path: the chain starts
  # behind it.
  if {[scan_successor $head 0] eq "NULL"} {
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set head [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set flops {}
  set net $head
  while {[set flop [scan_successor $net]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # The port buffer, and any repeater before it, stay on the path to the
  # port. Only the first of them moves to the new last flop.
  set tail [[[driver_of [[[block] findBTerm "scan_out\[$chain\]"] getNet]] getInst] findITerm A]
  while {[$tail getNet] ne $net} {
    set driver [driver_of [$tail getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan chain $chain does not run from scan_in to scan_out"
    }
    set tail [[$driver getInst] findITerm A]
  }
  if {[llength $flops] == 0} {
    error "scan chain $chain has no flops"
  }

  set by_leaf {}
  set before 0
  set previous NULL
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend by_leaf $leaf $flop
    if {$leaf ne $previous} {
      incr before
    }
    set previous $leaf
  }

  set link $head
  foreach flop [concat {*}[dict values $by_leaf]] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $link
  puts "scan chain $chain: [llength $flops] flops, leaf changes $before before and [dict size $by_leaf] after"
}

# Port budgets after the tree
#
# The constraints are read again with the tree built, so that every port
# delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
report_stage cts_built

# repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage cts

estimate_parasitics -placement
report_stage cts
