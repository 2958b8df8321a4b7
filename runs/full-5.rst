===========================================================
Run full-5: Global-Route Estimate and Hold on a Lower Bound
===========================================================

Run ``full-5`` takes the next correction that run ``full-4`` proposed
(section 5 of its record) into the flow: the global-route stage estimates
on its own layer values, made not optimistic for setup, and repairs hold
once more on a lower bound of the wire parasitics, so that the hold margin
that run ``full-4`` lost on the scan inputs is kept. All flow runs used
twelve threads on CPUs 0 to 11.

1 The change
============

Three files are read by the global-route stage alone. The Makefile's
``route`` target gives the first two to the flow as its hooks before and
after global routing, and the stage's content stamp holds all three and
the margin.

``flow/grt_rc.tcl``, sourced before global routing, after
``flow/layer_rc.tcl``:

=====  ====================  ======================  ==========================
Layer  Resistance (ohm/um)   Capacitance (fF/um)     Source
=====  ====================  ======================  ==========================
M2     74.0 (platform 46.2)  0.196 (platform 0.185)  R x1.6 (run ``full-4``),
                                                     C the rules' dense value
M3     58.1 (platform 36.3)  0.202 (platform 0.154)  as M2
=====  ====================  ======================  ==========================

The resistances are those of run ``full-4``. The capacitances are variant
A of run ``full-4`` (section 3 of its record): the extraction rules' value
at minimum spacing, which left one of the 20 worst endpoints of that run
optimistic, by 2.8 ps, and the other 19 pessimistic. The placement and
clock-tree estimates take the wire values that ``set_wire_rc`` fixed in
``flow/layer_rc.tcl``, so per-layer values change only the estimate from
global routes, and the stages up to the clock tree are not inputs of this
change.

``flow/hold_rc.tcl`` holds a lower bound of each routing layer's wire
parasitics: the extraction rules' resistance at minimum width and their
capacitance at the widest spacing of their table, as listed in run
``grt-route-split``, section 3.4 (M2 29.7 ohm/um and 0.068 fF/um, M3 31.3
and 0.068, M4 18.0 and 0.079, M5 19.0 and 0.076, M6 11.9 and 0.072, M7
12.5 and 0.076). Each is at or below the value of the setup estimate.

``flow/grt_hold.tcl`` runs after global routing, once the flow has
repaired setup and hold on its own estimate. It estimates the wires of
the fast corner once more on the lower bound, keeps the slow corner on
the flow's estimate, and repairs hold to ``GRT_HOLD_MARGIN`` (10 ps), with
setup guarded at the flow's setup margin (20 ps) on the slow corner's
estimate. Paths from ``scan_en`` are left out of that repair (section 3).
The new buffers are placed and globally routed, the flow's estimate is
restored at both corners, and the guides are written again. If the worst
setup slack on the flow's estimate fell by more than 1 ps, setup is
repaired once more on it, and the stage stops if it is still lower.

2 Why a lower bound for hold
============================

Raising a resistance or a capacitance in an estimate makes setup safer and
hold less safe, so a single estimate cannot be pessimistic for both. Run
``full-4`` showed the cost: its worst hold path ran from ``scan_in[7]``
over a 113 um port net that was estimated at 20.2 fF and extracted at
11.05 fF.

``scripts/net_cap_split.tcl`` writes each net's wire capacitance from a
global-route database, estimated with ``flow/layer_rc.tcl`` and any
further layer files, or from a routed database and its extraction. It was
run on the global-route and final databases of runs ``full-2`` and
``full-4`` (the final ones with the extraction that their ECO stage wrote
before its swaps, ``eco/5_eco_before.spef``), with the flow's layer values
of the main line and, for the bound, ``flow/hold_rc.tcl`` applied to the
only corner. The table gives, by the estimated wire capacitance, the
quantiles of extracted over estimated capacitance on ``full-4``, and how
many nets the lower bound estimates above their extraction:

=================  ======  =====  =====  ======  =====  ===================
Estimate (fF)      Nets    1%     5%     Median  95%    Bound above
                                                        extraction
=================  ======  =====  =====  ======  =====  ===================
below 1            41,325  0.10   0.18   0.57    1.05   10,464
1 to 2             4,998   0.51   0.64   0.93    1.19   5
2 to 5             4,825   0.58   0.71   1.01    1.21   4
5 to 10            2,234   0.47   0.66   1.01    1.20   5
10 to 20           1,272   0.45   0.56   1.00    1.17   1
20 and above       436     0.52   0.68   1.04    1.39   1
=================  ======  =====  =====  ======  =====  ===================

