# Bank partition settings, by stage

# libraries
set macro_masters {fakeregfile_128x64}

# floorplan
set macro_count 8
set top_routing_layer M6
set utilization 0.54
set utilization_growth 6
set core_aspect 0.34
set core_margin 1.0
set macro_halo 2.0
set macro_back_gap 1.0
set row_min_width 5.0

# Pins, in order from the east end of the north edge westward. The event,
# answer and recheck buses come first, so in every mirrored instance they
# sit nearest the middle of the spine, where the hub and the sweep are.
set pin_edges {north}
set pin_corner_gap 2.0
set pin_sides_by_name {}
set pin_layer(north) M5
set pin_pitch(north) 0.192
set pin_align(north) high
set pin_order(north) {
  evt_valid evt_index* evt_credit
  ans_valid ans_op* ans_index* ans_word* ans_busy ans_zero
  rck_valid rck_op* rck_index* rck_word* rck_busy
  clk rst_n
  upd_valid* upd_credit* upd_index* upd_delta*
  scan_en scan_in* scan_out*
  clear_done reg_req reg_write reg_addr* reg_ack reg_wdata* reg_rdata*
}

# taps
set tap_distance 25

# Power grid. The M5 straps stand twice as dense as the stock 5.4 um, since
# at that pitch the static drop beside the macros reached 1.2% of the
# supply, over the partition's 1.0%.
set strap_pitch_m5 2.7
set strap_pitch_m6 2.88

# scan
set scan_chains 4
set scan_band 6.0

# placement
set place_density 0.62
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
