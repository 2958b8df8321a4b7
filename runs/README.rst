==============
Gauja-PFE Runs
==============

Each run below decided something about the design or the flow. A run is
named in the documents where its figures are used, and a record of each
deciding run stands beside this table. Timing figures are at the SS corner
in the functional mode, setup and hold in ps, and area is the standard-cell
area without the macros.

1 Flow runs
===========

The table gives the last stage that each run reached and its figures at
that stage.

================  ==================  ========  =========  ========  ============  =====  ==========  ============
Run               Stage reached       WNS       TNS        Hold      Overflow      DRC    Area (um2)  Record
================  ==================  ========  =========  ========  ============  =====  ==========  ============
synth-ift         synthesis           n/a       n/a        n/a       n/a           n/a    9,301.5     synth-ift
place-ift48       detailed placement  -6.9      -155.7     n/a       n/a           n/a    10,524      place-ift48
route-ift32       routing, failed     n/a       n/a        n/a       not recorded  n/a    n/a         route-ift32
full-1            GDS                 +0.1      0.0        n/a       0             0      11,242      full-1
full-2            GDS                 -5.9      -5.9       +7.8      0             0      11,203      full-2
eco-1             ECO repair, failed  n/a       n/a        n/a       n/a           n/a    n/a         eco
eco-2             ECO route, stopped  n/a       n/a        n/a       n/a           n/a    n/a         eco
eco-3             GDS (ECO)           +19.25    0.0        n/a       n/a           n/a    11,203      eco
eco-4             GDS (ECO)           +19.25    0.0        n/a       n/a           n/a    11,203      eco
eco-5             GDS (ECO)           +19.25    0.0        +7.8      n/a           0      11,203      eco
full-3            routing, killed     -3.5      -9.6       n/a       0             n/a    11,224      full-3
full-4            GDS (ECO)           +24.6     0.0        +0.04     0             0      11,224      full-4
full-5            GDS (ECO)           +45.5     0.0        +9.7      0             0      11,236      full-5
full-6            GDS (ECO)           +45.5     0.0        +9.7      0             0      11,236      full-6
full-7            GDS (ECO)           +23.1     0.0        +7.9      0             0      11,219      full-7
full-8            GDS (ECO)           +18.85    0.0        +7.5      0             0      11,230      full-8
full-9            GDS (ECO)           +18.49    0.0        +7.6      0             0      11,235      full-8
release-3         GDS (ECO)           +18.49    0.0        +7.6      0             0      11,235      full-8
================  ==================  ========  =========  ========  ============  =====  ==========  ============

For ``synth-ift`` the area is Yosys's cell area at IFT_ENTRIES 48. For
``full-1`` the slack is the project's report after the clock tree, the
overflow is that of global routing, the DRC count is the router's, and the
area is the flow's design area after routing, macros included. The
sign-off figures of the routed design are in section 2. For ``full-2`` the
slack is the flow's final report on the extracted routes, the hold is the
worst of sign-off run ``full-2`` over every mode and corner, and the area is
the flow's design area after routing, macros included. Hold is not reported by the project's timing
script, and the flow repairs it to a 15 ps margin at both corners. The ECO
runs start from the routed database of ``full-2`` and change no placement
or routing, so their area is that of ``full-2``. Their slack is the flow's
final report of the variant ``eco``, the hold of ``eco-5`` is the worst of
sign-off run ``eco-5``, and its DRC count is the router's of ``full-2``, on
wires that the ECO left as they were. For ``full-3`` the slack is the flow's
report after global routing with the raised M2 and M3 resistances and the
area is that after global routing, because its detailed routing was killed
before it ended. Run ``full-4`` routed the global-route database of
``full-3`` on a branch and made its ECO. Its slack is the flow's final
report of the variant ``eco`` (+13.0 ps before the ECO), its hold the
worst of sign-off run ``full-4`` (SS, capture), its DRC count the
router's, and its area the flow's after routing. It was not taken into
the main line (record ``full-4``, section 5). Run ``full-5`` estimates
on the layer values of the global-route stage and repairs hold once more
on a lower bound there (record ``full-5``). Its figures are given as for
``full-4``. It was made on the branch ``full5``, which was merged into the
main line at commit 91dab3a, so its ECO database is the final database. Run
``full-6`` rebuilt it from an empty build folder on commit 91dab3a with
the same result (record ``full-6``). Run ``full-7`` is the first layout of
the return-beat and ``scan_en`` repairs, from an empty build folder, with
its figures given as for ``full-4``. Its sign-off fails on two slews
(record ``full-7``). Run ``full-8`` adds the clock leaf split and the load
bound at global routing, with its figures given as for ``full-4``, and
fails on the slew of the nets that the load bound made (record
``full-8``). Run ``full-9`` repeats it from global routing with a second
design repair there, and its figures are given the same way (record
``full-8``, section 3). Run ``release-3`` rebuilt ``full-9`` from an empty
build folder on commit ecef733, with the same routing and figures (record
``full-8``, section 4).