Run ``full-2`` gives the same quantiles within 0.02 and 18 nets above 1 fF
on which the bound is above the extraction. The median net is estimated
right, but one net in twenty above 1 fF extracts at 0.56 to 0.71 of its
estimate, and the port nets lower still: the median of the 173 input and
output port nets above 1 fF is 0.78 and their 5% quantile 0.47. The flow's
hold margin of 15 ps does not cover that on a long net. The lower bound is
below the extraction on all but 16 of the 13,765 nets above 1 fF of run
``full-4``, and above it by at most 0.73 fF on those 16; below 1 fF, where
pin capacitance dominates the load, it is above on a quarter of the nets.

3 How the run was made
======================

Synthesis, floorplan, placement and clock tree are the stages of run
``full-2``, which the main line's build folder holds; their content stamps
are unchanged by this change, so ``make eco NUM_CORES=12 FLOW_CPUS=0-11``
on the branch ``full5`` reran global routing, detailed routing, the final
stage and the ECO by itself. Two trials were stopped before the run:

- Trial 1 estimated both corners on the lower bound in
  ``flow/grt_hold.tcl``. Setup then looked 74 ps safer than on the flow's
  estimate (+78.3 ps against +3.85 ps), the repair's setup guard passed a
  hold buffer onto the trunk of the ``scan_en`` tree, and the worst setup
  slack on the flow's estimate fell to -55.8 ps on the max-delay path from
  ``scan_en`` to the TAP. The run was stopped at the start of detailed
  routing.
- A trial of the hook on run ``full-2``'s global-route database with the
  lower bound at the fast corner alone split the ``scan_en`` tree for the
  hold of its SE pins and slowed the same max-delay path from -40.8 ps to
  -59.1 ps. Sign-off holds ``scan_en`` constant in each mode, and the
  integration notes let it change only while ``clk`` is low, so its paths
  to the SE pins are no hold paths at sign-off; the flow's constraints
  leave it free only so that the shift paths are timed. Paths from
  ``scan_en`` were taken out of the hook's repair, and trial 2, started
  meanwhile without that, was stopped during global routing.

Trial 3 is the run. ``make eco`` took 3 h 30 min, from 13:38 to 17:08 on
one day. ``make signoff NUM_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12
SIGNOFF_OUT=build/signoff/full-5 SIGNOFF_FLAGS=--record OWN_CPUS=12-14
OWN_JOBS=3`` followed, after ``make views`` and ``make views-commit`` on
the same database.

4 Stages
========

Timing is the functional mode at SS under the flow's constraints. Slack
after routing is the flow's final report on extracted parasitics.

==================  ========  ==================================================
Stage               Minutes   full-5 against full-4
==================  ========  ==================================================
synthesis to        0         the netlist, placement and clock tree of run
clock tree                    ``full-2``, taken by their content stamps
global route        32.9      setup repair from -134.2 ps at 2,601 endpoints
                              (full-4: -95.6 ps at 2,015) to +3.85 ps on the
                              flow's estimate, with 1,464 cells resized (494),
                              1,265 of them to SLVT (383), 137 buffers
                              inserted (87) and 221 hold buffers (234); the
                              hook then took
                              hold at the fast corner on the lower bound from
                              -3.87 ps to +10.02 ps with 83 hold buffers, and
                              setup stayed at +3.85 ps; no overflow
detailed route      158.6     passes 0 to 6 left 21,965, 3,339, 2,463, 70, 15,
                              15 and 0 violations (full-4: 0 after pass 6);
                              peak memory 27.6 GB; 451,061 um of wire
                              (450,916 um)
final stage         8         final report +45.5 ps, TNS 0 (full-4: +13.0 ps)
ECO                 10.5      no swap, since no path was under the ECO's 15 ps
                              margin (full-4: 16 swaps, to +24.6 ps)
==================  ========  ==================================================

5 The estimate against the routed design
========================================

``scripts/timing_split.tcl`` was run as in run ``full-4`` (section 3 of
its record): the final step on ``base/6_final.odb`` with the extraction
that the ECO stage wrote of it (``eco/5_eco_before.spef``), the grt step
on ``base/5_1_grt.odb`` with ``TIMING_SPLIT_RC=flow/grt_rc.tcl``, which
gives the stage's own estimate, and the compare step. The libraries are
the SS list of sign-off run ``release-2``. Since the setup misses are
gone, the worst functional endpoints now include paths from input ports
and into the macros' address pins, which have no register clock pin to
split the latency at. The script now passes over them and takes the 20
worst endpoints between registers, and it finds the macros' bus pins by
their plain names. The worst of the 20 is also the worst endpoint of the
flow's final report, +45.5 ps.

The table gives each endpoint's slack in ps, the difference (extracted
minus estimate) and its split. A positive difference means that the
estimate was pessimistic.

