# ============================================================================
# grt_rc.tcl                 Estimate and load bound of global routing
# ============================================================================
#
# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL, given by the
# Makefile's route target), after flow/layer_rc.tcl. Setup and hold are
# repaired at global routing on the estimate that these values give.
#
# The placement and clock-tree estimates take the wire values that
# set_wire_rc fixed in flow/layer_rc.tcl, so per-layer values change the
# estimate from global routes only, and this file is an input of the
# route stage alone.
#
# M2 and M3 resistance: 1.6 times the platform's, so that the estimate
# covers the routed trees of buffered high-fanout nets, whose far loads sit
# behind about 1.6 times the resistance of the global route (run
# grt-route-split, section 4).
#
# M2 and M3 capacitance: the extraction rules' value at minimum spacing
# (dense), since the short nets between logic cells extract 2 to 7% above
# the platform's values and made 15 of the 20 worst endpoints optimistic in
# the estimate (run full-4, section 3, variant A).

set_layer_rc -layer M2 -resistance 7.39698E-02 -capacitance 0.196
set_layer_rc -layer M3 -resistance 5.81202E-02 -capacitance 0.202

# Load bound: the flow's repair at global routing splits any net with more
# than 64 loads. The placement repair had buffered one net (net9425 in run
# full-7) to 96 loads in a 5 by 16 um patch at the west edge; its routed
# tree put 200 ps of wire on the 123 ps slew of its BUFx10 and reached
# 340 ps at FF against the limit of 320 ps, while the estimate here gave
# 210.6 ps. No other routed net passed 229 ps. The bound splits that net
# and the 24 others of full-7's final database with more than 64 loads.
set_max_fanout 64 [current_design]
