# ============================================================================
# flow.sdc                   Constraints closed by the implementation flow
# ============================================================================

# Functional clocking with scan_en left free, so that the flow times the
# registers behind clock gates and repairs hold on the shift paths at the
# fast corner. The sign-off modes hold scan_en by case analysis.
set clk_period      1111
set test_mode_value 0
set scan_en_value   ""

source constraints/common.sdc
