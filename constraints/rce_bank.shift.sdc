# Bank partition, scan shift mode (ps, fF)
set clk_period 10000

# core clock at the shift rate
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high while shifting, so every flop takes its scan input
# and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The count macros have only a typical view, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port environment. The view sessions drop every set_driving_cell, so that
# the clock port's driver is not added to every arc of the timing views.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set data_inputs [get_ports {rst_n upd_* rck_* evt_credit reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Port budgets against the partition's mean clock arrival. Scan ports get
# half the shift period and the other ports keep their functional shares
# of it. A hold figure does not depend on the period: the scan ports keep
# the top register's hold figures, and every other group has its minimum
# from the functional constraints (doc/budgets.rst, "The second
# rebudget").
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {0.20 * $clk_period}]
set output_max [expr {0.16 * $clk_period}]
set scan_max [expr {0.50 * $clk_period}]
set input_min 24
set output_min -12

# scan chains
set_input_delay {*}$outside -max $scan_max [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]

# update link and credits
set_input_delay {*}$outside -max $input_max [get_ports {upd_valid* upd_index* upd_delta*}]
set_input_delay {*}$outside -min -20 [get_ports {upd_valid* upd_index* upd_delta*}]
set_output_delay {*}$outside -max $output_max [get_ports upd_credit*]
set_output_delay {*}$outside -min 10 [get_ports upd_credit*]

# recheck and answer
set_input_delay {*}$outside -max $input_max [get_ports rck_*]
set_input_delay {*}$outside -min -10 [get_ports rck_*]
set_output_delay {*}$outside -max $output_max [get_ports ans_*]
set_output_delay {*}$outside -min -75 [get_ports ans_*]

# zero events
set_output_delay {*}$outside -max $output_max [get_ports {evt_valid* evt_index*}]
set_output_delay {*}$outside -min -70 [get_ports {evt_valid* evt_index*}]
set_input_delay {*}$outside -max $input_max [get_ports evt_credit]
set_input_delay {*}$outside -min -5 [get_ports evt_credit]

# register bus
set_input_delay {*}$outside -max $input_max [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 5 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max $output_max [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min -65 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -max $output_max [get_ports clear_done]
set_output_delay {*}$outside -min -30 [get_ports clear_done]

# reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 10 [get_ports rst_n]
