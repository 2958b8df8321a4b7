# ============================================================================
# grt_clock_split.tcl        Split of clock leaves over the clock-pin slew limit
# ============================================================================
#
# Sourced by flow/grt_hold.tcl after the flow's repair at global routing,
# on the flow's estimate (flow/layer_rc.tcl and flow/grt_rc.tcl).
#
# The tree builder splits the registers of a gated clock between its leaf
# buffers by load, not by distance, and may place the leaf buffers away
# from their registers. In run full-7 one leaf buffer of tracker slot 20
# stood 17 um east of its registers, which lay in two groups 20 um apart,
# and their clock pins extracted at 63.3 ps at TT against the limit of
# 60 ps. On the global-route estimate at the slow
# corner that leaf stood at 108.8 ps and the next one at 99.0 ps, while
# every leaf under 60 ps there stayed under 50 ps at sign-off.
#
# Every leaf buffer whose register clock pins are estimated over the limit
# at the slow corner is therefore split: its registers are sorted along the
# longer side of their box and cut at the widest gap; the buffer moves to
# the centre of the group nearer to it, and the other group moves to a copy
# of the buffer, fed from the same net, at that group's centre. The copies are legalized and routed
# incrementally, the estimate is made again, and a leaf still over the
# limit is split once more, at most three rounds. What remains over is
# reported and left to sign-off.

set ::clock_split_limit_ps 60.0
set ::clock_split_rounds   3

if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "grt_clock_split: the time unit is not 1 ps"
}

# Register clock pins on a net: {iterm x y}
proc clock_split_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc clock_split_worst {sinks} {
    set worst 0.0
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { error "grt_clock_split: no timing pin for [[$iterm getInst] getName]" }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# Leaf buffers of the clock trees: {buffer net sinks worst}
proc clock_split_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set sinks [clock_split_sinks $net]
            if {[llength $sinks] == 0} continue
            lappend leaves [list $inst $net $sinks [clock_split_worst $sinks]]
        }
    }
    return $leaves
}

proc clock_split_report {label} {
    set leaves [clock_split_leaves]
    set over 0
    set worst 0.0
    set worst_name ""
    foreach leaf $leaves {
        set slew [lindex $leaf 3]
        if {$slew > $::clock_split_limit_ps} { incr over }
        if {$slew > $worst} { set worst $slew; set worst_name [[lindex $leaf 1] getName] }
    }
    puts [format "grt_clock_split: %s: %d leaves, %d over %.1f ps, worst %.1f ps on %s" \
              $label [llength $leaves] $over $::clock_split_limit_ps $worst $worst_name]
    return $leaves
}

proc clock_split_one {buffer net sinks serial} {
    set block [ord::get_db_block]
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]

    set cut 0
    set gap -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set d [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$d > $gap} { set gap $d; set cut $i }
    }
    if {$cut == 0} { return 0 }
    set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]

    # The buffer moves to the centre of the group nearer to it, and a copy
    # goes to the centre of the other group
    set box [$buffer getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set centres {}
    foreach group $groups {
        set cx [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]]] / [llength $group])}]
        set cy [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]]] / [llength $group])}]
        lappend centres [list $cx $cy [expr {abs($cx - $bx) + abs($cy - $by)}]]
    }
    if {[lindex $centres 0 2] > [lindex $centres 1 2]} {
        set groups  [lreverse $groups]
        set centres [lreverse $centres]
    }
    lassign $groups near far
    lassign [lindex $centres 0] nx ny
    lassign [lindex $centres 1] cx cy
    set master [$buffer getMaster]
    set copy [odb::dbInst_create $block $master "clkbuf_split_$serial"]
    $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    $buffer setLocation [expr {$nx - [$master getWidth] / 2}] [expr {$ny - [$master getHeight] / 2}]
    set feed [[input_iterm $buffer] getNet]
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $feed }
    }
    set leaf [odb::dbNet_create $block "clknet_split_$serial"]
    $leaf setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $leaf }
    }
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
    }
    puts [format "grt_clock_split: %s: buffer from (%.1f, %.1f) to (%.1f, %.1f) um with %d registers, clkbuf_split_%d at (%.1f, %.1f) um with %d" \
              [$net getName] [expr {$bx / 1000.0}] [expr {$by / 1000.0}] \
              [expr {$nx / 1000.0}] [expr {$ny / 1000.0}] [llength $near] $serial \
              [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [llength $far]]
    return 1
}

source [file join [file dirname [file normalize [info script]]] clock_trace.tcl]

set clock_split_serial 0
set leaves [clock_split_report "before the split"]
for {set round 1} {$round <= $::clock_split_rounds} {incr round} {
    set over 0
    foreach leaf $leaves {
        if {[lindex $leaf 3] > $::clock_split_limit_ps && [llength [lindex $leaf 2]] >= 2} { incr over }
    }
    if {$over == 0} break
    log_cmd global_route -start_incremental
    foreach leaf [lsort -real -decreasing -index 3 $leaves] {
        lassign $leaf buffer net sinks worst
        if {$worst <= $::clock_split_limit_ps || [llength $sinks] < 2} continue
        puts [format "grt_clock_split: round %d: %s at %.1f ps" $round [$net getName] $worst]
        incr clock_split_serial [clock_split_one $buffer $net $sinks $clock_split_serial]
    }
    log_cmd detailed_placement
    log_cmd global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_split_$round.rpt
    # The edits above are made on the database, outside the repair
    # commands, and leave their nets marked stale in the estimator; the
    # next repair then stops with EST-0104 (inconsistent parasitics state).
    # An estimate from placement clears those marks, and the estimate from
    # global routes follows. In a trial on the global-route database of
    # run full-7, timing on that estimate gave a worst setup slack of
    # +37.97 ps, against +2.15 ps on the same database without the split,
    # until the global-route estimate was made once more after a timing
    # update; so it is.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    estimate_parasitics -global_routing
    set leaves [clock_split_report "after round $round"]
}
puts "grt_clock_split: $clock_split_serial leaf buffers added"
