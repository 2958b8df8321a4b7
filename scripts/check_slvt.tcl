# ============================================================================
# check_slvt.tcl             SLVT share of the standard cells
# ============================================================================

# Run as: ODB=6_final.odb openroad -exit -no_init check_slvt.tcl

set limit 28.0

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
    puts "FAIL slvt: no database at '[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}]'"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL slvt: $::env(ODB) holds no block"
    exit 1
}

# SELF_TEST=1 swaps every third LVT cell to its SLVT twin in memory, which
# must fail
if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) ne ""} {
    set db [ord::get_db]
    set index 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_L $name] && [incr index] % 3 == 0} {
            set twin [$db findMaster [regsub {_L$} $name _SL]]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
            }
        }
    }
    puts "self-test: every third LVT cell swapped to SLVT"
}

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------

# Fill, decap and taps (physical only) and macros are left out
set count(L)  0
set count(SL) 0
set count(R)  0
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        incr count($flavour)
    } else {
        lappend other [$master getName]
    }
}

set total [expr {$count(L) + $count(SL) + $count(R)}]
puts [format "LVT  %7d" $count(L)]
puts [format "SLVT %7d" $count(SL)]
puts [format "RVT  %7d" $count(R)]

if {[llength $other] > 0} {
    puts "FAIL slvt: [llength $other] cells of no known flavour, such as [lindex $other 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt: no standard cells in the database"
    exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
if {$share > $limit} {
    puts [format "FAIL slvt: %.2f%% of %d cells are SLVT (limit %.0f%%)" $share $total $limit]
    exit 1
}
puts [format "PASS slvt: %.2f%% of %d cells are SLVT (limit %.0f%%)" $share $total $limit]
