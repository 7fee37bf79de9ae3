# Fill, final database, DEF and netlist, then extracted timing

set top_corners {slow fast}
set top_tree 1
source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/report.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Setup repair on the routed database (ECO)
#
# The route stage repairs hold only. Where setup on the extracted wires
# still misses, repair works as there, with placement estimates for the
# nets that it changes, and the detailed router takes only those again.
# Extraction in a session of its own, since extraction drops the router's
# patches from the session's wires, which the database must keep.
proc extract_apart {database spef} {
  global platform
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec -ignorestderr openroad -threads $::env(THREADS) -no_init -exit -log [file rootname $spef]_extract.log $script
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set base [file rootname $::env(STAGE_OUTPUT)]
estimate_parasitics -placement

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: in open.tcl, before any
# wire is known. On the fifth top that register's arrival on the extracted
# wires was 438.8 ps, where sign-off, which reads the constraints after
# the parasitics, took one at 457.8 ps; the stage read +10.7 ps at
# cmd_data[31] to u_ingress.cmd_ready and sign-off -8.3 ps. The
# constraints are read again after each extraction, on the extracted
# wires, which gave the sign-off figure in a scratch session on that top.
#
# Slew is repaired here as well: the route stage's ECO mends the slew that
# it finds before its own reroute, and the fifth top came out of that
# reroute with 2 pins over 0.32 ns at SS (_20353_/Y 0.349 ns).
#
# The ECO clears every signal wire and routes the whole design again, so
# a net that met the limits before it can miss after it. On the eighth top
# one ECO round repaired the one slew pin that it found, and sign-off then
# read _20347_/Y, an INVx1_ASAP7_75t_R on sweep_retire_epoch[1] over the
# spine, at 0.3338 ns at SS, a pin that the round had not flagged. So the
# routed result is extracted and checked again after each round, and a
# further round runs while a pin is over the slew limit or setup misses,
# two rounds at most. The first round also runs for setup under 5 ps, as
# before; later rounds only for a miss.
proc eco_needed {round} {
  set setup_slack [sta::worst_slack -max -corner slow]
  set slew_pins [sta::max_slew_violation_count]
  puts [format "ECO check %d: setup on the routed wires %.1f ps, %d pins over the slew limit" \
    $round $setup_slack $slew_pins]
  set floor [expr {$round == 0 ? 5.0 : 0.0}]
  return [expr {$setup_slack < $floor || $slew_pins > 0}]
}

set eco_rounds 2
set eco_input $::env(STAGE_INPUT)
for {set round 0} {1} {incr round} {
  extract_apart $eco_input ${base}_eco$round.spef
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  if {![eco_needed $round]} break
  if {$round == $eco_rounds} {
    puts "ECO: $eco_rounds rounds done and the routed wires still miss; the final reports give the figures"
    break
  }

  # Repair works from estimates and can leave a pin just over the slew
  # limit on the extracted wires (the eleventh top: _20347_/Y at 320.56 ps
  # after a round), so the driver of each such pin first takes the next
  # drive strength of its cell.
  tee -variable slew_report {report_check_types -max_slew -violators}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.+)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> family drive suffix flavour]} continue
    foreach size {2 3 4 5 6 8 10 11 12 13 16} {
      if {$size <= $drive} continue
      set larger [[ord::get_db] findMaster ${family}x$size$suffix$flavour]
      if {$larger ne "NULL"} {
        $inst swapMaster $larger
        puts "ECO: $inst_name from $master_name to [$larger getName] for its slew"
        break
      }
    }
  }

  # A changed master marks its nets' parasitics stale, and repair_design
  # and repair_timing stop before they start while any net is stale
  # (EST-0104). So every net is estimated from placement again, and this
  # round's extraction is read over the estimates, as for the check above;
  # the repair then has extracted wires on every net that it has not
  # changed. This runs in every round, whatever changed since the last
  # estimate.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner ${base}_eco$round.spef
  }

  pin_access
  global_route -start_incremental
  # On the eleventh top repair_design stopped on a net whose global route
  # missed a load (RSZ-0074: in the second round, and in the first once
  # placement estimates were asked for), so a stop is reported and the
  # round goes on with the drivers sized above.
  # Any other stop ends the stage.
  if {[catch {repair_design -slew_margin 10 -cap_margin 10 -verbose} message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error "repair_design: $message"
    }
    puts "ECO: repair_design stopped: $message"
  }
  # Buffer removal is left out: on the second top its move crashed the
  # session (a segmentation fault in the slack estimate after removal).
  repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
  detailed_placement -max_displacement {20 10}
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/final_eco_congestion.rpt
  # guides from a whole global route, as in the route stage's ECO
  global_route -congestion_iterations 50 -verbose {*}$whole_route_options \
    -congestion_report_file $reports/final_eco_congestion_whole.rpt
  # every signal net's wires go and the guides stay, as in the route
  # stage's ECO, where a route over the routed wires stopped with DRT-1231
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "ECO round [expr {$round + 1}]: wires of $cleared nets cleared, guides kept"
  detailed_route -verbose 1 -output_drc $reports/final_eco_drc.rpt
  set rounds 0
  while {[check_antennas -report_file $reports/final_eco_antennas.rpt] && $rounds < 5} {
    repair_antennas -jumper_only
    detailed_route -verbose 1 -output_drc $reports/final_eco_drc.rpt
    incr rounds
  }
  # the next check extracts this round's wires in a session of its own
  set eco_input ${base}_eco[expr {$round + 1}].odb
  write_db $eco_input
}

