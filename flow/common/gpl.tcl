# Global placement, scan chains by location, and the checks CI stops on
source [file join [file dirname [info script]] setup.tcl]
load_stage scan
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Synthesis buffers go, so that timing-driven placement and repair_design
# buffer the nets from real wire lengths.
remove_buffers

# One driver for each output port
#
# Synthesis buffers each output from its driver, so two outputs of one
# value stand on two nets until the buffers go. Then they share a net: the
# sweep's fre_data[30] and fre_data[31] were both tied low by one cell, so
# its layout joined the two pins, and the top's layout showed its two nets
# shorted. Every further output port on such a net gets a driver of its
# own: a copy of the tie cell, or a buffer behind any other driver.
set port_drivers 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set outputs {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs $bterm
    }
  }
  if {[llength $outputs] < 2} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "net [$net getName] joins [llength $outputs] output ports and has no driving cell"
  }
  set driver_master [[$driver getInst] getMaster]
  set is_tie [string match TIE* [$driver_master getName]]
  foreach bterm [lrange $outputs 1 end] {
    incr port_drivers
    # The port's own net takes the port's name, as the netlist writer
    # joins a port to the net of its name.
    if {[$net getName] eq [$bterm getName]} {
      $net rename "port_shared_net_$port_drivers"
    }
    set port_net [odb::dbNet_create [block] [$bterm getName]]
    $bterm disconnect
    $bterm connect $port_net
    if {$is_tie} {
      set inst [odb::dbInst_create [block] $driver_master "port_tie_$port_drivers"]
      [$inst findITerm [[$driver getMTerm] getName]] connect $port_net
    } else {
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
        "port_buffer_$port_drivers"]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $port_net
    }
  }
}
foreach net [[block] getNets] {
  set outputs 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$outputs > 1} {
    error "net [$net getName] still joins $outputs output ports"
  }
}
puts "output ports given a driver of their own: $port_drivers"

# placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Scan chains
#
# Flops are split into one vertical strip per chain. Each chain snakes
# through its strip in bands from the north edge down, and SDFH has only QN,
# so every chain inverts at each flop.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[location $inst]]
  }
}
set flops [lsort -real -index 1 $flops]
set top [um [[[block] getCoreArea] yMax]]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set banded {}
  foreach entry $strip {
    lassign $entry inst x y
    set band [expr {int(($top - $y) / $scan_band)}]
    lappend banded [list $inst $band [expr {$band % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 1 [lsort -real -index 2 $banded]]
  set ordered [lmap entry $ordered {lindex $entry 0}]

  # scan input to the first flop
  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_in_$chain"]
    $scan_in connect $net
  }
  [[lindex $ordered 0] findITerm SI] connect $net

  # flop to flop
  for {set k 1} {$k < [llength $ordered]} {incr k} {
    set previous [[lindex $ordered [expr {$k - 1}]] findITerm QN]
    set net [$previous getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_link_${chain}_$k"]
      $previous connect $net
    }
    [[lindex $ordered $k] findITerm SI] connect $net
  }

  # The RTL ties each scan output low; the port joins the last flop's
  # output instead. The tie goes only once it drives nothing else, since
  # synthesis shares one tie among all the constant bits of a level.
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  set last [[lindex $ordered end] findITerm QN]
  set net [$last getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_out_$chain"]
    $last connect $net
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $ordered] flops"
}

# Checks
#
# CI stops here: every endpoint constrained, every macro legal and every
# supply pin on its net, with the grid joined to the macros and taps.
estimate_parasitics -placement
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $setup_report] ne ""} {
  error "timing setup is incomplete"
}

set macro_list [macros]
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macro_list {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - [dbu 0.012]) % [dbu 0.048]} {
      error "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
    }
  }
  foreach other $macro_list {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# every signal net with a load has a driver
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads && !$drivers} {
    error "net [$net getName] has [expr {$loads}] loads and no driver"
  }
}

global_connect
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage gpl