================================================  =======  =========  ======  ======  =======  ======  ======
Endpoint                                          GRT      Extracted  Diff.   Launch  Capture  Wire    Cell
================================================  =======  =========  ======  ======  =======  ======  ======
``u_tracker.fetch_pending_line[0]``               +31.6    +45.5      +13.9   +28.7   -27.4    +6.2    +6.5
``u_tracker.fetch_pending_line[1]``               +31.0    +48.5      +17.5   +28.7   -27.5    +6.7    +9.6
``u_pbuf.line_tagged[35]``                        +29.8    +56.1      +26.3   +28.9   -31.5    +11.2   +17.6
``u_tracker.fetch_pending_slot[4]``               +21.7    +56.4      +34.7   +30.1   -28.3    +9.4    +23.6
``u_config.demand_reads[31]``                     +23.8    +62.4      +38.6   +30.2   -35.3    +4.0    +39.8
``u_pbuf.line_tagged[32]``                        +36.8    +62.7      +26.0   +28.9   -31.2    +11.7   +16.6
``u_pbuf.tag_valid[59]``                          +36.2    +63.4      +27.1   +28.9   -29.3    +11.4   +16.2
``u_pbuf.tag_valid[14]``                          +42.1    +63.5      +21.3   +28.9   -30.0    +10.5   +11.9
``u_pbuf.line_tagged[21]``                        +38.8    +64.5      +25.6   +28.9   -28.0    +12.8   +11.9
``u_pbuf.tag_valid[6]``                           +43.7    +66.1      +22.4   +28.9   -29.6    +10.5   +12.6
``u_pbuf.tag_valid[10]``                          +44.3    +66.2      +22.0   +28.9   -29.9    +10.3   +12.6
``u_pbuf.line_tagged[20]``                        +42.1    +66.4      +24.3   +28.9   -31.9    +13.5   +13.9
``u_stride.update_last[23]``                      +41.0    +66.4      +25.4   +29.2   -27.3    +11.3   +12.2
``u_pbuf.line_busy[55]``                          +37.9    +66.6      +28.8   +28.9   -27.8    +12.1   +15.6
``u_stride.stream_issued[10][1]``                 +44.7    +66.7      +22.1   +28.9   -33.7    +16.6   +10.2
``u_config.dropped_beats[31]``                    +29.7    +67.2      +37.5   +36.7   -36.6    +3.5    +34.0
``u_pbuf.line_tagged[19]``                        +47.5    +67.4      +19.9   +28.9   -28.9    +12.4   +7.5
``u_pbuf.line_busy[31]``                          +42.7    +67.6      +24.9   +28.9   -32.0    +13.8   +14.2
``u_stride.spec_la[41]``                          +26.2    +67.6      +41.4   +27.7   -27.1    +10.7   +30.2
``u_pbuf.line_tagged[61]``                        +27.1    +67.7      +40.6   +28.9   -33.3    +17.4   +27.6
================================================  =======  =========  ======  ======  =======  ======  ======

The estimate is pessimistic on every one of the 20 endpoints, by 13.9 to
41.4 ps, and so are both of its parts: the wire part by 3.5 to 17.4 ps and
the cell part by 6.5 to 39.8 ps. In run ``full-4`` 15 of its 20 worst
endpoints were optimistic by up to 22.6 ps, all through the cell part.
The dense M2 and M3 capacitance raised the loads of the short nets to or
above their extraction, as variant A of run ``full-4`` had shown on the
same kind of paths. The cost is the repair at global routing, which
worked from -134.2 ps instead of -95.6 ps and resized three times as many
cells, and a design that routed 45.5 ps above the flow's estimate of the
worst path (+3.85 ps). The aim was an estimate that is no longer
optimistic; a smaller capacitance step would give some of that margin
back, but was not tried.

6 Hold on the scan inputs
=========================

``scripts/hold_probe.tcl`` timed the path of run ``full-4``'s worst hold,
from ``scan_in[7]`` to the SI pin of ``u_ingress.head_pkt[29]`` at SS in
the capture mode, on this run's global-route database with the stage's
estimate (``HOLD_PROBE_RC="flow/layer_rc.tcl flow/grt_rc.tcl"``) and with
the lower bound after it (``flow/hold_rc.tcl`` without its ``-corner
fast``, since the probe loads one corner), and on the final database with
the SS extraction of sign-off run ``full-5``. Slack in ps:

==========================================  ========  =======
View                                        Port net  Slack
==========================================  ========  =======
``full-4`` global route, its estimate       20.20 fF  +52.6
``full-4`` extracted                        11.05 fF  +0.04
``full-5`` global route, stage's estimate   11.43 fF  +62.8
``full-5`` global route, lower bound        4.68 fF   +35.2
``full-5`` extracted                        8.99 fF   +68.6
==========================================  ========  =======

