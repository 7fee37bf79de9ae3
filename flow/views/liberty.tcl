# Timing view of a hardened partition at one corner

set design $::env(PARTITION)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Libraries of this corner alone, since with several loaded every view takes
# the slow corner's clock-to-output.
set process [dict get {slow SS fast FF typical TT} $corner]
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

# the partitions' views of this corner, for the top
if {[info exists ::env(VIEW_PARTITION_LIBS)]} {
  foreach view $::env(VIEW_PARTITION_LIBS) {
    read_liberty [string map [list CORNER $corner] $view]
  }
}

read_db $::env(PARTITION_ODB)

# The partition's constraints without its port drivers. A driver on the clock
# port would be counted into every arc of the view and again by the top.
set source [open $::env(PARTITION_SDC)]
set lines [split [read $source] "\n"]
close $source
set stripped [open $::env(VIEW_SDC) w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $stripped $line
  }
}
close $stripped

if {$::env(PARTITION_STAGE) ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)

# A routed level's view stands on its final SPEF, the parasitics that its
# sign-off run and flat timing read. Extracting again in this session gave
# the bank's registers a mean clock latency of 179.8 ps at the slow corner,
# against 237.0 ps from the SPEF, and every arc of the view was as light.
source $platform/setRC.tcl
if {$::env(PARTITION_STAGE) eq "placed"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  set spef [file rootname $::env(PARTITION_ODB)].spef
  if {![file isfile $spef]} {
    error "no SPEF beside $::env(PARTITION_ODB)"
  }
  read_spef $spef
}

# The top counts the path from its own clock root, so the view holds no
# source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)

# Each clock's mean register latency from the clock port at this corner, in
# ps, as sign-off's SDC helper measures it, beside the view. The top taps a
# partition's clock pin on it, so that the partition's registers come at
# the top's own mean arrival. The view's min and max clock tree path
# figures bound the latency but their mean is not it (bank, slow corner:
# 211.1 and 285.1 ps, registers' mean 237.0 ps). Views of placed
# partitions have no tree, and read 0.
set latency [open [file rootname $::env(VIEW_LIB)].latency w]
set names {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend names [get_property $clock full_name]
  }
}
foreach name [lsort $names] {
  puts $latency [format "%s %.1f" $name [mean_clock_arrival $name]]
}
close $latency
