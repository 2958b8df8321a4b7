# ============================================================================
# report_timing.tcl          Functional setup at the slow corner
# ============================================================================

# Run through the flow's 'run' target with STAGE_ODB set, and TREE_BUILT=1
# after clock tree synthesis. Uses the slow corner's views alone and the
# functional mode's own constraints.

set stage [file rootname $::env(STAGE_ODB)]
set report_file $::env(REPORTS_DIR)/${stage}_func_slow.rpt

source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# Once the tree is built, port budgets count from its mean arrival
if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set slvt  0
set flops 0
set scan  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
    incr flops [$master isSequential]
    incr scan [regexp {^SDF} [$master getName]]
}

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set lines [list \
    [format "stage                 %s"      $stage] \
    [format "setup_wns_ps          %.1f"    [sta::time_sta_ui $worst]] \
    [format "setup_tns_ps          %.1f"    [sta::time_sta_ui $total]] \
    [format "core_cells            %d"      $cells] \
    [format "sequential_cells      %d"      $flops] \
    [format "scan_flops            %d"      $scan] \
    [format "slvt_pct              %.1f"    [expr {100.0 * $slvt / max($cells, 1)}]]]
puts [join $lines "\n"]

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_func_slow_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_func_slow_paths.rpt
puts "reports: $report_file and ${stage}_func_slow_paths.rpt"
