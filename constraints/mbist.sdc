# ============================================================================
# mbist.sdc                  Memory test mode constraints
# ============================================================================

# The memory test runs on the functional clock with the same clocking and
# ports as functional use, so only the mode name differs. scan_en stays 0
# while a memory test runs.
set clk_period      1111
set test_mode_value 0
set scan_en_value   0

source constraints/common.sdc
