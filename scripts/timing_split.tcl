# ============================================================================
# timing_split.tcl           Global-route estimate against extracted setup paths
# ============================================================================

set project [pwd]
set view    $::env(TIMING_SPLIT_VIEW)
set out     [file normalize $::env(TIMING_SPLIT_OUT)]
set build   [file normalize $project/build]
set base    $build/flow/results/asap7/gauja_pfe/base

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# The sign-off run whose libraries and SS extraction are read
set signoff [file normalize [setting TIMING_SPLIT_SIGNOFF $build/signoff/full-2]]

proc fail {message} {
    puts stderr "timing_split: $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

proc write_lines {path lines} {
    set channel [open $path w]
    foreach line $lines { puts $channel $line }
    close $channel
}

proc read_rows {path} {
    set channel [open [need_file $path] r]
    set rows {}
    foreach line [split [string trimright [read $channel] \n] \n] { lappend rows [split $line \t] }
    close $channel
    return $rows
}

file mkdir $out

# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------

# One row per report line that carries a delay, in the order of the report:
# {section kind name cell input_slew load slew delay time}. The section is
# launch, data or capture; the kind is cell, wire, port, latency or check.
proc parse_path {text launch_pin capture_pin} {
    set number {-?[0-9]+\.[0-9]+}
    set rows {}
    set section launch
    set net ""
    set input_slew ""
    set slack ""
    set edge_time ""
    foreach line [split $text \n] {
        if {[regexp "^\\s+($number)\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)\\s*$" $line -> delay time]} {
            set edge_time $time
            lappend rows [list $section edge clock "" "" "" "" $delay $time]
        } elseif {[regexp "^\\s+($number)\\s+($number)\\s+clock source latency\\s*$" $line -> delay time]} {
            lappend rows [list $section latency source "" "" "" "" $delay $time]
        } elseif {[regexp "^\\s+(\\d+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+\[\\^v\]\\s+(\\S+)\\s+\\((.+)\\)\\s*$" \
                      $line -> fanout load slew delay time pin cell]} {
            if {$cell eq "in"} {
                lappend rows [list $section port $pin in "" $load $slew $delay $time]
            } else {
                lappend rows [list $section cell [file dirname $pin] $cell $input_slew $load $slew $delay $time]
            }
        } elseif {[regexp "^\\s+(\\S+) \\(net\\)\\s*$" $line -> name]} {
            set net $name
        } elseif {[regexp "^\\s+($number)\\s+($number)\\s+($number)\\s+\[\\^v\]\\s+(\\S+)\\s+\\((.+)\\)\\s*$" \
                      $line -> slew delay time pin cell]} {
            set input_slew $slew
            lappend rows [list $section wire $net $pin $slew "" $slew $delay $time]
            if {$pin eq $launch_pin && $section eq "launch"} { set section data }
            if {$pin eq $capture_pin && $section eq "capture"} { set section check }
        } elseif {[regexp "^\\s+($number)\\s+data arrival time\\s*$" $line] && $section eq "data"} {
            set section capture
        } elseif {[regexp "^\\s+($number)\\s+($number)\\s+(clock uncertainty|clock reconvergence pessimism|library setup time)\\s*$" \
                      $line -> delay time label]} {
            lappend rows [list check check $label "" "" "" "" $delay $time]
        } elseif {[regexp "^\\s+($number)\\s+slack" $line -> value]} {
            set slack $value
        } elseif {[regexp "^\\s+($number)\\s+($number)\\s+(\\S.*)$" $line -> delay time label]
                  && $label ni {"data required time"}} {
            fail "unparsed report line: $line"
        }
    }
    if {$slack eq ""} { fail "no slack in the report to $capture_pin" }
    if {$section ne "check"} { fail "the report to $capture_pin never reached its capture clock pin" }
    return [list $slack $rows]
}

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

if {$view eq "compare"} {
    set estimate  [file normalize [setting TIMING_SPLIT_GRT ""]]
    set extracted [file normalize [setting TIMING_SPLIT_FINAL ""]]

    set summary {}
    set detail  {}
    lappend summary [join {index endpoint grt_slack final_slack difference launch capture wire cell residual} \t]
    lappend detail  [join {index section kind name cell grt_input_slew final_input_slew grt_load final_load grt_delay final_delay slack_change} \t]

    foreach row [read_rows $extracted/endpoints.tsv] {
        lassign $row index endpoint
        lassign [lindex [read_rows $estimate/path_$index.tsv] 0] _ grt_slack
        lassign [lindex [read_rows $extracted/path_$index.tsv] 0] _ final_slack
        set grt_rows   [lrange [read_rows $estimate/path_$index.tsv] 1 end]
        set final_rows [lrange [read_rows $extracted/path_$index.tsv] 1 end]
        if {[llength $grt_rows] != [llength $final_rows]} { fail "path $index has [llength $grt_rows] and [llength $final_rows] points" }

        set part [dict create launch 0.0 capture 0.0 wire 0.0 cell 0.0]
        foreach grt $grt_rows final $final_rows {
            lassign $grt   section kind name cell grt_input grt_load _ grt_delay
            lassign $final final_section final_kind final_name _ final_input final_load _ final_delay
            if {$section ne $final_section || $kind ne $final_kind || $name ne $final_name} {
                fail "path $index differs at $section $kind $name against $final_section $final_kind $final_name"
            }
            set change [expr {$final_delay - $grt_delay}]

            # Launch and data delays add to the arrival, capture and check terms to the required time
            switch $section {
                launch  { set sign -1; set group launch }
                capture { set sign  1; set group capture }
                data    { set sign -1; set group [expr {$kind eq "wire" ? "wire" : "cell"}] }
                check   {
                    set sign 1
                    set group [expr {$name eq "library setup time" ? "cell" : "capture"}]
                }
            }
            if {$kind eq "edge"} continue
            set slack_change [expr {$sign * $change}]
            dict set part $group [expr {[dict get $part $group] + $slack_change}]
            lappend detail [join [list $index $section $kind $name $cell $grt_input $final_input $grt_load $final_load \
                                  $grt_delay $final_delay [format %.4f $slack_change]] \t]
        }

        set difference [expr {$final_slack - $grt_slack}]
        set total [tcl::mathop::+ {*}[dict values $part]]
        set residual [expr {$difference - $total}]
        if {abs($residual) > 0.01} { fail "path $index parts add to $total ps against a difference of $difference ps" }
        lappend summary [join [list $index $endpoint $grt_slack $final_slack [format %.3f $difference] \
                               {*}[lmap key {launch capture wire cell} { format %.3f [dict get $part $key] }] \
                               [format %.4f $residual]] \t]
    }
    write_lines $out/split.tsv  $summary
    write_lines $out/detail.tsv $detail
    puts [join $summary \n]

    # Netlists of the two databases
    set cells {}
    foreach side {1 2} folder [list $estimate $extracted] {
        foreach line [read_rows $folder/netlist.txt] { dict set cells $line $side [incr counted($side)] }
    }
    set differing [llength [lmap line [dict keys $cells] { if {[dict size [dict get $cells $line]] == 2} continue; set line }]]
    puts "timing_split: netlists of $counted(1) and $counted(2) instances, $differing lines differ"
    exit 0
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

set libraries {}
switch [setting TIMING_SPLIT_LIBS signoff] {
    signoff {
        # The sign-off run keeps its SS list in its timing script
        set script [need_file $signoff/timing/func/SS/sta.tcl]
        set channel [open $script r]
        set text [read $channel]
        close $channel
        if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> quoted]} { fail "no library list in $script" }
        set libraries [lmap word $quoted { string trim $word \" }]
    }
    flow {
        foreach vt {LVT SLVT} {
            foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                           SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
                lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
            }
        }
        foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} { lappend libraries $build/flow/lib/$macro.lib }
    }
    default { fail "TIMING_SPLIT_LIBS must be signoff or flow" }
}
if {[llength $libraries] < 10} { fail "only [llength $libraries] libraries found" }

