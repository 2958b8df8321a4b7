# ============================================================================
# gauja_pfe.toml             Sign-off configuration of gauja_pfe
# ============================================================================

include = "signoff/gauja_pfe.limits.toml"
design  = "design.json"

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