# Supply via arrays (ECO)
#
# pdngen stacks 14 cuts across an M8 or M9 strap, so the stacks' M6 pads
# stood 1.5 um tall and their M7 pads 1.5 um wide, where the deck allows
# 640 nm (M6.W.2, M7.W.2: 707 markers in the first top's sampled windows).
# Each such array keeps at most five cuts that way, centred where it was,
# so that every pad shrinks inside its old outline and no routed wire
# comes nearer to it.
# The power grid stage now builds every stack with five cuts at most
# (pdn.tcl), so on a top built since then this finds nothing to narrow; it
# stays as a guard.
proc pad_extents {via} {
  set m6 0
  set m7 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    switch [$layer getName] {
      M6 {set m6 [expr {max($m6, [$box yMax] - [$box yMin])}]}
      M7 {set m7 [expr {max($m7, [$box xMax] - [$box xMin])}]}
    }
  }
  return [list $m6 $m7]
}

set widest [ord::microns_to_dbu 0.64]
set trimmed {}
set count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} continue
      lassign [pad_extents $via] m6 m7
      if {$m6 <= $widest && $m7 <= $widest} continue
      set name [$via getName]
      if {![dict exists $trimmed $name]} {
        set params [$via getViaParams]
        if {$m6 > $widest} {
          $params setNumCutRows [expr {min([$params getNumCutRows], 5)}]
        }
        if {$m7 > $widest} {
          $params setNumCutCols [expr {min([$params getNumCutCols], 5)}]
        }
        set narrow [odb::dbVia_create $block ${name}_narrow]
        $narrow setViaParams $params
        lassign [pad_extents $narrow] m6 m7
        if {$m6 > $widest || $m7 > $widest} {
          error "$name has pads wider than 640 nm with five cuts"
        }
        dict set trimmed $name $narrow
      }
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $trimmed $name] $x $y $type
      incr count
    }
  }
}
puts "supply via arrays narrowed: $count, of [dict size $trimmed] kinds"
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

filler_placement {
  FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R
}
global_connect

# Partition outputs that nothing reads leave the netlist. The sweep drives
# fre_data[31:30] from one tie cell inside it, so two nets of their own at
# the top were shorted together in the layout.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "[$inst getName]/[[$iterm getMTerm] getName] drives nothing: [$net getName] removed"
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
}

# checks
check_placement -verbose
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Database, DEF and netlist are written before extraction, which drops the
# router's patches from the session's wires.
write_db $::env(STAGE_OUTPUT)
set base [file rootname $::env(STAGE_OUTPUT)]
write_def $base.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $base.v

# extraction, one for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
  read_spef -corner $corner $base.spef
}
report_top_stage final none
