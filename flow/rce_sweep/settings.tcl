# Sweep partition settings, by stage

# libraries
set macro_masters {fakeram_256x64 fakeram7_256x32}

# floorplan
set macro_count 3
set top_routing_layer M6
set utilization 0.52
set utilization_growth 6
set core_aspect 0.33
set core_margin 1.0
set macro_halo 2.0
set macro_back_gap 1.0
set queue_channel 16.0
set row_min_width 5.0

# Pins
#
# The bank links meet the sweep on its west edge, banks 0 and 1 from the
# north half of the spine and banks 2 and 3 from the south half, with the
# clock, reset, scan and register bus between them. The epoch port comes in
# on the north edge over the epoch unit, and the frees leave on the east
# edge toward the free output. Each list runs from the north (or east) end.
set pin_edges {west north east}
set pin_corner_gap 2.0
set pin_sides_by_name {ep_* north fre_* east * west}
set pin_layer(west) M4
set pin_pitch(west) 0.144
set pin_align(west) center
set pin_order(west) {
  evt_valid[0:0] evt_index[0:11] evt_credit[0:0] rck_valid[0:0] rck_index[0:11]
  ans_valid[0:0] ans_index[0:11] ans_busy[0:0] ans_zero[0:0] ans_seq[0:15]
  evt_valid[1:1] evt_index[12:23] evt_credit[1:1] rck_valid[1:1] rck_index[12:23]
  ans_valid[1:1] ans_index[12:23] ans_busy[1:1] ans_zero[1:1] ans_seq[16:31]
  clk rst_n scan_en scan_in* scan_out*
  reg_req reg_write reg_addr* reg_ack reg_wdata* reg_rdata* clear_done
  evt_valid[2:2] evt_index[24:35] evt_credit[2:2] rck_valid[2:2] rck_index[24:35]
  ans_valid[2:2] ans_index[24:35] ans_busy[2:2] ans_zero[2:2] ans_seq[32:47]
  evt_valid[3:3] evt_index[36:47] evt_credit[3:3] rck_valid[3:3] rck_index[36:47]
  ans_valid[3:3] ans_index[36:47] ans_busy[3:3] ans_zero[3:3] ans_seq[48:63]
}
set pin_layer(north) M5
set pin_pitch(north) 0.192
set pin_align(north) center
set pin_order(north) {
  ep_stamp_valid* ep_stamp_epoch* ep_retire_valid* ep_retire_epoch* ep_current*
}
set pin_layer(east) M4
set pin_pitch(east) 0.144
set pin_align(east) high
set pin_order(east) {
  fre_valid fre_data* fre_credit
}

# taps
set tap_distance 25

# Power grid. The M5 straps stand twice as dense as the stock 5.4 um. At
# that pitch the estimate of static drop read 0.65% of the supply here and
# 1.2% in the bank, before sign-off adds 2.0 mW to each macro; at 2.7 um it
# read 0.32% (runs/2026-12-22-backend.rst).
set strap_pitch_m5 2.7
set strap_pitch_m6 2.88

# scan
set scan_chains 4
set scan_band 6.0

# placement
set place_density 0.60
set place_padding 1

# Clock tree, LVT like the flops, with its wires estimated on M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set macro_clock_buffer BUFx12_ASAP7_75t_L

# timing repair (ps)
set setup_margin 20
# Hold margin: the sweep's first routed database read +0.9 ps of hold at
# FF after +9.5 ps at global route with a margin of 10, and a block's hold
# reads a few picoseconds worse in flat timing than alone.
set hold_margin 18

# routing
set route_adjustment {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
set route_setup_floor -20
set route_hold_floor 0

# fill
set fill_masters {
  FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL
}
