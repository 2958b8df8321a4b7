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
