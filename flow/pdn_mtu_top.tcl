# ============================================================================
# pdn_mtu_top.tcl
# Top grid: node SRAM straps, M7 to M9, banks
# ============================================================================

# ----------------------------------------------------------------------------
# Node SRAMs
# ----------------------------------------------------------------------------
dict for {master strap} $sram_m5_straps {
  add_pdn_stripe -grid $master -layer M5 \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  add_pdn_connect -grid $master -layers {M5 M6}
}

# ----------------------------------------------------------------------------
# M7 straps
# ----------------------------------------------------------------------------
# A strap stands in the gap after reserved track m (x = offset + 0.256 m),
# centred half a reservation period from it; the strap's -offset is its
# centre. VDD starts at m = 10, clear of the clock and reset pins in the
# south-west corner, and VSS follows half a strap pitch later.
set period [expr {$m7_pitch * $m7_reserved}]
set first_gap 10
set m7_vdd_centre [expr {$m7_offset + $first_gap * $period + $period / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
  -pitch $m7_strap_pitch -offset $m7_vdd_centre -starts_with POWER

# ----------------------------------------------------------------------------
# M8 and M9 straps
# ----------------------------------------------------------------------------
add_pdn_stripe -grid core -layer M8 \
  -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
  -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset]
add_pdn_stripe -grid core -layer M9 \
  -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset]

add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# A bank's supply pins are its M6 straps. Each bank has a grid of its own
# whose M7 straps stand at the sparser bank pitch, on the same gaps as the
# core's, and the core's straps stop at the banks' halo. Over a bank M7 is
# the only layer that the top's wires have, and at the strip's pitch the
# detailed router left thousands of shorts there. A macro grid counts its
# offset from the bank's edge.
set bank_half_pitch [expr {$m7_bank_pitch / 2}]
set edge_step       [expr {$m7_edge_pitch / 2}]
set edge_ratio      [expr {round($bank_half_pitch / $edge_step)}]
set micron          [expr {double([$block getDbUnitsPerMicron])}]

proc gap_centre {gap} {
  global m7_offset period
  return [expr {$m7_offset + $gap * $period + $period / 2}]
}

proc gap_at {x} {
  global m7_offset period
  return [expr {round(($x - $m7_offset - $period / 2) / $period)}]
}

dict for {name place} $bank_places {
  set box [[$block findInst $name] getBBox]
  set bank_x     [expr {[$box xMin] / $micron}]
  set bank_right [expr {[$box xMax] / $micron}]
  set bank_width [expr {$bank_right - $bank_x}]
  set steps [expr {int(ceil(($bank_x - $m7_vdd_centre) / $bank_half_pitch))}]
  set first_net [expr {$steps % 2 ? "GROUND" : "POWER"}]
  set first_offset [expr {$m7_vdd_centre + $steps * $bank_half_pitch - $bank_x}]
  set grid bank_$name
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $name \
    -halo [list $halo_other $halo_other $halo_other $halo_other]
  add_pdn_stripe -grid $grid -layer M7 -width $m7_strap_width \
    -spacing [expr {$bank_half_pitch - $m7_strap_width}] -pitch $m7_bank_pitch \
    -offset $first_offset -starts_with $first_net
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

  # Edge bands
  # Band straps fill the gaps between those above, the nets still in turn,
  # since a bank half pitch holds an odd number of edge steps.
  set low  [expr {$bank_x + ($bank_x < $edge_step ? $m7_west_clear : $m7_edge_clear)}]
  set high [expr {$bank_right - $m7_edge_clear}]
  set span {0.0 0.0}
  if {[dict exists $m7_dense_spans $name]} {
    set span [dict get $m7_dense_spans $name]
  }
  set main_gaps {}
  set straps {}
  set first_step [expr {int(ceil(($low - $bank_x - $first_offset) / $edge_step))}]
  set last_step  [expr {int(floor(($high - $bank_x - $first_offset) / $edge_step))}]
  for {set step $first_step} {$step <= $last_step} {incr step} {
    set gap [gap_at [expr {$bank_x + $first_offset + $step * $edge_step}]]
    if {$step % $edge_ratio == 0} {
      lappend main_gaps $gap
      continue
    }
    set offset [expr {$first_offset + $step * $edge_step}]
    set own_x [expr {[lindex $place 2] eq "MY" ? $bank_width - $offset : $offset}]
    set gap_start [expr {$first_offset + floor($step / double($edge_ratio)) * $bank_half_pitch}]
    if {$gap_start >= $m7_edge_band && $gap_start + $bank_half_pitch <= $bank_width - $m7_edge_band
        && ($own_x < [lindex $span 0] || $own_x > [lindex $span 1])} {
      continue
    }
    dict set straps $gap [expr {($step % 2 == 0) == ($first_net eq "POWER") ? "VDD" : "VSS"}]
  }

  # The bank's outermost supply columns are VSS on both sides, so the gap
  # next to each edge takes VSS and the second one inside it VDD. Band
  # straps beside them give way.
  set outer_low  [expr {int(ceil(($low - $m7_offset - $period / 2) / $period))}]
  set outer_high [expr {int(floor(($high - $m7_offset - $period / 2) / $period))}]
  set pairs [list $outer_low VSS [expr {$outer_low + 2}] VDD \
    $outer_high VSS [expr {$outer_high - 2}] VDD]
  foreach {gap net} $pairs {
    if {$gap in $main_gaps || [expr {$gap - 1}] in $main_gaps || [expr {$gap + 1}] in $main_gaps} {
      continue
    }
    dict unset straps [expr {$gap - 1}]
    dict unset straps [expr {$gap + 1}]
    dict set straps $gap $net
  }

  dict for {gap net} $straps {
    add_pdn_stripe -grid $grid -layer M7 -width $m7_strap_width -nets $net \
      -pitch $m7_bank_pitch -number_of_straps 1 \
      -offset [expr {[gap_centre $gap] - $bank_x}]
  }
  puts "$name: [dict size $straps] M7 straps in the edge bands"
}

