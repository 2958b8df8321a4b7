# ============================================================================
# check_timing_model.tcl     Liberty timing model against flat timing
# ============================================================================

# Run by scripts/check_timing_model.sh, first in OpenROAD (STAGE=flat) and
# then in OpenSTA (STAGE=model).
#
# Clock-to-output arcs are measured at each load of OUTPUT_LOADS (10 and
# 40 fF unless set), the other arcs at the first. An arc passes when the
# two figures differ by no more than 5 ps or 2% of
# the flat figure, whichever is larger. Every arc must exist both ways.

set tolerance_ps  5.0
set tolerance_pct 2.0

proc fail {message} {
    puts "FAIL model: $message"
    exit 1
}

foreach name {STAGE CORNER WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set stage  $::env(STAGE)
set corner $::env(CORNER)
set work   $::env(WORK)
set slew   [expr {[info exists ::env(INPUT_SLEW)] ? $::env(INPUT_SLEW) : 0}]
# Output loads in fF: the first for every arc, the others for the
# clock-to-output arcs again, with the load in the arc's name
set loads  [expr {[info exists ::env(OUTPUT_LOADS)] ? $::env(OUTPUT_LOADS) : {10 40}}]
set load   [lindex $loads 0]
set flat_file [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : "$work/flat_$corner.tsv"}]

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Measurement, the same in both stages
# ----------------------------------------------------------------------------

proc ports {direction} {
    set found {}
    foreach port [get_ports *] {
        if {[get_property $port direction] eq $direction} { lappend found [get_full_name $port] }
    }
    return [lsort -dictionary $found]
}

proc edge_time {clock edge} {
    set waveform [[sta::find_clock $clock] waveform]
    return [expr {$edge eq "rise" ? [lindex $waveform 0] : [lindex $waveform 1]}]
}

proc record {key value side} {
    upvar #0 figures figures
    if {![info exists figures($key)] || ($side eq "max" ? $value > $figures($key) : $value < $figures($key))} {
        set figures($key) $value
    }
}

# Setup and hold at each input, relative to the clock edge at the clock
# port. The input is launched by the capture clock itself, and paths from
# the other clock are left out, as write_timing_model leaves out the
# crossings that the block's exceptions cover. A path under a max delay that
# ignores clock latency (rst_n, trst_n) is measured from its own delays, as
# write_timing_model does, because its slack leaves out the clock tree.
proc measure_inputs {clocks clock_ports} {
    set inputs [lmap port [ports input] { if {$port in $clock_ports} continue; set port }]
    foreach clock $clocks {
        set period [expr {[[sta::find_clock $clock] period] * 1e12}]
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
        foreach port $inputs {
            set pin [sta::get_port_pin_error port $port]
            foreach data {rise fall} {
                foreach {side check} {max setup min hold} {
                    foreach end [find_timing_paths -${data}_from $pin -path_delay $side -group_path_count 1000000 \
                                     -endpoint_path_count 1] {
                        if {[$end is_unconstrained] || [$end target_clk_edge] eq "NULL"} continue
                        set target [$end target_clk_edge]
                        if {[get_full_name [$target clock]] ne $clock} continue
                        set edge [expr {[$target transition] in {^ rise} ? "rise" : "fall"}]
                        set data_delay [expr {[$end data_arrival_time] * 1e12}]
                        set room [expr {[$end data_required_time] * 1e12 - $data_delay}]
                        set setup_edge [expr {[edge_time $clock $edge] * 1e12}]
                        if {$setup_edge == 0.0} { set setup_edge $period }
                        if {[$end is_path_delay]} {
                            set value [expr {$data_delay - [$end target_clk_delay] * 1e12 + [$end margin] * 1e12}]
                        } elseif {$check eq "setup"} {
                            set value [expr {$setup_edge - $room}]
                        } else {
                            set value [expr {$room - $setup_edge + $period}]
                        }
                        record [list $port "$check $clock $edge" $data] $value max
                    }
                }
            }
        }
        unset_input_delay -clock [get_clocks $clock] [get_ports $inputs]
    }
}

# Clock to output from each clock edge at the clock port, and input to
# output through combinational paths.
proc measure_outputs {clocks {suffix ""}} {
    set outputs [get_ports [ports output]]
    foreach clock $clocks {
        foreach edge {rise fall} {
            set offset [expr {[edge_time $clock $edge] * 1e12}]
            foreach side {max min} {
                foreach data {rise fall} {
                    foreach end [find_timing_paths -${edge}_from [get_clocks $clock] -${data}_to $outputs -unconstrained \
                                     -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                        set value [expr {[$end data_arrival_time] * 1e12 - $offset}]
                        record [list [get_full_name [$end pin]] "$clock $edge to out $side$suffix" $data] $value $side
                    }
                }
            }
        }
    }
    set first [lindex $clocks 0]
    foreach port [ports input] {
        if {[sta::is_clock [sta::get_port_pin_error port $port]]} continue
        set_input_delay 0 -clock [get_clocks $first] [get_ports $port]
        foreach side {max min} {
            foreach data {rise fall} {
                foreach end [find_timing_paths -from [get_ports $port] -${data}_to $outputs -unconstrained \
                                 -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                    if {[$end target_clk_edge] ne "NULL"} continue
                    record [list [get_full_name [$end pin]] "from $port $side$suffix" $data] \
                        [expr {[$end data_arrival_time] * 1e12}] $side
                }
            }
        }
        unset_input_delay -clock [get_clocks $first] [get_ports $port]
    }
}

