# ============================================================================
# grt_hold.tcl               Hold repair at global routing on a lower bound
# ============================================================================
#
# Sourced after global routing (POST_GLOBAL_ROUTE_TCL, given by the
# Makefile's route target), once the flow has repaired setup and hold on
# the estimate of flow/layer_rc.tcl and flow/grt_rc.tcl. It first repairs
# slew, capacitance and fanout once more and splits the clock leaves that
# are over the clock-pin slew limit (flow/grt_clock_split.tcl).
#
# That estimate is made not optimistic for setup, which makes it optimistic
# for hold: the scan input scan_in[7] reached its chain head with 0.04 ps of
# hold at SS in run full-4, against +26.7 ps estimated, because its 113 um
# port net extracted at 11.05 fF against 20.2 fF estimated (run full-4,
# section 4). Here the wires of the fast corner are estimated once more at
# the lower bound of flow/hold_rc.tcl, and hold is repaired to
# GRT_HOLD_MARGIN ps. The slow corner keeps the flow's estimate, on which
# the repair keeps setup at SETUP_SLACK_MARGIN ps: with the lower bound at
# both corners, setup looked 74 ps safer than on the flow's estimate and a
# hold buffer went onto the scan_en tree, 55.8 ps into a setup miss (first
# trial of run full-5).
#
# Paths from scan_en are repaired with the others. The flow gives them the
# shift period less the 40% budget, as the shift mode does, so hold buffers
# on the scan_en tree cost no setup.
#
# The new buffers are placed and globally routed, the flow's estimate is
# restored at both corners, and the guides are written again. If the worst
# setup slack on the flow's estimate fell by more than 1 ps, setup is
# repaired once more on that estimate, and the stage stops if it is still
# more than 1 ps lower.

set here [file dirname [file normalize [info script]]]
foreach name {GRT_HOLD_MARGIN SETUP_SLACK_MARGIN PRE_GLOBAL_ROUTE_TCL LAYER_PARASITICS_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "grt_hold: $name is not set" }
}

proc grt_hold_report {label} {
    puts "grt_hold: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

set setup_before [sta::worst_slack_cmd max]
grt_hold_report "flow's estimate before the repair"

# Second design repair. The flow's own repair splits each net over the load
# bound with BUFx2 buffers and leaves the nets of those buffers unrepaired:
# in run full-8 six of them drove 64 loads each at up to 422 ps on this
# estimate and reached 376 ps at SS once routed.
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_design.rpt
estimate_parasitics -global_routing
grt_hold_report "flow's estimate after the second design repair"

# Clock leaves over the clock-pin slew limit are split next, so that the
# hold repair sees the tree as it will be routed
source $here/grt_clock_split.tcl
grt_hold_report "flow's estimate after the clock leaf split"

source $here/hold_rc.tcl
estimate_parasitics -global_routing
grt_hold_report "lower bound at the fast corner before the repair"

log_cmd repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Legalize the new buffers and route their nets, as the flow does after
# its own repair
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt

estimate_parasitics -global_routing
grt_hold_report "lower bound at the fast corner after the repair"

# The flow's estimate again, for the reports and the database
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
grt_hold_report "flow's estimate after the repair"

proc grt_hold_setup_lost {before} {
    set after [sta::worst_slack_cmd max]
    puts [format "grt_hold: worst setup slack %.3f ps before the repair, %.3f ps after" \
              [expr {$before * 1e12}] [expr {$after * 1e12}]]
    return [expr {$after < $before - 1e-12}]
}

if {[grt_hold_setup_lost $setup_before]} {
    log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -skip_buffer_removal -verbose
    log_cmd global_route -start_incremental
    log_cmd detailed_placement
    log_cmd global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold_setup.rpt
    estimate_parasitics -global_routing
    grt_hold_report "flow's estimate after the setup repair"
    if {[grt_hold_setup_lost $setup_before]} { error "grt_hold: the hold repair cost setup" }
}

write_guides $::env(RESULTS_DIR)/route.guide
