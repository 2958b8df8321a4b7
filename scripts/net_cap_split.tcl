# ============================================================================
# net_cap_split.tcl          Wire capacitance of every net, estimate or extracted
# ============================================================================
#
# Writes one line per net with two or more pins: name, pin count, wire
# capacitance in fF. NET_CAP_VIEW=grt reads a global-route database and
# estimates its parasitics from its guides with flow/layer_rc.tcl and the
# files in NET_CAP_RC; NET_CAP_VIEW=final reads a routed database and an
# extraction (NET_CAP_SPEF). NET_CAP_LIBS lists the libraries, NET_CAP_ODB
# the database, NET_CAP_OUT the file written. Run with openroad -exit.

proc fail {message} { puts stderr "net_cap_split: $message"; exit 1 }
proc need_file {path} { if {![file readable $path]} { fail "cannot read $path" }; return $path }
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set view [setting NET_CAP_VIEW ""]
set libraries [setting NET_CAP_LIBS ""]
if {[llength $libraries] < 10} { fail "only [llength $libraries] libraries named" }
suppress_message STA 1212
foreach library $libraries { read_liberty [need_file $library] }
read_db [need_file [setting NET_CAP_ODB ""]]

switch $view {
    grt {
        if {![grt::have_routes]} { fail "the database holds no global routes" }
        source [need_file [pwd]/flow/layer_rc.tcl]
        foreach extra [setting NET_CAP_RC ""] { source [need_file $extra] }
        estimate_parasitics -global_routing
    }
    final { read_spef [need_file [setting NET_CAP_SPEF ""]] }
    default { fail "NET_CAP_VIEW must be grt or final" }
}

set corner [sta::cmd_scene]
set channel [open [setting NET_CAP_OUT ""] w]
set written 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { fail "net [$net getName] not found in the timing graph" }
    puts $channel "[$net getName]\t$pins\t[format %.4f [expr {[$sta_net wire_capacitance $corner max] * 1e15}]]"
    incr written
}
close $channel
if {$written < 1000} { fail "only $written nets written" }
puts "net_cap_split: $written nets written"
