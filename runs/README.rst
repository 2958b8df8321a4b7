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
================  ==================  ========  =========  ========  ============  =====  ==========  ============

For ``synth-ift`` the area is Yosys's cell area at IFT_ENTRIES 48. For
``full-1`` the slack is the project's report after the clock tree, the
overflow is that of global routing, the DRC count is the router's, and the
area is the flow's design area after routing, macros included. The
sign-off figures of the routed design are in section 2. For ``full-2`` the
slack is the flow's final report on the extracted routes, the hold is the
worst of sign-off run ``full-2`` over every mode and corner, and the area is
the flow's design area after routing, macros included. Hold is not reported by the project's timing
script, and the flow repairs it to a 15 ps margin at both corners.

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
==============  ==============================================  ================================================

Excerpts of these reports are in ``runs/reports``, written by
``scripts/signoff_excerpt.py``.

``runs/signoff.csv`` is written by ``signoff run --record`` from run
``full-2`` and holds its main figures, against which the record check
compares the next whole run.
