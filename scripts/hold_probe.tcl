# ============================================================================
# hold_probe.tcl             One hold path in the global-route estimate or extracted
# ============================================================================

# Times the earliest path from one start to one end pin at SS, either on a
# global-route database with the flow's layer parasitics (HOLD_PROBE_VIEW=grt)
# or on a routed database with an extraction (HOLD_PROBE_VIEW=final), with
# the sign-off run's SS libraries, a mode's constraints with the port budgets
# taken from the propagated tree, and propagated clocks, as
# scripts/timing_split.tcl does for setup. Run from the project root:
#
#   HOLD_PROBE_VIEW=grt HOLD_PROBE_ODB=.../5_1_grt.odb HOLD_PROBE_FROM='scan_in[7]' \
#   HOLD_PROBE_TO='u_ingress.head_pkt[29]$_DFFE_PP_/SI' HOLD_PROBE_SIGNOFF=build/signoff/NAME \
#       openroad -exit -no_init scripts/hold_probe.tcl
#
# HOLD_PROBE_SDC picks the mode (default constraints/capture.sdc),
# HOLD_PROBE_SPEF the extraction of the final view, and HOLD_PROBE_RC one
# or more layer parasitics files, sourced in order, in place of
# flow/layer_rc.tcl for the grt view (for example flow/layer_rc.tcl and
# flow/grt_rc.tcl for the flow's estimate at global routing, and
# flow/hold_rc.tcl after them for its lower bound).

set project [pwd]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts stderr "hold_probe: $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

set view    [setting HOLD_PROBE_VIEW ""]
set signoff [file normalize [setting HOLD_PROBE_SIGNOFF ""]]
set from    [setting HOLD_PROBE_FROM ""]
set to      [setting HOLD_PROBE_TO ""]
if {$from eq "" || $to eq ""} { fail "HOLD_PROBE_FROM and HOLD_PROBE_TO must be set" }

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7

# The sign-off run keeps its SS list in its timing script
set channel [open [need_file $signoff/timing/func/SS/sta.tcl] r]
set text [read $channel]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> quoted]} { fail "no library list in the sign-off run" }
set libraries [lmap word $quoted { string trim $word \" }]
if {[llength $libraries] < 10} { fail "only [llength $libraries] libraries found" }
suppress_message STA 1212
foreach library $libraries { read_liberty [need_file $library] }

read_db [need_file [setting HOLD_PROBE_ODB ""]]
switch $view {
    grt {
        if {![grt::have_routes]} { fail "the database holds no global routes" }
        foreach file [setting HOLD_PROBE_RC $project/flow/layer_rc.tcl] { source [need_file $file] }
        estimate_parasitics -global_routing
    }
    final { read_spef [need_file [setting HOLD_PROBE_SPEF ""]] }
    default { fail "HOLD_PROBE_VIEW must be grt or final" }
}

set ::clock_tree_built 1
cd $project
source [need_file [setting HOLD_PROBE_SDC constraints/capture.sdc]]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

# The budgets have fixed each net's reduced model, so the parasitics are made again
if {$view eq "final"} { read_spef [setting HOLD_PROBE_SPEF ""] } else { estimate_parasitics -global_routing }

# A port's bus bit is found as written, an instance's brackets escaped
proc one {kind name} {
    set found [get_$kind -quiet $name]
    if {[llength $found] != 1} { set found [get_$kind -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]] }
    if {[llength $found] != 1} { fail "$name matches [llength $found] $kind" }
    return $found
}
set start [expr {[llength [get_ports -quiet $from]] == 1 ? [one ports $from] : [one pins $from]}]
report_checks -path_delay min -from $start -to [one pins $to] -format full_clock_expanded \
    -fields {slew cap fanout net} -digits 4
puts "hold_probe: $view done"
