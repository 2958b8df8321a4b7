======================================================
Run full-8: Clock Leaf Split and Load Bound at Routing
======================================================

Run ``full-7`` missed two slew limits. A leaf buffer of tracker slot 20's
gated clock stood 17 um east of its registers, which lay in two groups
20 um apart, and their clock pins reached 63.3 ps at TT against 60 ps. A
BUFx10 from the placement repair drove 96 loads in a 5 by 16 um patch,
and its routed tree reached 340 ps at FF against 320 ps. Run ``full-8``
lays out the main line with two changes at global routing.

- ``flow/grt_clock_split.tcl`` reads the clock-pin slew of every leaf on
  the flow's estimate at the slow corner, and splits each leaf over 60 ps
  at the widest gap between its registers. The buffer moves to the centre
  of the nearer group and a copy of it takes the other group.
- ``flow/grt_rc.tcl`` bounds nets at 64 loads for the flow's repair at
  global routing.

The run is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12
SIGNOFF_OUT=build/signoff/full-8 OWN_CPUS=12-14 OWN_JOBS=3
SIGNOFF_FLAGS=--record`` in a build folder copied from run ``full-7``. The
constraint comments changed since ``full-7`` are inputs of synthesis, so
every stage ran again. The global-route stage stopped twice in the new
hook and was restarted from its own stage after each repair.

- On commit 2cfecc6 the hook read its limit as a global variable, but the
  flow sources hooks inside a procedure (commit d8b6d6c).
- On commit d8b6d6c the hold repair after the hook stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``. The split edits the
  database outside the repair commands, which leaves its nets marked stale
  in the estimator. An estimate from placement clears the marks, and the
  estimate from global routes is then made twice, around a timing update,
  because a trial on the global-route database of ``full-7`` gave +37.97
  ps of setup after one estimate and +2.15 ps, the database's own figure,
  after the second (commit b71bda9).

Synthesis to the clock tree ran on commit 2cfecc6 and global routing
onwards on commit b71bda9, whose changes are inputs of the route stage
alone. Without the restarts the run would take about 1 h 54 min.

1 Stages
========

The table gives each stage's time and its result.

==================  ========  ==================================================
Stage               Minutes   Result
==================  ========  ==================================================
synthesis           2.3       48,204 cells, as in ``full-7``
floorplan           1.1
placement           7.4
clock tree          6.2       the same databases as ``full-7``
global route        17.5      the repair split 26 nets over 64 loads, inserting
                              57 buffers in 48 nets, then repaired setup from
                              -177.3 ps at 2,435 endpoints to +10.8 ps and hold
                              with 182 buffers; the hook split 4 clock leaves
                              and the lower-bound repair added 31 hold buffers;
                              no overflow
detailed route      53.0      passes left 22,398, 3,443, 2,672, 140, 4, 2, 2
                              and 0 violations; peak memory 27.1 GB
final stage         about 3   flow's final report +18.85 ps
ECO                 about 4   no swap
chains and views    about 4   views built
sign-off            14.7
==================  ========  ==================================================

The hook's lines for the four leaves follow.

.. code-block:: text

   grt_clock_split: before the split: 1029 leaves, 4 over 60.0 ps, worst 108.8 ps on clknet_1_0__leaf_u_tracker.g_slot\[20\].u_slot_gate.gated_clk
   grt_clock_split: clknet_1_0__leaf_u_tracker.g_slot\[20\].u_slot_gate.gated_clk: buffer from (67.3, 17.7) to (49.1, 15.6) um with 7 registers, clkbuf_split_0 at (52.3, 37.9) um with 5
   grt_clock_split: clknet_1_0__leaf_u_tracker.g_slot\[48\].u_slot_gate.gated_clk: buffer from (65.8, 14.2) to (46.3, 15.3) um with 8 registers, clkbuf_split_1 at (47.6, 31.1) um with 4
   grt_clock_split: clknet_1_1__leaf_u_tracker.g_slot\[50\].u_slot_gate.gated_clk: buffer from (72.6, 13.4) to (79.1, 15.0) um with 5 registers, clkbuf_split_2 at (49.4, 12.3) um with 2
   grt_clock_split: clknet_1_0__leaf_u_tracker.g_slot\[19\].u_slot_gate.gated_clk: buffer from (65.8, 15.5) to (49.1, 10.4) um with 7 registers, clkbuf_split_3 at (53.0, 30.9) um with 5
   grt_clock_split: after round 1: 1033 leaves, 0 over 60.0 ps, worst 59.4 ps on clknet_1_0__leaf_u_tracker.g_slot\[45\].u_slot_gate.gated_clk

