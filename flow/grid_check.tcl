# ============================================================================
# grid_check.tcl             Power grid check on placed cells
# ============================================================================

# Every placed cell, tap and macro must reach both supply nets through the
# grid. Runs after detailed placement, when no cell is left unplaced.

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}
