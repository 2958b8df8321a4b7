# ============================================================================
# hold_rc.tcl                Lower bound of the wire parasitics, for hold
# ============================================================================
#
# Each routing layer at the extraction rules' resistance at minimum width
# and their capacitance at the widest spacing of their table (sparse), as
# listed in run grt-route-split, section 3.4. Both are at or below the
# values that the setup estimate uses, so wire delays come out at or below
# the extracted ones: raising a resistance or a capacitance makes setup
# safer in an estimate and hold less safe. Read by flow/grt_hold.tcl, for
# the fast corner only: the slow corner keeps the flow's estimate, so that
# the hold repair guards setup on the estimate that setup was repaired on.
# Via resistances stay those of flow/layer_rc.tcl, which are the sign-off
# extraction's.

set_layer_rc -corner fast -layer M2 -resistance 2.97E-02 -capacitance 0.068
set_layer_rc -corner fast -layer M3 -resistance 3.13E-02 -capacitance 0.068
set_layer_rc -corner fast -layer M4 -resistance 1.80E-02 -capacitance 0.079
set_layer_rc -corner fast -layer M5 -resistance 1.90E-02 -capacitance 0.076
set_layer_rc -corner fast -layer M6 -resistance 1.19E-02 -capacitance 0.072
set_layer_rc -corner fast -layer M7 -resistance 1.25E-02 -capacitance 0.076
