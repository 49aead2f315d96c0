# ============================================================================
# floorplan_mtu_top.tcl
# Top outline, bank array, node SRAMs, reserved tracks and pins
# ============================================================================

set db   [ord::get_db]
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc track_pitch {layer_name} {
  return [microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
}

lassign [master_size $bank_master]   bank_width bank_height
lassign [master_size fakeram7_64x256] node_width node_height
lassign [master_size fakeram7_64x28]  tag_width  tag_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The east column is mirrored, so its banks' M5 pins land on the top's M5
# tracks only if its x origin is congruent to (2 offset - width) modulo the
# pitch. It must also stay on the site grid, so that the core ends at the
# bank's east edge. The column channel narrows to the widest such place
# within the channel limit.
set m5_pitch  [track_pitch M5]
set m5_offset 0.012
set phase  [expr {2 * $m5_offset - $bank_width}]
set east_x [expr {floor(($bank_width + $channel) / $site_width + 1e-6) * $site_width}]
set found 0
for {set step 0} {$step < 100} {incr step} {
  set error [expr {fmod($east_x - $phase, $m5_pitch)}]
  if {$error < 1e-6 || $m5_pitch - $error < 1e-6} {
    set found 1
    break
  }
  set east_x [expr {$east_x - $site_width}]
}
if {!$found} {
  error "no column channel within $channel um puts the east banks' M5 pins on tracks"
}
set column_channel [expr {$east_x - $bank_width}]

# Strip height: the node SRAM row and its two logic bands, at least the
# height at which the metadata pins fill half of the M4 and M6 tracks
set metadata_pins [llength [get_ports mdp_*]]
set pin_height [expr {2.0 * $metadata_pins / (1.0 / [track_pitch M4] + 1.0 / [track_pitch M6])}]
set strip_height [expr {max($node_height + $strip_band_below + $strip_band_above, $pin_height)}]
set strip_height [expr {ceil($strip_height / $row_height) * $row_height}]

lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_lx $margin_left
set core_ly $margin_bottom
set core_width  [expr {2 * $bank_width + $column_channel}]
set row_channel [expr {floor($channel / $row_height + 1e-6) * $row_height}]
set strip_y [expr {$core_ly + 2 * $bank_height + $row_channel}]
set strip_y [expr {$core_ly + ceil(($strip_y - $core_ly) / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$strip_y + $strip_height}]
set die_width  [expr {$core_ux + $margin_right}]
set die_height [expr {$core_uy + $margin_top}]

set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > $aspect_limit} {
  error [format "aspect %.2f over %.2f" $aspect $aspect_limit]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um (aspect %.2f), column channel %.3f um, row channel %.3f um" \
  $die_width $die_height $aspect $column_channel [expr {$strip_y - $core_ly - 2 * $bank_height}]]
puts [format "outline: strip %.3f um (metadata pins need %.1f um), top logic %.1f%% of the free area" \
  $strip_height $pin_height \
  [expr {100.0 * ($cell_area + $macro_area - 4 * $bank_width * $bank_height) \
    / ($core_width * ($core_uy - $core_ly) - 4 * $bank_width * $bank_height)}]]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Bank columns are put on the M5 tracks by the outline above. SRAMs are
# moved onto the M4 tracks where they stand.
proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] in $::sram_masters} {
    snap_pins_to_tracks $inst
  }
  $inst setPlacementStatus FIRM
}

set north_y [expr {$strip_y - $bank_height}]
dict for {name place} $bank_places {
  lassign $place column row orientation
  set x [expr {$column ? $east_x + $core_lx : $core_lx}]
  set y [expr {$row ? $north_y : $core_ly}]
  place_fixed $name $x $y $orientation
}

# The column channel carries wires only. Cells put there beside the north
# banks could reach the strip only across a bank, where no horizontal layer
# is left, and repair buffers put beside the south banks crowded the
# crossing, so its rows are removed. The row channel keeps its rows for the
# clock trunk and repeaters, and a soft blockage keeps global placement from
# filling it with logic.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
set x1 [expr {round(($core_lx + $bank_width) * $dbu)}]
set x2 [expr {round(($core_lx + $east_x) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $x1 && [$box xMax] <= $x2} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "column channel: $removed rows removed"

set y1 [expr {round(($core_ly + $bank_height) * $dbu)}]
set y2 [expr {round($north_y * $dbu)}]
[odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] $y1 \
  [expr {round($core_ux * $dbu)}] $y2] setSoft

# ----------------------------------------------------------------------------
# Node SRAMs
# ----------------------------------------------------------------------------
# Data macros 0,1 hold way 0 and 2,3 way 1. Each pair faces a shared channel
# (the first mirrored, pins east, the second pins west), and each way's tag
# stands on the first macro of its pair with its pins on the same channel.
set data_srams [instances_of fakeram7_64x256]
set tag_srams  [instances_of fakeram7_64x28]

# Pair channel from the pins of two data macros and the vertical tracks of
# M3, M5 and M7, less the reserved quarter of M7
set node_pins 0
foreach mterm [[[ord::get_db] findMaster fakeram7_64x256] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr node_pins
  }
}
set vertical_tracks [expr {1.0 / [track_pitch M3] + 1.0 / [track_pitch M5] \
  + (1.0 - 1.0 / $m7_reserved) / [track_pitch M7]}]
