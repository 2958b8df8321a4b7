# ============================================================================
# pdn_check.tcl              Supply connectivity checks
# ============================================================================

# After the grid, every supply pin must be on its net and every macro's VDD
# and VSS rails must carry a via of its own net. The standard cells are not
# placed yet, so check_power_grid runs once they are (POST_DETAIL_PLACE).

global_connect

set block [ord::get_db_block]

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "pdn_check.tcl: [llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
}

# Vias of a net that land on M4
proc m4_vias {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set unfed {}
foreach net_name {VDD VSS} {
    set vias [m4_vias [$block findNet $net_name]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set count 0
        foreach via $vias {
            lassign $via x0 y0 x1 y1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
                incr count
            }
        }
        if {$count == 0} {
            lappend unfed "[$inst getName] $net_name"
        }
        puts [format "pdn_check.tcl: %-45s %s %4d vias" [$inst getName] $net_name $count]
    }
}
if {[llength $unfed]} {
    error "pdn_check.tcl: macros with no grid via: $unfed"
}
