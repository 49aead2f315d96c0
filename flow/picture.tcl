# ============================================================================
# picture.tcl
# Layout picture of the placed level
# ============================================================================

set flow_dir   $::env(FLOW_DIR)
set level      $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)

source $flow_dir/platform.tcl
source $flow_dir/$level.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach {lef lib} [concat [macro_views $sram_masters] $block_views] {
  read_lef $lef
}
read_def [file rootname $::env(INPUT_DB)].def

# Cells and macros, without the supply nets
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $layout_dir/$level.png
