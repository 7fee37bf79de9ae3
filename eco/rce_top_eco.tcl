# ECO on the routed top: cmd_ready and free_valid gated by the synchronized
# core reset

set top_corners {slow fast}
set top_tree 1
source $::env(TOP_FLOW)/open.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# core reset copies
#
# Synthesis keeps no net named core_rst_n, so we start from the D pin of
# release_delay[0], which loads it alone, and take every net joined to its
# driver through buffers only, so that no inverting stage flips it.
set anchor ""
foreach inst [$block getInsts] {
  if {[string first {release_delay[0]} [string map {\\ {}} [$inst getName]]] == 0} {
    set anchor $inst
  }
}
if {$anchor eq ""} {
  error "no register release_delay\[0\] in $::env(STAGE_INPUT)"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set reset_root [[$anchor findITerm D] getNet]
while {1} {
  set driver [driver_of $reset_root]
  if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} break
  set reset_root [[[$driver getInst] findITerm A] getNet]
}
set reset_nets [list $reset_root]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    lappend reset_nets [[$inst findITerm Y] getNet]
  }
}
set root_driver [driver_of $reset_root]
puts "core reset: [llength $reset_nets] nets behind buffers from [$reset_root getName],\
  driven by [[$root_driver getInst] getName] ([[[$root_driver getInst] getMaster] getName])"

# the placed standard cell nearest a point, which marks a region where
# rows are free
proc nearest_cell {x y} {
  global block
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $cell_x $cell_y]
      set best_distance $distance
    }
  }
  return $best
}

# gates
#
# Fill goes first, since it covers every free site. Each port keeps its
# output buffer, and the gate goes in ahead of it, beside it: a gate that
# drives the port itself leaves logic at the port with no buffer between
# (electrical port_buffers failed so on the first routed ECO).
remove_fillers
global_route -start_incremental

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set gates {}
foreach port {cmd_ready free_valid} {
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver_of $port_net]
  if {$driver eq ""} {
    error "$port has no driver in the top"
  }
  set output_buffer [$driver getInst]
  if {![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "$port is driven by [$output_buffer getName] ([[$output_buffer getMaster] getName]), not by a buffer"
  }
  lassign [$output_buffer getLocation] x y
  # The reset reaches the top's far registers through a deep buffer tree
  # (on the eleventh top its last buffer before cmd_ready's gate switched
  # at 1148.6 ps, where the port was required at 1147.5 ps). Each gate
  # takes it at the tree's root instead, through LVT buffers of its own
  # about 90 um apart, each placed by the cell nearest its point on the way
  # (RVT BUFx4 stages 60 um apart took 81 to 96 ps each, and free_valid
  # missed by 29.4 ps on placement estimates).
  set reset_net $reset_root
  lassign [[$root_driver getInst] getLocation] tap_x tap_y
  set span [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  set stages [expr {max(1, int(ceil($span / double([ord::microns_to_dbu 90]))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master eco_${port}_reset_buffer$stage]
    set branch [odb::dbNet_create $block eco_${port}_reset$stage]
    [$buffer findITerm A] connect $reset_net
    [$buffer findITerm Y] connect $branch
    set fraction [expr {($stage - 0.5) / $stages}]
    $buffer setLocation {*}[nearest_cell [expr {int($tap_x + ($x - $tap_x) * $fraction)}] \
      [expr {int($tap_y + ($y - $tap_y) * $fraction)}]]
    $buffer setPlacementStatus PLACED
    lappend gates $buffer
    set reset_net $branch
  }
  set distance $span

  set buffer_input [$output_buffer findITerm A]
  set register_net [$buffer_input getNet]
  set gated_net [odb::dbNet_create $block eco_${port}_gated]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  set gate [odb::dbInst_create $block $gate_master eco_${port}_gate]
  [$gate findITerm A] connect $register_net
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $gated_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gates $gate
  puts [format "%s: gate eco_%s_gate ahead of %s (%s), reset from %s, %.1f um from the reset's root" $port $port \
    [$output_buffer getName] [[$output_buffer getMaster] getName] [$reset_net getName] \
    [ord::dbu_to_microns $distance]]
}
global_connect

# Only the gates move: every other cell is locked while they are legalized.
set statuses {}
foreach inst [$block getInsts] {
  if {$inst in $gates || ![$inst isPlaced]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
foreach gate $gates {
  lassign [$gate getLocation] x y
  puts [format "[$gate getName] at (%.3f, %.3f) um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# timing on placement estimates for the new nets
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -through [get_pins eco_*_gate/Y] -group_path_count 4 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_gates_timing.rpt
report_checks -path_delay min -scenes fast -through [get_pins eco_*_gate/Y] -group_path_count 4 \
  -fields {slew cap fanout} -digits 1 >> $reports/eco_gates_timing.rpt

# routing
#
# As in the final stage's ECO: guides from a whole global route, then every
# signal wire cleared and routed again, since a route over the routed
# wires stopped with DRT-1231 in the route stage's ECO.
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
write_db $::env(STAGE_OUTPUT)
