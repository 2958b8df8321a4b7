# ============================================================================
# chain_trace.tcl            Scan chain order read from the database
# ============================================================================

# Follows chain number 'index' from scan_in[index] to scan_out[index] through
# the SI pins of scan flops and the D pins of lockup latches, and through any
# buffers and inverters that repair put between them. Returns one pair per
# element in shift order: the instance and the number of inverters passed
# since the element before it (the port's for the first). Raises an error
# where the chain forks, breaks or runs into a loop.

# Scan loads reached from a net through repeaters: {kind object inverters}
proc scan_loads {net index inverters depth} {
    set found {}
    if {$depth > 32} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
            lappend found [list port $bterm $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [regexp {^SDF} $master]} {
            lappend found [list flop $inst $inverters]
        } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
            lappend found [list latch $inst $inverters]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set flip [regexp {^INV} $master]
                    lappend found {*}[scan_loads [$output getNet] $index [expr {$inverters + $flip}] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc output_net {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc chain_elements {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "chain $index: scan_in\[$index\] is not connected"
    }
    set net [$port getNet]
    set elements {}
    set seen {}
    while 1 {
        set loads [scan_loads $net $index 0 0]
        if {[llength $loads] != 1} {
            error "chain $index: [llength $loads] scan loads after net [$net getName]"
        }
        lassign [lindex $loads 0] kind object inverters
        if {$kind eq "port"} {
            return $elements
        }
        if {[dict exists $seen $object]} {
            error "chain $index: loop at [$object getName]"
        }
        dict set seen $object 1
        lappend elements [list $object $inverters]
        set net [output_net $object [expr {$kind eq "flop" ? "QN" : "Q"}]]
        if {$net eq "NULL"} {
            error "chain $index: [$object getName] drives nothing"
        }
    }
}
