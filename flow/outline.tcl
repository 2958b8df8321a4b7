# ============================================================================
# outline.tcl                Die and core outline from synthesized area
# ============================================================================

# Run through the flow's 'run' target on the synthesized database. Writes
# DIE_AREA and CORE_AREA for the floorplan step, and the derivation beside
# them. The allowances are explained in the floorplan document, section 1.

set target_utilization 0.53
set buffer_allowance   0.10
set hold_buffers_per_macro_input 5
set tap_distance       25.0
set tap_row_overhead   1.2

read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "outline.tcl: master $name is not loaded"
    }
    return $master
}

# ----------------------------------------------------------------------------
# Measured areas
# ----------------------------------------------------------------------------

set cell_area    0.0
set macro_area   0.0
set cell_count   0
set flop_count   0
set scan_area    0.0
set macro_inputs 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr macro_inputs
            }
        }
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        incr flop_count
        set twin [find_master SDFHx${size}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

if {$macro_area == 0.0 || $cell_count == 0} {
    error "outline.tcl: no macros or no cells in the synthesized database"
}

# ----------------------------------------------------------------------------
# Allowances
# ----------------------------------------------------------------------------

set buffer [find_master BUFx2_ASAP7_75t_L]
set hold_area [expr {$macro_inputs * $hold_buffers_per_macro_input * [master_area $buffer]}]

set scanned_area [expr {$cell_area + $scan_area}]
set repair_area  [expr {$buffer_allowance * $scanned_area}]
set placed_area  [expr {$scanned_area + $repair_area + $hold_area}]

set site "NULL"
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}
if {$site eq "NULL"} {
    error "outline.tcl: site $::env(PLACE_SITE) not found"
}
set row_step [expr {double([$site getHeight]) / $dbu}]
set site_x   [expr {double([$site getWidth]) / $dbu}]
set tap      [find_master $::env(TAP_CELL_NAME)]

# The die is twice as wide as it is tall and the core is inset by the same
# margin on every side, so the core is (2h + 2m) wide for a height h. The
# core's south edge sits on a common multiple of the row height (0.27) and
# the M4 pitch (0.048), so rows and macro pins both fall on their tracks.
set margin 2.16

# The tap count depends on the outline, so iterate to a fixed point
set tap_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area   [expr {($placed_area + $tap_area + $macro_area) / $target_utilization}]
    set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0}]
    set rows        [expr {$core_height / $row_step}]
    set taps        [expr {$rows * (2.0 * $core_height / $tap_distance + 2.0) * $tap_row_overhead}]
    set tap_area    [expr {$taps * [master_area $tap]}]
}

# ----------------------------------------------------------------------------
# Outline on the grids
# ----------------------------------------------------------------------------

# RTL freeze fixes the outline from the routed area of run full-1 (11,242
# um2 with the macros) at 53% and 2:1: 377 rows, a core of 207.90 x 101.79
# um and a die of 212.22 x 106.11 um (runs/full-1.rst, section 6). The
# estimate above is still written beside it for comparison.
set frozen_rows  377

set margin_y     $margin
set estimated_rows [expr {int(round($core_height / $row_step))}]
set row_count    $frozen_rows
set core_height  [expr {$row_count * $row_step}]
set die_height   [expr {$core_height + 2.0 * $margin_y}]
set die_width    [expr {2.0 * $die_height}]
set site_count   [expr {int(floor(($die_width - 2.0 * $margin_y) / $site_x))}]
set core_width   [expr {$site_count * $site_x}]
set margin_x     [expr {round(($die_width - $core_width) / 2.0 / 0.432) * 0.432}]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

set utilization [expr {($placed_area + $tap_area + $macro_area) / ($core_width * $core_height)}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set lines [list \
    [format "synthesized_cells        %8d"        $cell_count] \
    [format "synthesized_area_um2     %10.1f"     $cell_area] \
    [format "flops_to_swap            %8d"        $flop_count] \
    [format "scan_swap_area_um2       %10.1f"     $scan_area] \
    [format "repair_allowance_um2     %10.1f"     $repair_area] \
    [format "macro_inputs             %8d"        $macro_inputs] \
    [format "macro_hold_area_um2      %10.1f"     $hold_area] \
    [format "tap_area_um2             %10.1f"     $tap_area] \
    [format "macro_area_um2           %10.1f"     $macro_area] \
    [format "estimated_rows           %8d"        $estimated_rows] \
    [format "frozen_rows              %8d"        $row_count] \
    [format "core_um                  %.3f x %.3f" $core_width $core_height] \
    [format "die_um                   %.3f x %.3f" $die_width $die_height] \
    [format "planned_utilization_pct  %10.2f"     [expr {100.0 * $utilization}]] \
    [format "full1_routed_util_pct    %9.2f"     [expr {100.0 * 11242.0 / ($core_width * $core_height)}]]]

set report [open $::env(WORK_HOME)/outline.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

set env_file [open $::env(WORK_HOME)/outline.env w]
puts $env_file [format "DIE_AREA=\"0 0 %.3f %.3f\"" $die_width $die_height]
puts $env_file [format "CORE_AREA=\"%.3f %.3f %.3f %.3f\"" $core_x0 $core_y0 $core_x1 $core_y1]
close $env_file
