# ============================================================================
# gauja_pfe.limits.toml      Gauja-PFE sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"

# Planned size is about 50,000 cells. The ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 100000

# 3% per rail at 1.25 times the workload power. Static drop is linear in
# current, so this is 2.4% at the workload power itself.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist", "capture"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "mbist", "shift", "capture"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# West: host fabric across a channel. No minimum delay is given, so hold is
# checked with none.
[[timing.port]]
name      = ["w_*"]
modes     = ["func", "mbist", "shift", "capture"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# East: abutting flit layer
[[timing.port]]
name      = ["e_*"]
modes     = ["func", "mbist", "shift", "capture"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# North: test pins, 40% of the period of the clock that times them
[[timing.port]]
name       = ["tms", "tdi", "tdo", "scan_in*", "scan_out*"]
modes      = ["func", "mbist", "shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# North: scan enable. It changes between shift and capture at the shift
# rate and is held constant within each at-speed mode, so its budget is 40%
# of the shift period and it is timed in the shift mode.
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_pct = [0.0, 40.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Clocks, resets and static test controls
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each macro is counted as reading and writing every cycle
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64  = 2.0
macro_mw.fakeregfile_32x46  = 2.0

# ----------------------------------------------------------------------------
# Throughput, latency and MBIST
# ----------------------------------------------------------------------------

# Sustained stream at a remote round trip of twice the in-flight count:
# one response beat per cycle and one 64 B read every two cycles.
[[goal]]
figure = "bench_rsp_beats_per_kcycle"
min    = 999

[[goal]]
figure = "bench_east_reads_per_kcycle"
min    = 499

# Uncontended latency in clk cycles
[[goal]]
figure = "bench_req_to_east_cycles"
max    = 6

[[goal]]
figure = "bench_ret_to_rsp_cycles"
max    = 8

# MBIST of all macros, started and read through the TAP
[[goal]]
figure = "bench_mbist_cycles"
max    = 19999

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: 53% utilization at 2:1 gives a die of
# 212.22 x 106.11 um
[[goal]]
figure = "die_area_um2"
min    = 22518
max    = 22519
