# ============================================================================
# spares.tcl
# Spare cells for metal-only changes, spread over the core
# ============================================================================

# One group at each point of a grid over the core, at the spare pitch; a
# point under a macro or its halo gets none. The gates' inputs and the
# flop's data input are tied low by the group's own tie cell. The flop is
# clocked by the level's clock, so that it joins the tree and a later change
# needs no new clock wire. Gates and ties are dont_touch. The flop is not,
# since the tree builder stops on a dont_touch sink.
proc spare_points {} {
  global spare_pitch
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set columns [expr {max(1, int(([$core dx]) / $pitch))}]
  set rows    [expr {max(1, int(([$core dy]) / $pitch))}]
  set x_step  [expr {[$core dx] / $columns}]
  set y_step  [expr {[$core dy] / $rows}]
  set keep_out [expr {round(2.0 * $dbu)}]

  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $x_step)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $y_step)}]
      set blocked 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $keep_out && $x < [$box xMax] + $keep_out \
            && $y > [$box yMin] - $keep_out && $y < [$box yMax] + $keep_out} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set tie_master [[ord::get_db] findMaster $spare_tie]
set spare_names {}
set tie_nets {}
set group 0
foreach point [spare_points] {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spare_names [$tie getName]
  lappend tie_nets [$low getName]

  set index 0
  foreach master_name $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    set clocked [expr {[$master findMTerm CLK] ne "NULL"}]
    set name [expr {$clocked ? "spare_${group}_flop_$index" : "spare_${group}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {!$clocked} {
      lappend spare_names $name
    }
    incr index
  }
  incr group
}
global_connect
set_dont_touch $spare_names
set_dont_touch $tie_nets
puts "spare groups: $group, each of [llength $spare_cells] cells and a tie"