2 Sign-off
==========

The sign-off command gave SIGNOFF FAIL with 26 groups passing
(``runs/reports/signoff-full-8.txt``). The clock-pin slew passed at 50.3
ps at TT, on ``u_tracker.g_slot[46].pred_stored[0]``, and the clocks group
failed only because the pending row for that slew had nothing left under
it. The record group failed the same way, and the 20 figures were written
to ``runs/signoff.csv``. The rebuilt group stayed open under its row.

The slew check failed at SS in every mode, on 260 pins, worst 376.4 ps
at ``_79551_/A1``, and passed at TT (273.4 ps) and FF (236.7 ps). The
pins belong to six nets, each driven by a BUFx2 that the repair at global
routing inserted to split a net over the load bound, each with 64 loads.

==========  ==================  ==========  ======================
Net         Estimate at         Routed, SS  Routed, SS, driver on
            global route, SS                SLVT (trial)
==========  ==================  ==========  ======================
net15613    422.3 ps            376.4 ps    328.5 ps
net15622    388.9 ps            362.7 ps    318.5 ps
net15619    403.1 ps            356.4 ps    312.7 ps
net15620    419.1 ps            346.3 ps    305.4 ps
net15618    341.0 ps            309.1 ps    271.7 ps
net15610    323.9 ps            300.0 ps    262.2 ps
==========  ==================  ==========  ======================

The estimate had these nets over the limit, so the miss is not the
estimate's. The flow's repair splits a net over the bound and does not
repair the nets of the buffers that it inserts. On the global-route
database of this run, a second ``repair_design`` with the flow's margins
found 10 slew violations, resized 5 buffers and inserted 16 in 10 nets,
after which the six nets were at 47 to 123 ps on the estimate and setup
moved from +3.51 to +5.01 ps. With an SLVT driver, net15613 stayed over
the limit at 328.5 ps on the extracted routes, and the other five came
within 1.5 to 14.6 ps of it, so a swap on the routed database is not
enough. The global-route stage now runs the flow's design repair once more
before the split (commit 3a62bda), and run ``full-9`` lays the block out
again from that stage.

The other figures against those of run ``full-7`` are given below.

==============================  =================  =================
Figure                          full-7             full-8
==============================  =================  =================
Setup at SS, func and MBIST     +28.6 ps           +24.2 ps
Setup at SS, capture            +28.6 ps           +24.7 ps
Setup at SS, shift              +381.3 ps          +233.9 ps
Hold at SS, all modes           +24.7 ps           +24.0 ps
Hold at FF, func and MBIST      +9.2 ps            +10.6 ps
Hold at FF, shift and capture   +7.9 ps            +7.5 ps
Port skew                       49.9 ps            50.4 ps
Clock-pin slew at TT            63.3 ps (over 60)  50.3 ps
Max slew at SS                  326.3 ps           376.4 ps
IR drop                         1.79%              1.78%
Power at TT                     41.2 mW            41.2 mW
Cells placed                    56,557             56,672
Utilization                     53.02%             53.06%
Verdict                         FAIL               FAIL
==============================  =================  =================

3 Run full-9
============

