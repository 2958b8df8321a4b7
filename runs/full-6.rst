==========================================================
Run full-6: Release 1.1 Rebuilt from an Empty Build Folder
==========================================================

Run ``full-6`` is ``make signoff`` with the release bars on commit 91dab3a
(Release 1.1), in a fresh checkout whose build folder was empty. Runs
``full-5`` and ``full-5-release`` had taken synthesis, floorplan,
placement and the clock tree from run ``full-2`` by their content stamps,
so the release had not been shown to rebuild from nothing. This run builds
every stage, the ECO, the chain definitions and the views again, and then
runs the sign-off command beside the own checks.

1 How the run was made
======================

The command was the one that the README gives for a rebuild:

::

   make signoff NUM_CORES=12 FLOW_CPUS=0-11 SIGNOFF_JOBS=12 \
       SIGNOFF_OUT=build/signoff/full-6-release SIGNOFF_FLAGS=--release \
       OWN_CPUS=12-14 OWN_JOBS=3

It ran from 19:11 to 23:56 on one day, 4 h 44 min, at twelve threads on CPUs 0
to 11 as runs ``full-2`` and ``full-5`` did. Two DRC draws and a CI trial
ran on CPUs 12 to 14 during the flow.

2 Stages
========

The table gives each stage's time and whether its result equals that of
runs ``full-2`` and ``full-5``. Equal means the same SHA-256 for the
databases up to the clock tree, and for the later stages the same
netlist, DEF, flow log figures and router violation counts. The
databases from global routing on differ in byte order only (section 3).

==================  ========  ==================================================
Stage               Minutes   Against runs ``full-2`` and ``full-5``
==================  ========  ==================================================
synthesis           5.4       netlist and SDC byte-identical
floorplan           2.2       database byte-identical
global placement    7.8       database byte-identical
detailed placement  7.5       database byte-identical
clock tree          12.5      database and SDC byte-identical
global route        32.1      same log apart from run times and paths, same
                              guides
detailed route      156.4     same violations after each pass (21,965, 3,339,
                              2,463, 70, 15, 15 and 0), peak 27.7 GB
final stage         7.5       final netlist and DEF byte-identical
ECO                 9.6       no swap, as in run ``full-5``
chains and views    9.3       LEF, netlists and the six Liberty files
                              byte-identical, the SPEF equal but for its date
                              line, the GDS equal by a layout compare
sign-off            33        see section 4
==================  ========  ==================================================

3 What differs
==============

The databases written from global routing on are a few bytes shorter or
longer than those of run ``full-5`` and differ from the first list of
instance terminals on. Their contents read back the same: the global
route guides, the final netlist and the DEF of the final database are
byte-identical, and the flow's logs give the same slack, cell and wire
figures. The first difference is in the order of a list of terminal
indices. Which step of the global-route stage orders it differently was
not traced.

The GDS differs in its time stamps. KLayout's layout compare
(``klayout.db.LayoutDiff().compare`` on both files) found the two layouts
identical, 181 cells each.

4 Sign-off
==========

The sign-off command gave SIGNOFF PASS with 30 groups passing and frozen,
antenna, levels and faults not applicable
(``runs/reports/signoff-full-6-release.txt``). The rebuilt check found the
7 committed views equal to those just built, and the record check found
22 of 22 figures equal to those that run ``full-5`` recorded. Every figure
in the report equals that of run ``full-5-release`` except the run time of
the RTL simulation. The own checks, the timing-model check (4,191 arcs a
corner, worst difference 1.84 ps at TT) and every self-test passed, with
the same results as in run ``full-5``: 16 chains of 605 or 606 flops,
utilization 53.09%, SLVT 2.79% of 56,397 cells, scan shift 16 of 16,
capture with the scan inputs toggling, four-state reset 5 of 5 on both
netlists, and MBIST in 2,070 cycles with 11 of 11 faults named.

5 Outcome
=========

Release 1.1 rebuilds from a clean checkout with an empty build folder in
4 h 44 min at twelve threads and signs off with the release bars, and
the database, netlist, views and figures equal those of runs ``full-5``
and ``full-5-release``. The stages that those runs took from run
``full-2`` by their content stamps are byte-identical when built again.
The flow has not been tried at another thread count, where detailed
routing is not expected to repeat.
