# =============================================================================
# nettle_l2.toml : sign-off configuration of the cluster top
# =============================================================================
include = ["signoff/nettle_l2.limits.toml", "flow/nettle_l2/power_sources.toml"]
design  = "designs/nettle_l2.json"
patience = 4

[files]
synth = "build/flow/nettle_l2/results/asap7/nettle_l2/base/1_2_yosys.v"
odb   = "build/flow/nettle_l2/results/asap7/nettle_l2/base/6_final.odb"
gds   = "build/flow/nettle_l2/results/asap7/nettle_l2/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nettle_l2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nettle_l2.sdc"]

# -----------------------------------------------------------------------------
# Macros and their simulation models
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "l2_slice"
lef  = "build/flow/l2_slice/results/asap7/l2_slice/base/l2_slice.lef"
gds  = "build/flow/l2_slice/results/asap7/l2_slice/base/6_final.gds"
lib  = { slow = "build/views/l2_slice_slow.lib", fast = "build/views/l2_slice_fast.lib", typical = "build/views/l2_slice_typical.lib" }

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["apb_rst_n"]
reason = "APB reset pin, asynchronous to apb_clk, synchronized before use"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
reason = "core reset pin, asynchronous to clk, synchronized before use"

# APB read handshake (Nettle-L2 specification, section 6.1)
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.count_enable", "u_apb_regs.read_request", "u_apb_regs.read_ack", "u_link_agent.core_ready"]
reason = "levels of the APB read handshake and the counters' enable and the link's ready, each into a sync_2ff of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_index"]
to     = ["u_apb_regs.core_hold"]
reason = "the register index stays still while read_request is high; core_hold is clocked through a clock gate whose enable (capture) follows read_request's synchronizer in clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_hold"]
to     = ["u_apb_regs.apb_prdata"]
reason = "core_hold stays still while read_ack is high; apb_prdata takes it only when core_done, which follows read_ack's synchronizer in apb_clk, is high"

# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB registers are 32-bit words, and the byte offset within a word is ignored (Nettle-L2 Interface Specification, section 7.1)"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
