# ============================================================================
# mtu_bank.toml
# Release 1.1 sign-off configuration of the bank partition
# ============================================================================

# The ECO's run, from the patched copy of the project (eco/eco.mk). It keeps
# every setting of release 1.0 and adds the frozen check against the
# released database.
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

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------
# A functional ECO: the netlist changes, and the router rewires the changed
# nets, so neither the netlist nor any wiring layer is held
[frozen]
start  = "build/mtu_bank/release/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 40 gates that the netlist change takes out, then the two that timing
# repair sized up and legalisation shifted (_28740_, _44168_), as the ECO's
# record lists them
except = ["_31891_", "_32061_", "_32062_", "_36942_", "_39079_", "_39085_",
          "_39090_", "_40122_", "_42956_", "_43012_", "_43051_", "_43057_",
          "_43058_", "_43060_", "_43062_", "_43067_", "_43068_", "_43069_",
          "_43070_", "_43925_", "_43934_", "_43935_", "_43947_", "_43956_",
          "_43967_", "_43972_", "_43976_", "_43977_", "_43978_", "_43981_",
          "_43982_", "_43983_", "_43984_", "_44021_", "_44030_", "_44031_",
          "_44032_", "_44038_", "_44043_", "rebuffer3236",
          "_28740_", "_44168_"]
reason = "release 1.1 changes the line install engine, the miss buffers and the lookup pipeline's status in place; every other cell keeps its place"
