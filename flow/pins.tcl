# ============================================================================
# pins.tcl                   Port placement by edge and bit order
# ============================================================================

# Sourced by the floorplan step once the outline and tracks exist. The order
# is the pin order of the Gauja-PFE Interface, section 1.2. Consecutive pins
# alternate between M4 and M6 on every edge.

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# The flow sources this file inside a procedure
global die_x0 die_y0 die_x1 die_y1 corner_clearance pin_depth north_depth layers layer_width north_pitch block dbu

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# West edge, south to north
set west_pins [concat \
    [bits w_rsp_data 0 255] \
    w_rsp_valid w_rsp_ready w_rsp_last [bits w_rsp_beat 0 1] \
    [bits w_rsp_status 0 1] [bits w_rsp_id 0 7] \
    w_req_valid w_req_ready [bits w_req_pkt 0 79]]

# East edge, south to north
set east_pins [concat \
    [bits e_ret_data 0 255] \
    e_ret_valid e_ret_beat [bits e_ret_tag 0 5] e_ret_credit \
    e_req_valid [bits e_req_tag 0 5] e_req_credit \
    [bits e_req_addr 0 41] e_active]

# North edge, west to east, with clk and rst_n either side of the centre
set north_west_pins [concat tck tms tdi tdo trst_n [bits scan_in 0 15]]
set north_east_pins [concat test_mode scan_en [bits scan_out 0 15]]

# ----------------------------------------------------------------------------
# Every port exactly once
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set ordered [concat $west_pins $east_pins $north_west_pins clk rst_n $north_east_pins]
set ports   {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set missing [lsort [lmap port $ports {expr {$port in $ordered ? [continue] : $port}}]]
set extra   [lsort [lmap port $ordered {expr {$port in $ports ? [continue] : $port}}]]
if {[llength $missing] || [llength $extra] || [llength $ordered] != [llength [lsort -unique $ordered]]} {
    error "pins.tcl: pin order and ports differ (unplaced: $missing; not ports: $extra)"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set dbu        [$block getDefUnits]
set die        [$block getDieArea]
set die_x0     [expr {double([$die xMin]) / $dbu}]
set die_y0     [expr {double([$die yMin]) / $dbu}]
set die_x1     [expr {double([$die xMax]) / $dbu}]
set die_y1     [expr {double([$die yMax]) / $dbu}]

# Pins keep clear of the corners by the core margin
set corner_clearance 3.0
set pin_depth        0.4
# North pins reach down from the edge by less than the layer's greatest
# vertical width (480 nm on M4, 640 nm on M6) and by an odd multiple of its
# least width, as the layout rules require. At 1 um they broke both rules
# (run full-1).
set north_depth      {M4 0.456 M6 0.608}
set layers           {M4 M6}
set layer_width      {M4 0.024 M6 0.032}
set north_pitch      1.0

# Pins spread evenly along a side edge, south to north
proc place_side {pins x} {
    global die_y0 die_y1 corner_clearance pin_depth layers layer_width
    set span  [expr {$die_y1 - $die_y0 - 2.0 * $corner_clearance}]
    set pitch [expr {$span / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        set y [expr {$die_y0 + $corner_clearance + ($index + 0.5) * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size [list $pin_depth [dict get $layer_width $layer]] -force_to_die_boundary
        incr index
    }
}

# Pins at a fixed pitch along the north edge, from a start point eastwards.
# The pin placer puts a pin on a horizontal layer only on a side edge, so
# these are drawn directly, as shapes 0.4 um wide that reach down from the die
# edge. Each crosses many tracks of its own layer and is centred on a track
# of the vertical layer above it (M5 over M4, M7 over M6), so that the router
# finds vias well inside the die. A stub on the top track alone left the
# router no legal via, and a shape of minimum width left it no access point.
proc place_north {pins x_start first_index} {
    global die_y1 north_depth pin_depth layers north_pitch block dbu
    set tech  [ord::get_db_tech]
    set index $first_index
    set x $x_start
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        lassign [dict get {M4 {0.012 0.048} M6 {0.016 0.064}} $layer] offset pitch
        set centre_x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]

        set bterm [$block findBTerm $pin]
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round(($centre_x - $pin_depth / 2.0) * $dbu)}] [expr {round(($die_y1 - [dict get $north_depth $layer]) * $dbu)}] \
            [expr {round(($centre_x + $pin_depth / 2.0) * $dbu)}] [expr {round($die_y1 * $dbu)}]
        $bpin setPlacementStatus FIRM

        set x [expr {$x + $north_pitch}]
        incr index
    }
}

place_side $west_pins $die_x0
place_side $east_pins $die_x1

set centre [expr {($die_x0 + $die_x1) / 2.0}]
set north_start [expr {$centre - ([llength $north_west_pins] + 0.5) * $north_pitch}]
place_north [concat $north_west_pins clk rst_n $north_east_pins] $north_start 0