# ----------------------------------------------------------------------------
# Room for the router
# ----------------------------------------------------------------------------
# Hard placement blockages, laid row by row around the taps and end caps
# that the floorplan has fixed, since a fixed cell under a blockage fails the
# placement check.
set dbu       [$block getDbUnitsPerMicron]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set core      [$block getCoreArea]

set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc block_row_piece {row x1 x2} {
  global block fixed_cells site_step
  set box [$row getBBox]
  set pieces [list [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]]
  if {[dict exists $fixed_cells [$box yMin]]} {
    foreach cell [dict get $fixed_cells [$box yMin]] {
      lassign $cell a b
      set left {}
      foreach piece $pieces {
        lassign $piece c d
        if {$b <= $c || $d <= $a} {
          lappend left $piece
          continue
        }
        if {$c < $a} { lappend left [list $c $a] }
        if {$b < $d} { lappend left [list $b $d] }
      }
      set pieces $left
    }
  }
  set count 0
  foreach piece $pieces {
    lassign $piece c d
    if {$d - $c >= $site_step} {
      odb::dbBlockage_create $block $c [$box yMin] $d [$box yMax]
      incr count
    }
  }
  return $count
}

# Each core M5 strap pair joins the M2 rails by a via stack at every rail,
# whose M3 and M4 pads close the vertical escape of a cell pin below it.
# Cells there left the router no room where the row channel and the strip
# are crowded, so the rows under each pair, a site either side, are blocked
# there.
set south_top [[[$block findInst u_bank_2] getBBox] yMax]
set north_low [[[$block findInst u_bank_0] getBBox] yMin]
set north_top [[[$block findInst u_bank_0] getBBox] yMax]
set pair_width [expr {round((2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]) * $dbu)}]
set pitch      [expr {round([dict get $m5_strap pitch] * $dbu)}]
set pieces 0
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {!(($y >= $south_top && $y < $north_low) || $y >= $north_top)} {
    continue
  }
  set x [expr {[$core xMin] + round([dict get $m5_strap offset] * $dbu)}]
  for {} {$x < [[$row getBBox] xMax]} {incr x $pitch} {
    incr pieces [block_row_piece $row [expr {$x - $site_step}] [expr {$x + $pair_width + $site_step}]]
  }
}
puts "strap columns: $pieces row pieces closed to cells"

# A lane along each node SRAM's pin edge is closed to cells too. Nets that
# cross the macro on M6 drop to its M4 pins there, and buffers legalised
# against the edge left them no room (M6 shorts at the pin edges).
set lane [expr {round($pin_lane * $dbu)}]
set pieces 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - $lane}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $lane}]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]
        && [$row_box xMin] < $x2 && $x1 < [$row_box xMax]} {
      incr pieces [block_row_piece $row $x1 $x2]
    }
  }
}
puts "pin lanes: $pieces row pieces closed to cells"
