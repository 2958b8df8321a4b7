==============================================
Run full-4: Layer Resistance in the Flow
==============================================

Run ``full-4`` takes the correction that run ``grt-route-split`` proposed
(section 4 of its record) into the flow and signs off the design that it
gives. ``flow/layer_rc.tcl`` raises the M2 and M3 resistances by 1.6,
directly after the line that sources the platform's ``setRC.tcl``::

   set_layer_rc -layer M2 -resistance 7.39698E-02 -capacitance 1.84542E-01
   set_layer_rc -layer M3 -resistance 5.81202E-02 -capacitance 1.53955E-01

The capacitances stay the platform's, and the clock-wire setting stays on
M5. The run continues run ``full-3``, whose flow with the same change was
killed in detailed routing (``runs/full-3.rst``). All runs used twelve
threads on CPUs 0 to 11.

1 How the run was made
======================

Run ``full-3`` built the netlist, the floorplan, the placement, the clock
tree and the global route from an empty build folder, with the same
``layer_rc.tcl``, on a branch of commit 7369bd7. The content stamps of
those stages are the same on commit 31db2e7, which is the main line's
commit e33ef8f with the change, so ``make`` on it takes them as they
are. Its global-route database and guides were kept. Run ``full-4``
ran the remaining steps of the flow's route stage on them
(``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, with the
settings of the ``route`` target), marked the stage done, and then ran
``make eco NUM_CORES=12 FLOW_CPUS=0-11``, which made the final stage and
the ECO. ``make views``, ``make views-commit`` and ``make signoff
NUM_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12 OWN_CPUS=12-14 OWN_JOBS=3
SIGNOFF_FLAGS="--record --release"`` followed on the same database. The
only difference from one ``make signoff`` from an empty build folder is
that global routing was not run a second time.

2 Stages
========

Timing is the functional mode at SS under the flow's constraints. Slack
after routing is the flow's final report on extracted parasitics.

==================  ========  ==================================================
Stage               Minutes   full-4 against full-2
==================  ========  ==================================================
synthesis to        39        the same netlist, placement and clock tree
clock tree                    (run ``full-3``)
global route        26.1      repair from -95.6 ps at 2,015 endpoints to +20.0
                              ps with 494 cells resized and 87 buffers
                              inserted (full-2: 193 and 38), 234 hold buffers
                              (241); no overflow; -3.5 ps in the flow's report
                              after the incremental global route (full-2:
                              +20.1 ps) (run ``full-3``)
detailed route      205       passes 0 to 7 left 15,915, 2,939, 2,255, 45, 9,
                              9, 0 and 0 violations (full-2: 0 after pass 6);
                              peak memory 27.1 GB
final stage and     22        final report +13.0 ps, TNS 0 (full-2: -5.9 ps);
ECO                           design area 11,224 um2 (11,203); the ECO
                              swapped 16 LVT cells to SLVT (eco-5: 192), to
                              +24.6 ps (+19.25 ps)
==================  ========  ==================================================

Detailed routing repeated the passes of run ``full-3`` violation for
violation, as a fixed thread count should give.
Run ``full-3`` had stood at 2 violations at 80% of pass 6 when it was
killed, and pass 6 ended at 0.

3 The estimate against the routed design
========================================

``scripts/timing_split.tcl`` was run as in run ``grt-route-split``
(section 1 of its record) on the databases of this run: the final step on
``base/6_final.odb``, the routed database before the ECO, the grt step on
``base/5_1_grt.odb`` with the changed ``flow/layer_rc.tcl``, and the
compare step. The extraction read by the final step is the one that the
ECO stage wrote of the same database (``eco/5_eco_before.spef``), made by
OpenRCX with the kit's rules and the sign-off command's via resistances,
as in the sign-off command's own extraction script. The libraries are the
SS list of sign-off run ``release-2``. ``TIMING_SPLIT_SIGNOFF`` and
``TIMING_SPLIT_SPEF`` named them. The two databases hold the same 56,359
instances with the same masters and nets.