Run ``full-9`` is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` and
``SIGNOFF_OUT=build/signoff/full-9`` on commit 3a62bda, in the build folder
of ``full-8``, so that it ran again from global routing (19:10 to 20:55).
Its second design repair found the nets of the BUFx2 buffers over the
limit and repaired them.

.. code-block:: text

   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 17 buffers in 10 nets.
   grt_hold: flow's estimate after the second design repair
   worst slack max 4.622

The clock leaves were split as in ``full-8``, detailed routing took 60.4
min (passes left 22,392, 3,511, 2,657, 81, 13, 13 and 0 violations, peak
memory 29.2 GB), the flow's final report gave +18.49 ps and the ECO found
nothing to swap. Synthesis to the clock tree took 17.5 min in ``full-8``,
so the whole run from an empty build folder takes about 2 h 3 min.

The sign-off command gave SIGNOFF OPEN with 28 groups passing
(``runs/reports/signoff-full-9.txt``). Only the rebuilt group was open,
under its pending row, because the committed Liberty models were still
those of run ``full-5``. The record group wrote 20 figures to
``runs/signoff.csv``. The own checks, the timing-model check (4,191 arcs a
corner, worst 2.09 ps at TT) and every self-test passed. The views of this
run were then committed with ``make views-commit``, and the pending list
is empty.

==============================  =================  =================
Figure                          full-8             full-9
==============================  =================  =================
Setup at SS, func and MBIST     +24.2 ps           +24.5 ps
Setup at SS, capture            +24.7 ps           +24.5 ps
Setup at SS, shift              +233.9 ps          +291.8 ps
Hold at SS, all modes           +24.0 ps           +24.1 ps
Hold at FF, func and MBIST      +10.6 ps           +11.1 ps
Hold at FF, shift and capture   +7.5 ps            +7.6 ps
Port skew                       50.4 ps            49.7 ps
Clock-pin slew at TT            50.3 ps            51.1 ps
Max slew at SS                  376.4 ps (over)    274.8 ps
IR drop                         1.78%              1.78%
Power at TT                     41.2 mW            41.2 mW
Cells placed                    56,672             56,689
Utilization                     53.06%             53.09%
SLVT share                      2.80%              2.79%
Verdict                         FAIL               OPEN (rebuilt)
==============================  =================  =================

4 Release run release-3
=======================

Run ``release-3`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11
SIGNOFF_JOBS=12 SIGNOFF_OUT=build/signoff/release-3 OWN_CPUS=12-14
OWN_JOBS=3 SIGNOFF_FLAGS=--release`` on commit ecef733 (the main line with
the views, record and empty pending list of ``full-9``), in a checkout
whose build folder was empty. It took 2 h 3 min.

==================  ========  ==================================================
Stage               Minutes   Result
==================  ========  ==================================================
synthesis to tree   14.8      synthesis netlist, placement and clock-tree
                              databases byte for byte those of ``full-8``
global route        19.3      the same routing guides and placement as
                              ``full-9`` and the same log apart from run times
detailed route      61.7      the same passes as ``full-9``, 0 violations,
                              447,123 um of wire and 661,871 vias; peak
                              memory 29.6 GB
final stage, ECO    4.9       flow's final report +18.5 ps, ECO: 0 swaps
chains and views    7.5       views built
sign-off            15.0
==================  ========  ==================================================

The global-route database is not byte for byte that of ``full-9``. It is
48 bytes longer, in one internal list of 40 object numbers against 34, while
its instances, their masters, places and orientations, and every net's
connections are equal, and so are the routing guides. The views built from
the final database equal those of ``full-9``: the netlists, LEF, Liberty
models and SDCs byte for byte, the SPEF files apart from their date line,
and the GDS record for record apart from its date records.

The sign-off command gave SIGNOFF PASS with 30 groups passing and frozen,
antenna, levels and faults not applicable
(``runs/reports/signoff-release-3.txt``). The rebuilt check found the 7
committed views equal to the built ones, and the record check passed 22
of 22 items against ``runs/signoff.csv``. Every figure of the
report equals that of ``full-9``: setup at SS +24.5 ps, hold at FF +7.6
ps, slew at most 274.8 ps, clock-pin slew 51.1 ps at TT, port skew 49.7
ps, IR drop 1.78%, power 41.2 mW at TT. The own checks (chains, 852
lockup latches; utilization 53.09%; SLVT 2.79% of 56,689 cells; scan 16 of
16 chains; capture; four-state 5 of 5 runs on each netlist; MBIST 2,070
cycles, 11 of 11 faults named; views), the timing-model check (4,191 arcs a
corner, worst difference 2.04, 2.09 and 2.03 ps at SS, TT and FF) and
every self-test passed, each by failing its broken input.

This is the release run of the return-beat and ``scan_en`` repairs.
