# Power grid: rails and M5/M6 straps around the partitions, M8/M9 over the die

source $::env(TOP_FLOW)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells in the spine, with M5 and M6 straps in the spine and
# channels. They stop at the partitions, whose abstracts block M1 to M6, and
# M8 and M9 cover the die.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each M8 strap lies between two pairs of M6 straps, where the stack from M5
# finds its M6 landing clear of the other net.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# The upright M5 straps climb to the M8 straps, since M6 and M8 run the same
# way. pdngen's default cut pitch breaks the spacing of V6 to V8, so every
# stack above M6 gets the pitch that V8 needs. Every stack keeps at most five
# cuts each way: with 14 across an M8 strap, a stack's M6 pad stood 1.536 um
# tall and its M7 pad 1.5 um wide, where the deck allows 640 nm (M6.W.2,
# M7.W.2). With five, the widest pad is 0.51 um.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 5 -max_columns 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the partitions' M6 supply pins, by stacks through M7 and M8 to M9
define_pdn_grid -name partitions -macro -cells {rce_bank rce_sweep} -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -max_rows 5 -max_columns 5

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_OUTPUT)
