=================================
Run route-ift32: Failed Routing
=================================

The first attempt to route the block, with IFT_ENTRIES at 32 on the
floorplan of that size, stopped with an error in the flow's routing step
(``do-route``) before detailed routing finished.

1 Outcome
=========

The run was not repeated at 32, because the cell count set IFT_ENTRIES to
48 (run ``synth-ift``) and the outline changed with it. The next routing
attempt, at 48, reached 11 violations in detailed routing before its
session ended, and run ``full-1`` routed the same RTL again from a clean
build.

2 Not kept
==========

The log of this run was on a machine that has since been replaced, and the
error message itself was not recorded. The cause is therefore unknown. If
the error returns, its first lines belong in this record.
