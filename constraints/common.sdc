# ============================================================================
# common.sdc                 Constraints common to every timing mode
# ============================================================================

# The mode file sets clk_period, test_mode_value and scan_en_value before it
# sources this file from the project's root. An empty scan_en_value leaves
# scan_en free.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 35 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode selects the clock of the TAP registers and bypasses the reset
# synchronizer. Each mode holds it at its own value so that only that
# clocking and reset path is timed.
set_case_analysis $test_mode_value [get_ports test_mode]

# OpenSTA passes a clock through an AO22 input even when case analysis holds
# that input's partner at 0, so the TAP register clock multiplexer would carry
# both clocks. The leg that test_mode deselects is disabled (A1 is tck, B1 is
# clk), and the flow, which holds test_mode at 0, keeps the tck leg.
set tap_clock_select [get_cells u_test_access.u_tap_clock_mux.u_select]
if {$test_mode_value eq "1"} {
    set_disable_timing -from A1 -to Y $tap_clock_select
} else {
    set_disable_timing -from B1 -to Y $tap_clock_select
}

# scan_en selects the scan input of every flop and the test enable of every
# clock gate. It is free in the shift mode, because it changes between
# shift and capture at the shift rate, and in the flow. The functional,
# MBIST and capture modes hold it at 0, because it stays 0 through each of
# them.
if {$scan_en_value ne ""} {
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set west_outputs  [get_ports -filter "direction == output" w_*]
set other_outputs [get_ports -filter "direction == output" {e_* tdo scan_out*}]

set_load 10 $west_outputs
set_load 5  $other_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built. Before the tree the reference is the clock itself.
source /opt/signoff/sdc.tcl

set clk_reference [at_mean_arrival clk]
set tck_reference [at_mean_arrival tck]

# West: host fabric across a channel
set west_inputs [get_ports -filter "direction == input" w_*]

set_input_delay  {*}$clk_reference -max 555 $west_inputs
set_input_delay  {*}$clk_reference -min 0   $west_inputs
set_output_delay {*}$clk_reference -max 555 $west_outputs
set_output_delay {*}$clk_reference -min 0   $west_outputs

# East: abutting flit layer
set east_inputs  [get_ports -filter "direction == input"  e_*]
set east_outputs [get_ports -filter "direction == output" e_*]

set_input_delay  {*}$clk_reference -max 445 $east_inputs
set_input_delay  {*}$clk_reference -min 0   $east_inputs
set_output_delay {*}$clk_reference -max 445 $east_outputs
set_output_delay {*}$clk_reference -min 0   $east_outputs

# North: TAP pins at 40% of the tck period
set tap_budget [expr {0.4 * $tck_period}]

set_input_delay  {*}$tck_reference -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tck_reference -min 0           [get_ports {tms tdi}]
set_output_delay {*}$tck_reference -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_reference -min 0           [get_ports tdo]

# North: scan pins at 40% of the clk period of the mode
set scan_budget [expr {0.4 * $clk_period}]

set_input_delay  {*}$clk_reference -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$clk_reference -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0            [get_ports scan_out*]

# North: scan enable at 40% of the shift period. The flow times it on the
# functional clock, so its maximum delay there leaves its paths the rest of
# the shift period, as in the shift mode.
set shift_period 10000

if {$scan_en_value eq ""} {
    set scan_en_budget [expr {$clk_period - (1.0 - 0.4) * $shift_period}]
    set_input_delay {*}$clk_reference -max $scan_en_budget [get_ports scan_en]
    set_input_delay {*}$clk_reference -min 0               [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# tck and clk have no phase relation. They meet only at two-flop
# synchronizers and at status words that a synchronized flag qualifies, so
# each crossing is bounded to one clk period and its hold check is dropped.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# In test_mode the TAP's instruction and data registers are clocked from clk
# through the multiplexer, while tdi and tdo keep their tck budgets, since
# the tester drives and strobes them on tck. tdi into those registers and
# tdo from them then cross between the clocks. Each crossing is bounded, like
# the others, to one clk period on chip, counted after the pin's tck budget,
# and its hold check is dropped by the clock pair above. tms feeds only the
# TAP controller's state flops, which stay on tck in every mode.
if {$test_mode_value eq "1"} {
    set tap_crossing [expr {$tap_budget + $clk_period}]
    set_max_delay $tap_crossing -ignore_clock_latency -from [get_ports tdi] -to [get_clocks clk]
    set_max_delay $tap_crossing -ignore_clock_latency -from [get_clocks clk] -to [get_ports tdo]
}

# rst_n is asynchronous and feeds only the reset synchronizer, or the whole
# clk domain through the bypass in test_mode. Its arrival is bounded to one
# functional clk period and its hold check is dropped.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n is asynchronous and clears only the TAP controller state flops.
# Its release is bounded to half a tck period and its removal check is
# dropped.
set_max_delay [expr {0.5 * $tck_period}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register-file macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_*]