The final step's worst endpoint is +13.03 ps, the flow's final report.
The table gives each endpoint's slack in ps, the difference (extracted
minus estimate) and its split as in run ``grt-route-split``. A negative
difference means that the estimate was optimistic. The last two columns
give the difference with more of the extraction rules' values in the
estimate (see below).

================================================  =======  =========  ======  ======  =======  ======  ======  =======  =======
Endpoint                                          GRT      Extracted  Diff.   Launch  Capture  Wire    Cell    A diff.  B diff.
================================================  =======  =========  ======  ======  =======  ======  ======  =======  =======
``u_stride.update_last[32]``                      +30.9    +13.0      -17.9   +28.0   -27.0    +5.7    -24.6   +3.2     +19.1
``u_stride.update_last[29]``                      +32.6    +16.5      -16.1   +28.0   -26.3    +6.5    -24.3   +4.1     +18.4
``u_stride.update_last[26]``                      +42.9    +20.3      -22.6   +28.0   -27.2    +3.2    -26.6   -2.8     +13.3
``u_stride.update_last[24]``                      +41.0    +20.8      -20.2   +28.0   -26.6    +4.3    -25.9   +0.7     +15.0
``u_stride.update_last[22]``                      +37.9    +21.1      -16.9   +28.0   -26.7    +6.7    -24.9   +4.1     +16.8
``u_stride.update_last[23]``                      +41.9    +21.6      -20.3   +28.0   -26.6    +2.2    -23.9   +0.6     +16.1
``u_stride.update_last[28]``                      +33.9    +23.5      -10.4   +28.0   -26.9    +7.3    -18.8   +11.1    +25.6
``u_stride.update_last[27]``                      +42.6    +23.7      -18.8   +28.0   -27.3    +2.9    -22.5   +1.5     +18.2
``u_pbuf.line_valid[44]``                         +0.4     +24.6      +24.2   +27.8   -30.9    +14.1   +13.1   +42.9    +35.0
``u_stride.update_last[11]``                      +30.9    +25.0      -5.9    +28.0   -28.2    +14.0   -19.7   +15.0    +26.2
``u_pbuf.line_tagged[38]``                        +4.8     +25.2      +20.3   +27.8   -31.6    +15.3   +8.8    +38.8    +34.8
``u_stride.update_confidence[1]``                 +46.0    +26.5      -19.5   +28.0   -27.1    +3.5    -24.0   +0.7     +15.2
``u_stride.update_confidence[0]``                 +43.8    +27.0      -16.8   +28.0   -27.0    +3.9    -21.6   +4.0     +18.4
``u_pbuf.line_tagged[32]``                        -3.5     +28.2      +31.7   +27.8   -31.1    +17.0   +18.0   +49.2    +46.0
``u_stride.update_stride[4]``                     +30.9    +28.8      -2.1    +28.0   -26.8    +14.7   -18.0   +20.5    +33.9
``u_pbuf.line_tagged[48]``                        +0.6     +29.3      +28.7   +27.8   -27.8    +15.0   +13.7   +44.0    +38.8
``u_pbuf.line_valid[2]``                          +2.2     +29.3      +27.1   +27.8   -27.2    +13.1   +13.5   +41.7    +32.3
``u_tracker.slot_ready[1][4]``                    +45.0    +29.4      -15.6   +27.2   -27.3    +6.7    -22.3   +16.0    +33.6
``u_stride.update_last[25]``                      +45.3    +29.4      -15.8   +28.0   -27.7    +7.7    -23.9   +5.6     +20.1
``u_tracker.g_slot[33].u_slot_gate.u_icg/ENA``    +37.4    +29.8      -7.6    +29.6   -19.6    +3.2    -20.8   +28.7    +38.2
================================================  =======  =========  ======  ======  =======  ======  ======  =======  =======

