# Fill, final database, DEF and netlist, then extracted timing

set top_corners {slow fast}
set top_tree 1
source $::env(TOP_FLOW)/open.tcl
source $::env(TOP_FLOW)/report.tcl

set block [ord::get_db_block]
filler_placement {
  FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R
}
global_connect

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