set pair_channel [expr {2 * $node_pins / ($channel_share * $vertical_tracks)}]
set pair_channel [expr {ceil($pair_channel / $site_width) * $site_width}]
puts [format "node SRAMs: %d pins a macro, pair channel %.2f um" $node_pins $pair_channel]

set node_y [expr {$strip_y + $strip_band_below}]
set x [expr {$core_lx + $node_start * $core_width}]
set x [expr {round($x / $site_width) * $site_width}]
set pair_gaps {}
foreach way {0 1} {
  set first  [lindex $data_srams [expr {2 * $way}]]
  set second [lindex $data_srams [expr {2 * $way + 1}]]
  place_fixed $first $x $node_y MY
  place_fixed [lindex $tag_srams $way] [expr {$x + $node_width - $tag_width}] \
    [expr {$node_y + $node_height + $macro_gap}] MY
  set x [expr {$x + $node_width + $pair_channel}]
  place_fixed $second $x $node_y R0
  if {$way == 0} {
    lappend pair_gaps [expr {$x + $node_width}] [expr {$x + $node_width + $pair_space}]
  }
  set x [expr {$x + $node_width + $pair_space}]
}
set port_logic_x $x

# The gap between the two pairs is kept free of rows. Cells in it can leave
# only on M6 over the SRAMs on both sides, and the repair buffers that were
# legalised into it shorted there in detailed routing.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
set y1 [expr {round(($node_y - $halo_other) * $dbu)}]
set y2 [expr {round(($node_y + $node_height + $halo_other) * $dbu)}]
set removed 0
foreach {gap_x1 gap_x2} $pair_gaps {
  set x1 [expr {round(($gap_x1 - $halo_other) * $dbu)}]
  set x2 [expr {round(($gap_x2 + $halo_other) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "pair gap: $removed rows removed"

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------
# One M7 track in four, over the whole die, banks included, is blocked for
# routing. The banks route no higher than M6.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set step [expr {round($m7_pitch * $m7_reserved * $dbu)}]
set track [expr {round($m7_offset * $dbu)}]
set reserved 0
while {$track < round($die_width * $dbu)} {
  odb::dbObstruction_create $block $m7 \
    [expr {$track - $half_width}] 0 [expr {$track + $half_width}] [expr {round($die_height * $dbu)}]
  incr reserved
  incr track $step
}
puts "reserved M7 tracks: $reserved"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set strip_range [format "%.3f-%.3f" $strip_y $core_uy]
set channel_range [format "%.3f-%.3f" [expr {$bank_width + 0.5}] [expr {$east_x - 0.5}]]
foreach {prefix side} $pin_sides {
  set ports [port_names ${prefix}*]
  switch -- [lindex $side 0] {
    left    { set region left:$strip_range }
    right   { set region right:$strip_range }
    channel { set region bottom:$channel_range }
    top {
      lassign $side edge from to
      set region [format "top:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
    }
  }
  set_io_pin_constraint -pin_names $ports -region $region
}

# Clock and reset enter at the south-west corner on M7, each on the first
# free track after a reserved one, for the trunk north along the west edge
set m7_pitch_um [track_pitch M7]
set x [expr {$m7_offset + 2 * $m7_pitch_um + $m7_pitch * $m7_reserved}]
foreach name $pin_corner {
  place_pin -pin_name $name -layer M7 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $m7_pitch * $m7_reserved}]
}

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Metadata pin density
# ----------------------------------------------------------------------------
# The metadata pins may take at most half of the M4 and M6 tracks along the
# strip's east edge.
set used {}
foreach bterm [$block getBTerms] {
  if {![string match mdp_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr used [[$box getTechLayer] getName]
    }
  }
}
foreach layer {M4 M6} {
  set tracks [expr {int($strip_height / [track_pitch $layer])}]
  set pins [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
  puts [format "metadata pins on %s: %d of %d tracks (%.0f%%)" $layer $pins $tracks [expr {100.0 * $pins / $tracks}]]
  if {$pins > $tracks / 2} {
    error "metadata pins take over half of the $layer tracks of the east edge"
  }
}
dict for {layer pins} $used {
  if {$layer ni {M4 M6}} {
    error "metadata pins on $layer"
  }
}
