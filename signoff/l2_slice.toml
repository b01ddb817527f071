# =============================================================================
# l2_slice.toml : sign-off configuration of the slice partition
# =============================================================================
include = "signoff/l2_slice.limits.toml"
design  = "designs/l2_slice.json"
patience = 3

[files]
synth = "build/flow/l2_slice/results/asap7/l2_slice/base/1_2_yosys.v"
odb   = "build/flow/l2_slice/results/asap7/l2_slice/base/6_final.odb"
gds   = "build/flow/l2_slice/results/asap7/l2_slice/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/l2_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2_slice.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every slice port is a flop at its pin, and the top meets it flop to flop,
# so 60% of the period is left outside the slice (derived in the specification).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.666]
output_ns = [0.0, 0.666]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["lnk_req_kind[1]"]
reason = "a slice sends only UPGRADE_S and UPGRADE_O; the third kind, the cluster reset handshake, comes from the link agent, which keeps the same two-bit field"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The SRAM models carry no power; the specification's estimates are drawn
# continuously. The slice is fed over its M6 supply pins.
[power]
macro_mw.fakeram_256x128   = 2.0
macro_mw.fakeram7_64x256   = 2.0
macro_mw.fakeregfile_64x64 = 1.0
