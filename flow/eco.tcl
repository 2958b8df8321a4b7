# ============================================================================
# eco.tcl                    Threshold-voltage swaps on the routed database
# ============================================================================

# Only LVT cells on late paths are swapped to their SLVT twins. The twins
# have the same outline, pins and blockages (the threshold implant alone
# differs), so every wire, fill cell and via stays as routed and the
# extracted parasitics stay valid. An incremental detailed route of the
# routed block (run eco-2) opened with 882,203 violations at 30% of its
# first pass, so the ECO keeps to changes that need no routing.

# Extraction rewrites the order of the wires in the database, and a layout
# written from it lost seven M2 shapes against its own GDS (run eco-4). This
# script therefore only chooses the swaps and writes them to a list, which
# eco_apply.tcl applies to the routed database as it was read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_source.odb 5_eco_source.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so extraction would
# count every via as a short. The platform's via values are set first, as in
# the final report of this variant.
source [file join [file dirname [info script]] cut_rc.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef

proc read_extracted {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
    }
}
read_extracted

puts "eco.tcl: extracted, before the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Each round swaps every LVT logic cell on each path that ends below the
# setup margin. Flops, latches, clock gates and the clock tree keep their
# cells, so the tree's timing does not move. A swap is undone where the
# fast cell leaves its output below the hold margin, and that cell is not
# tried again.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set held   {}
set swaps  0
set undone 0

for {set round 1} {$round <= 50} {incr round} {
    set candidates {}
    foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [dict exists $held [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t)_L$} $master -> base]} continue
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [string match clk* [$inst getName]]} continue
            if {[$db findMaster ${base}_SL] eq "NULL"} continue
            dict set candidates [$inst getName] [list $master ${base}_SL]
        }
    }
    if {[dict size $candidates] == 0} break

    dict for {name entry} $candidates {
        replace_cell $name [lindex $entry 1]
    }

    # A replaced cell drops the parasitics of its nets, which the swap does
    # not change, so they are read again.
    read_extracted

    dict for {name entry} $candidates {
        set worst [lindex [lsort -real [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            get_property $pin slack_min
        }]] 0]
        if {$worst < $hold_margin} {
            replace_cell $name [lindex $entry 0]
            incr undone
        } else {
            incr swaps
        }
        dict set held $name 1
    }
    read_extracted
    puts "eco.tcl: round $round, [dict size $candidates] tried, $swaps swapped, $undone undone"
    report_worst_slack -max -digits 1
}

puts "eco.tcl: after the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------

set swap_list [open $::env(RESULTS_DIR)/5_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $held $name] && [string match *_SL $master]} {
        puts $swap_list [list $name $master]
    }
}
close $swap_list
puts "eco.tcl: $swaps swaps written"
