===========================================================
Run full-7: Return-Beat Match and scan_en in the Shift Mode
===========================================================

Run ``full-7`` is the first layout of two repairs. The in-flight table now
masks the entry that the lookup of a beat's own cycle at the port
allocated, so that a stray beat, or a copy of a landed half, presented in
the cycle after that allocation is dropped (commit 58c01a8). ``scan_en``
is free in the shift mode with the locked budget of 40% of the shift
period, the flow gives its paths the same time, and the hold repair at
global routing no longer leaves them out (commit e218fe0). The run is
``make signoff NUM_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12
SIGNOFF_OUT=build/signoff/full-7 OWN_CPUS=12-14 OWN_JOBS=3`` on commit
e218fe0 in a checkout whose build folder was empty, without the release
bars, since the committed views and recorded figures are still those of
run ``full-5``. It ran from 10:58 to 14:16, 3 h 17 min.

1 Stages
========

The table gives each stage's time and its result.

==================  ========  ==================================================
Stage               Minutes   Result
==================  ========  ==================================================
synthesis           3.3       48,204 cells (full-5: 48,193)
floorplan           1.9
placement           11.0
clock tree          8.9       flow's worst hold +15.0 ps after the test-mode
                              repair, which now includes ``scan_en``
global route        33.4      setup repair from -99.6 ps at 2,293 endpoints
                              (full-5: -134.2 ps at 2,601) to +2.15 ps on the
                              flow's estimate, 1,085 cells resized (987 to
                              SLVT), 180 buffers and 137 hold buffers; the
                              lower-bound hook took hold at the fast corner
                              from +3.12 ps to +10.02 ps with 31 hold buffers,
                              ``scan_en`` included; no overflow
detailed route      90.6      passes 0 to 6 left 22,051, 3,583, 2,556, 58, 9,
                              9 and 0 violations; peak memory 25.3 GB
final stage         7.2       flow's final report +23.1 ps
ECO                 about 7   no swap, since no path was under 15 ps
chains and views    about 8   views built
sign-off            26        section 3
==================  ========  ==================================================

2 scan_en in the shift mode
===========================

``scripts/scan_en_timing.tcl`` timed every path from ``scan_en`` in the
shift mode with the libraries and extraction of the sign-off run, apart
for the flops' SE pins and the clock gates' test enables.

======  ===============  ===============  ==================  ==================
Corner  Setup, 9,694 SE  Hold, SE pins    Setup, 131 gates    Hold, gates
======  ===============  ===============  ==================  ==================
SS      +709.5 ps        +38.0 ps         +5,084.3 ps         +144.8 ps
TT      +782.7 ps        +22.6 ps         +5,334.5 ps         +103.3 ps
FF      +821.5 ps        +16.4 ps         +5,448.2 ps         +76.3 ps
======  ===============  ===============  ==================  ==================

The worst setup path ends at the falling-edge tdo register, which has half
a cycle after the budget. The worst hold path ends at
``u_inflight.g_entry[41].la_stored[6]``, behind an entry clock gate. On
the clock-tree database, before the hold repair at global routing, the
same script gave -0.6 ps of hold at FF without wires, so the repair that
now includes ``scan_en`` is needed.

The old comment in ``constraints/common.sdc`` said that a case value of 1
on ``scan_en`` leaves the registers behind the clock gates unclocked. A
probe on the clock-tree database of this run, with propagated clocks and
the SS libraries, timed the SI pin of the gated register
``u_inflight.g_entry[41].la_stored[22]`` with the same hold slack, +41.28
ps, with ``scan_en`` held at 1 and free, and ``check_setup`` found the
same 55 unconstrained endpoints and no unclocked register both ways. The
shift mode therefore times the shift paths of the gated registers, and
the comment was removed.

3 Sign-off
==========

The sign-off command gave SIGNOFF FAIL with 25 groups passing and five
failing. The own checks, the timing-model check (4,191 arcs a corner,
worst difference 2.09 ps at TT) and every self-test passed: 16 chains of
605 or 606 flops with 852 lockup latches, utilization 53.02%, SLVT 2.21%
of 56,557 cells, scan shift 16 of 16, capture with the scan inputs
toggling, four-state reset 5 of 5 on both netlists, and MBIST in 2,070
cycles with 11 of 11 faults named. The failures are listed below.

- ``crossings``: the shift mode now reaches the functional inputs, so the
  four test-mode crossings that the configuration listed for the capture
  mode alone (``rst_n`` and the TAP state, ``tdi``, ``tap_enable`` and
  ``tdo``) were unlisted there. They are now listed for the shift mode
  too, with the same reasons.