2 Sign-off runs
===============

The sign-off runs below were made with the machine's ``signoff`` command,
each into its own folder under ``build/signoff``.

==============  ==============================================  ================================================
Run             Checks                                          Result
==============  ==============================================  ================================================
fn1             lock, design, bench, coverage, mutants          pass, 27 of 30 mutants caught
mut_1           lock, design, bench, coverage, mutants          pass, 30 of 30 mutants caught
cx3             crossings on the placed database                pass, 15 of 15
early-2         ``--early`` on the globally placed database     pass: placement, sdc, constrained, exceptions
grt-1           the checks that need no routed wires, on the    pass: gatesim, equiv, size, structure, macros,
                global-route database of ``full-1``             crossings, placement. grid failed on supply pins
                                                                that the flow connects only in its final step.
                                                                Timing, power and IR need extracted wires.
full-1          every group, on the final layout of ``full-1``  see the record of ``full-1``, section 5. Slack,
                                                                electrical, clocks, drc and ir miss, and the
                                                                own utilization check misses.
fn2             lock, design, bench, coverage, mutants on the   pass, 30 of 30 mutants caught, bench figures
                frozen RTL                                      as in ``mut_1``
flitrule        lock, design, bench, coverage, with the         pass, every run log the same as in ``fn2``
                flit-layer switch added to the bench
early-4         ``--early`` on the globally placed database     pass: placement, sdc, constrained, exceptions
                of ``full-2``
grt-2           the checks that need no routed wires, on the    pass: gatesim (24 of 24), equiv, rtl, size,
                global-route database of ``full-2``             structure, macros, crossings (15 of 15),
                                                                placement
full-2          every group, on the final layout of ``full-2``  see the record of ``full-2``, section 3. 23
                                                                groups pass. Setup misses by 5.9 ps in func
                                                                and mbist and by 7.8 ps in capture. ir, drc,
                                                                clocks and electrical failed only on rows of
                                                                ``signoff/pending`` left from ``full-1``.
full-2-pending  slack, clocks, electrical, ir and drc on the    electrical, drc, ir and clocks pass, and slack
                final layout of ``full-2``, with the new        is open on the rows of ``signoff/pending``
                pending list
order-fn        lock, design, bench, coverage, mutants with     pass, 30 of 30 mutants caught, bench figures
                the bench that checks the wait bound of the     as in ``fn2`` (folder ``build/xwork/order/fn``)
                interface in place of the round robin
early-5         ``--early`` on the globally placed database     pass: placement, sdc, constrained, exceptions,
                of ``full-2``, with the capture-mode false      and the constraint finds one SI pin behind each
                path on the scan inputs                         of the 16 scan inputs
eco-4           every group, on the database of ``eco-4``;      18 groups pass, slack 84 of 84. lvs failed on
                stopped after lvs failed                        7 M2 shapes of the database missing from the
                                                                GDS, which led to run ``eco-5``
eco-5           every group, on the final database (ECO) in     SIGNOFF PASS: 29 groups pass, the rest are not
                all four modes at SS, TT and FF, ``--record``   applicable. Setup +19.2 ps (SS), hold +7.8 ps
                                                                (FF, capture)
