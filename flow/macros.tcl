# ============================================================================
# macros.tcl                 Macro placement by zone
# ============================================================================

# Sourced by the macro placement step. The core is cut into three equal
# zones from west to east, and each macro is found by its instance name and
# placed in its zone, flush with the north or south core edge. Every macro's
# pins lie on one vertical edge on M4: R0 puts them on the west side and MY on
# the east side, facing the logic that the macro serves.

# The flow sources this file inside a procedure
global channel back_gap core_x0 core_x1 zone_width macros

set channel    12.0
set back_gap   4.0
set x_grid     0.432
set y_grid     0.048

# Instance name, zone, column within the zone, core edge, orientation
set plan {
    u_staging_ram0  west   0  south  R0
    u_staging_ram1  west   0  north  R0
    u_staging_ram2  west   1  south  R0
    u_staging_ram3  west   1  north  R0
    u_tracker_ram   west   2  south  R0
    u_tag_ram0      centre 0  north  MY
    u_tag_ram1      centre 0  south  MY
    u_data_ram0     east   1  south  MY
    u_data_ram1     east   1  north  MY
    u_data_ram2     east   0  south  MY
    u_data_ram3     east   0  north  MY
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set zone_width [expr {($core_x1 - $core_x0) / 3.0}]

# ----------------------------------------------------------------------------
# Find every macro by name
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc macro_named {key} {
    global macros
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*${key}*"]
    if {[llength $found] != 1} {
        error "macros.tcl: expected one macro named *${key}*, found [llength $found]"
    }
    return [lindex $macros [lsearch -exact [lmap inst $macros {$inst getName}] [lindex $found 0]]]
}

if {[llength $macros] != [expr {[llength $plan] / 5}]} {
    error "macros.tcl: the design has [llength $macros] macros and the plan [expr {[llength $plan] / 5}]"
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# West zone: pins face west, columns run eastwards from the core edge, each
# with a channel in front of its pins.
# Centre zone: pins face east, the column stands at the zone's west edge.
# East zone: pins face east, columns run westwards from the core edge.
proc column_x {zone column width} {
    global core_x0 core_x1 zone_width channel back_gap
    switch $zone {
        west   { return [expr {$core_x0 + $channel + $column * ($width + $channel)}] }
        centre { return [expr {$core_x0 + $zone_width + $back_gap + $column * ($width + $channel)}] }
        east   { return [expr {$core_x1 - $channel - $width - $column * ($width + $channel)}] }
    }
    error "macros.tcl: unknown zone $zone"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach {key zone column edge orientation} $plan {
    set inst   [macro_named $key]
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    set x [snap [column_x $zone $column $width] $x_grid]
    if {$edge eq "south"} {
        set y [expr {ceil($core_y0 / $y_grid - 1e-6) * $y_grid}]
    } else {
        set y [snap [expr {$core_y1 - $height}] $y_grid]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "%-40s %-6s %-5s %-2s at %8.3f %8.3f" [$inst getName] $zone $edge $orientation $x $y]
}
