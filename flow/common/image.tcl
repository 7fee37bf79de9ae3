# Layout picture of the placed or the routed partition
set stage placed
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_db $::env(BUILD_DIR)/$stage.odb

# Placed: cells, macros and pins only, since the rails and straps would hide
# them. Routed: the signal wires too, without the rails and fill.
set hidden {}
if {$stage eq "placed"} {
  foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
    lappend hidden -display_option [list Layers/$layer false]
  }
} else {
  foreach layer {M1 V1} {
    lappend hidden -display_option [list Layers/$layer false]
  }
  lappend hidden -display_option [list Nets/Power false]
  lappend hidden -display_option [list Nets/Ground false]
}
save_image -width 900 {*}$hidden [file normalize $::env(BUILD_DIR)/${stage}_full.png]
