# ============================================================================
# cts_mtu_top.tcl
# Top clock trunk from the corner pin, strip tree below it
# ============================================================================

# The trunk is built by hand: from the clock pin at the south-west corner up
# the west edge on M7 to the root buffer in the row channel, east along the
# row channel on M6 to the channel crossing, and from there to the south
# banks beside it and up the column channel to the north banks and the
# strip. The tree builder then builds the strip's own tree below the trunk.

set dbu [$block getDbUnitsPerMicron]

proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Trunk places
# ----------------------------------------------------------------------------
set south_west [box_of u_bank_2]
set south_east [box_of u_bank_3]
set north_west [box_of u_bank_0]
set row_y      [expr {([$south_west yMax] + [$north_west yMin]) / 2}]
set crossing_x [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set strip_y    [expr {[$north_west yMax] + round(1.0 * $dbu)}]
set offset     [expr {round(3.0 * $dbu)}]

set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
set root_x     [expr {[$port_box xMin] + round(1.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------------
set clock_net [$clock_port getNet]
set bank_pins {}
set strip_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] in {u_bank_0 u_bank_1 u_bank_2 u_bank_3}} {
    dict set bank_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend strip_pins $iterm
  }
}
foreach iterm [concat [dict values $bank_pins] $strip_pins] {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk buffers and nets
# ----------------------------------------------------------------------------
set row_net    [new_net clock_trunk_row]
set column_net [new_net clock_trunk_column]
set south_net  [new_net clock_banks_south]
set north_net  [new_net clock_banks_north]
set strip_net  [new_net clock_strip]

set trunk_cells [list \
  [new_buffer clock_root     $trunk_buffer $root_x $row_y $clock_net $row_net] \
  [new_buffer clock_crossing $trunk_buffer [expr {$crossing_x - $offset}] $row_y $row_net $column_net] \
  [new_buffer clock_south    $trunk_buffer [expr {$crossing_x + $offset}] $row_y $column_net $south_net] \
  [new_buffer clock_north    $trunk_buffer [expr {$crossing_x - $offset}] $strip_y $column_net $north_net] \
  [new_buffer clock_strip_root $trunk_buffer [expr {$crossing_x + $offset}] $strip_y $column_net $strip_net]]

[dict get $bank_pins u_bank_2] connect $south_net
[dict get $bank_pins u_bank_3] connect $south_net
[dict get $bank_pins u_bank_0] connect $north_net
[dict get $bank_pins u_bank_1] connect $north_net
foreach iterm $strip_pins {
  $iterm connect $strip_net
}
global_connect
detailed_placement

# Trunk wires at double width and spacing, and the trunk left as built
lassign $trunk_rule width spacing
create_ndr -name clock_trunk -width [list $trunk_layers $width] -spacing [list $trunk_layers $spacing]
foreach net [list $clock_net $row_net $column_net $south_net $north_net] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_dont_touch [lmap net [list $clock_net $row_net $column_net $south_net $north_net] { $net getName }]

# ----------------------------------------------------------------------------
# Strip tree, and the APB clock's own
# ----------------------------------------------------------------------------
# The tree builder leaves the trunk as it is, since it is marked dont_touch,
# and builds below clock_strip. It is given no list of nets: with one it
# would build nothing behind the clock gates that are not listed, and would
# not balance the gated branches. It balances the strip's registers against
# the banks' clock pins plus the tree inside each bank, as their Liberty
# gives it.
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span \
  -max_skew $cts_max_skew

# ----------------------------------------------------------------------------
# Bank clock pins against the strip's registers
# ----------------------------------------------------------------------------
# The banks' registers should see the clock when the strip's registers do,
# so that the port budgets, which count from the mean over all registers,
# suit both, and the north and south banks agree. The bank's final layout
# reports its registers' mean latency behind its clock pin. Each branch gets
# a chain of mid-sized buffers after its trunk buffer, one stage at least,
# and more while its pins come before the strip's mean less that latency. The ECO stage sizes the chains again on the routed wires
# (clock_chains.tcl), so a mid size leaves room both ways.
source $flow_dir/clock_chains.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc move_bank_clocks {banks net} {
  foreach name $banks {
    set pin [[[ord::get_db_block] findInst $name] findITerm clk]
    $pin disconnect
    $pin connect $net
  }
}

set strip_mean [strip_register_mean]
set target [expr {$strip_mean - [bank_latency $bank_views/reports/register_latency.rpt]}]
puts [format "clock chains: strip register mean %.1f ps, pin target %.1f ps" $strip_mean $target]

# The branch nets are dont_touch, which bars new connections, until the
# chains are built
dict for {branch banks} $clock_pin_branches {
  [$block findNet clock_banks_$branch] setDoNotTouch 0
}

set delay_cells {}
set step_master [lindex $clock_pin_buffers $clock_pin_chain_size]
dict for {branch banks} $clock_pin_branches {
  set last_net [$block findNet clock_banks_$branch]
  set location [[$block findInst clock_$branch] getLocation]
  set arrival [pin_arrival $banks]
  puts [format "clock chains: %s %.1f ps before" $branch $arrival]
  set stage 0
  while {($stage == 0 || $target - $arrival > $clock_pin_tolerance) && $stage < $clock_pin_stages} {
    set net [new_net clock_banks_${branch}_$stage]
    set inst [new_buffer clock_${branch}_delay_$stage $step_master \
      [lindex $location 0] [lindex $location 1] $last_net $net]
    move_bank_clocks $banks $net
    estimate_parasitics -placement
    set trial [pin_arrival $banks]

    # A stage that overshoots by more than it closes is taken out again,
    # but for the first, which the ECO needs in order to size the branch
    if {$stage > 0 && $trial - $target > $target - $arrival} {
      move_bank_clocks $banks $last_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts [format "clock chains: %s stage %d would overshoot to %.1f ps" $branch $stage $trial]
      break
    }
    lappend delay_cells $inst
    set arrival $trial
    puts [format "clock chains: %s stage %d, %.1f ps" $branch $stage $arrival]
    set last_net $net
    incr stage
  }
  if {$target - $arrival > $clock_pin_tolerance} {
    puts [format "clock chains: WARNING %s stops %.1f ps before its target after %d stages" \
      $branch [expr {$target - $arrival}] $stage]
  }
}
detailed_placement
foreach inst $delay_cells {
  $inst setPlacementStatus FIRM
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
set_dont_touch [lmap branch [dict keys $clock_pin_branches] { string cat clock_banks_ $branch }]
if {[llength $delay_cells]} {
  set_dont_touch [lmap inst $delay_cells { $inst getName }]
  set_dont_touch [lmap inst $delay_cells { [[$inst findITerm Y] getNet] getName }]
}
estimate_parasitics -placement
dict for {branch banks} $clock_pin_branches {
  puts [format "clock chains: %s %.1f ps after, target %.1f ps" $branch [pin_arrival $banks] $target]
}
