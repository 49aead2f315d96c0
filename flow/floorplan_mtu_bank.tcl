# ============================================================================
# floorplan_mtu_bank.tcl
# Bank outline, SRAM columns and north-edge pins
# ============================================================================

set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# Masters and instances of the SRAMs, each kind in name order
proc srams_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
               [expr {[$master getHeight] / double($dbu)}]]
}

set data_srams [srams_of fakeram7_64x256]
set tag_srams  [srams_of fakeram_32x46]
set key_srams  [srams_of fakeram_256x64]
lassign [master_size fakeram7_64x256] data_width data_height
lassign [master_size fakeram_32x46]   tag_width  tag_height
lassign [master_size fakeram_256x64]  key_width  key_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core follows from the netlist at the planned utilisation, with the
# plan's aspect. It must also hold a column of two data and two tag SRAMs.
set core_needed [expr {($cell_area + $macro_area) / $utilisation}]
set core_width  [expr {sqrt($core_needed / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]
set column_height [expr {2 * $data_height + 2 * $tag_height + 3 * $macro_gap}]
if {$core_height < $column_height + $key_height / 2} {
  set core_height [expr {$column_height + $key_height / 2}]
  set core_width  [expr {$core_needed / $core_height}]
}
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width  [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]
set core_lx $margin_left
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# Data macros 0,1 (ways 0,1) and their tags stand in the west column, macros
# 2,3 (ways 2,3) in the east one. Pins are on the macros' left edge, so the
# west column is mirrored to face the logic. In each column the data macro
# at the top is flipped so that both data macros turn their address and
# control pins (the top of the pin edge in R0) to the tags between them.
proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  snap_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
}

set west_x $core_lx
set east_x [expr {$core_ux - $data_width}]
set east_tag_x [expr {$core_ux - $tag_width}]

foreach {column x tag_x flip_top face} [list \
    0 $west_x $west_x      R180 MY \
    1 $east_x $east_tag_x  MX   R0] {
  set top_data    [lindex $data_srams [expr {2 * $column}]]
  set bottom_data [lindex $data_srams [expr {2 * $column + 1}]]
  set first_tag   [lindex $tag_srams  [expr {2 * $column}]]
  set second_tag  [lindex $tag_srams  [expr {2 * $column + 1}]]

  set y [expr {$core_uy - $data_height}]
  place_sram $top_data $x $y $flip_top
  set y [expr {$y - $macro_gap - $tag_height}]
  place_sram $first_tag $tag_x $y $face
  set y [expr {$y - $macro_gap - $tag_height}]
  place_sram $second_tag $tag_x $y $face
  set y [expr {$y - $macro_gap - $data_height}]
  place_sram $bottom_data $x $y $face
}

# Key-ID macros stand back to back on the south edge, pins outward
set middle_x [expr {($core_lx + $core_ux) / 2}]
place_sram [lindex $key_srams 0] [expr {$middle_x - $macro_gap / 2 - $key_width}] $core_ly R0
place_sram [lindex $key_srams 1] [expr {$middle_x + $macro_gap / 2}] $core_ly MY

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each group gets a stretch of the north edge in proportion to its pin count,
# in the order of pin_groups from the west. The inner end is kept for rst_n
# and clk, which are placed by hand.
set group_ports {}
set total_ports 0
foreach prefix $pin_groups {
  set ports {}
  foreach port [get_ports -quiet ${prefix}*] {
    lappend ports [get_name $port]
  }
  set ports [lsort -dictionary $ports]
  lappend group_ports $prefix $ports
  incr total_ports [llength $ports]
}

set span_start [expr {$pin_edge_keep}]
set span_end   [expr {$die_width - $pin_edge_keep - 2.0}]
set span       [expr {$span_end - $span_start}]
set x $span_start
foreach {prefix ports} $group_ports {
  if {[llength $ports] == 0} {
    continue
  }
  set length [expr {$span * [llength $ports] / $total_ports}]
  set_io_pin_constraint -pin_names $ports \
    -region [format "top:%.3f-%.3f" $x [expr {$x + $length}]]
  set_io_pin_constraint -pin_names $ports -group -order
  set x [expr {$x + $length}]
}

set pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch] / double($dbu)}]
set x [expr {floor(($die_width - $pin_edge_keep / 2) / $pitch) * $pitch}]
foreach name [lreverse $pin_inner] {
  place_pin -pin_name $name -layer $pin_layer_vertical \
    -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x - 4 * $pitch}]
}

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks
