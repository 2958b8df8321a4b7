# ============================================================================
# shift.sdc                  Scan shift mode constraints
# ============================================================================

set clk_period      10000
set test_mode_value 1
set scan_en_value   ""

source constraints/common.sdc
