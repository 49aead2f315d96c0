# ============================================================================
# padding.tcl
# One site of padding beside every wide-input cell
# ============================================================================

# Masters with five or more signal inputs, found in the loaded libraries
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] || ![$master isCore]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}

set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: [llength $padded_masters] masters with five or more inputs"
