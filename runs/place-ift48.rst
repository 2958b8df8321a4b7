==================================
Run place-ift48: Placed Timing
==================================

Timing after detailed placement, before the clock tree, at the SS corner in
the functional mode (``flow/report_timing.tcl`` on ``3_place.odb``). The
clocks are ideal, scan flops and clock gates are in, the uncertainty is
35 ps and the derate is 5%. The target of the trial netlist is a setup WNS
no worse than -56 ps (5% of 1,111 ps).

1 Result
========

The figures below are from the report's head.

=================  ==========
Quantity           Value
=================  ==========
setup WNS          -6.9 ps
setup TNS          -155.7 ps
core cells         50,055
sequential cells   10,643
scan flops         9,650
SLVT share         0.0%
=================  ==========

The same figures came out of the placement of run ``full-1`` from the same
RTL and settings.

2 Worst path
============

All violating endpoints are bits of the response data register. The path
runs from ``w_rsp_ready`` (555 ps input budget) through the output-free
decode to the load select of the 256 data flops::

    555.0  555.0 v input external delay
     34.4  611.6 v input989/Y (BUFx2_ASAP7_75t_L)
     21.5  633.1 ^ _60509_/Y (NOR2x1_ASAP7_75t_L)
     43.0  676.1 ^ _60511_/Y (OR3x1_ASAP7_75t_L)
     60.7  736.8 ^ place10074/Y (BUFx5_ASAP7_75t_L)    fanout 62
    113.8  850.7 ^ place10073/Y (BUFx5_ASAP7_75t_L)    fanout 74
    114.3  965.0 ^ place10072/Y (BUFx3_ASAP7_75t_L)    fanout 58
     58.7 1023.7 ^ _63611_/Y (AO221x1_ASAP7_75t_L)
     30.3 1053.9 ^ _63612_/Y (OA211x2_ASAP7_75t_L)
                -6.9   slack (VIOLATED)

The miss is within the target, so the RTL was left as it is. With
propagated clocks the port budget counts from the tree's mean arrival, and
the clock tree stage of ``full-1`` read a setup WNS of +0.1 ps in the same
report. A fix at the cause would be a clock-gate enable on the data
register in place of the 256-way load select.
