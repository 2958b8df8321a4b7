# ============================================================================
# scan_en_timing.tcl         scan_en paths of the shift mode at one corner
# ============================================================================

# Times every path from scan_en in the shift mode with the libraries and
# extraction of one corner of a sign-off run, and prints the worst setup and
# hold slack to the flops' SE pins and to the clock gates' test enables. Run from
# the project root:
#
#   SCAN_EN_SIGNOFF=build/signoff/NAME SCAN_EN_CORNER=SS \
#       openroad -exit -no_init scripts/scan_en_timing.tcl

set project [pwd]

proc fail {message} {
    puts stderr "scan_en_timing: $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

foreach name {SCAN_EN_SIGNOFF SCAN_EN_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(SCAN_EN_CORNER)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7

# Libraries, database and extraction as the sign-off run took them
set channel [open [need_file $::env(SCAN_EN_SIGNOFF)/timing/shift/$corner/sta.tcl] r]
set text [read $channel]
close $channel
foreach {name pattern} {
    libs {set ::so::libs \[list ([^\]]+)\]}
    odb  {set ::so::odb "([^"]+)"}
    spef {set ::so::spef "([^"]*)"}
} {
    if {![regexp $pattern $text -> value]} { fail "no $name in the sign-off run's $corner script" }
    set run($name) $value
}
set libraries [lmap word $run(libs) { string trim $word \" }]
if {[llength $libraries] < 10} { fail "only [llength $libraries] libraries found" }

suppress_message STA 1212
foreach library $libraries { read_liberty [need_file $library] }
read_db [need_file $run(odb)]
if {$run(spef) eq ""} { fail "the sign-off run has no extraction at $corner" }
read_spef [need_file $run(spef)]

set ::clock_tree_built 1
cd $project
source constraints/shift.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
read_spef $run(spef)

# Endpoints by kind
set flops {}
set gates {}
set others {}
set nets [get_nets scan_en]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        if {[regexp {^(BUF|INV|HB)} $cell]} {
            lappend nets [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
            continue
        }
        if {[string match ICG* $cell]} {
            lappend gates $pin
        } elseif {[get_property $pin lib_pin_name] eq "SE"} {
            lappend flops $pin
        } else {
            lappend others $pin
        }
    }
}
if {![llength $flops] || ![llength $gates]} {
    fail "[llength $flops] flop SE pins and [llength $gates] clock gates behind scan_en"
}

proc worst {kind pins} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $kind -group_path_count 1]
    if {[llength $paths] != 1} { fail "no $kind path from scan_en" }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

foreach {label pins} [list "flop SE pins" $flops "clock gates" $gates "other pins" $others] {
    if {![llength $pins]} {
        puts [format "scan_en %s %-13s %5d" $corner $label 0]
        continue
    }
    lassign [worst max $pins] setup setup_end
    lassign [worst min $pins] hold hold_end
    puts [format "scan_en %s %-13s %5d  setup %8.1f ps  %s" $corner $label [llength $pins] $setup $setup_end]
    puts [format "scan_en %s %-13s %5s  hold  %8.1f ps  %s" $corner $label "" $hold $hold_end]
}
