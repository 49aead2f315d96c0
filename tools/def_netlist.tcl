# ============================================================================
# def_netlist.tcl
# Writes the Verilog netlist of a layout DEF
# ============================================================================
# openroad -exit -no_init tools/def_netlist.tcl, with LEVEL, DEF and NETLIST
# set in the environment.

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $sram_masters] $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

write_verilog $::env(NETLIST)
