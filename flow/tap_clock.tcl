# ============================================================================
# tap_clock.tcl              TAP clock multiplexer's clk leg on the tree
# ============================================================================

# Sourced by post_cts.tcl once the tree is built, with clock_trace.tcl loaded
# and tap_mux_clock set by cts_macro_clocks.tcl.

set block [ord::get_db_block]

# In test_mode the TAP registers take clk through the multiplexer and the
# tree below it, which the tree builder made for tck. The clk leg is hung as
# many levels above the leaf buffer nearest to the multiplexer as the
# multiplexer and that tree have cells, so that the TAP registers are
# clocked close to the mean arrival of the clk registers. Left to the tree
# builder, they were clocked 360 ps after it (run full-1).
global tap_mux_clock
lassign $tap_mux_clock mux_name mux_pin mux_net_name
set mux [$block findInst $mux_name]

# Cells between the multiplexer and the farthest TAP register
set tap_depth -1
foreach inst [$block getInsts] {
    set clock [clock_pin $inst]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    for {set levels 0} {$levels < 64} {incr levels} {
        lassign [net_driver $net] kind driver
        if {$kind ne "inst"} {
            break
        }
        set above [$driver getInst]
        if {[$above getName] eq $mux_name} {
            set tap_depth [expr {max($tap_depth, $levels)}]
            break
        }
        if {![is_repeater [$above getMaster]]} {
            break
        }
        set net [[input_iterm $above] getNet]
    }
}
if {$tap_depth < 0} {
    error "post_cts.tcl: no register found below the TAP clock multiplexer"
}

# The clk leaf buffer nearest to the multiplexer
set mux_box [$mux getBBox]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set mux_y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            if {[lindex [clock_tree $iterm] 0] eq "port:clk:rise"} {
                set box [$inst getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $mux_x) + abs(([$box yMin] + [$box yMax]) / 2 - $mux_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $inst
                    set nearest_distance $distance
                }
            }
            break
        }
    }
}
if {$nearest eq ""} {
    error "post_cts.tcl: no clk leaf buffer found for the TAP clock multiplexer"
}

# Up the tree: the leaf's input net is one cell above the registers
set tap_net [[input_iterm $nearest] getNet]
set climbed 0
while {$climbed < $tap_depth} {
    lassign [net_driver $tap_net] kind driver
    if {$kind ne "inst" || ![is_repeater [[$driver getInst] getMaster]]} {
        break
    }
    set tap_net [[input_iterm [$driver getInst]] getNet]
    incr climbed
}
[pin_of $mux $mux_pin] connect $tap_net
puts [format "post_cts.tcl: TAP clock multiplexer's clk leg on %s, %d levels above leaf %s (tree below it %d deep)" \
    [$tap_net getName] [expr {$climbed + 1}] [$nearest getName] $tap_depth]