# Clock arrival at the register clock pins of the flat block, by the clock
# edge at the clock port
proc measure_latency {clocks} {
    foreach clock $clocks {
        sta::redirect_string_begin
        report_clock_latency -clock [get_clocks $clock] -digits 3
        set text [sta::redirect_string_end]
        set found 0
        set edge ""
        foreach line [split $text \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] && $edge ne ""} {
                record [list $clock "latency min" $edge] $early min
                record [list $clock "latency max" $edge] $late max
                incr found
            }
        }
        if {$found == 0} { fail "cannot read report_clock_latency for $clock" }
    }
}

# The clock tree path arcs of the model's clock pins
proc model_latency {file clocks} {
    set text [exec cat $file]
    foreach clock $clocks {
        set start [string first "pin(\"$clock\")" $text]
        if {$start < 0} { set start [string first "pin($clock)" $text] }
        if {$start < 0} { fail "$file has no pin $clock" }
        set body [string range $text $start+4 end]
        if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body next]} { set body [string range $body 0 [lindex $next 0]] }
        set number {"([-0-9.eE+]+)"}
        foreach side {min max} {
            set pattern "timing_type : ${side}_clock_tree_path;"
            append pattern {\s*cell_rise\(scalar\) \{\s*values\(} $number {\);\s*\}}
            append pattern {\s*cell_fall\(scalar\) \{\s*values\(} $number {\);}
            if {[regexp $pattern $body -> rise fall]} {
                record [list $clock "latency $side" rise] $rise $side
                record [list $clock "latency $side" fall] $fall $side
            }
        }
    }
}

proc common_setup {} {
    set_input_transition $::slew [get_ports [ports input]]
    set_load $::load [get_ports [ports output]]
    foreach clock [all_clocks] { set_propagated_clock $clock }
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

if {$stage eq "flat"} {
    foreach name {ODB SPEF SDC LIBS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    }
    foreach file [concat $::env(LIBS) $::env(ODB) $::env(SPEF) $::env(SDC)] {
        if {![file isfile $file]} { fail "no file $file" }
    }

    suppress_message STA 1212
    foreach lib $::env(LIBS) { read_liberty $lib }
    read_db $::env(ODB)
    read_spef $::env(SPEF)

    # The model is made without input drivers, so none may come from the SDC
    proc set_driving_cell {args} {}
    source $::env(SDC)
    write_sdc -no_timestamp $work/flat_$corner.sdc
    if {[regexp {set_driving_cell} [exec cat $work/flat_$corner.sdc]]} { fail "a driving cell is left in the flat constraints" }

    # write_timing_model sets port delays and derates aside, so they go here too
    unset_timing_derate
    foreach clock [all_clocks] {
        unset_input_delay  -clock $clock [get_ports [ports input]]
        unset_output_delay -clock $clock [get_ports [ports output]]
        set_clock_uncertainty 0 $clock
    }
    common_setup

    # OpenSTA reduces a net's parasitics once and keeps the port load that
    # the net had then. With ::clock_tree_built unset the constraints time
    # nothing before this point, but the parasitics are read again after the
    # load is set, so that the check's load is seen whatever the constraints
    # do (flow/views_liberty.tcl, which sets it, times the constraints'
    # clock arrivals at their own loads).
    read_spef $::env(SPEF)

    set clocks {}
    set clock_ports {}
    set out [open $flat_file w]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set sources [lmap pin [$clock sources] { get_full_name $pin }]
        foreach source $sources {
            if {$source ni [ports input]} { fail "clock $name has its source $source inside the block" }
        }
        lappend clocks $name
        lappend clock_ports {*}$sources
        puts $out [join [list clock $name [format %.3f [expr {[$clock period] * 1e12}]] \
                             {*}[lmap time [$clock waveform] { format %.3f [expr {$time * 1e12}] }] $sources] \t]
    }

    measure_latency $clocks
    measure_outputs $clocks
    measure_inputs $clocks $clock_ports
    foreach extra [lrange $::loads 1 end] {
        set_load $extra [get_ports [ports output]]
        read_spef $::env(SPEF)
        measure_outputs $clocks " at ${extra}fF"
    }
    foreach key [lsort [array names figures]] {
        puts $out [join [list arc {*}$key $figures($key)] \t]
    }
    puts $out end
    close $out
    puts "flat figures: [array size figures] arcs in $flat_file"
    exit 0
}

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

