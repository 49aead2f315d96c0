# ============================================================================
# mtu_top.toml
# Release 1.1 sign-off configuration of the top level
# ============================================================================

# The ECO's run, from the patched copy of the project (eco/eco.mk). It keeps
# every setting of release 1.0 and adds the frozen check against the
# released database.
include  = "signoff/mtu_top.limits.toml"
design   = "designs/mtu_top.json"
patience = 3

# Layout stage that the run reads (-D layout=NAME picks an earlier one), the
# build folder (-D build=DIR) and the folder of the bank's views
[vars]
layout     = "final"
build      = "build"
bank_views = "build/mtu_bank/layout"

[files]
synth = "$build/mtu_top/synth/netlist.v"
def   = "$build/mtu_top/layout/$layout.def"
gds   = "$build/mtu_top/layout/$layout.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# SRAMs of the kit, simulated by the project's own models. The bank's three
# kinds are listed here too, since the bank's RTL runs inside the top.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# Bank partition, hardened and signed off at its own level. Each corner's
# view is written in a session of its own.
[[macro]]
name = "mtu_bank"
lef  = "$bank_views/mtu_bank.lef"
gds  = "$bank_views/final.gds"
lib  = { slow = "$bank_views/mtu_bank_slow.lib", typical = "$bank_views/mtu_bank_typical.lib", fast = "$bank_views/mtu_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/mtu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/mtu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Scan ports keep their shift budget in functional mode, against the clock
# of their chain
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name   = ["*"]
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cxl_rd_req_addr[0]", "cxl_rd_req_addr[1]", "cxl_rd_req_addr[2]",
          "cxl_rd_req_addr[3]", "cxl_rd_req_addr[4]", "cxl_rd_req_addr[5]",
          "cxl_wr_req_addr[0]", "cxl_wr_req_addr[1]", "cxl_wr_req_addr[2]",
          "cxl_wr_req_addr[3]", "cxl_wr_req_addr[4]", "cxl_wr_req_addr[5]"]
reason = "byte offset within the 64-byte line, which the lookup ignores (interface specification, section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte offset within a 32-bit register, ignored as the interface specification states (section 2.6)"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the access starts in the setup phase on psel; its answer crosses to the core and back, at least four APB cycles, so pready never rises before the access phase"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_apb_slave.request_q*"]
reason = "request of the four-phase register handshake, from the APB domain to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_core_regs.core_acknowledge*", "u_apb_regs.u_core_regs.core_irq*", "u_core_reset_sync.stage_2*"]
reason = "acknowledge of the register handshake, interrupt level and core reset state, from the core to the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_apb_slave.cross_write*", "u_apb_regs.u_apb_slave.cross_address*"]
reason = "access held in the APB domain while the request is raised, loaded in the core only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_core_regs.core_read_data*", "u_apb_regs.u_core_regs.core_error*"]
reason = "read data and error held in the core while the acknowledge is raised, loaded in the APB domain only after the acknowledge synchroniser"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------
# The top's DEF is release 1.0's file as it is, and the sign-off command
# refuses a DEF start that is the final layout itself. The start is
# therefore release 1.0's final netlist, against which the ports, every cell
# and connection, the clock tree and the logic are held.
[frozen]
start  = "build/mtu_top/release/final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "release 1.1 changes only the bank partition, whose pins and abstract stay as they are"
