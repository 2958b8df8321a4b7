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
odb   = "$work/results/asap7/gauja_pfe/eco/6_final.odb"
gds   = "$work/results/asap7/gauja_pfe/eco/6_final.gds"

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
# each macro is simulated with the project's two-port model. The kit has one
# view a macro, and the flow writes a copy of it without internal power, so
# that the power check counts each macro at its locked figure alone.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib   = { slow = "$work/lib/fakeregfile_128x64.lib", typical = "$work/lib/fakeregfile_128x64.lib", fast = "$work/lib/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib   = { slow = "$work/lib/fakeregfile_64x64.lib", typical = "$work/lib/fakeregfile_64x64.lib", fast = "$work/lib/fakeregfile_64x64.lib" }

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
lib   = { slow = "$work/lib/fakeregfile_32x46.lib", typical = "$work/lib/fakeregfile_32x46.lib", fast = "$work/lib/fakeregfile_32x46.lib" }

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift and capture modes: test_mode bypasses the reset synchroniser and
# clocks the TAP registers from clk through the test clock multiplexer. tck
# is stopped and the tester holds rst_n, trst_n and tdi through shift and
# capture, so these paths carry no asynchronous event. They are left to the
# scan simulation.
[[crossing]]
scheme = "other"
from   = ["rst_n", "u_test_access.u_tap.state"]
modes  = ["shift", "capture"]
reason = "test_mode routes rst_n straight to the clears and stops tck, so the tester holds both through shift and capture"

[[crossing]]
scheme = "other"
from   = ["tdi"]
to     = ["u_test_access.u_tap.dr_shift", "u_test_access.u_tap.ir_shift"]
modes  = ["shift", "capture"]
reason = "the TAP shift registers are clocked by clk in test mode, and the tester holds tdi through shift and capture"

[[crossing]]
scheme = "other"
from   = ["u_test_access.u_tap.tap_enable"]
modes  = ["shift", "capture"]
reason = "the TAP controller's flops stay on tck, which is stopped in shift and capture, so they are static"

[[crossing]]
scheme = "other"
from   = ["u_test_access.u_tap.tdo_data"]
to     = ["tdo"]
modes  = ["shift", "capture"]
reason = "tdo is not observed during shift and capture"

# Functional and MBIST modes
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.reset_meta"]
modes  = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_test_access.u_tap.state", "u_test_access.u_tap.tap_enable"]
reason = "IEEE 1149.1 resets the TAP controller asynchronously; trst_n is released with tck idle and tms high"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_test_access.u_tap.request", "u_test_access.u_tap.tap_enable"]
to       = ["u_test_access.u_request_sync.stage1"]
gated_by = ["u_test_access.u_tap.tap_enable"]
reason   = "the MBIST request is gated by the dedicated tap_enable flop and synchronised into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test_access.u_mbist.abort_ack", "u_test_access.u_mbist.done_ack", "u_test_access.u_mbist.interrupted"]
reason = "MBIST acknowledges are levels synchronised into tck"

[[crossing]]
scheme = "qualified"
from   = ["u_test_access.u_mbist.fail_flags"]
to     = ["u_test_access.u_tap.status_fail"]
reason = "the fail flags are held once done_ack is raised, and the TAP samples them after the synchronised done"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and the timing models are committed; make views rebuilds them
# from the final database ahead of the sign-off run
[[rebuilt]]
committed = "views/gauja_pfe.lef"
built     = "build/views/gauja_pfe.lef"

[[rebuilt]]
committed = "views/gauja_pfe_SS.lib"
built     = "build/views/gauja_pfe_SS.lib"

[[rebuilt]]
committed = "views/gauja_pfe_TT.lib"
built     = "build/views/gauja_pfe_TT.lib"

[[rebuilt]]
committed = "views/gauja_pfe_FF.lib"
built     = "build/views/gauja_pfe_FF.lib"

[[rebuilt]]
committed = "views/gauja_pfe_SS_min.lib"
built     = "build/views/gauja_pfe_SS_min.lib"

[[rebuilt]]
committed = "views/gauja_pfe_TT_min.lib"
built     = "build/views/gauja_pfe_TT_min.lib"

[[rebuilt]]
committed = "views/gauja_pfe_FF_min.lib"
built     = "build/views/gauja_pfe_FF_min.lib"
