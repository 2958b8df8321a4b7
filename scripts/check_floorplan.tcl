# ============================================================================
# check_floorplan.tcl        Placed design against floorplan and scan targets
# ============================================================================

# Run through the flow's 'run' target with CHECK_ODB set to a placed
# database, and CHECK_BUFFERED=1 once the tree and repair buffers are in.
# With CHECK_SELF_TEST=1 it checks the database as given, then breaks it in
# memory in several ways and requires each break to be found.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/clock_trace.tcl
source $project_dir/flow/chain_trace.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization  53.0
set utilization_margin  1.0
set aspect_tolerance    0.005
set flush_tolerance     0.05
set channel_minimum     10.0
set macro_halo          2.0
set chain_count         16
set pin_layers          {M4 M6}
set max_routing_layer   M7
set supply_layers       {M8 M9}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# The outline's plan gives the area that repair, hold and tree buffers will
# add after global placement
proc planned_allowance {} {
    set file $::env(WORK_HOME)/outline.txt
    if {![file exists $file]} {
        error "check_floorplan.tcl: $file is missing"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set total 0.0
    foreach key {repair_allowance_um2 macro_hold_area_um2} {
        if {![regexp -line "^$key\\s+(\\S+)" $text -> value]} {
            error "check_floorplan.tcl: $key not found in $file"
        }
        set total [expr {$total + $value}]
    }
    return $total
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc check_outline {} {
    global block aspect_tolerance
    set findings {}
    lassign [box_um [$block getDieArea]] x0 y0 x1 y1
    set ratio [expr {($x1 - $x0) / ($y1 - $y0)}]
    if {abs($ratio - 2.0) > 2.0 * $aspect_tolerance} {
        lappend findings [format "outline: die is %.3f x %.3f um, ratio %.4f, not 2:1" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $ratio]
    }
    return $findings
}

proc check_utilization {} {
    global block target_utilization utilization_margin
    lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set measured [expr {100.0 * $area / $core}]
    set still_to_come 0.0
    if {![info exists ::env(CHECK_BUFFERED)] || !$::env(CHECK_BUFFERED)} {
        set still_to_come [expr {100.0 * [planned_allowance] / $core}]
    }
    set low  [expr {$target_utilization - $still_to_come - $utilization_margin}]
    set high [expr {$target_utilization + $utilization_margin}]
    puts [format "utilization %.2f%% (allowed %.2f to %.2f, of which %.2f points are buffers still to come)" $measured $low $high $still_to_come]
    if {$measured < $low || $measured > $high} {
        return [list [format "utilization: %.2f%% outside %.2f to %.2f" $measured $low $high]]
    }
    return {}
}

proc macros {} {
    global block
    return [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
}

proc check_macros {} {
    global block flush_tolerance channel_minimum
    set findings {}
    lassign [box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
    set boxes {}
    foreach inst [macros] {
        dict set boxes [$inst getName] [box_um [$inst getBBox]]
    }
    foreach inst [macros] {
        set name [$inst getName]
        set orient [$inst getOrient]
        lassign [dict get $boxes $name] x0 y0 x1 y1
        if {$orient ni {R0 MY}} {
            lappend findings "macro $name: orientation $orient (R0 or MY only)"
            continue
        }
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
            lappend findings "macro $name: status [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            lappend findings "macro $name: outside the core"
        }
        if {abs($y0 - $cy0) > $flush_tolerance && abs($cy1 - $y1) > $flush_tolerance} {
            lappend findings [format "macro %s: %.3f um from the south and %.3f um from the north core edge" $name [expr {$y0 - $cy0}] [expr {$cy1 - $y1}]]
        }
        # The channel in front of the pin edge, which is west for R0
        if {$orient eq "R0"} {
            set channel [list [expr {$x0 - $channel_minimum}] $y0 $x0 $y1]
        } else {
            set channel [list $x1 $y0 [expr {$x1 + $channel_minimum}] $y1]
        }
        lassign $channel chx0 chy0 chx1 chy1
        if {$chx0 < $cx0 - 1e-6 || $chx1 > $cx1 + 1e-6} {
            lappend findings "macro $name: less than $channel_minimum um between its pins and the core edge"
        }
        dict for {other box} $boxes {
            if {$other eq $name} {
                continue
            }
            if {[overlaps $box [dict get $boxes $name]]} {
                lappend findings "macro $name: overlaps $other"
            }
            if {[overlaps $box $channel]} {
                lappend findings "macro $name: $other stands in the $channel_minimum um channel before its pins"
            }
        }
    }
    return $findings
}

# Rows must keep the halo clear around every macro
proc check_keepouts {} {
    global block macro_halo
    set findings {}
    foreach inst [macros] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set keepout [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
                         [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
        foreach row [$block getRows] {
            if {[overlaps [box_um [$row getBBox]] $keepout]} {
                lappend findings "keep-out: row [$row getName] within $macro_halo um of [$inst getName]"
                break
            }
        }
    }
    return $findings
}

# Side, layer and order of every pin
proc pin_side {name} {
    if {[string match w_* $name]} { return west }
    if {[string match e_* $name]} { return east }
    return north
}

proc check_pins {} {
    global block pin_layers
    set findings {}
    lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
    set along {west {} east {} north {}}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            lappend findings "pin $name: [llength $bpins] pin shapes"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box] x0 y0 x1 y1
        set side [pin_side $name]
        if {$layer ni $pin_layers} {
            lappend findings "pin $name: on $layer"
        }
        switch $side {
            west  { set on_side [expr {abs($x0 - $dx0) < 1e-3}]; set position [expr {($y0 + $y1) / 2}] }
            east  { set on_side [expr {abs($x1 - $dx1) < 1e-3}]; set position [expr {($y0 + $y1) / 2}] }
            north { set on_side [expr {abs($y1 - $dy1) < 1e-3}]; set position [expr {($x0 + $x1) / 2}] }
        }
        if {!$on_side} {
            lappend findings "pin $name: not on the $side edge"
            continue
        }
        dict lappend along $side [list $position $name $layer]
    }

    # Layers alternate along each edge, and bits of a bus rise along it
    dict for {side pins} $along {
        set previous_layer ""
        set last_bit {}
        foreach entry [lsort -real -index 0 $pins] {
            lassign $entry position name layer
            if {$layer eq $previous_layer} {
                lappend findings "pin $name: same layer as its neighbour on the $side edge"
            }
            set previous_layer $layer
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
                if {[dict exists $last_bit $bus] && $bit != [dict get $last_bit $bus] + 1} {
                    lappend findings "pin $name: follows bit [dict get $last_bit $bus] of $bus on the $side edge"
                }
                dict set last_bit $bus $bit
            }
        }
    }

    # clk and rst_n are the pins nearest the north edge's centre
    set centre [expr {($dx0 + $dx1) / 2}]
    set nearest [lrange [lsort -real -index 0 [lmap entry [dict get $along north] {
        list [expr {abs([lindex $entry 0] - $centre)}] [lindex $entry 1]}]] 0 1]
    if {[lsort [lmap entry $nearest {lindex $entry 1}]] ne {clk rst_n}} {
        lappend findings "pin: clk and rst_n are not at the centre of the north edge"
    }
    return $findings
}

proc check_routing_layers {} {
    global block tech max_routing_layer supply_layers
    set findings {}
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    if {[$block getMaxRoutingLayer] != $top} {
        lappend findings "routing: top signal layer is level [$block getMaxRoutingLayer], not $max_routing_layer"
    }
    if {$::env(MAX_ROUTING_LAYER) ne $max_routing_layer} {
        lappend findings "routing: the flow's MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach layer $supply_layers {
                set found($layer,[$net getName]) 0
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
                        set found([[$box getTechLayer] getName],[$net getName]) 1
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top} {
                lappend findings "routing: net [$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    foreach key [array names found] {
        if {!$found($key)} {
            lappend findings "grid: no strap on [lindex [split $key ,] 0] for [lindex [split $key ,] 1]"
        }
    }
    return $findings
}

proc check_chains {} {
    global block chain_count
    set findings {}
    set lengths {}
    set on_chain {}
    set band_heights {}
    for {set index 0} {$index < $chain_count} {incr index} {
        if {[catch {chain_elements $block $index} elements]} {
            lappend findings "scan: $elements"
            continue
        }
        set flops 0
        set previous ""
        set latched 0
        set ys {}
        foreach entry $elements {
            set inst [lindex $entry 0]
            if {[string match scan_lockup_* [$inst getName]]} {
                set latched 1
                continue
            }
            incr flops
            dict set on_chain [$inst getName] 1
            lappend ys [lindex [box_um [$inst getBBox]] 1]
            set tree [lindex [clock_tree [clock_pin $inst]] 0]
            if {$previous ne "" && [string match *:rise $previous] && [string match *:fall $tree]} {
                lappend findings "scan: chain $index has falling-edge flop [$inst getName] after a rising-edge one"
            }
            if {$previous ne "" && $tree ne $previous && [string match *:rise $previous] && !$latched} {
                lappend findings "scan: chain $index changes from $previous to $tree at [$inst getName] with no lockup latch"
            }
            set previous $tree
            set latched 0
        }
        lappend lengths $flops
        dict set band_heights $index $ys
    }
    if {[llength $lengths]} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        puts "scan chains: $chain_count, lengths $shortest to $longest"
        if {$longest - $shortest > 1} {
            lappend findings "scan: chain lengths $shortest to $longest differ by more than one flop"
        }
    }

    # Each chain stays in its own band of the height, beside the buses
    set spans {}
    dict for {index ys} $band_heights {
        if {[llength $ys]} {
            set sorted [lsort -real $ys]
            lappend spans [list $index [lindex $sorted [expr {[llength $sorted] / 20}]] [lindex $sorted [expr {[llength $sorted] * 19 / 20}]]]
        }
    }
    foreach a $spans {
        foreach b $spans {
            lassign $a ia a0 a1
            lassign $b ib b0 b1
            if {$ia < $ib && $a0 < $b1 - 0.5 && $b0 < $a1 - 0.5} {
                lappend findings [format "scan: chains %d and %d share the band %.1f to %.1f um" $ia $ib [expr {max($a0, $b0)}] [expr {min($a1, $b1)}]]
            }
        }
    }

    # Every flop is on a chain, except the TAP controller's on tck
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDF|DFF)} $master]} {
            continue
        }
        if {[dict exists $on_chain [$inst getName]]} {
            continue
        }
        set root [lindex [clock_tree [clock_pin $inst]] 1]
        if {$root ne "port:tck"} {
            lappend findings "scan: [$inst getName] ($master) is on no chain"
        }
    }
    return $findings
}

