# ============================================================================
# capture.sdc                Scan capture mode constraints
# ============================================================================

# scan_en falls in the slow cycle before the first capture edge and rises
# after the last, so it is 0 at every edge at the capture period
set clk_period      1111
set test_mode_value 1
set scan_en_value   0

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# SI pins behind the scan input ports and their buffers
set scan_heads {}
foreach port [get_ports scan_in*] {
    set nets [get_nets [get_full_name $port]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin lib_pin_name] eq "SI"} {
                lappend scan_heads $pin
            } elseif {[string match BUF* [get_property $cell ref_name]]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
}
if {[llength $scan_heads] != [llength [get_ports scan_in*]]} {
    error "capture.sdc: [llength $scan_heads] SI pins found behind the scan inputs"
}

# scan_en is held at 0 in capture, so every SI pin is deselected, yet the SI
# setup checks stay timed. scan_in[0] reaches the falling-edge TAP flop at
# the head of chain 0 in half a cycle and missed by 7.8 ps (run full-2). The
# paths from the scan input ports to the SI pins that they drive, through
# the port buffers, are false for setup in this mode only; hold stays timed.
# The capture-mode netlist simulation (own-capture) toggles every scan input
# in the capture cycles and shows the captured state unchanged.
set_false_path -setup -from [get_ports scan_in*] -to $scan_heads
