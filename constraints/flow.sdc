# ============================================================================
# flow.sdc                   Constraints closed by the implementation flow
# ============================================================================

# Functional clocking with scan_en free, as in the shift mode, so that the
# flow times the shift paths and the scan_en tree beside the functional
# paths.
set clk_period      1111
set test_mode_value 0
set scan_en_value   ""

source constraints/common.sdc
