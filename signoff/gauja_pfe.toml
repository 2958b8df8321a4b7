# ============================================================================
# gauja_pfe.toml             Sign-off configuration of gauja_pfe
# ============================================================================

# The bump map is written by the flow from the floorplan: one checkerboard
# array of VDD and VSS at a 50 um pitch, each bump as points across its pad
include = ["signoff/gauja_pfe.limits.toml", "signoff/gauja_pfe.bumps.toml"]
design  = "design.json"

# Long runs at 50,000 cells and four modes
patience = 3

# The flow's work folder; a trial run can point elsewhere with -D work=...
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/gauja_pfe/base/1_2_yosys.v"
odb   = "$work/results/asap7/gauja_pfe/base/6_final.odb"
gds   = "$work/results/asap7/gauja_pfe/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's register-file models have the wrong ports or OR their writes, so
# each macro is simulated with the project's two-port model.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan flops, chains and lockup latches are added on the placed database.
# Functional comparisons hold the test inputs at 0; the shift and capture
# modes are covered by the project's scan shift simulation.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# The lockup latches join scan chains where they cross clock trees
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between clock trees on the scan chains"
