# Bank partition, functional mode (ps, fF)
set clk_period 1176

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional operation, so the scan multiplexers
# stay on their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets against the partition's mean clock arrival, one pair for
# each group of ports. Every port is registered on both sides of the spine.
# The figures come from flat timing of the whole hierarchy (doc/budgets.rst,
# "Delays as the sixth flat timing used them"): the latest delay that flat
# timing used at SS plus 20 ps and the earliest at FF less 10 ps, rounded
# outward to 5 ps. The second rebudget ("The second rebudget") set every
# output group's minimum, and the maximum of each input group that the top
# overran, from the seventh flat timing on the constraints' own reference:
# the earliest at FF less 15 ps, the latest at SS plus 20 ps, rounded
# outward to 5 ps. The scan ports keep the spine's shares of the period
# (0.20 and 0.16) and the top register's hold figures, since scan_en holds
# their paths off in this mode; the shift mode times them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# update link in
set_input_delay {*}$outside -max 290 [get_ports {upd_valid* upd_index* upd_delta*}]
set_input_delay {*}$outside -min -20 [get_ports {upd_valid* upd_index* upd_delta*}]

# update credits out
set_output_delay {*}$outside -max 405 [get_ports upd_credit*]
set_output_delay {*}$outside -min 10 [get_ports upd_credit*]

# rechecks in
set_input_delay {*}$outside -max 340 [get_ports rck_*]
set_input_delay {*}$outside -min -10 [get_ports rck_*]

# answers out
set_output_delay {*}$outside -max 190 [get_ports ans_*]
set_output_delay {*}$outside -min -75 [get_ports ans_*]

# zero events out
set_output_delay {*}$outside -max 160 [get_ports {evt_valid* evt_index*}]
set_output_delay {*}$outside -min -70 [get_ports {evt_valid* evt_index*}]

# zero event credit in
set_input_delay {*}$outside -max 170 [get_ports evt_credit]
set_input_delay {*}$outside -min -5 [get_ports evt_credit]

# register bus in
set_input_delay {*}$outside -max 380 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 5 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]

# register bus out
set_output_delay {*}$outside -max 205 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min -65 [get_ports {reg_ack reg_rdata*}]

# clear done out
set_output_delay {*}$outside -max 190 [get_ports clear_done]
set_output_delay {*}$outside -min -30 [get_ports clear_done]

# reset
set_input_delay {*}$outside -max 290 [get_ports rst_n]
set_input_delay {*}$outside -min 10 [get_ports rst_n]

# scan in, on the spine's shares
set_input_delay {*}$outside -max 235 [get_ports scan_in*]
set_input_delay {*}$outside -min 24 [get_ports scan_in*]

# scan out, on the spine's shares
set_output_delay {*}$outside -max 188 [get_ports scan_out*]
set_output_delay {*}$outside -min -12 [get_ports scan_out*]
