==============================
Run full-1: First Full Pass
==============================

The first full pass built the block from a clean build folder with
``make final`` from the RTL, constraints and flow of commit 682d03d, IFT_ENTRIES at 48, eight threads on CPUs 0 to 7. The run reached the
final GDS in 4 hours 35 minutes, of which detailed routing took 3 hours 36
minutes. Its figures are given by stage below.

1 Stages
========

Timing is the functional mode at the SS corner from
``flow/report_timing.tcl`` (5% derate, 35 ps uncertainty), with ideal
clocks before the tree and propagated clocks after it. Area is the
flow's design area, macros included, over the 21,721 um2 core.

==================  ========  ========  =========  ========  ==========  ==========
Stage               Minutes   WNS (ps)  TNS (ps)   Cells     Area (um2)  Util.
==================  ========  ========  =========  ========  ==========  ==========
synthesis           4.9       n/a       n/a        48,897    9,301.5     n/a
global placement    7.3       n/a       n/a        n/a       10,338      48%
detailed placement  7.3       -6.9      -155.7     50,055    10,524      48%
clock tree          11.0      +0.1      0.0        56,323    10,922      50%
global route        16.5      n/a       n/a        n/a       11,242      52%
detailed route      216       n/a       n/a        n/a       11,242      51.8%
==================  ========  ========  =========  ========  ==========  ==========

Synthesis gave the same 48,897 cells as run ``synth-ift`` at 48, and
placement the same slack as run ``place-ift48``. The 16 chains hold 603 or
604 flops each, with 845 lockup latches.

Global routing ended with no overflow on any layer. Usage was 39.5% on M2,
38.5% on M3, 25.8% on M4, 10.4% on M5, 23.3% on M6 and 0.5% on M7, with
551,878 um of wire. The flow's own repair after global routing, which
reads the flow constraints at both corners with ``scan_en`` free, found 443
setup endpoints and ended at -17.5 ps, and inserted 153 hold buffers.

2 Worst path after the tree
===========================

The worst functional path after the tree runs from the lookup register
through the lookup decision to the east request credit counter, with 20
cells and a launch clock 39 ps later than the capture clock::

    313.7  313.7   clock network delay (propagated)
     77.0  390.6 ^ u_read_arb.lookup_la[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     ...
     23.3 1345.1 v _83518_/Y (AND2x2_ASAP7_75t_L)
                  u_east.credits[6]$_SDFFE_PP0P_/D
    274.5 1385.5   clock network delay (propagated)
                0.1   slack (MET)

The response data register, which led after placement, is no longer among
the worst paths, because its input budget counts from the tree's mean
arrival. The credit counter path has no margin, so a change in detailed
routing will show there first. Its cause is that the counter is updated
from the lookup decision in the same cycle. Registering the east send ahead
of the counter would take the decision out of that path.

3 Detailed routing
==================

Detailed routing was slow to converge. The violation counts after each
pass were as follows.

==========  ===========  ==========
Pass        Violations   Minutes
==========  ===========  ==========
0           23,094       35
1           3,827        60
2           2,805        45
3           96           35
4 to 6      14, 11, 11   5
7           0            33
==========  ===========  ==========

The last violations were three M3 spacings to VSS next to supply vias and
one net to recheck, which the stubborn-tile pass cleared. The final step
connected every supply pin, filled the rows and streamed the GDS. Its own
report, which reads the flow constraints with ``scan_en`` free, gave a
setup WNS of -15.4 ps and a TNS of -139.3 ps. The routed design area is
11,242 um2 with the macros, 51.8% of the core, which the utilization
check holds against 53% plus or minus one point.

4 Sign-off on the global-route database
=======================================

While the router ran, the sign-off checks that need no routed wires were
run on a copy of the global-route database (run ``grt-1``). Placement,
size, structure, macros and crossings passed. The grid check failed,
because the flow connects the supply pins of the repair and tree buffers
only in its final step (23,462 pins on no net in this database), so it is
not a finding of the design. Timing, power and IR need extracted wires and
could not run. Gate-level bench (24 of 24), equivalence and the RTL
comparison passed on that netlist.

5 Sign-off on the final layout
==============================

The whole ``signoff run`` was made on the final database and GDS
(``make signoff-run SIGNOFF_FLAGS=--record``, 12 threads, folder
``build/signoff/full-1``), and the project's own checks ran beside it on
the final netlist and the chain definitions written from the final
database. Lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, parasitics,
corners, sdc, constrained, exceptions and LVS passed. The misses are given
below, and each stands in ``signoff/pending``.

=====================  ===========================  =========================================
Check                  Figure                       Cause
=====================  ===========================  =========================================
setup, func and mbist  -15.4 ps at SS, 19 ends      stride detector compared and updated from
                                                    the ingress head in one cycle
hold, shift and        -282 ps at SS, 14 ends       synchronizer inputs clocked through the
capture                                             test clock multiplexer in test mode,
                                                    which the flow does not repair
setup, capture         -7.26 ns at SS on tdi,       TAP pins keep their tck budgets while
                       -7.09 ns on tdo              test mode clocks the TAP registers from
                                                    clk
port skew, capture     0.362 ns on tdo_data         the same test-mode clocking
slew                   0.325 ns against 0.32 on     scan-enable tree one level short there
                       12 to 14 SE pins
DRC M4.W.2, M6.W.2     9 markers                    north pin shapes wider than the layers
                                                    allow
IR drop, VSS           2.58% against 2.4%           south-west corner 50 um from its VSS
                                                    bumps
utilization (own)      51.76% against 53% +- 1      outline sized before routing
=====================  ===========================  =========================================

The own checks gave the following. Every chain shifted a 64-bit pattern on
the final netlist (16 of 16), no control output was unknown after reset in
five four-state runs on each netlist, the memory test passed in 2,070
cycles and named each of the 11 planted faults, the chains were 603 or 604
flops with 845 lockup latches, and SLVT was 0.63% of 57,116 cells. Each
check's self-test failed its broken input, as it must.

6 Outline for RTL freeze
========================

The routed area is 11,242 um2 with the macros. At 53% the core needs
21,211 um2. With the core 2h + 4.32 um wide for a height h, as the
Gauja-PFE Floorplan derives, h is 101.79 um (377 rows), the core
207.90 x 101.79 um and the die 212.22 x 106.11 um, which gives 53.1%. The
outline is not fixed yet, because the functional setup miss calls for one
more RTL change first.
