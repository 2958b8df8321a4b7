============================
Runs eco-1 to eco-5: Closure
============================

Run ``full-2`` ended with two setup misses at SS (sign-off run ``full-2``):
-5.9 ps in the functional and MBIST modes at ``u_stride.update_last[11]``,
and -7.8 ps in capture from ``scan_in[0]`` to the SI pin of the
falling-edge ``tdo_data`` flop at the head of chain 0. The first is closed by
the ECO stage ``make eco`` on the routed database of ``full-2``, the second
by a setup-only false path in the capture mode. Each ECO run reads
``build/flow/results/asap7/gauja_pfe/base/6_final.odb`` and writes the
variant ``eco``, with 8 threads (``eco-1`` to ``eco-4``) or 12 (``eco-5``).

1 Attempts
==========

Five runs led to the stage as it stands. Slack is the worst setup slack at
SS under the flow constraints, with extracted parasitics.

=====  =============================================  ==========================================
Run    Method                                         Outcome
=====  =============================================  ==========================================
eco-1  ``repair_timing`` with global-route estimates  stopped at once with EST-0104 (inconsistent
       overlaid by the extracted SPEF                 parasitics state)
eco-2  ``repair_timing`` against the SPEF, then       repair: 3 threshold swaps and 2 split-load
       detailed placement of the changed cells and    buffers, +15.3 ps estimated. The router
       an incremental route of their nets and their   opened with 882,203 violations at 30% of
       neighbours' (154 nets)                         its first pass after 10 minutes and was
                                                      stopped
eco-3  LVT logic cells on every path under 15 ps      +19.25 ps in the final report. In the ECO
       swapped to SLVT, no placement or routing       session itself the swaps dropped the
       change                                         parasitics of their nets and read -419.9 ps
eco-4  as eco-3, with the SPEF read again after the   +19.2 ps in session, +19.25 ps in the final
       swaps                                          report. Sign-off: slack 84 of 84 pass, but
                                                      lvs failed on 7 M2 shapes of the database
                                                      missing from the GDS
eco-5  swaps chosen in one session and applied to     +19.25 ps, the closing run (section 3)
       the routed database, as read, in a second
=====  =============================================  ==========================================

The router of ``eco-2`` treated the whole block as its first pass, and the
violations grew with every tenth of it, so an incremental detailed route
of a 56,000-cell block was not pursued. A threshold swap needs none: the
SLVT twin of each ASAP7 cell has the same outline, pins and blockages in
the LEF (only the implant layer differs), so every wire and via stays
valid, and so does the extraction made before the swap.

In ``eco-4`` the swapped database was written from the session that had
extracted it. Extraction reorders the wires of every net in the database,
and the DEF and GDS written from it lost seven M2 shapes (sign-off
``lvs``, item ``gds/wires``, at 70.674 6.597 um and six more, all on
SDFHx1 flops that were not swapped). ``eco-5`` writes the swap list from
the extracting session (``flow/eco.tcl``) and applies it to a fresh copy of
the routed database (``flow/eco_apply.tcl``), which checks that each twin
has the outline and pins of the cell that it replaces.

2 The swaps
===========

One round swapped 192 cells, and no path was left under the 15 ps margin,
so no second round ran. No swap was undone by the hold margin of 10 ps.
The cells were on the stride detector's match and update paths and on the
split tracker's slot pointer paths. The most common swapped masters are
listed below, from the swap list ``5_eco_swaps.txt`` of ``eco-5``.

==============  =====
Master          Count
==============  =====
OA211x2         47
AO21x1          44
NAND2x1         36
OR3x1           11
AND3x1          8
OA31x2          7
BUFx6f          7
==============  =====

The final netlist held 530 SLVT cells before the ECO and 722 after.

The ECO log of ``eco-5`` gives the slack before and after the swaps.

::

   eco.tcl: extracted, before the swaps
   worst slack max -5.9
   worst slack min 7.2
   eco.tcl: round 1, 192 tried, 192 swapped, 0 undone
   worst slack max 19.2
   eco.tcl: 192 swaps written
   eco_apply.tcl: 192 swaps applied

The flow's final report of the variant, with a new extraction, gives a
worst setup slack of +19.25 ps at ``u_stride.update_confidence[0]`` and a
period of 1,091.75 ps at the slow corner (``runs/reports/eco-5-finish.txt``).
The stage took 11 minutes: 4 for the extraction and the swaps, 6.5 for the
final report and its extraction, and the rest for the GDS.

