# ============================================================================
# shift.sdc                  Scan shift mode constraints
# ============================================================================

# scan_en is left free, because it changes between shift and capture at
# the shift rate
set clk_period      10000
set test_mode_value 1
set scan_en_value   ""

source constraints/common.sdc
