# Top ports on the die edges, clear of the partitions

source $::env(TOP_FLOW)/open.tcl

set block [ord::get_db_block]

# The spine runs between the bank rows and the channel between the bank
# columns. Every port stays within one of them.
set spine_bottom [microns [[box u_bank2] yMax]]
set spine_top [microns [[box u_bank0] yMin]]
set channel_left [microns [[box u_bank2] xMax]]
set channel_right [microns [[box u_bank3] xMin]]
set west "left:$spine_bottom-$spine_top"
set east "right:$spine_bottom-$spine_top"
set north "top:$channel_left-$channel_right"
set south "bottom:$channel_left-$channel_right"

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# route command, scan, core clock and reset on the west
set command [concat cmd_valid [bus cmd_data 128] cmd_ready]
set_io_pin_constraint -region $west -group -order -pin_names $command
set scan [concat scan_en test_mode [bus scan_in 24] [bus scan_out 24]]
set_io_pin_constraint -region $west -group -order -pin_names $scan
set_io_pin_constraint -region $west -group -order -pin_names {clk rst_n}

# epoch port and current epoch on the north
set epoch [concat [bus ep_stamp_valid 2] [bus ep_stamp_epoch 6] [bus ep_retire_valid 2] \
  [bus ep_retire_epoch 6] [bus ep_current 3]]
set_io_pin_constraint -region $north -group -order -pin_names $epoch

# free output on the east
set free [concat free_valid [bus free_data 32] free_ready]
set_io_pin_constraint -region $east -group -order -pin_names $free

# AHB-Lite, fabric clock and reset on the south
set ahb [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_hwdata 32] ahb_hready \
  [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set_io_pin_constraint -region $south -group -order -pin_names $ahb
set_io_pin_constraint -region $south -group -order -pin_names {hclk hresetn}

# every port has its place
set grouped [concat $command $scan clk rst_n $epoch $free $ahb hclk hresetn]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    error "port [$bterm getName] is in no pin group"
  }
}

place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 0 \
  -min_distance 2 -min_distance_in_tracks

write_pin_order $::env(PIN_ORDER)

write_db $::env(STAGE_OUTPUT)
