# ============================================================================
# check_utilization.tcl      Final utilization against the floorplan target
# ============================================================================

# Run as: ODB=6_final.odb openroad -exit -no_init check_utilization.tcl

set target    53.0
set tolerance 1.0

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
    puts "FAIL utilization: no database at '[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}]'"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL utilization: $::env(ODB) holds no block"
    exit 1
}
set dbu [$block getDefUnits]

# SELF_TEST=1 removes every second standard cell in memory, which must fail
if {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST) ne ""} {
    set index 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [incr index] % 2 == 0} {
            odb::dbInst_destroy $inst
        }
    }
    puts "self-test: every second standard cell removed"
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    puts "FAIL utilization: the core area is empty"
    exit 1
}

# Fill and decap (CORE_SPACER) are left out, taps and macros are counted
set area(cells)  0.0
set area(taps)   0.0
set area(macros) 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob $type {
        BLOCK*        { set kind macros }
        CORE_WELLTAP  { set kind taps }
        default       { set kind cells }
    }
    set area($kind) [expr {$area($kind) + $cell_area}]
}

set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "core %10.1f um2" $core_area]
foreach kind {cells taps macros} {
    puts [format "%-6s %10.1f um2" $kind $area($kind)]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set low  [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
if {$unplaced > 0} {
    puts "FAIL utilization: $unplaced instances are not placed"
    exit 1
}
if {$area(macros) <= 0 || $area(cells) <= 0} {
    puts "FAIL utilization: no macros or no standard cells in the database"
    exit 1
}
if {$utilization < $low || $utilization > $high} {
    puts [format "FAIL utilization: %.2f%% (target %.0f%% +- %.0f point)" $utilization $target $tolerance]
    exit 1
}
puts [format "PASS utilization: %.2f%% (target %.0f%% +- %.0f point)" $utilization $target $tolerance]
