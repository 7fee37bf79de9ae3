# Nechako-RCE top, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fake SRAMs have only a typical view, so they get 10% where they are
# loaded, which is only in flat timing across both levels.
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# route command
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -max 530 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]
set_output_delay {*}$core -max 530 [get_ports cmd_ready]

# epoch
set_input_delay {*}$core -min 0 [get_ports {ep_stamp_* ep_retire_*}]
set_input_delay {*}$core -max 640 [get_ports {ep_stamp_* ep_retire_*}]
set_output_delay {*}$core -min 0 [get_ports {ep_current[*]}]
set_output_delay {*}$core -max 470 [get_ports {ep_current[*]}]

# free
set_input_delay {*}$core -min 0 [get_ports free_ready]
set_input_delay {*}$core -max 470 [get_ports free_ready]
set_output_delay {*}$core -min 0 [get_ports {free_valid free_data[*]}]
set_output_delay {*}$core -max 470 [get_ports {free_valid free_data[*]}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs

# scan
# The chains are idle in functional operation. Their ports still get half a
# period of their chain's clock, as in shift, so that no path goes untimed.
# Chain 3 holds the top's hclk registers and every other chain is on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  if {$chain != 3} {
    lappend core_scan_in {*}[get_ports scan_in\[$chain\]]
    lappend core_scan_out {*}[get_ports scan_out\[$chain\]]
  }
}
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max 588 $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max 588 $core_scan_out
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[3]}]
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[3]}]

# resets
# Both resets are asserted asynchronously and released through rce_reset_sync.
# We bound each one to a period of its own clock, so that it reaches the
# synchronizer's clear pins within a cycle, and drop the hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# crossings between clk and hclk
# The register handshake's request and acknowledge levels end at two-flop
# synchronizers, and the address, data and read data it carries stay stable
# while those levels are high. We bound every such path to one core period,
# which keeps the buses settled before the synchronized level is used.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge level, the core-ready status and the read data enter hclk
# through two-flop synchronizers, and the read data is held stable while the
# acknowledge is high. One core period lets a read-data bit arrive as late as
# the acknowledge, which is loaded one clk edge after it, so this bound alone
# does not keep the data ahead of the acknowledge. The ECO's constraints
# (eco/rce_top.func.sdc) bound the read data to half a core period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
