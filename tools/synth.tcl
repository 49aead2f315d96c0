# ============================================================================
# synth.tcl
# Slow-corner synthesis of one level
# ============================================================================

# Words: LEVEL OUT_FOLDER THREADS [VT ..] [-G NAME=VALUE ..] [-L MACRO_LIB ..]
set level   [lindex $argv 0]
set out     [lindex $argv 1]
set threads [lindex $argv 2]

set flavours   {}
set parameters {}
set macro_libs {}
set next ""
foreach word [lrange $argv 3 end] {
  switch -- $word {
    -G      { set next parameters }
    -L      { set next macro_libs }
    default {
      if {$next eq ""} { lappend flavours $word } else { lappend $next $word; set next "" }
    }
  }
}
if {![llength $flavours]} { set flavours {L R} }

set_thread_count $threads
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells at SS first, since the first file sets the units (ps, fF);
# the SRAM views are in ns and come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt $flavours {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
if {"R" ni $flavours} {
  # The clock gate wrapper instantiates the RVT ICG cell
  lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}

set srams(mtu_bank) {fakeram7_64x256 fakeram_256x64 fakeram_32x46}
set srams(mtu_top)  {fakeram7_64x256 fakeram7_64x28}
foreach sram $srams($level) {
  lappend libs $lib_dir/$sram.lib
}
set libs [concat $libs $macro_libs]

read_liberty $libs

set lib_list [open $out/libs.txt w]
puts $lib_list [join $libs \n]
close $lib_list

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the
# floorplan. The weakest cells are barred as in the platform.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set packages rtl/common/mtu_pkg.sv
foreach file [lsort [glob rtl/*/*_pkg.sv]] {
  if {$file ni $packages} { lappend packages $file }
}
switch -- $level {
  mtu_bank { set sources [lsort [glob rtl/common/*.sv rtl/bank/*.sv]] }
  mtu_top  { set sources [lsort [glob rtl/*/*.sv]] }
  default  { error "unknown level $level" }
}
set files $packages
foreach file $sources {
  if {$file ni $files} { lappend files $file }
}

set options [list -top $level]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
if {$level eq "mtu_top"} {
  # The bank is hardened on its own and placed as a macro
  lappend options -blackbox mtu_bank
}
read_rtl {*}$options $files

set file_list [open $out/files.txt w]
puts $file_list [join $files \n]
close $file_list

# Registers keep the names and the count of the RTL, so that sign-off can
# pair them with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir [file dirname $::env(SIGNOFF_HELPER)] sdc/$level.sdc

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/netlist.v
write_reference -findings $out/reference.findings $out/reference.v

report_results                     > $out/results.txt
report_checks -path_count 20       > $out/paths.txt
report_cell_usage                  > $out/cell_usage.txt
report_check_types -violators      > $out/design_rules.txt

# Cell count by kind and threshold flavour, for the size and SLVT targets
set counts [dict create cells 0 registers 0 clock_gates 0 macros 0 buffers 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
  if {[regexp {^(DFF|SDF)} $master]} { dict incr counts registers }
  if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV|TIE)} $master]} { dict incr counts buffers }
}
set summary [open $out/cell_summary.txt w]
dict for {name value} $counts {
  puts $summary [format "%-10s %7d" $name $value]
}
puts $summary [format "%-10s %7.1f%%" slvt_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $summary