The wire part is now positive on every endpoint, by 2.2 to 17.0 ps: with
M2 and M3 at 1.6 times the platform's resistance the estimate holds more
wire delay than the routed design on each of the 20 paths, as intended.
On the flow's own worst slack the estimate is pessimistic too: -3.5 ps
after the incremental global route against +13.0 ps routed, where run
``full-2`` had +20.1 ps against -5.9 ps.

It is not yet pessimistic on every endpoint. On 15 of the 20 the routed
slack is lower than the estimate, by 2.1 to 22.6 ps, all of them stride
and tracker paths, and the loss is in the cell part (-18.0 to -26.6 ps).
On those paths the loads of the short nets between the logic cells
(below 12 fF) are estimated 2 to 7% below the extraction, and the input
slews of the cells that drive them follow: the inverter ``_55675_`` on
the worst path sees 86.3 ps and 5.16 fF estimated against 96.3 ps and
5.84 fF extracted and is 5.7 ps slower routed. The prefetch buffer paths
(``u_pbuf``) run through longer nets and gain 20 to 32 ps.

Two variants of the grt step, with a file of ``set_layer_rc`` lines in
``TIMING_SPLIT_RC``, test the capacitance. Variant A sets M2 and M3 to the
extraction rules' dense capacitance (0.196 and 0.202 fF/um, section 3.4
of the record of run ``grt-route-split``), with the resistances of this
run. Variant B also sets M4 and M5 to their dense values (0.224 and 0.227
fF/um). Variant A leaves one endpoint optimistic, by 2.8 ps at
``u_stride.update_last[26]``, and the other 19 pessimistic by 0.6 to 49.2
ps. Variant B makes all 20 pessimistic, by 13.3 to 46.0 ps, which would
make the repair at global routing spend cells on paths that routing does
not slow. Variant A's capacitances are the next correction to the flow's
layer parasitics. They change the global-route estimate and the repair
there, so taking them needs a flow run from the global route and a whole
sign-off, which this run did not include.

4 Sign-off
==========

``make signoff`` with ``SIGNOFF_FLAGS="--record --release"`` built the
chain definitions and the views (577 s) and ran the own checks, but its
sign-off step stopped at once with SIGNOFF ERROR: the command does not
take ``--record`` and ``--release`` in one run. ``make signoff-run
NUM_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_OUT=build/signoff/full-4
SIGNOFF_FLAGS=--record`` followed (39 min). The sign-off command gave
SIGNOFF PASS with 29 groups passing and frozen, antenna, levels, faults
and record not applicable (``runs/reports/signoff-full-4.txt``). No
release run was made, because of the hold figures below.

==============================  =================  =================
Figure                          eco-5 (release-2)  full-4
==============================  =================  =================
Setup at SS, func and MBIST     +19.2 ps           +24.6 ps
Setup at SS, capture            +19.2 ps           +24.6 ps
Setup at SS, shift              +466.0 ps          +466.6 ps
Hold at SS, all modes           +14.7 ps           +0.04 ps (capture)
                                                   +0.2 ps (others)
Hold at FF, func and MBIST      +9.1 ps            +3.5 ps
Hold at FF, capture             +7.8 ps            +3.4 ps
Port skew at SS                 22.9 ps            24.0 ps
Clock-pin slew at TT            51.0 ps            54.8 ps
IR drop                         1.83%              1.83%
Power at TT                     41.2 mW            41.2 mW
Cells placed                    56,198             56,348
Utilization                     52.94%             53.04%
SLVT share                      1.28%              1.31%
Verdict                         PASS               PASS
==============================  =================  =================

The own checks of ``make signoff`` passed on the ECO netlist and database:
16 chains of 605 or 606 flops, utilization 53.04%, SLVT 1.31%, scan shift
16 of 16, capture with the scan inputs toggling, four-state reset 5 of 5
on both netlists, MBIST in 2,070 cycles with 11 of 11 faults named, and
the timing models of this database against flat timing, 4,191 arcs a
corner, worst 1.84 ps at TT. Each self-test failed its broken input.

