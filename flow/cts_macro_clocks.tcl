# ============================================================================
# cts_macro_clocks.tcl       Macro clock pins off the tree builder
# ============================================================================

# The tree builder gives macros a tree of their own, whose latency follows
# nothing in the registers' tree. The macros' clock pins are taken off the
# clock net here and hung on the register tree once it is built
# (post_cts.tcl).

global macro_clock_pins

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
