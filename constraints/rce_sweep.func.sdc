# Sweep partition, functional mode (ps, fF)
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

# The bitmap and queue macros have only a typical view, so they carry twice
# the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Port environment. The view sessions drop every set_driving_cell, so that
# the clock port's driver is not added to every arc of the timing views.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set data_inputs [get_ports {rst_n evt_valid* evt_index* ans_* ep_stamp_* ep_retire_* fre_credit reg_req reg_write reg_addr* reg_wdata* scan_in*}]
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

# zero events in
set_input_delay {*}$outside -max 205 [get_ports {evt_valid* evt_index*}]
set_input_delay {*}$outside -min -5 [get_ports {evt_valid* evt_index*}]

# zero event credits out
set_output_delay {*}$outside -max 155 [get_ports evt_credit*]
set_output_delay {*}$outside -min -50 [get_ports evt_credit*]

# rechecks out
set_output_delay {*}$outside -max 855 [get_ports rck_*]
set_output_delay {*}$outside -min -40 [get_ports rck_*]

# answers in
set_input_delay {*}$outside -max 245 [get_ports ans_*]
set_input_delay {*}$outside -min -15 [get_ports ans_*]

# epoch port in
set_input_delay {*}$outside -max 265 [get_ports {ep_stamp_* ep_retire_*}]
set_input_delay {*}$outside -min 10 [get_ports {ep_stamp_* ep_retire_*}]

# epoch port out
set_output_delay {*}$outside -max 195 [get_ports ep_current*]
set_output_delay {*}$outside -min 0 [get_ports ep_current*]

# frees out
set_output_delay {*}$outside -max 290 [get_ports {fre_valid fre_data*}]
set_output_delay {*}$outside -min -75 [get_ports {fre_valid fre_data*}]

# free credit in
set_input_delay {*}$outside -max 125 [get_ports fre_credit]
set_input_delay {*}$outside -min -10 [get_ports fre_credit]

# register bus in
set_input_delay {*}$outside -max 360 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 5 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]

# register bus out
set_output_delay {*}$outside -max 170 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min -60 [get_ports {reg_ack reg_rdata*}]

# clear done out
set_output_delay {*}$outside -max 195 [get_ports clear_done]
set_output_delay {*}$outside -min -35 [get_ports clear_done]

# reset
set_input_delay {*}$outside -max 285 [get_ports rst_n]
set_input_delay {*}$outside -min 55 [get_ports rst_n]

# scan in, on the spine's shares
set_input_delay {*}$outside -max 235 [get_ports scan_in*]
set_input_delay {*}$outside -min 24 [get_ports scan_in*]

# scan out, on the spine's shares
set_output_delay {*}$outside -max 188 [get_ports scan_out*]
set_output_delay {*}$outside -min -12 [get_ports scan_out*]
