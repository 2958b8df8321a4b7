# ============================================================================
# scan_swap.tcl              Plain flops to scan flops
# ============================================================================

# Runs after the floorplan. Each DFFHQN flop becomes the SDFH flop of the
# same drive and flavour, under the same name, with SE on scan_en and SI
# looped to its own QN until the chains are stitched after global
# placement. The OpenROAD scan_replace command fails on this platform.
#
# Flops clocked straight from tck are the TAP controller's, which stays on
# tck in every mode and keeps its own flops off the chains. Flops with an
# asynchronous reset have no scan twin and are left as they are.

source [file join [file dirname [info script]] clock_trace.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: port scan_en has no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size flavour]} {
        continue
    }

    lassign [clock_tree [clock_pin $inst]] tree root
    if {$root eq "port:tck"} {
        lappend kept [$inst getName]
        continue
    }

    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: no scan twin for $name"
    }

    # Record the connections, then rebuild the flop under its own name
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[pin_of $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach pin {D CLK QN} {
        [pin_of $scan_flop $pin] connect [dict get $nets $pin]
    }
    [pin_of $scan_flop SE] connect $scan_enable
    [pin_of $scan_flop SI] connect [dict get $nets QN]
    incr swapped
}

if {$swapped == 0} {
    error "scan_swap.tcl: no flop was swapped"
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops"
puts "scan_swap.tcl: [llength $kept] TAP controller flops kept: $kept"
