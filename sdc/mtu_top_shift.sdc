# ============================================================================
# mtu_top_shift.sdc
# Scan shift mode: tester clock of 10 ns
# ============================================================================

# Shift mode holds scan shift and scan mode on, so the registers load their
# scan inputs and scan_mode keeps every reset inactive and every clock gate
# open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set ::scan_shift 1
source [file join [file dirname [info script]] mtu_top.sdc]