if {$stage ne "model"} { fail "STAGE must be flat or model, not $stage" }
if {![info exists ::env(MODEL)] || ![file isfile $::env(MODEL)]} { fail "no model file in MODEL" }
if {![info exists ::env(MODEL_MIN)] || ![file isfile $::env(MODEL_MIN)]} { fail "no minimum model file in MODEL_MIN" }
set flat_clocks {}
set lines end
if {[file isfile $flat_file]} {
    set lines [split [string trimright [exec cat $flat_file] \n] \n]
} elseif {![info exists ::env(SAVE)]} {
    fail "no flat figures in $flat_file"
}
if {[lindex $lines end] ne "end"} { fail "$flat_file is incomplete" }
foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        clock {
            lassign $fields - name period rise fall sources
            dict set flat_clocks $name [list $period $rise $fall $sources]
        }
        arc {
            if {[llength $fields] != 5} { fail "unparsed line in $flat_file: $line" }
            lassign $fields - port arc data value
            set flat([list $port $arc $data]) $value
        }
        default { fail "unparsed line in $flat_file: $line" }
    }
}

# The model serves the late paths and the minimum model the early ones, as
# a top reads them
suppress_msg 1010
read_liberty -max $::env(MODEL)
read_liberty -min $::env(MODEL_MIN)
set cells [get_lib_cells */gauja_pfe]
if {[llength $cells] != 2} { fail "$::env(MODEL) and $::env(MODEL_MIN) hold [llength $cells] cells gauja_pfe, not 2" }
set cell [lindex $cells 0]

# Without flat figures, every clock pin of the view gets a 1000 ps clock
if {![dict size $flat_clocks]} {
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            set name [get_full_name $pin]
            dict set flat_clocks $name [list 1000.0 0.0 500.0 $name]
        }
    }
}

# Wrapper with one top port for every model pin
set names {}
set declarations {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction in {power ground}} continue
    if {$direction ni {input output}} { fail "model pin [$port bus_name] is $direction" }
    set name [$port bus_name]
    set range ""
    regexp {^(.*)(\[\d+:\d+\])$} $name -> name range
    lappend names $name
    lappend declarations "    $direction $range $name;"
}
$iterator finish
set wrapper $work/model_top_$corner.v
set file [open $wrapper w]
puts $file "module model_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "    gauja_pfe model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_top

dict for {name clock} $flat_clocks {
    lassign $clock period rise fall sources
    foreach source $sources {
        if {[get_ports -quiet $source] eq ""} { fail "clock port $source is missing from the model" }
    }
    create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $sources]
}
common_setup
model_latency $::env(MODEL) [dict keys $flat_clocks]
measure_outputs [dict keys $flat_clocks]
measure_inputs [dict keys $flat_clocks] [concat {*}[dict values [dict map {name clock} $flat_clocks { lindex $clock 3 }]]]
foreach extra [lrange $::loads 1 end] {
    set_load $extra [get_ports [ports output]]
    measure_outputs [dict keys $flat_clocks] " at ${extra}fF"
}

# The self-test takes the good view's own figures as its reference
if {[info exists ::env(SAVE)]} {
    set out [open $::env(SAVE) w]
    dict for {name clock} $flat_clocks { puts $out [join [list clock $name {*}$clock] \t] }
    foreach key [lsort [array names figures]] { puts $out [join [list arc {*}$key $figures($key)] \t] }
    puts $out end
    close $out
    puts "model figures: [array size figures] arcs in $::env(SAVE)"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set keys [lsort -unique [concat [array names flat] [array names figures]]]
set failed 0
set worst 0.0
set worst_arc ""
puts [format "%-20s %-34s %-5s %10s %10s %9s  %s" port arc data flat model difference result]
foreach key [lsort -dictionary $keys] {
    lassign $key port arc data
    set flat_value  [expr {[info exists flat($key)] ? [format %.2f $flat($key)] : "none"}]
    set model_value [expr {[info exists figures($key)] ? [format %.2f $figures($key)] : "none"}]
    if {$flat_value eq "none" || $model_value eq "none"} {
        set difference "-"
        set result FAIL
    } else {
        set difference [expr {$model_value - $flat_value}]
        set limit [expr {max($tolerance_ps, abs($flat_value) * $tolerance_pct / 100.0)}]
        set result [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_arc " at $port $arc $data"
        }
        set difference [format %+.2f $difference]
    }
    if {$result eq "FAIL"} { incr failed }
    puts [format "%-20s %-34s %-5s %10s %10s %9s  %s" $port $arc $data $flat_value $model_value $difference $result]
}

set summary "$corner, [llength $keys] arcs, $failed failed, worst difference [format %+.2f $worst] ps$worst_arc"
if {[llength $keys] == 0} { fail "$corner, no arc found" }
if {$failed} { fail $summary }
puts "PASS model: $summary"
exit 0