proc run_checks {} {
    set findings {}
    foreach check {check_outline check_utilization check_macros check_keepouts check_pins check_routing_layers check_chains} {
        lappend findings {*}[$check]
    }
    return $findings
}

# ----------------------------------------------------------------------------
# Self test: each break must be found
# ----------------------------------------------------------------------------

proc self_test {} {
    global block tech
    set escaped {}
    set macro [lindex [macros] 0]
    set west_pin [[$block findBTerm "w_req_pkt\[0\]"] getBPins]
    set west_box [lindex [[lindex $west_pin 0] getBoxes] 0]

    # Rotated macro
    set orient [$macro getOrient]
    set origin [$macro getOrigin]
    $macro setPlacementStatus PLACED
    $macro setOrient R90
    if {![llength [check_macros]]} { lappend escaped "rotated macro" }
    $macro setOrient $orient
    $macro setOrigin {*}$origin
    $macro setPlacementStatus LOCKED

    # Macro away from both core edges
    $macro setPlacementStatus PLACED
    $macro setOrigin [lindex $origin 0] [expr {[lindex $origin 1] + 2000}]
    if {![llength [check_macros]]} { lappend escaped "macro off the core edge" }
    $macro setOrigin {*}$origin
    $macro setPlacementStatus LOCKED

    # Pin on the wrong edge and on the wrong layer
    set die [$block getDieArea]
    set saved [list [$west_box xMin] [$west_box yMin] [$west_box xMax] [$west_box yMax]]
    set bpin [lindex $west_pin 0]
    set layer [$west_box getTechLayer]
    odb::dbBox_destroy $west_box
    set moved [odb::dbBox_create $bpin $layer [expr {[$die xMax] - 400}] [lindex $saved 1] [$die xMax] [lindex $saved 3]]
    if {![llength [check_pins]]} { lappend escaped "pin on the east edge" }
    odb::dbBox_destroy $moved
    set moved [odb::dbBox_create $bpin [$tech findLayer M5] {*}$saved]
    if {![llength [check_pins]]} { lappend escaped "pin on M5" }
    odb::dbBox_destroy $moved
    odb::dbBox_create $bpin $layer {*}$saved

    # Top routing layer raised
    set top [$block getMaxRoutingLayer]
    $block setMaxRoutingLayer [expr {$top + 1}]
    if {![llength [check_routing_layers]]} { lappend escaped "routing above M7" }
    $block setMaxRoutingLayer $top

    # A chain cut short: its second flop's SI taken off the chain
    set elements [chain_elements $block 0]
    set flop [lindex [lindex $elements 1] 0]
    set si [pin_of $flop SI]
    set net [$si getNet]
    $si disconnect
    if {![llength [check_chains]]} { lappend escaped "broken chain" }
    $si connect $net

    if {[llength [run_checks]]} {
        lappend escaped "the design did not return to its clean state"
    }
    return $escaped
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set findings [run_checks]
foreach finding $findings {
    puts "FAIL $finding"
}

if {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)} {
    if {[llength $findings]} {
        puts "self test: the design must pass before it is broken"
        exit 1
    }
    set escaped [self_test]
    foreach break $escaped {
        puts "FAIL self test: $break was not found"
    }
    if {[llength $escaped]} {
        exit 1
    }
    puts "self test: every break was found"
    exit 0
}

if {[llength $findings]} {
    puts "check_floorplan: [llength $findings] findings"
    exit 1
}
puts "check_floorplan: floorplan and scan targets met"
