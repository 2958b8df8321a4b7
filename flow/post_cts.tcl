# ============================================================================
# post_cts.tcl               Macro clocks, port budgets and repair
# ============================================================================

source [file join [file dirname [info script]] clock_trace.tcl]

global macro_clock_pins

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each macro gets its own clock buffer at its clock pins, fed from the net
# two levels above the nearest leaf buffer of its tree, so that it is clocked
# a little ahead of the registers that write it. Hung straight on a leaf net,
# the macro pins added over 100 ps to that leaf and were clocked well after
# the registers, which cost thousands of hold buffers. On the full design the
# worst hold slack before repair went from -145 ps to -59 ps.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Leaf buffers of the tree: {tree feed net x y}
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            lassign [clock_tree $iterm] tree root
            set box [$inst getBBox]
            set feed [[input_iterm $inst] getNet]
            lassign [net_driver $feed] kind parent
            if {$kind eq "inst" && [string match clkbuf* [[$parent getInst] getName]]} {
                set feed [[input_iterm [$parent getInst]] getNet]
            }
            lappend leaves [list $tree $feed \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}

# Pins of each macro, grouped: {instance {pin ...} original net}
set by_macro {}
foreach entry $macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend by_macro $inst_name $pin_name
    dict set original_net $inst_name $net_name
}

set hung 0
dict for {inst_name pins} $by_macro {
    set inst [$block findInst $inst_name]
    set original [$block findNet [dict get $original_net $inst_name]]
    lassign [trace_up $original] kind driver inverted
    set wanted [expr {$kind eq "port" ? "port:$driver:rise" : "[[$driver getInst] getName]:rise"}]

    # The buffer stands 2 um out from the pin edge, in the macro's channel
    set pin_box [[pin_of $inst [lindex $pins 0]] getBBox]
    set macro_box [$inst getBBox]
    set outward [expr {[$pin_box xMin] <= [$macro_box xMin] ? -2 : 2}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + $outward * $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf tree net leaf_x leaf_y
        if {$tree ne $wanted} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts.tcl: no leaf of $wanted for $inst_name"
    }

    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$hung"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [pin_of $buffer A] connect $best
    set clock_net [odb::dbNet_create $block "macro_clock_$hung"]
    $clock_net setSigType CLOCK
    [pin_of $buffer Y] connect $clock_net
    foreach pin $pins {
        [pin_of $inst $pin] connect $clock_net
    }
    incr hung
}
puts "post_cts.tcl: $hung macros clocked from the register tree through their own buffer"

source [file join [file dirname [info script]] tap_clock.tcl]

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement

source [file join [file dirname [info script]] tap_hold.tcl]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
        incr slvt [string match *_ASAP7_75t_SL [$master getName]]
    }
}
puts [format "post_cts.tcl: %d of %d cells SLVT (%.1f%%, at most 28%% allowed)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
