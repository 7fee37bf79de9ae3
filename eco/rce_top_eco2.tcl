# ECO on the routed top: ahb_hreadyout held high by hresetn itself

set top_corners {slow fast}
set top_tree 1
source $::env(TOP_FLOW)/open.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# ahb_hreadyout's inverter
#
# The slave's register has only an inverted output, and an inverter ahead of
# the port's output buffer turns it round. A NAND of that inverted output and
# the buffered hresetn takes the inverter's place, so the port is the register
# or NOT hresetn.
set port_net [[$block findBTerm ahb_hreadyout] getNet]
set output_buffer [driver_of $port_net]
if {$output_buffer eq "" || ![string match BUF* [master_of $output_buffer]]} {
  error "ahb_hreadyout is not driven by an output buffer"
}
set register_net [[[$output_buffer getInst] findITerm A] getNet]
set inverter [driver_of $register_net]
if {$inverter eq "" || ![string match INV* [master_of $inverter]]} {
  error "the output buffer of ahb_hreadyout is not driven by an inverter"
}
set inverted_net [[[$inverter getInst] findITerm A] getNet]
set inverter [$inverter getInst]

# hresetn after its input buffer
set reset_net [[$block findBTerm hresetn] getNet]
set input_buffer ""
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [master_of $iterm]]} {
    set input_buffer [$iterm getInst]
  }
}
if {$input_buffer eq "" || [llength [$reset_net getITerms]] != 1} {
  error "hresetn does not reach the logic through one input buffer"
}
set buffered_reset [[$input_buffer findITerm Y] getNet]

# gate
#
# Fill goes first, since it covers every free site.
remove_fillers
global_route -start_incremental

lassign [$inverter getLocation] x y
puts [format "ahb_hreadyout: %s (%s) at (%.3f, %.3f) um replaced, register side %s, reset %s from %s" \
  [$inverter getName] [[$inverter getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
  [$inverted_net getName] [$buffered_reset getName] [$input_buffer getName]]
odb::dbInst_destroy $inverter
set gate [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R] eco_ahb_hreadyout_gate]
[$gate findITerm A] connect $inverted_net
[$gate findITerm B] connect $buffered_reset
[$gate findITerm Y] connect $register_net
$gate setLocation $x $y
$gate setPlacementStatus PLACED
global_connect

# Only the gate moves: every other cell is locked while it is legalized.
set statuses {}
foreach inst [$block getInsts] {
  if {$inst eq $gate || ![$inst isPlaced]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
lassign [$gate getLocation] x y
puts [format "[$gate getName] at (%.3f, %.3f) um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# timing on placement estimates for the new nets
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -through [get_pins eco_ahb_hreadyout_gate/Y] -group_path_count 4 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_gate_timing.rpt
report_checks -path_delay max -scenes slow -from [get_ports hresetn] -to [get_ports ahb_hreadyout] \
  -fields {slew cap fanout} -digits 1 >> $reports/eco_gate_timing.rpt
report_checks -path_delay min -scenes fast -through [get_pins eco_ahb_hreadyout_gate/Y] -group_path_count 4 \
  -fields {slew cap fanout} -digits 1 >> $reports/eco_gate_timing.rpt

source $::env(TOP_FLOW)/reroute.tcl
write_db $::env(STAGE_OUTPUT)
