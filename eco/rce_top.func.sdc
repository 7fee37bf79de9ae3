# register read data into hclk
set read_data [get_cells {u_regs.ack_rdata*}]
set read_sync [get_pins {u_ahb.u_rdata_sync.meta*/D}]
if {[llength $read_data] == 0 || [llength $read_sync] == 0} {
  error "read-data registers or their synchronizer's first stage not found"
}

# The read data is loaded one clk edge before the acknowledge rises, and both
# enter hclk through two-flop synchronizers that sample at the same hclk
# edges. Half a core period from the data's own clock pin keeps every bit at
# least half a period, less the clock skew between the two launching
# registers, ahead of the acknowledge at the first stage. This exception
# overrides the clock-to-clock bound for these paths only.
set_max_delay 588 -ignore_clock_latency -from $read_data -to $read_sync
