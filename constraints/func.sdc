# ============================================================================
# func.sdc                   Functional mode constraints
# ============================================================================

# scan_en is 0 throughout functional operation
set clk_period      1111
set test_mode_value 0
set scan_en_value   0

source constraints/common.sdc
