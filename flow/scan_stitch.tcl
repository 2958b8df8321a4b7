# ============================================================================
# scan_stitch.tcl            Placement-ordered scan chains
# ============================================================================

# Runs after global placement, once every flop has its place.

source [file join [file dirname [info script]] clock_trace.tcl]

# The flow sources this file inside a procedure
global block dbu async_inputs root_of tree_of slice_width

# One chain to each band of equal count, cut by height, so that every chain
# runs west to east beside the 256-bit buses and never across them
set chain_count   16

# Inside a band the flops go in slices from west to east, one clock tree at a
# time. Wider slices give fewer lockup latches and longer scan wiring: on the
# full design 10 um slices gave 1,254 latches and 23 mm, 40 um slices 770 and
# 30 mm.
set slice_width   40.0
set async_inputs  {rst_n trst_n}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan flops, their trees and synchronizer pairs
# ----------------------------------------------------------------------------

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lappend flops $inst
        lassign [clock_tree [clock_pin $inst]] tree root
        set tree_of($inst) $tree
        set root_of($inst) $root
    }
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
    error "scan_stitch.tcl: only $flop_total scan flops"
}

# Registers and ports in the combinational fan-in of a net, a few levels deep
proc fanin_sources {net depth} {
    set found {}
    if {$net eq "NULL" || $depth < 0} {
        return $found
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
        return [list "port:$driver"]
    }
    if {$kind ne "inst"} {
        return $found
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list $inst]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found {*}[fanin_sources [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

# Register pins in the combinational fan-out of a net, a few levels deep
proc fanout_sinks {net depth} {
    set found {}
    if {$net eq "NULL" || $depth < 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[fanout_sinks [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# A crossing capture takes its D from a register on another root, or
# straight from an asynchronous input
proc captures_crossing {inst} {
    global root_of async_inputs
    lassign [trace_up [[pin_of $inst D] getNet]] kind driver inverted
    if {$kind eq "port" && $driver in $async_inputs} {
        return 1
    }
    foreach source [fanin_sources [[pin_of $inst D] getNet] 3] {
        if {[string match port:* $source]} {
            continue
        }
        if {![info exists root_of($source)]} {
            set pin [clock_pin $source]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
                continue
            }
            lassign [clock_tree $pin] tree root_of($source)
        }
        if {$root_of($source) ne $root_of($inst)} {
            return 1
        }
    }
    return 0
}

# The second stage of a synchronizer: the one register that the first
# stage's QN reaches, at its D
proc second_stage {inst} {
    set sinks {}
    foreach iterm [fanout_sinks [[pin_of $inst QN] getNet] 2] {
        if {[[$iterm getMTerm] getName] ne "SI"} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "D"} {
        return ""
    }
    set next [[lindex $sinks 0] getInst]
    return [expr {[regexp {^SDF} [[$next getMaster] getName]] ? $next : ""}]
}

set crossing {}
foreach inst $flops {
    if {[captures_crossing $inst]} {
        lappend crossing $inst
    }
}

# Units are single flops or synchronizer pairs, placed at their last flop. A
# synchronizer's first stage is followed on its chain by its own second
# stage, so that it feeds that flop and nothing else.
# A flop joins one pair at most
set paired {}
set in_pair {}
foreach inst $crossing {
    set next [second_stage $inst]
    if {$next ne "" && $next ne $inst && ![dict exists $in_pair $inst] && ![dict exists $in_pair $next]} {
        dict set paired $inst $next
        dict set in_pair $inst 1
        dict set in_pair $next 1
    }
}
set units {}
foreach inst $flops {
    if {[dict exists $paired $inst]} {
        lappend units [list $inst [dict get $paired $inst]]
    } elseif {![dict exists $in_pair $inst]} {
        lappend units [list $inst]
    }
}
puts "scan_stitch.tcl: $flop_total scan flops, [llength $crossing] crossing captures, [dict size $paired] synchronizer pairs"

# ----------------------------------------------------------------------------
# Bands of equal count
# ----------------------------------------------------------------------------

set by_height [lsort -real -decreasing -index 1 \
    [lmap unit $units {list $unit [lindex [centre [lindex $unit end]] 1]}]]
set pending [lmap entry $by_height {lindex $entry 0}]

set base  [expr {$flop_total / $chain_count}]
set extra [expr {$flop_total % $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set need [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members {}
    while {$need > 0} {
        set index 0
        # A pair that would overrun the band waits for the next one
        while {[llength [lindex $pending $index]] > $need} {
            incr index
            if {$index >= [llength $pending]} {
                error "scan_stitch.tcl: cannot fill chain $chain to its length"
            }
        }
        set unit [lindex $pending $index]
        set pending [lreplace $pending $index $index]
        lappend members $unit
        incr need -[llength $unit]
    }
    lappend chains $members
}

# ----------------------------------------------------------------------------
# Order inside a band
# ----------------------------------------------------------------------------

proc order_band {members} {
    global slice_width tree_of
    set slices {}
    foreach unit $members {
        lassign [centre [lindex $unit end]] x y
        dict lappend slices [expr {int(floor($x / $slice_width))}] [list $x $unit]
    }
    set ordered {}
    set last_tree ""
    foreach slice [lsort -integer [dict keys $slices]] {
        set by_tree {}
        foreach entry [dict get $slices $slice] {
            dict lappend by_tree $tree_of([lindex [lindex $entry 1] 0]) $entry
        }
        # Trees in the order of their mean position from west to east
        set placed {}
        dict for {tree entries} $by_tree {
            set sum 0.0
            foreach entry $entries {
                set sum [expr {$sum + [lindex $entry 0]}]
            }
            lappend placed [list $tree [expr {$sum / [llength $entries]}]]
        }
        set trees [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
        if {$last_tree in $trees} {
            set trees [concat [list $last_tree] [lsearch -all -inline -not -exact $trees $last_tree]]
        }
        foreach tree $trees {
            foreach entry [lsort -real -index 0 [dict get $by_tree $tree]] {
                lappend ordered {*}[lindex $entry 1]
            }
            set last_tree $tree
        }
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc place_at {inst near} {
    global dbu
    lassign [centre $near] x y
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

# The port's own net, or the net behind the buffer that port buffering put on it
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    return $bterm
}

# Removes a net that drives nothing, with the ties and repeaters behind it
proc prune_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
        return
    }
    set upstream [input_iterm $driver]
    set upstream_net [expr {$upstream eq "NULL" ? "NULL" : [$upstream getNet]}]
    odb::dbInst_destroy $driver
    if {$upstream_net ne "NULL"} {
        prune_dangling $upstream_net
    }
}

# Repeaters that port buffering put on a scan input before it had a load
proc prune_port_repeaters {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    prune_dangling [$output getNet]
                }
            }
        }
    }
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [order_band [lindex $chains $chain]]

    # Falling-edge flops lead the chain, so that each one is followed only
    # by rising-edge flops, which capture half a cycle after it launches
    set falling {}
    set rising  {}
    foreach inst $order {
        if {[string match *:fall $tree_of($inst)]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [concat $falling $rising]

    # No chain ends on a crossing capture: it moves ahead of the last pair
    # or flop that does not capture one
    set last [lindex $order end]
    if {$last in $crossing} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {$candidate ni $crossing && ![dict exists $in_pair $candidate]} {
                set order [lreplace $order $index $index]
                lappend order $candidate
                break
            }
        }
    }

    # Scan input through its own buffer
    set input_port [port_net "scan_in\[$chain\]"]
    set input_net  [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [new_net "scan_in_$chain"]
        $input_port connect $input_net
    }
    prune_port_repeaters $input_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    place_at $buffer [lindex $order 0]
    [pin_of $buffer A] connect $input_net
    set previous_net [new_net "scan_in_buffered_$chain"]
    [pin_of $buffer Y] connect $previous_net
    set previous ""

    # A DLLx1 lockup latch, clocked by the launching flop's clock, wherever
    # the chain passes from one clock tree to another
    foreach inst $order {
        set si [pin_of $inst SI]
        $si disconnect
        if {$previous ne "" && $tree_of($previous) ne $tree_of($inst) && [string match *:rise $tree_of($previous)]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
            place_at $latch $previous
            [pin_of $latch D] connect $previous_net
            [pin_of $latch CLK] connect [[clock_pin $previous] getNet]
            set previous_net [new_net "scan_lockup_net_${chain}_$lockups"]
            [pin_of $latch Q] connect $previous_net
            incr lockups
        }
        $si connect $previous_net
        set previous $inst
        set previous_net [[pin_of $inst QN] getNet]
    }

    # Scan output through its own buffer, in place of the RTL's tie
    set output_port [port_net "scan_out\[$chain\]"]
    set tie_net [$output_port getNet]
    if {$tie_net ne "NULL"} {
        $output_port disconnect
        prune_dangling $tie_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_at $buffer $previous
    [pin_of $buffer A] connect $previous_net
    set output_net [new_net "scan_out_$chain"]
    [pin_of $buffer Y] connect $output_net
    $output_port connect $output_net

    puts [format "scan_stitch.tcl: chain %2d  %5d flops" $chain [llength $order]]
}
puts "scan_stitch.tcl: $chain_count chains, $lockups lockup latches"
