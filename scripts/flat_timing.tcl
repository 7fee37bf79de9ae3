# Flat timing of rce_top with its partitions, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set failures {}

proc fail {text} {
  global failures
  puts "FAIL $text"
  lappend failures $text
}

# inputs
set netlists [list $::env(BANK_NETLIST) $::env(SWEEP_NETLIST) $::env(TOP_NETLIST)]
set top_parasitics $::env(TOP_SPEF)
set parasitics [dict create \
  u_bank0 $::env(BANK_SPEF) u_bank1 $::env(BANK_SPEF) \
  u_bank2 $::env(BANK_SPEF) u_bank3 $::env(BANK_SPEF) \
  u_sweep $::env(SWEEP_SPEF)]
set constraints $::env(FLAT_SDC)
foreach file [lsort -unique [list {*}$netlists $top_parasitics {*}[dict values $parasitics] $constraints]] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} {
  exit 1
}

# libraries of this corner alone
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
set libraries $platform/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] family date
    read_liberty $libraries/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$date.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $libraries/$memory.lib
}

# netlists
foreach netlist $netlists {
  read_verilog $netlist
}
link_design rce_top

# The top's SPEF goes first. Read after the partitions' SPEFs, it leaves
# every net that crosses a boundary only partly annotated.
read_spef $top_parasitics
dict for {instance spef} $parasitics {
  read_spef -path $instance $spef
}

