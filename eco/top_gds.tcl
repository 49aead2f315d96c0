# ============================================================================
# top_gds.tcl
# The released top's layout streamed again with the changed bank's GDS
# ============================================================================

# The top's database is that of release 1.0: its DEF goes out as GDS with
# the kit's cells and the bank's new layout, as the final stage does it.
set flow_dir $::env(FLOW_DIR)
set level    mtu_top
source $flow_dir/platform.tcl
source $flow_dir/$level.tcl

set layout_dir $::env(LAYOUT_DIR)
set gds_files [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
foreach lef $block_lefs {
  lappend gds_files [file join [file dirname $lef] final.gds]
}
set lef_files [concat [list $tech_lef] $cell_lefs [macro_lefs $sram_masters] $block_lefs]

exec klayout -zz \
  -rd design_def=$layout_dir/final.def \
  -rd out=$layout_dir/final.gds \
  -rd lyt=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join $lef_files] \
  -rd gds=[join $gds_files] \
  -rd empty=$gds_allow_empty \
  -r $flow_dir/stream_gds.py >@ stdout 2>@ stderr
