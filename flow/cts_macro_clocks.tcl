# ============================================================================
# cts_macro_clocks.tcl       Macro clock pins off the tree builder
# ============================================================================

# The tree builder gives macros a tree of their own, whose latency follows
# nothing in the registers' tree. The macros' clock pins are taken off the
# clock net here and hung on the register tree once it is built
# (post_cts.tcl). The clk input of the TAP register clock multiplexer is
# held back too: the tree builder took it for a register pin and balanced it
# with a chain of eleven delay buffers (run full-1), so that in test_mode the
# TAP registers were clocked 360 ps after the mean of the clk registers.

global macro_clock_pins tap_mux_clock

set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts_macro_clocks.tcl: [llength $macro_clock_pins] macro clock pins held back from the tree"

# The multiplexer's clk leg (B1; A1 is tck)
set tap_mux_clock {}
set tap_mux [$block findInst u_test_access.u_tap_clock_mux.u_select]
if {$tap_mux eq "NULL"} {
    error "cts_macro_clocks.tcl: no TAP clock multiplexer u_test_access.u_tap_clock_mux.u_select"
}
foreach iterm [$tap_mux getITerms] {
    if {[[$iterm getMTerm] getName] eq "B1"} {
        set tap_mux_clock [list [$tap_mux getName] B1 [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
if {$tap_mux_clock eq {}} {
    error "cts_macro_clocks.tcl: the TAP clock multiplexer has no B1 pin"
}
puts "cts_macro_clocks.tcl: the clk leg of the TAP clock multiplexer held back from the tree"