suppress_message STA 1212
foreach library $libraries { read_liberty [need_file $library] }

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

set spef [need_file [setting TIMING_SPLIT_SPEF $signoff/parasitics/SS.spef]]

switch $view {
    final {
        read_db [need_file $base/6_final.odb]
        read_spef $spef
    }
    grt {
        read_db [need_file $base/5_1_grt.odb]

        # The guides in the database are loaded as the global routes
        if {![grt::have_routes]} { fail "5_1_grt.odb holds no global routes" }

        # Estimated once before the budgets are measured, as in the flow
        source [need_file $project/flow/layer_rc.tcl]
        foreach extra [setting TIMING_SPLIT_RC ""] { source [need_file $extra] }
        estimate_parasitics -global_routing
    }
    default { fail "TIMING_SPLIT_VIEW must be final, grt or compare" }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets are taken from the propagated tree, as at sign-off
set ::clock_tree_built 1
cd $project
source [need_file [setting TIMING_SPLIT_SDC constraints/func.sdc]]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if {$view eq "final"} {
    # The budgets have fixed each net's reduced model, so the extraction is read once more
    read_spef $spef
} else {
    set written [setting TIMING_SPLIT_ESTIMATE_SPEF ""]
    if {$written eq ""} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -global_routing -spef_file $written
    }
}

# ----------------------------------------------------------------------------
# Endpoints and paths
# ----------------------------------------------------------------------------

proc escaped {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }

# Bus pins of the macros match only unescaped
proc one_pin {name} {
    set pins [get_pins -quiet [escaped $name]]
    if {[llength $pins] == 0} { set pins [get_pins -quiet $name] }
    if {[llength $pins] != 1} { fail "pin $name matches [llength $pins] pins" }
    return $pins
}

proc report_path {arguments} {
    sta::redirect_string_begin
    report_checks -path_delay max -format full_clock_expanded -fields {input_pin slew cap fanout net} -digits 6 {*}$arguments
    return [sta::redirect_string_end]
}

set count [setting TIMING_SPLIT_COUNT 20]