drc-seed1       drc on the GDS of ``eco-5``, ``--seed 1``       pass, 0 judged markers on 49 windows
drc-seed2       drc on the GDS of ``eco-5``, ``--seed 2``       pass, 0 judged markers on 49 windows; 110
                                                                distinct windows in the three draws
release-1       every group with ``--release``, on the final    SIGNOFF PASS: 30 groups pass, the record check
                database                                        included
release-2       ``make signoff`` on commit f1e68a1 with         SIGNOFF PASS: 30 groups pass, rebuilt (7 of 7)
                ``SIGNOFF_FLAGS=--release``: every group with   and record (22 of 22) included, every figure as
                the release bars on the final database and the  in ``eco-5``; own checks, timing-model check
                views of run ``views-r2``, beside the own       (4,191 arcs a corner) and self-tests pass;
                checks, the timing-model check and the          38 min
                self-tests
full-4          every group, on the final database of run       SIGNOFF PASS: 29 groups pass. Setup +24.6 ps
                ``full-4`` (branch ``full4``), ``--record``     (SS), hold +0.04 ps (SS, capture), +3.4 ps (FF,
                into that branch's ``runs/signoff.csv``         capture); own checks, timing-model check and
                                                                self-tests pass; 39 min. Not a release run
full-5          every group, on the final database of run       SIGNOFF PASS: 29 groups pass. Setup +45.5 ps
                ``full-5`` (branch ``full5``), ``--record``     (SS), hold +31.6 ps (SS), +9.7 ps (FF); own
                into that branch's ``runs/signoff.csv``         checks, timing-model check and self-tests pass;
                                                                34 min. Not a release run
full-5-release  ``make signoff`` on commit d43bae8 of branch    SIGNOFF PASS: 30 groups pass, rebuilt (7 of 7)
                ``full5``, with ``SIGNOFF_FLAGS=--release``     and record (22 of 22) included; own checks,
                                                                timing-model check and self-tests pass; 38 min
full-6-release  ``make signoff`` on commit 91dab3a with         SIGNOFF PASS: 30 groups pass, rebuilt (7 of 7)
                ``SIGNOFF_FLAGS=--release`` in a checkout with  and record (22 of 22) included, every figure as
                an empty build folder (run ``full-6``)          in ``full-5-release``; own checks, timing-model
                                                                check and self-tests pass; 4 h 44 min in all
drc5-seed1      drc on the GDS of ``full-5``, ``--seed 1``      pass, 0 judged markers on 49 windows
drc5-seed2      drc on the GDS of ``full-5``, ``--seed 2``      pass, 0 judged markers on 49 windows; 111
                                                                distinct windows in the three draws
func1           lock, design, bench, coverage, mutants on the   pass, 29 of 30 mutants caught: mutant 30 of
                repaired RTL with the returns cases (folder     pfe_mbist (descending elements ending at row
                outside the build)                              4) survived, which led to the memory-test
                                                                length check of the bench
full-7          ``make signoff`` on commit e218fe0 in a         SIGNOFF FAIL: 25 groups pass; clocks (63.3 ps at
                checkout with an empty build folder, without    TT on 7 clock pins), electrical (slew up to
                the release bars                                340 ps on one net), crossings (4 unlisted in
                                                                shift), rebuilt and record fail; own checks,
                                                                timing-model check and self-tests pass
full-7-check    lock, design, bench, coverage, mutants,         crossings 17 of 17, bench 16 of 16, mutants 30
                crossings, clocks and electrical on the ECO     of 30; clocks and electrical fail as in
                database of ``full-7``, with the shift-mode     ``full-7``
                crossings listed
full-8          ``make signoff`` with ``--record`` on commit    SIGNOFF FAIL: 26 groups pass; electrical (slew
                b71bda9, every stage run again                  up to 376.4 ps at SS on 260 pins of six nets);
                                                                clocks (50.3 ps at TT) and record fail only on
                                                                pending rows with nothing under them; rebuilt
                                                                open; own checks, timing-model check and
                                                                self-tests pass
full-9          ``make signoff`` with ``--record`` on commit    SIGNOFF OPEN: 28 groups pass; rebuilt open
                3a62bda, from global routing in the build       under its pending row (committed views of
                folder of ``full-8``                            ``full-5``); own checks, timing-model check
                                                                and self-tests pass
rebuilt-9       ``signoff run --only rebuilt`` on commit        pass, 7 of 7 committed views equal the built
                23e77b9 with the views of ``full-9``            ones
release-3       ``make signoff`` on commit ecef733 with         SIGNOFF PASS: 30 groups pass, rebuilt (7 of 7)
                ``SIGNOFF_FLAGS=--release`` in a checkout with  and record (22 of 22) included, every figure as
                an empty build folder                           in ``full-9``; own checks, timing-model check
                                                                and self-tests pass; 2 h 3 min in all
==============  ==============================================  ================================================

Excerpts of these reports are in ``runs/reports``, written by
``scripts/signoff_excerpt.py``.

``runs/signoff.csv`` is written by ``signoff run --record`` from run
``full-9`` and holds its main figures, against which the record check
compares the next whole run. It held those of run ``full-5`` until then.

3 Analyses
==========

The records below read the databases and reports of earlier runs and
change nothing in the design.

==================  ===============================================================
Record              Subject
==================  ===============================================================
grt-route-split     the global-route estimate of run ``full-2`` against its
                    extracted result on the 20 worst functional endpoints, split
                    into clock latency, wire and cell delay, with the proposed M2
                    and M3 resistances
full-2-loose-ends   the cell count of run ``full-2``'s synthesis by unit against
                    ``full-1``'s, and what the two MBIST cycle figures count
model-5             ``make views-check`` on the views of run ``eco-5``: the input
                    arcs and clock latency of the Liberty models match flat
                    timing, and 1,307 to 1,334 clock-to-output arcs a corner do
                    not (``runs/reports/model-5.txt``)
model-6             the same check on models whose clock-to-output tables were
                    timed flat, a trial not kept: 685 of 2,831 arcs fail at SS
                    (record ``eco``, section 3.2)
model-7             ``make views`` and ``make views-check`` on the database of
                    run ``eco-5`` with clock-to-output tables timed flat at each
                    load, the SPEF read again after each load, and a minimum
                    model a corner: 2,831 of 2,831 arcs pass at SS, TT and FF
                    (record ``eco``, section 3.2, ``runs/reports/model-7.txt``)
rebuilt-7           ``signoff run --only rebuilt`` on the views of ``model-7``:
                    7 of 7 committed views equal the built ones
views-r2            ``make views`` on commit f1e68a1 from the database of run
                    ``eco-5``, on three CPUs: built in 835 s, the LEF and the six
                    Liberty files identical to those committed from ``model-7``
model-8             ``make views-check`` on the views of ``model-7`` with the
                    clock-to-output arcs timed at 10 and 40 fF: 4,191 of 4,191
                    arcs a corner pass, worst difference 1.84 ps at 40 fF
                    (record ``eco``, section 3.2, ``runs/reports/model-8.txt``)
full-4-split        the global-route estimate of run ``full-4`` against its
                    routed and extracted result on its 20 worst functional
                    endpoints, with two variants of the M2 to M5 capacitances
                    (record ``full-4``, section 3)
full-4-hold         the hold path from ``scan_in[7]`` to its chain head in the
                    global-route estimates and extractions of runs ``full-2``,
                    ``eco-5`` and ``full-4`` (record ``full-4``, section 4)
net-caps            each net's wire capacitance estimated at global routing
                    against its extraction, on runs ``full-2``, ``full-4`` and
                    ``full-5``, with the lower bound of ``flow/hold_rc.tcl``
                    (record ``full-5``, sections 2 and 6)
full-5-split        the global-route estimate of run ``full-5`` against its
                    extracted result on the 20 worst endpoints between
                    registers (record ``full-5``, section 5)
full-5-hold         the hold path from ``scan_in[7]`` in the estimate, the lower
                    bound and the extraction of run ``full-5`` (record
                    ``full-5``, section 6)
==================  ===============================================================