3 Closing run
=============

Run ``eco-5`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on commit
0b6a310. The content stamps found every flow stage unchanged since run
``full-2``, so the run began with the ECO stage, then wrote the chain
definitions and the views, made the whole ``signoff run`` with
``--record`` and ran the own checks and their self-tests. It took 72
minutes, 33 of them in the sign-off run, and ended with exit status 0.
The sign-off run ended in SIGNOFF PASS: 29 groups pass, and frozen,
antenna, levels, faults and record have nothing to judge
(``runs/reports/signoff-eco-5.txt``). The table below compares it with
sign-off run ``full-2``.

==============================  =================  =================
Figure                          full-2             eco-5
==============================  =================  =================
Setup at SS, func and MBIST     -5.9 ps            +19.2 ps
Setup at SS, capture            -7.8 ps            +19.2 ps
Setup at SS, shift              +466.0 ps          +466.0 ps
Hold at FF, func and MBIST      +9.1 ps            +9.1 ps
Hold at FF, capture             +7.8 ps            +7.8 ps
Port skew at SS                 22.9 ps            22.9 ps
IR drop VSS, VDD                1.83%, 1.75%       1.83%, 1.75%
Power at TT                     41.2 mW            41.2 mW
Leakage at TT                   1.51 mW            1.51 mW
SLVT share                      0.94%              1.28%
Verdict                         FAIL               PASS
==============================  =================  =================

The own checks on the ECO netlist and database all passed: 16 chains of
605 or 606 flops, utilization 52.94%, SLVT 1.28%, scan shift 16 of 16,
capture equal with the scan inputs toggling, four-state 5 of 5 on both
netlists, and MBIST in 2,070 cycles with 11 of 11 planted faults named.
Each self-test failed its broken input.

3.1 DRC on more windows
-----------------------

The kit's deck runs on 49 of the die's 242 windows of 10 um, drawn by a
seed. Two more draws were run on the GDS of ``eco-5``, each into its own
folder, with ``signoff run --only drc --seed 1`` and ``--seed 2``. No draw
found a judged marker. The windows of each draw were read from its window
clips by ``scripts/drc_windows.py``, and the three draws together covered
110 distinct windows, 45% of the die.

==========  ====  =======  ==============  ========================
Run         Seed  Windows  Judged markers  Markers of stock rules
==========  ====  =======  ==============  ========================
eco-5       0     49       0               44,225 in 16 rules
drc-seed1   1     49       0               43,332 in 17 rules
drc-seed2   2     49       0               44,563 in 16 rules
==========  ====  =======  ==============  ========================

The other 132 windows were not checked by any run.

3.2 Release bars and timing models
----------------------------------

``signoff run --release`` on the same database (run ``release-1``, commit
5e4917f, 12 cores) gave SIGNOFF PASS in 31 minutes, with 30 groups passing
and the record check finding every main figure within 2% of those that
run ``eco-5`` recorded.

``make views-check`` on the views of ``eco-5`` (run ``model-5``, one CPU a
corner) failed at every corner on clock-to-output arcs, while every input
setup and hold arc and the clock latency matched flat timing. The check
stands in ``signoff/pending`` under the key ``views-check``, and the lines
below are from ``runs/reports/model-5.txt``.

::

   FAIL model: SS, 2831 arcs, 1334 failed, worst difference +46.35 ps at w_rsp_valid clk rise to out min rise
   FAIL model: TT, 2831 arcs, 1324 failed, worst difference +31.33 ps at w_rsp_valid clk rise to out min rise
   FAIL model: FF, 2831 arcs, 1307 failed, worst difference +22.59 ps at w_rsp_valid clk rise to out min rise

One attempt to mend the models was made and not kept (run ``model-6``,
its scripts not committed). The clock-to-output tables of the raw models
were replaced with arrivals timed on the flat block at each load of the
tables, the latest paths in the arc and the earliest in a second arc of
the same kind, and the output pins were given no capacitance of their own.
At SS the failed arcs fell from 1,334 to 685, but OpenSTA used the first
arc for the minimum as well, so the earliest paths stayed up to 20.6 ps
late, and some latest arcs came out up to 22.1 ps early against the
check's own flat timing (``scan_out[14]``). A probe of one output
(``e_req_valid``) showed the cause of the second: in the trial's session
the load sweep did not replace the constraints' 5 fF port load below about
17 fF, so its tables were not timed at the loads that they name, while the
check adds its 10 fF to the 11.96 fF of the port wiring. An early latest
arc is unsafe for setup at a top, so the views were built again as
before.

Run ``model-7`` (commit 329c310, three CPUs) found the cause of the
load sweep's failure and mended both faults. Three fresh OpenROAD sessions
on the ``eco-5`` database timed ``e_req_valid`` with the output load set
before the first timing. At 0 and 10 fF the arrival was the same, 439.63
ps, and the net report gave 16.96 fF in total at 0 fF: 11.96 fF of SPEF
wiring plus the 5 fF that ``common.sdc`` sets, which OpenSTA kept from the
first reduction of the net's parasitics. That reduction comes from the
clock-arrival query of ``common.sdc``, which runs once the tree is marked
as built, as the model session marks it. After reading the SPEF again the
same net held 11.96 fF plus the set load, and the arrivals became 425.34,
453.71 and 481.63 ps at 0, 10 and 20 fF. The check's flat run leaves the
tree unmarked, so its figures were right: they equal those of
``model-5``.

``flow/views_liberty.tcl`` now times every clock-to-output arc on the flat
block at the seven loads of the raw model's table (1.44 to 92.16 fF),
reading the SPEF again after each ``set_load``, latest and earliest, with
the slew at the port. ``scripts/views_liberty.py`` writes the latest into
``gauja_pfe_CORNER.lib`` and the earliest into
``gauja_pfe_CORNER_min.lib``, which differ in nothing else, and gives the
output pins no capacitance of their own. The check reads the model with
``read_liberty -max`` and the minimum model with ``-min``. Views took 756 s
on three CPUs, and the check 15 minutes with the three corners side by
side.

::

   PASS model: SS, 2831 arcs, 0 failed, worst difference +0.32 ps at scan_out[0] clk rise to out max rise
   PASS model: TT, 2831 arcs, 0 failed, worst difference +0.19 ps at w_rsp_data[158] clk rise to out max rise
   PASS model: FF, 2831 arcs, 0 failed, worst difference +0.16 ps at w_rsp_data[145] clk rise to out max fall

The self-test passed: the good view passed against its own figures, and a
model with a setup value raised by 20 ps, a model without the
clock-to-output arc of ``e_active``, and a minimum model with that arc's
earliest table raised by 20 ps each failed. ``signoff run --only rebuilt``
found the seven committed views equal to the built ones (run
``rebuilt-7``). The check measures one load (10 fF, between the table's
5.76 and 11.52 fF) and zero input slew, and the clock-to-output tables
come from the same timer and method as the check's flat run, so the check
confirms the writing, reading and interpolation of those tables rather
than an independent extraction.

Run ``model-8`` added a second load to the check: the clock-to-output arcs
are timed again at 40 fF, between the tables' 23.04 and 46.08 fF points,
with the SPEF read again in the flat run. On the views of ``model-7`` it
passed with 4,191 arcs a corner, the worst difference 1.80 ps at SS, 1.84
ps at TT and 1.79 ps at FF, all on ``w_rsp_data[13]`` at 40 fF, where the
linear interpolation between the two table points lies above the flat
arrival. The self-test failed all three broken views again
(``runs/reports/model-8.txt``).

3.3 Release with the final views
--------------------------------

``make views`` on commit f1e68a1 (run ``views-r2``, three CPUs, 835 s)
built the views of the same database again, and the LEF and the six
Liberty files came out identical to those committed from run ``model-7``.
``make signoff NUM_CORES=12 FLOW_CPUS=0-11 OWN_CPUS=12-14 OWN_JOBS=3
SIGNOFF_FLAGS=--release`` then ran on the same commit (run ``release-2``,
folder ``build/signoff/release-2``). It found every flow stage and the ECO
unchanged by their content stamps, kept the views, wrote the chain
definitions again, and ran the sign-off command with the release bars on
twelve threads beside the own checks, the timing-model check and the
self-tests on three. It ended with exit 0 after 38 minutes. The sign-off
command gave SIGNOFF PASS with 30 groups passing, rebuilt (7 of 7) and
record (22 of 22) among them, and frozen, antenna, levels and faults not
applicable. Every figure of its report equals that of run ``eco-5``
except the RTL simulation time. The own checks gave the same results as in
run ``eco-5`` (section 3), and the timing-model check passed at SS, TT and FF with 4,191 arcs a
corner and a worst difference of 1.84 ps (``runs/reports/signoff-release-2.txt``).
