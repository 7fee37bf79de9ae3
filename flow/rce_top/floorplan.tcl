# Die, partitions, channels and the M6 reservation

source $::env(TOP_FLOW)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition sizes
set bank [[ord::get_db] findMaster rce_bank]
set sweep [[ord::get_db] findMaster rce_sweep]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set sweep_width [microns [$sweep getWidth]]
set sweep_height [microns [$sweep getHeight]]

# The die is two bank widths and one channel wide. The spine between the bank
# rows is the sweep's height plus a channel above and below it.
set channel 10.8
set spine_height [expr {$sweep_height + 2 * $channel}]
set site_width 0.054
set row_height 0.27
set die_width [expr {ceil((2 * $bank_width + $channel) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil((2 * $bank_height + $spine_height) / $row_height - 1e-6) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# A mirrored bank flush with the east or north edge has its pins on the top's
# tracks only where that edge sits at twice the track offset of each pin
# layer, so we widen or heighten the die by a few sites or rows until it does.
proc fits_tracks {block master extent direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne $direction} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {$direction eq "VERTICAL"} {
          lassign [$grid getGridPatternX 0] origin count step
        } else {
          lassign [$grid getGridPatternY 0] origin count step
        }
        if {($extent - 2 * $origin) % $step != 0} {
          return 0
        }
      }
    }
  }
  return 1
}
set width [expr {round($die_width * $dbu)}]
set height [expr {round($die_height * $dbu)}]
for {set step 0} {![fits_tracks $block $bank $width VERTICAL]} {incr step} {
  if {$step == 16} {
    error "no die width puts the mirrored banks' pins on tracks"
  }
  incr width [expr {round($site_width * $dbu)}]
}
for {set step 0} {![fits_tracks $block $bank $height HORIZONTAL]} {incr step} {
  if {$step == 16} {
    error "no die height puts the mirrored banks' pins on tracks"
  }
  incr height [expr {round($row_height * $dbu)}]
}
set die_width [microns $width]
set die_height [microns $height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, channel %.3f um, spine %.3f um" $die_width $die_height \
  [expr {$die_width - 2 * $bank_width}] [expr {$die_height - 2 * $bank_height}]]

# Banks in the corners, each pin edge toward the spine and each pin group
# toward the middle.
set east [expr {$die_width - $bank_width}]
set north [expr {$die_height - $bank_height}]
set corners [dict create \
  u_bank2 [list 0 0 R0] \
  u_bank3 [list $east 0 MY] \
  u_bank0 [list 0 $north MX] \
  u_bank1 [list $east $north R180]]

# The sweep stands in the spine east of the middle, leaving room at the east
# edge for the free output buffer. Its west edge must stay east of the hub at
# the middle.
set free_gap 10.8
set sweep_x [expr {$die_width - $free_gap - $sweep_width}]
set sweep_y [expr {$bank_height + $channel}]
if {$sweep_x < $die_width / 2} {
  error "the sweep reaches west of the middle of the spine"
}

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "rce_bank"} {
    lassign [dict get $corners $name] x y orientation
  } elseif {$master eq "rce_sweep"} {
    lassign [list $sweep_x $sweep_y R0] x y orientation
  } else {
    continue
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  incr placed
}
if {$placed != 5} {
  error "placed $placed partitions, expected 5"
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && ([$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax])} {
    error "[$inst getName] reaches beyond the die"
  }
}

# Rows outside the partitions. They keep two rows clear above and below a
# partition, so that the first rail lies past the end of the straps, which
# stop at the partitions' power grid halo.
cut_rows -halo_width_x 0.54 -halo_width_y 1.08

# Channels
#
# The channels between partitions hold only wires and repeaters (the plan's
# floorplan). They keep their rows, so that repair and the clock tree can
# put buffers along the nets that cross them, and a soft placement blockage
# over each keeps the global placer's logic out. The second top had no rows
# there: the nets to the free buffer crossed about 170 um unbuffered, which
# left 71 pins over the slew limit and the port registers' clock 147 ps
# apart at sign-off.
set channels [list \
  [list [[box u_bank2] xMax] [[box u_bank2] yMin] [[box u_bank3] xMin] [[box u_bank2] yMax]] \
  [list [[box u_bank0] xMax] [[box u_bank0] yMin] [[box u_bank1] xMin] [[box u_bank0] yMax]] \
  [list [[box u_sweep] xMin] [[box u_bank3] yMax] [[box u_sweep] xMax] [[box u_sweep] yMin]] \
  [list [[box u_sweep] xMin] [[box u_sweep] yMax] [[box u_sweep] xMax] [[box u_bank1] yMin]]]
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# The channels between the banks reach the die's north and south edges,
# where a rail on the edge loses its vias and stays unconnected. Rows within
# 1.08 um of those edges lose their part in the channel, as rows keep that
# distance from the partitions.
set edge_clearance [ord::microns_to_dbu 1.08]
foreach channel [lrange $channels 0 1] {
  lassign $channel x1 y1 x2 y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $x2 || [$row_box xMax] <= $x1} continue
    if {[$row_box yMin] >= [$die yMin] + $edge_clearance && [$row_box yMax] <= [$die yMax] - $edge_clearance} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orientation [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    set west_sites [expr {($x1 - $origin_x) / $pitch}]
    set east_start [expr {($x2 - $origin_x + $pitch - 1) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL \
        $west_sites $pitch
    }
    if {$east_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $pitch}] $origin_y \
        $orientation HORIZONTAL [expr {$sites - $east_start}] $pitch
    }
  }
}

# The chip's lookup-result buses need a third of M6 over every partition, and
# the partitions leave it free, so the top routes no M6 over them.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

write_db $::env(STAGE_OUTPUT)
