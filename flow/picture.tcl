# ============================================================================
# picture.tcl
# Layout picture of a level, cells and macros
# ============================================================================

set flow_dir   $::env(FLOW_DIR)
set level      $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)

source $flow_dir/platform.tcl
source $flow_dir/$level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $sram_masters] $block_lefs] {
  read_lef $lef
}
read_def [file rootname $::env(INPUT_DB)].def

# The viewer leaves out cells smaller than a few pixels, so the picture is
# drawn at about 0.1 um a pixel and then scaled down to a small file.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set large_width [expr {int([$die dx] / $dbu / 0.1)}]
set large $layout_dir/$level.large.png

save_image -width $large_width \
  -display_option {Nets/* false} \
  -display_option [list {Shape Types/Routing/*} false] \
  -display_option {Instances/Physical/* false} \
  -display_option {Tracks/* false} \
  -display_option {Blockages/* false} \
  $large

exec klayout -zz -r $flow_dir/scale_picture.py \
  -rd source=$large -rd target=$layout_dir/$level.png -rd width=720
file delete $large
