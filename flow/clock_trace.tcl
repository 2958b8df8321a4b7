# ============================================================================
# clock_trace.tcl            Clock tree and root of a register
# ============================================================================

# Used by the scan scripts and the floorplan check. A register's tree is
# the first cell above its clock pin that is neither a buffer nor an
# inverter: a clock gate, the TAP clock multiplexer, or the clock port. Its
# root is the port above any clock gates. Registers behind the multiplexer
# have the multiplexer as their root, because its clock changes with the
# mode.

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    return [list none ""]
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} [$master getName]]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Follows a net up through buffers and inverters. Returns the kind (port,
# inst or none), the port name or driving iterm, and the inversion count.
proc trace_up {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none "" $inverted]
        }
        lassign [net_driver $net] kind driver
        if {$kind ne "inst"} {
            return [list $kind $driver $inverted]
        }
        set inst [$driver getInst]
        if {![is_repeater [$inst getMaster]]} {
            return [list inst $driver $inverted]
        }
        incr inverted [is_inverter [$inst getMaster]]
        set net [[input_iterm $inst] getNet]
    }
    error "clock_trace.tcl: no driver found within 64 levels"
}

# {tree root} of the register whose clock pin is iterm. The tree name ends in
# ':rise' or ':fall' for the edge at the register.
proc clock_tree {iterm} {
    lassign [trace_up [$iterm getNet]] kind driver inverted
    set falling [regexp {^(DFFL|SDFL|DLL)} [[[$iterm getInst] getMaster] getName]]
    set edge [expr {($inverted + $falling) % 2 ? "fall" : "rise"}]
    switch $kind {
        port {
            return [list "port:$driver:$edge" "port:$driver"]
        }
        none {
            return [list "none:$edge" "none"]
        }
    }
    set inst [$driver getInst]
    set tree "[$inst getName]:$edge"
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        return [list $tree "mux:[$inst getName]"]
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] eq "CLK"} {
            lassign [clock_tree $pin] parent root
            return [list $tree $root]
        }
    }
    error "clock_trace.tcl: clock gate [$inst getName] has no CLK pin"
}

# The clock pin of a register, latch or clock gate, or a macro's read clock
proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK rclk}} {
            return $iterm
        }
    }
    return "NULL"
}

proc pin_of {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    error "clock_trace.tcl: [$inst getName] has no pin $name"
}
