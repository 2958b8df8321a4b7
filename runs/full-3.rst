===============================================
Run full-3: Layer Resistance in the Estimate
===============================================

Run ``full-3`` is a trial of the correction that run ``grt-route-split``
proposed (section 4 of its record): the M2 and M3 resistances in
``flow/layer_rc.tcl`` raised by 1.6, directly after the line that sources
the platform's ``setRC.tcl``, so that the global-route estimate covers
the routed trees of buffered high-fanout nets::

   set_layer_rc -layer M2 -resistance 7.39698E-02 -capacitance 1.84542E-01
   set_layer_rc -layer M3 -resistance 5.81202E-02 -capacitance 1.53955E-01

The capacitances stay the platform's, and the clock-wire setting stays on
M5. The change was made on a branch of commit 7369bd7 (commit a7ea60e of
that branch) and built from an empty build folder with ``make eco
NUM_CORES=12 FLOW_CPUS=0-11``, started at 01:18. It is not on the main
line: the released database is that of run ``eco-5``, which the main
line's flow rebuilds, and a flow change replaces it only with a whole
sign-off of its own. This record says how far the run came.

1 Stages
========

The netlist, the floorplan, the placement and the clock tree were
identical to those of run ``full-2``: the placed database is the same file
byte for byte, and the report after the tree gave the same +19.5 ps. The
layer resistances reach only the estimate after global routing, where the
repair runs. Timing is the functional mode at SS.

==================  ========  ==================================================
Stage               Minutes   full-3 against full-2
==================  ========  ==================================================
synthesis           5.7       48,204 cells, the same netlist
floorplan           2.9       the same
placement           16.0      the same database, -11.4 ps
clock tree          14.1      the same, +19.5 ps after the repair
global route        26.1      repair from -95.6 ps at 2,015 endpoints (full-2:
                              -36.8 ps at 887) to +20.0 ps with 494 cells
                              resized and 87 buffers inserted (193 and 38),
                              234 hold buffers (241); area 11,224 um2 (11,203)
detailed route      208,      passes 0 to 5 left 15,915, 2,939, 2,255, 45, 9
                    killed    and 9 violations (full-2: 15,796, 2,941, 2,281,
                              96, 4, 1, 0); pass 6 stood at 2 violations at 80%
                              when the run was killed
==================  ========  ==================================================

Global routing ended with no overflow. The congestion map of the global
route database, drawn by ``scripts/congestion_image.py`` and not
committed, is the same as that of run ``full-2`` within 0.4 points on
every layer (M2 40.5%, M3 38.8%, M4 28.1%), with 1.53% of the gcells
outside the macros above 80% against 1.6%. The flow's report after the
incremental global route that follows the repair gave -3.5 ps at the
prefetch buffer flop ``u_pbuf.line_tagged[32]``, behind a 21-load BUFx8
net whose wire took 46.5 ps with the raised resistance, while the repair
had ended at +20.0 ps.

2 How the run ended
===================

Detailed routing began at 02:25 on twelve threads. Its first four passes
followed those of run ``full-2`` within a few percent, but the guide passes
4 and 5 each left 9 violations where ``full-2`` had reached 1, and the
router went on to its stubborn-tile passes. At about 05:45 the release run
``release-2`` was started on the same CPUs with the router lowered to the
lowest priority, and at 05:53 the kernel's out-of-memory killer ended the
router, which held 28 GB of the machine's 47 GB, while the sign-off
command's twelve jobs and the own checks started beside it. The memory of
the two runs together had not been checked before the second was started.
The run has no routed database, so neither its extracted timing nor the
worth of the correction after routing is known.

3 What is known and what is not
===============================

Known: with the raised resistances the repair at global routing worked
against a far worse estimate (-95.6 ps at 2,015 endpoints against -36.8 ps
at 887) and spent more cells on it (494 resized and 87 inserted against
193 and 38), for 21 um2 more area, and global routing stayed free of
overflow with the same congestion. The estimate after the incremental
global route fell to -3.5 ps, 23.5 ps below where the repair ended, which
is how far the repair's own re-routing moved the estimate.

Not known: the extracted slack of the routed design, whether the estimate
is still optimistic after routing, the hold and the area after routing,
whether detailed routing reaches zero violations (it stood at 2), and the
ECO's work on it. The record of run ``grt-route-split`` expected the
estimate to be pessimistic by 0.9 to 12.3 ps on the 20 worst endpoints
with the same values, on the global-route database of ``full-2``, which
this run did not test.

The global-route database of this run was kept in the build folder and
run ``full-4`` routed it to the end, with the two lines above in
``flow/layer_rc.tcl`` (``runs/full-4.rst``). Its detailed routing repeated
the passes of this run violation for violation, and pass 6 ended at 0.
