# Register read data into hclk, as in the functional mode, at half the shift
# period
set read_data [get_cells {u_regs.ack_rdata*}]
set read_sync [get_pins {u_ahb.u_rdata_sync.meta*/D}]
if {[llength $read_data] == 0 || [llength $read_sync] == 0} {
  error "read-data registers or their synchronizer's first stage not found"
}
set_max_delay 5000 -ignore_clock_latency -from $read_data -to $read_sync
