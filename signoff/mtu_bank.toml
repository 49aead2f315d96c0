# ============================================================================
# mtu_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include  = "signoff/mtu_bank.limits.toml"
design   = "designs/mtu_bank.json"
patience = 2

# Layout stage that the run reads (-D layout=NAME picks an earlier one), and
# the build folder (-D build=DIR)
[vars]
layout = "final"
build  = "build"

[files]
synth = "$build/mtu_bank/synth/netlist.v"
def   = "$build/mtu_bank/layout/$layout.def"
gds   = "$build/mtu_bank/layout/$layout.gds"

# ----------------------------------------------------------------------------
# SRAM macros, simulated by the project's own models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# The node tag SRAM of the top, which the top's bench needs around the bank
[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/mtu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/mtu_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every bank port is registered inside the bank, so the top takes most of the
# period: 60% on the way in (flop, wire over a north bank, repeaters) and 50%
# on the way out (wire and the merge mux).
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