The worst hold paths are the scan inputs into the SI pins at the head of
the chains, which every mode times for hold. At SS in the capture mode
``scan_in[7]`` reaches the SI pin of ``u_ingress.head_pkt[29]`` with 0.04
ps to spare, where sign-off run ``release-2`` found 14.7 ps on the same
path. The clock side is the same within 0.6 ps. The data side is 13.4 ps
faster: the port's net, 113 um from the north-edge pin at x = 96.6 um to
``scan_in_buffer_7`` in the west zone, extracts at 11.05 fF against 15.51
fF, so the port's edge takes 26.9 ps against 36.1 ps and the buffer 33.0
ps against 37.2 ps. The buffer and the pin stand where they stood in
``eco-5``.

``scripts/hold_probe.tcl`` timed this path at SS in the capture mode on
both global-route databases, with the sign-off run's libraries and the
budgets from the propagated tree, as the split does for setup, and on
both final databases with their sign-off extractions. Slack in ps:

==========================================  ========  =======  ==============
View                                        Port net  Slack    Port, buffer
==========================================  ========  =======  ==============
``full-2`` global route, main line's RC     20.20 fF  +27.9    52.6, 42.2
``full-4`` global route, main line's RC     20.20 fF  +26.7    52.6, 42.2
``full-4`` global route, M2, M3 R x1.6      20.20 fF  +52.6    71.8, 48.4
``eco-5`` extracted                         15.51 fF  +14.7    36.1, 37.2
``full-4`` extracted                        11.05 fF  +0.04    26.9, 33.0
==========================================  ========  =======  ==============

The main line's RC is ``flow/layer_rc.tcl`` without the change. Port and
buffer are the delays in ps of the port's edge and of
``scan_in_buffer_7``.

The global route of the port's net is the same in both runs. With the
raised resistances its wire delay grows by 19 ps in the estimate, and the
path looks 26 ps safer, so the hold repair at global routing, with its 15
ps margin, had no reason to touch it. With the platform's values it would
not have touched it either (+26.7 ps), while the routed net came out at
11.05 fF in ``full-4`` and 15.51 fF in ``eco-5``. The estimate is
optimistic for hold on this long net in both runs, by 13 ps in ``full-2``
and by 53 ps in ``full-4``, and the resistances of this run add about 26
ps of that. Raising a resistance makes setup safer and hold less safe in
the estimate, so a flow that raises it for setup needs its hold repair to
see the platform's values or a margin that covers the difference. The
probe's start, end and mode were chosen from the sign-off reports, and
the other hold paths were not probed. Under the flow's own
constraints, which leave ``scan_en`` free, the ECO's extracted timing
also found -5.8 ps of hold at SS from ``scan_en`` to an SE pin behind an
83-load buffer; sign-off holds ``scan_en`` constant in each mode, and the
integration notes require it to change only while ``clk`` is low.

5 Outcome
=========

The change does what it was made for on the wires: routed setup at SS
before the ECO is +13.0 ps against -5.9 ps in ``full-2``, and the wire
part of the estimate is pessimistic on all of the 20 worst endpoints. It
does not yet make the estimate pessimistic on every endpoint (section 3),
and the design that it gives has 0.04 ps of hold at SS and 3.4 ps at FF,
against 14.7 ps and 7.8 ps on the released database. The target asks for
hold at FF no worse than before, so the change was not taken into the
main line, and the released database stays that of run ``eco-5``. The
change and the views of this run are on the branch ``full4`` (commits
31db2e7 and af3e6a3), and the main line carries the fix of
``scripts/timing_split.tcl`` that this run needed (section 3).

A next run would take variant A's M2 and M3 capacitances with the
resistances of this run, and give the hold repair at global routing an
estimate that is not optimistic for hold, for example by repairing hold
with the platform's resistances and a margin that covers the 13 ps that
the estimate gave away on the scan input of ``eco-5`` (section 4). Both change the global-route stage, so such a run
starts at global routing and takes about 4 h 10 min to the ECO at twelve
threads.
