# ============================================================================
# eco_clock.tcl              Clock-pin slew swaps at the typical corner
# ============================================================================

# The clock-pin slew limit applies at the typical corner, which the flow
# does not load. This step reads the typical libraries alone, takes the
# swaps that eco.tcl chose, and swaps the driver of every clock net that
# leaves a register or clock-gate clock pin over ECO_CLOCK_SLEW to its SLVT
# twin. Its swaps are added to the list that eco_apply.tcl applies.

foreach name {ECO_CLOCK_SLEW RESULTS_DIR PLATFORM_DIR ADDITIONAL_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_clock.tcl: $name is not set" }
}

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

set libraries {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach threshold {LVT SLVT} {
        set found [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${threshold}_TT_nldm_2*.lib*]
        if {[llength $found] != 1} { error "eco_clock.tcl: [llength $found] typical libraries for $family $threshold" }
        lappend libraries {*}$found
    }
}
suppress_message STA 1212
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] { read_liberty $library }

read_db $::env(RESULTS_DIR)/5_eco_source.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set swap_file $::env(RESULTS_DIR)/5_eco_swaps.txt
set channel [open $swap_file]
set chosen [split [string trim [read $channel]] \n]
close $channel
foreach line $chosen {
    if {$line eq ""} continue
    lassign $line name master
    replace_cell $name $master
}

read_sdc $::env(RESULTS_DIR)/5_eco_source.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco_before.spef

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

set sinks [all_registers -clock_pins]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    lappend sinks {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}
set limit $::env(ECO_CLOCK_SLEW)
puts "eco_clock.tcl: [llength $sinks] clock pins, limit $limit ps"

proc over_limit {sinks limit} {
    set over {}
    foreach pin $sinks {
        if {[get_property $pin slew_max] > $limit} { lappend over $pin }
    }
    return $over
}

set added {}
for {set round 1} {$round <= 3} {incr round} {
    set over [over_limit $sinks $limit]
    if {![llength $over]} break
    set drivers {}
    foreach pin $over {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)_L$} $master -> base] || [$db findMaster ${base}_SL] eq "NULL"} {
            error "eco_clock.tcl: [get_full_name $pin] is over $limit ps and its driver [$inst getName] ($master) has no SLVT twin"
        }
        dict set drivers [$inst getName] ${base}_SL
    }
    dict for {name master} $drivers {
        replace_cell $name $master
        dict set added $name $master
    }
    read_spef $::env(RESULTS_DIR)/5_eco_before.spef
    puts "eco_clock.tcl: round $round, [llength $over] clock pins over, [dict size $drivers] drivers swapped"
}
set over [over_limit $sinks $limit]
if {[llength $over]} {
    error "eco_clock.tcl: [llength $over] clock pins still over $limit ps, first [get_full_name [lindex $over 0]]"
}

set worst 0.0
foreach pin $sinks { set worst [expr {max($worst, [get_property $pin slew_max])}] }
puts [format "eco_clock.tcl: worst clock-pin slew %.1f ps at the typical corner" $worst]

set channel [open $swap_file a]
dict for {name master} $added { puts $channel [list $name $master] }
close $channel
puts "eco_clock.tcl: [dict size $added] swaps added"
