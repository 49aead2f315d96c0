# ============================================================================
# trunk_layers.tcl
# Clock trunk nets held to the level's clock layers
# ============================================================================

# A trunk net reaches no register, latch, clock gate or SRAM clock pin. The
# global router keeps such nets on the clock layers, but the detailed router
# left short stretches of them on M2 to M5. The layout tool's per-net rule
# holds the detailed router to the range too, pin access aside.
proc hook_is_clock_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [string match fakeram* [$master getName]]
  }
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]
}

set hook_trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [hook_is_clock_sink [$iterm getInst]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    lappend hook_trunk_nets [$net getName]
  }
}
if {[llength $hook_trunk_nets]} {
  set_net_routing -layers $clock_layers [get_nets $hook_trunk_nets]
}
puts "trunk layers: [llength $hook_trunk_nets] nets held to $clock_layers"
