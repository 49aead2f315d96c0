# ============================================================================
# mtu_top_func.sdc
# Functional mode: scan held off
# ============================================================================

# Functional mode holds scan shift and scan mode off, so the scan muxes pass
# their data inputs and the clock gates and resets work as in the RTL.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set ::scan_shift 0
source [file join [file dirname [info script]] mtu_top.sdc]