- ``clocks``: the clock-pin slew is 63.3 ps at TT against 60 ps, on 7 of
  the 12 sinks of the gated clock of tracker slot 20. Its leaf buffer
  (BUFx12 at x 67, y 18 um) drives registers at y 15 to 17 um and at y 36
  to 39 um through 11.8 fF of wire.
- ``electrical``: the net ``net9425``, which the placement repair buffered
  with a BUFx10 (``place9426``), drives 96 loads through 12.9 fF of wire,
  and 12 to 24 of its pins are over the 320 ps limit (323.7 ps at TT,
  326.3 ps at SS and 340.0 ps at FF). On the flow's global-route estimate
  the same pins were at 210.6 ps at SS.
- ``rebuilt``: the committed views are those of run ``full-5``.
- ``record``: the recorded figures are those of run ``full-5``. The timed
  endpoints rose from 86,378 to 96,347 because the shift mode now times
  the paths from ``scan_en``.

The sign-off figures against those of run ``full-5`` are given below.

==============================  =================  =================
Figure                          full-5             full-7
==============================  =================  =================
Setup at SS, func and MBIST     +45.5 ps           +28.6 ps
Setup at SS, capture            +45.5 ps           +28.6 ps
Setup at SS, shift              +468.1 ps          +381.3 ps
Hold at SS, all modes           +31.6 ps           +24.7 ps
Hold at FF, func and MBIST      +9.7 ps            +9.2 ps
Hold at FF, shift and capture   +9.7 ps            +7.9 ps
Port skew                       23.8 ps            49.9 ps
Clock-pin slew at TT            52.0 ps            63.3 ps (over 60)
IR drop                         1.83%              1.79%
Power at TT                     41.3 mW            41.2 mW
Cells placed                    56,397             56,557
Utilization                     53.09%             53.02%
SLVT share                      2.79%              2.21%
Verdict                         PASS               FAIL
==============================  =================  =================

4 ECO trials on the routed database
===================================

The ECO stage keeps to swaps that leave every wire as routed. Two trials
swapped the driver of each net over its slew limit to its SLVT twin, the
data nets against the flow's slow and fast corners and the clock pins
against the typical libraries alone. Neither was enough. With
``place9426`` on SLVT the flow's extraction still put its loads at 337 ps,
and with the slot-20 leaf buffer on SLVT the same 7 clock pins stayed over
60 ps at TT. Both misses come from wire over a long span, which no swap
can shorten, so the trials were not kept. The ECO stage was then made
again as before, with no swap.

Run ``full-7-check`` then ran ``signoff run --only
lock,design,bench,coverage,mutants,crossings,clocks,electrical`` on that
database with the shift-mode crossings listed and the testbench that
checks the length of a memory test. Crossings passed with 17 of 17 items,
the bench with 16 of 16 runs and the mutants with 30 of 30 caught, and
clocks and electrical failed as above. The own capture check, with
``scan_en`` changed at 40% of the cycle, passed on the final netlist, and
its self-test failed its broken case as it must.

5 Outcome
=========

Both repairs pass in the testbench and the shift mode meets setup and
hold from ``scan_en`` at every corner, but the layout of run ``full-7`` is
not signed off. The clock-pin slew and the slew of one buffered net are
over their limits, and both need a change at placement or in the clock
tree, followed by a new run and a release run from an empty build folder.
Release 1.1 stays the signed-off hand-off until then.

The main line differs from commit e218fe0 in constraint comments, in the
testbench, the sign-off configuration, own checks and documents. Run
``cts-8``, ``make cts NUM_CORES=12 FLOW_CPUS=0-11`` on commit fb3c10f from
an empty build folder (18 min), gave the same netlist and the same
databases and SDC as this run up to the clock tree, byte for byte, so the
comment changes do not reach the layout.

What was read for the next layout is listed below. One setting was tried,
at the clock tree only (run ``cts-8b``).

- ``net9425`` is one of 352 signal nets of the final database with more
  than 32 loads, and the only one over the slew limit. The net with the
  most loads (116) is within it. On the flow's global-route estimate the
  pins of ``net9425`` were at 210.6 ps at SS with 19.5 fF of wire, so the
  estimate, not the limit, let it through. A bound on the loads of one
  buffer at the global-route repair would split it.
- The slot-20 gated clock has 19 sinks, which CTS split between two leaf
  buffers by buffer capacitance, not by distance. The automatic cluster
  diameter of the main tree was 50 um. Run ``cts-8b`` repeated the clock
  tree of ``cts-8`` with ``CTS_CLUSTER_DIAMETER=20`` (6 min). The leaves of
  the gated clocks came out as before, the widest slot leaves still
  spanning 47 to 50 um in half-perimeter, while the main tree was built
  with 183 buffers instead of 453. The diameter does not reach the gated
  clocks, so it is not the fix. Placing each slot's registers together, or
  a bound on the leaf's load, is left to try.