The repair at global routing put a hold buffer (``hold15853``) on the
port's net near its pin and a second one (``hold15854``) in front of the
SI pin, so the 113 um of wire now hangs on a buffer, and the path keeps
35 ps on the lower bound. Routed, it ends 68.6 ps above its hold time.
On the nets of this run, compared as in section 2, the lower bound stays
below the extraction on all but 18 of the 15,220 nets above 1 fF.

7 Sign-off
==========

``make views`` (594 s) and ``make views-commit`` renewed the views on the
branch, and ``make signoff`` then gave SIGNOFF PASS with 29 groups passing
and frozen, antenna, levels, faults and record not applicable
(``runs/reports/signoff-full-5.txt``). The sign-off run took 34 min beside
the own checks. Every own check, the timing-model check (4,191 arcs a
corner, worst 1.84 ps) and every self-test passed: 16 chains of 605 or
606 flops, utilization 53.09%, SLVT 2.79%, scan shift 16 of 16, capture
with the scan inputs toggling, four-state reset 5 of 5 on both netlists,
and MBIST in 2,070 cycles with 11 of 11 faults named. The figures against
the released database are given below.

==============================  =================  =================  =================
Figure                          eco-5 (release-2)  full-4             full-5
==============================  =================  =================  =================
Setup at SS, func and MBIST     +19.2 ps           +24.6 ps           +45.5 ps
Setup at SS, capture            +19.2 ps           +24.6 ps           +45.5 ps
Setup at SS, shift              +466.0 ps          +466.6 ps          +468.1 ps
Hold at SS, all modes           +14.7 ps           +0.04 ps           +31.6 ps
Hold at FF, func and MBIST      +9.1 ps            +3.5 ps            +9.7 ps
Hold at FF, capture             +7.8 ps            +3.4 ps            +9.7 ps
Port skew at SS                 22.9 ps            24.0 ps            23.8 ps
Clock-pin slew at TT            51.0 ps            54.8 ps            52.0 ps
IR drop                         1.83%              1.83%              1.83%
Power at TT                     41.2 mW            41.2 mW            41.3 mW
Cells placed                    56,198             56,348             56,397
Utilization                     52.94%             53.04%             53.09%
SLVT share                      1.28%              1.31%              2.79%
Verdict                         PASS               PASS               PASS
==============================  =================  =================  =================

``make signoff NUM_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12
SIGNOFF_OUT=build/signoff/full-5-release SIGNOFF_FLAGS=--release
OWN_CPUS=12-14 OWN_JOBS=3`` followed on commit d43bae8 of the branch, which
merges the main line into it (run ``full-5-release``, 38 min). It found
every stage and the views unchanged by their stamps, and gave SIGNOFF
PASS with 30 groups passing, the rebuilt check (7 of 7 committed views
equal to the built ones) and the record check (22 of 22 figures against
this run's ``runs/signoff.csv``) included
(``runs/reports/signoff-full-5-release.txt``). The own checks, the
timing-model check and the self-tests passed again.

7.1 DRC on more windows
-----------------------

The kit's deck runs on 49 of the die's 242 windows, drawn by a seed. Two
more draws were run on the GDS of this run, each into its own folder, with
``signoff run --only drc --seed 1`` and ``--seed 2`` (runs ``drc5-seed1``
and ``drc5-seed2``, 35 and 38 min). No draw found a judged marker.
``scripts/drc_windows.py`` read the windows of each draw from its window
clips, and the three draws together covered 111 distinct windows, 46% of
the die. The draws on the GDS of run ``eco-5`` had covered 110.

===========  ====  =======  ==============  ========================
Run          Seed  Windows  Judged markers  Markers of stock rules
===========  ====  =======  ==============  ========================
full-5       0     49       0               44,312 in 16 rules
drc5-seed1   1     49       0               42,807 in 18 rules
drc5-seed2   2     49       0               44,492 in 16 rules
===========  ====  =======  ==============  ========================

8 Outcome
=========

The change does what was asked of the flow. The global-route estimate
is pessimistic on all 20 worst register endpoints (section 5), setup at
SS is +45.5 ps without any ECO swap, and hold is better than on the
released database in every mode and corner, +9.7 ps at FF against +7.8
ps. It costs 1.5 points of SLVT share and 0.08 mW at TT.

The run was made on the branch ``full5`` (flow change 71b8447, views
efe7358), and the branch was merged into the main line at commit 91dab3a,
which is Release 1.1. The README, the Integration notes, the Floorplan and
the Project checks give this run's figures and pictures from then on.
