# Fill, final database, DEF and netlist, then extracted timing
source [file join [file dirname [info script]] setup.tcl]
load_stage route tree

# Plain fillers of every Vt, since each gap takes the filler of its
# neighbours' implant. A decap cell placed after routing can break spacing
# to the wires above it.
filler_placement $fill_masters
global_connect

# checks
check_placement -verbose
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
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

# Database, DEF and netlist are written before extraction, which drops the
# router's patches from the session's wires.
save_stage final
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# Extraction
#
# The kit has one set of RC rules, so one extraction serves both corners.
# Each corner reads it by name, since a SPEF read once annotates only the
# first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