# constraints of the mode, with the clock tree built
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# whole design
check_setup -verbose > $out/check_setup.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/hold.rpt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# paths through any partition boundary
set boundary [get_pins [lmap instance [dict keys $parasitics] {string cat $instance /*}]]
foreach {delay name} {max setup min hold} {
  set report $out/crossing_$name.rpt
  report_checks -path_delay $delay -through $boundary -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
  set text [read [set channel [open $report]]]
  close $channel
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text]
  set crossing_$name [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}] inf]
  foreach {line start} [regexp -all -inline -line {^Startpoint: (\S+)} $text] \
          {line end} [regexp -all -inline -line {^Endpoint: (\S+)} $text] \
          {line slack} $slacks {
    puts [format "%s crossing %9.1f ps  %s -> %s" $name $slack $start $end]
  }
}

# annotation
# A driver counts when it has loads and can switch. Clock tree dummy loads
# drive nothing. The sweep ties two output ports to one tie cell, a net
# that OpenSTA leaves unstitched at the boundary, which is harmless while
# its value is constant.
proc switching_load {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 0
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set section ""
set unannotated {}
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "driver" : "partial"}]
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    lappend unannotated "load $name"
  } elseif {$section eq "driver" && [regexp {^ (\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [lmap port [get_ports -quiet $name] {sta::get_port_pin $port}]
    }
    if {![llength $pins] || [switching_load [lindex $pins 0]]} {
      lappend unannotated "driver $name"
    }
  }
}
close $channel
foreach item [lrange $unannotated 0 19] {
  puts "unannotated $item"
}
if {[llength $unannotated]} {
  fail "parasitics $mode $corner: [llength $unannotated] drivers or loads unannotated, see $out/annotation.rpt"
}

# Port budgets as used, in the functional mode
#
# For each partition port, the delay outside the partition as the flat
# timing sees it, against the instance's mean register clock arrival, as the
# partition's constraints count it: for an input the data's arrival at the
# port's loads inside, and for an output the time that the top's register
# leaves after the port's driver inside (the period plus the mean, less the
# required time there). Setup figures are the latest, hold figures the
# earliest. A port that the flat design leaves unread or undriven has none.
# Each group keeps its worst port over the instances of its partition.
#
# The constraints' reference (at_mean_arrival) is a flip-flop whose clock
# latency, midway between early and late, is nearest the partition's mean,
# and a delay counts from that pin's late arrival for setup and its early
# arrival for hold. So the setup figures here count from the mean late
# arrival at the instance's flip-flops and the hold figures from the mean
# early arrival. Clock gates and macros are left out, as the constraints
# leave them out.
proc mean_register_arrival {instance} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} continue
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq "" || abs($max) > 1e6 || abs($min) > 1e6} continue
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$late / $count}] [expr {$early / $count}] $count]
}

proc inside_pins {instance port direction} {
  set net [get_nets -quiet $instance/$port]
  if {![llength $net]} {
    return {}
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} continue
    if {![string match $instance/* [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

if {$mode eq "func"} {
  set period [get_property [get_clocks clk] period]
  set budget [dict create]
  set read 0
  foreach instance [dict keys $parasitics] {
    set level [expr {[string match u_bank* $instance] ? "rce_bank" : "rce_sweep"}]
    set means [mean_register_arrival $instance]
    if {$means eq ""} {
      fail "budget $mode $corner: no register clock arrival in $instance"
      continue
    }
    lassign $means mean_late mean_early count
    puts [format "%s: %d flip-flops' mean clock arrival %.1f ps late, %.1f ps early" \
      $instance $count $mean_late $mean_early]
    foreach hier [get_pins $instance/*] {
      set port [string range [get_full_name $hier] [string length $instance/] end]
      if {$port in {clk VDD VSS}} continue
      set direction [get_property $hier direction]
      set group "[lindex [split [regsub {\[.*} $port {}] _] 0] $direction"
      set late ""
      set early ""
      if {$direction eq "input"} {
        foreach pin [inside_pins $instance $port input] {
          set max [get_property $pin arrival_max_fall]
          foreach value [list [get_property $pin arrival_max_rise] $max] {
            if {$value ne "" && $value > -1e6 && ($late eq "" || $value - $mean_late > $late)} {
              set late [expr {$value - $mean_late}]
            }
          }
          foreach value [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] {
            if {$value ne "" && $value < 1e6 && ($early eq "" || $value - $mean_early < $early)} {
              set early [expr {$value - $mean_early}]
            }
          }
        }
      } else {
        # Each edge's required time comes from that edge's arrival and
        # slack, and the port takes the worse. The rising arrival with the
        # worse edge's slack, as this read before, gave u_bank2/clear_done
        # 192.3 ps used at SS on the tenth top, where its edges give 187.1,
        # and u_sweep/ep_current[0] +0.2 ps at FF, where they give -3.2
        # (a scratch session on the same databases).
        foreach pin [inside_pins $instance $port output] {
          foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            set slack [get_property $pin slack_max_$edge]
            if {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
              set value [expr {$period + $mean_late - ($arrival + $slack)}]
              if {$late eq "" || $value > $late} {
                set late $value
              }
            }
            set arrival [get_property $pin arrival_min_$edge]
            set slack [get_property $pin slack_min_$edge]
            if {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
              set value [expr {$mean_early - ($arrival - $slack)}]
              if {$early eq "" || $value < $early} {
                set early $value
              }
            }
          }
        }
      }
      if {$late eq "" && $early eq ""} continue
      incr read
      set key "$level $group"
      foreach {field value worse} [list late $late max early $early min] {
        if {$value eq ""} continue
        if {![dict exists $budget $key $field] ||
            [tcl::mathfunc::$worse [dict get $budget $key $field] $value] == $value} {
          dict set budget $key $field $value
          dict set budget $key ${field}_port $instance/$port
        }
      }
    }
  }
  if {!$read} {
    fail "budget $mode $corner: no partition port read"
  }
  set channel [open $out/budget.txt w]
  puts $channel [format "# %-22s %10s %-34s %10s %s" "partition group dir" latest port earliest port]
  foreach key [lsort [dict keys $budget]] {
    set entry [dict get $budget $key]
    set late [expr {[dict exists $entry late] ? [format %.1f [dict get $entry late]] : "-"}]
    set early [expr {[dict exists $entry early] ? [format %.1f [dict get $entry early]] : "-"}]
    set late_port [expr {[dict exists $entry late_port] ? [dict get $entry late_port] : "-"}]
    set early_port [expr {[dict exists $entry early_port] ? [dict get $entry early_port] : "-"}]
    puts $channel [format "%-24s %10s %-34s %10s %s" $key $late $late_port $early $early_port]
  }
  close $channel
  puts "port budgets as used: $out/budget.txt ($read ports)"
}

# verdict
foreach {name slack} [list setup $setup_slack hold $hold_slack] {
  if {$slack < 0} {
    fail [format "%s %s %s: worst slack %.1f ps, see %s/%s.rpt" $name $mode $corner $slack $out $name]
  }
}
set row [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f %15.1f %14.1f %12d  %s" $mode $corner \
  $setup_slack $setup_tns $hold_slack $hold_tns $crossing_setup $crossing_hold \
  [llength $unannotated] [expr {[llength $failures] ? "FAIL" : "pass"}]]
set channel [open $out/row.txt w]
puts $channel $row
close $channel
puts $row

if {[llength $failures]} {
  exit 1
}