# The grt view retimes the paths that the final view picked, so final runs first
if {$view eq "final"} {
    # Worst functional endpoints of the clk group, one path each
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count [expr {4 * $count}] -endpoint_path_count 1 -sort_by_slack] {
        if {[$end is_path_delay] || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne "clk"} continue
        if {[get_name [get_property $end startpoint_clock]] ne "clk"} continue

        # Paths from input ports and into macros have no register CLK pin to split at
        if {[[get_property $end startpoint] is_top_level_port]} continue
        set clock_pin [file dirname [get_full_name [$end pin]]]/CLK
        if {[llength [get_pins -quiet [escaped $clock_pin]]] == 0 && [llength [get_pins -quiet $clock_pin]] == 0} continue
        lappend ends [get_full_name [$end pin]]
        if {[llength $ends] == $count} break
    }
    if {[llength $ends] < $count} { fail "only [llength $ends] clk endpoints found" }

    # Names only from here, because every report deletes the path ends of the last search
    set selected {}
    set index 0
    foreach endpoint $ends {
        incr index
        set text [report_path [list -to [one_pin $endpoint]]]
        if {![regexp {Startpoint: (\S+)} $text -> startpoint]} { fail "no startpoint for $endpoint" }

        # Through points are the data outputs with their edges, so the grt run times the same arcs
        set through {}
        set in_data 0
        foreach line [split $text \n] {
            if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+([\^v])\s+(\S+)\s+\(} $line -> edge pin]} {
                if {$pin eq "$startpoint/CLK"} { set in_data 1; continue }
                if {$pin eq $endpoint} { lappend through to $edge $pin; break }
            }
            if {$in_data && [regexp {^\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+([\^v])\s+(\S+)\s+\(} $line -> edge pin]} {
                lappend through through $edge $pin
            }
        }
        if {!$in_data} { fail "launch clock pin $startpoint/CLK not found on the path to $endpoint" }
        lappend selected [join [list $index $endpoint $startpoint/CLK {*}$through] \t]
    }
    write_lines $out/endpoints.tsv $selected
    set selected_file $out/endpoints.tsv
} else {
    set selected_file [need_file [setting TIMING_SPLIT_PATHS ""]/endpoints.tsv]
}

# ----------------------------------------------------------------------------
# Timing of each selected path
# ----------------------------------------------------------------------------

set summary {}
set path_nets {}
foreach row [read_rows $selected_file] {
    set index      [lindex $row 0]
    set endpoint   [lindex $row 1]
    set launch_pin [lindex $row 2]
    set arguments  [list -from [one_pin $launch_pin]]
    foreach {role edge pin} [lrange $row 3 end] {
        set word [expr {$edge eq "^" ? "rise" : "fall"}]
        lappend arguments -${word}_$role [one_pin $pin]
    }

    set text [report_path $arguments]
    set capture_pin [file dirname $endpoint]/CLK
    lassign [parse_path $text $launch_pin $capture_pin] slack rows

    set channel [open $out/path_$index.rpt w]
    puts $channel $text
    close $channel
    write_lines $out/path_$index.tsv [concat [list [join [list slack $slack] \t]] [lmap item $rows { join $item \t }]]
    lappend summary [join [list $index $endpoint $slack] \t]
    foreach item $rows { if {[lindex $item 1] eq "wire" && [lindex $item 2] ne ""} { dict set path_nets [lindex $item 2] 1 } }
}
write_lines $out/slack.tsv $summary
puts [join $summary \n]

# ----------------------------------------------------------------------------
# Layers of the path nets
# ----------------------------------------------------------------------------

# Global routes as the router holds them, detailed routes from the wires
set nets [lsort [dict keys $path_nets]]
set layers_file $out/layers.csv
if {$view eq "grt"} {
    report_wire_length -net $nets -global_route -verbose -file $layers_file
} else {
    report_wire_length -net $nets -detailed_route -verbose -file $layers_file
}
need_file $layers_file

# Bounding box of each net's pins, as a floor for its length
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set boxes {}
foreach name $nets {
    # The database escapes the brackets of a hierarchical name, such as
    # g_slot[33] in u_tracker.g_slot[33].u_slot_gate.enable, but not those of
    # a bus bit at the end, while the timer names both alike
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL" && [regexp {^(.*)(\[[0-9]+\])$} $name -> stem bit]} {
        set net [$block findNet "[string map {[ \\[ ] \\]} $stem]$bit"]
    }
    if {$net eq "NULL"} { fail "net $name not in the database" }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        if {[catch {lassign [$term getAvgXY] found x y}] || !$found} { lassign [[$term getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    lappend boxes [join [list $name [llength $xs] [format %.2f $hpwl]] \t]
}
write_lines $out/hpwl.tsv $boxes

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Instances and connections without the physical-only cells, so that the two
# databases can be compared line by line
set physical {^(FILLER|DECAP|TAPCELL)}
set netlist {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $physical $master]} continue
    set pins {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pins [[$term getMTerm] getName]=[$net getName]
    }
    lappend netlist "[$inst getName] $master [lsort $pins]"
}
write_lines $out/netlist.txt [lsort $netlist]
puts "timing_split: $view done"
