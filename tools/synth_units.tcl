# ============================================================================
# synth_units.tcl
# Synthesis with the units kept, for sizes by unit
# ============================================================================

# Words as for synth.tcl. Every module stays as a cell group, optimised over
# its borders, so the units add up to about the flat run's cells.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]

report_cell_usage > $out/units.txt

# Cells, registers and clock gates by unit, the tree unit by its own units
set units {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master]} {
    continue
  }
  set path [lrange [split [get_full_name $cell] /] 0 end-1]
  set unit [expr {[lindex $path 0] eq "u_tree" ? [join [lrange $path 0 1] /] : [lindex $path 0]}]
  if {$unit eq ""} {
    set unit $level
  }
  dict incr units "$unit cells"
  if {[regexp {^(DFF|SDF)} $master]} { dict incr units "$unit registers" }
  if {[regexp {^ICG} $master]} { dict incr units "$unit clock_gates" }
}
set table [open $out/unit_sizes.txt w]
puts $table [format "%-28s %8s %10s %12s" unit cells registers clock_gates]
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]] {
  set figures [lmap name {cells registers clock_gates} {
    expr {[dict exists $units "$unit $name"] ? [dict get $units "$unit $name"] : 0}
  }]
  puts $table [format "%-28s %8d %10d %12d" $unit {*}$figures]
}
close $table
