# ============================================================================
# tap_hold.tcl               Hold repair in test_mode
# ============================================================================

# Sourced by post_cts.tcl after timing repair under the flow constraints.

# The flow constraints hold test_mode at 0, so the paths into the TAP
# registers through the multiplexer's clk leg, which the scan modes time,
# get no hold repair from them (14 synchronizer inputs missed by 282 ps in
# run full-1). The multiplexer is switched to its clk leg for one more hold
# repair, and the flow constraints are then restored.
set tap_mux_cell [get_cells u_test_access.u_tap_clock_mux.u_select]
unset_disable_timing -from B1 -to Y $tap_mux_cell
set_disable_timing -from A1 -to Y $tap_mux_cell
set_case_analysis 1 [get_ports test_mode]
puts "tap_hold.tcl: test_mode, before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "tap_hold.tcl: test_mode, after repair"
report_worst_slack -min -digits 1
unset_disable_timing -from A1 -to Y $tap_mux_cell
set_disable_timing -from B1 -to Y $tap_mux_cell
set_case_analysis 0 [get_ports test_mode]
puts "tap_hold.tcl: flow constraints restored"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
