=============================
Gauja-PFE Project Checks
=============================

The sign-off command judges the bench, equivalence, crossings, timing,
layout, DRC and LVS of Gauja-PFE. Six targets of the specification are left
to the project: the scan shift through every chain, the state of the control
outputs after reset, the memory test on the final netlist, utilization, the
SLVT share, and the structure of the scan chains. The project's own checks
cover them. ``make own-checks`` runs all six after the sign-off command.
They read the final database, netlists and chain definitions as they stand
and build nothing, so a missing or stale input fails the check.

1 Checks
========

1.1 Summary
-----------

Each check prints one line that starts with PASS or FAIL and gives its
figure, and it exits with a non-zero status on a miss. The checks are listed
below.

===============  ===========================  ==================================================
Target           Script                       Pass rule
===============  ===========================  ==================================================
own-scan         ``netlist_sim.py scan``      every chain returns the pattern after its listed
                                              length, with its listed output inversion
own-xstate       ``netlist_sim.py xstate``    no control output unknown after reset, ports
                                              open and stay open, on both netlists
own-mbist        ``netlist_sim.py mbist``     done with no fail flag, and each planted fault
                                              flags its own macro only, under 20,000 cycles
own-utilization  ``check_utilization.tcl``    cells, taps and macros fill 52% to 54% of the
                                              core
own-slvt         ``check_slvt.tcl``           at most 28% of the standard cells are SLVT
own-chains       ``check_chains.tcl``         16 chains within one flop of each other, every
                                              flop chained but the TAP controller's, a lockup
                                              latch at every change of clock tree
===============  ===========================  ==================================================

The constraints set no slew limit on clock paths, so the project has no
clock slew script. Register clock-pin slew is judged by the sign-off
command's clocks and electrical checks.

1.2 Inputs
----------

The inputs are given in the table below. Paths are under
``build/flow/results/asap7/gauja_pfe/base`` unless they are given in full.
Each path is a make variable of ``mk/own_checks.mk`` and can be set on the
command line.

=================  ==================================  ===========================
Variable           Default                             Used by
=================  ==================================  ===========================
FINAL_ODB          ``6_final.odb``                     utilization, slvt, chains
FINAL_NETLIST      ``6_final.v``                       scan, xstate, mbist
SYNTH_NETLIST      ``1_2_yosys.v``                     xstate
FINAL_CHAINS       ``build/flow/reports/asap7/``       scan, chains
                   ``gauja_pfe/base/scan_chains.txt``
=================  ==================================  ===========================

The chain definitions are the ones handed to the tester, written by
``make chains CHAIN_STAGE=6_final.odb``. The chain check compares them with
the final database element by element, so a file written from an earlier
stage fails.

The simulations use the ASAP7 Liberty under
``$FLOW_HOME/platforms/asap7/lib/NLDM`` and the project macro models in
``models/``. OpenROAD runs one thread and each simulation one process, at
most four at a time, pinned to the CPUs in OWN_CPUS (8 to 11 by default).
Every tool run has a time limit of OWN_TIMEOUT seconds (1,800 by default).

2 Gate-level simulation
=======================

2.1 Cell models
---------------

The cell models are written from the kit's LVT, RVT and SLVT Liberty by
``scripts/liberty_models.py`` into the work folder before each compile.
Logic follows each pin's function with no delay. Flip-flops and latches
update 10 ps after their clock or enable, so that a clock tree of any depth
in a zero-delay simulation cannot race the data. Asynchronous clears and
presets act on their level from time 0. The integrated clock gate is
modelled as its enable latch and AND gate. Every register starts unknown,
and the plusarg ``+cells_init`` can start them all at 0, 1 or random values
instead. The macros use the project models, whose contents start unknown.

Icarus Verilog compiles the cells, the macro models, the netlist and one
testbench from ``scripts/``. A run passes when its log holds exactly one
``RESULT PASS`` line and no error. A compile or run that fails, times out or
prints no result fails the check.

2.2 Scan shift
--------------

``scan_shift_tb.sv`` holds test_mode and scan_en at 1, trst_n at 0 and runs
clk at 10 ns. It drives all 16 chains at once, 4 ns after each rising edge,
and reads ``scan_out`` 1 ns before the next one. Each chain gets 64 bits of
0011 repeated, with a 12-bit marker at bit 24 that carries the chain number.
Bit i must appear at the scan output before edge i + L, inverted when the
chain's output inversion is 1. A wrong length, a wrong inversion, a break
or two crossed chains therefore fail, and flops that the pattern has not
reached still read unknown.

The length L and the inversion are taken from the chain definitions. Every
rising-edge flop adds one cycle. Lockup latches add none. A falling-edge
flop adds none when a rising-edge flop follows it, because it captures half
a cycle after the data is driven and passes it on at the next rising edge.
This is the case for the tdo register, which leads its chain.

The simulation has no delays, so it checks connection, order, length and
inversion, never the hold time across a lockup latch. Hold in shift is
judged by the sign-off timing at the fast corner.

2.3 Four-state reset
--------------------

``xstate_tb.sv`` starts every register and macro unknown, holds rst_n low
for 4 clk cycles (the specification's minimum) with all data inputs at 0,
and then reads w_req_ready, w_rsp_valid, e_req_valid, e_ret_credit,
e_active and tdo before every rising edge for 3,000 cycles. clk runs at
1.111 ns. The runs are given below.

====================  =========================================================
Run                   Test access and start state
====================  =========================================================
tck_running           trst_n pulsed low, tck at 20 ns with tms high, unknown
tck_stopped           tck held at 0 and trst_n held low, unknown
tck_stopped_ones      as tck_stopped, every register starts at 1
tck_stopped_zeros     as tck_stopped, every register starts at 0
tck_stopped_random    as tck_stopped, every register starts at a random value
====================  =========================================================

A run passes when no control output is unknown in any of the 3,000 cycles,
w_req_ready rises within 16 cycles of the reset and never falls, e_active
rises, exactly 8 return credits are granted, and no read or response is
sent. With tck stopped the TAP registers keep whatever they started with,
so these runs show that no memory test can start from them (finding R6 of
the Gauja-PFE Design Review). A test would close w_req_ready for about
1,300 cycles. Both the synthesized and the final netlist are run.

2.4 Memory test
---------------

``mbist_tb.sv`` resets both domains, takes the TAP through Test-Logic-Reset
with five tck cycles of tms high, and runs the memory test as section 1 of
the Gauja-PFE Test Logic describes it. It shifts a 1 into MBIST_START and
reads MBIST_STATUS until busy is 0, with clk at 1.111 ns and tck at 20 ns,
started 3.3 ns apart. The test passes when the status reads done, not
aborted, with the expected fail flags, w_req_ready was low during the test
and is high after it, and busy fell within 19,999 clk cycles of the request.

One run plants no fault and expects every fail flag at 0. Eleven more runs
each plant a fault with ``+sram_fault=NAME`` in one macro and expect only
that macro's flag, for the 11 wrapper instances in the order of the status
register. The figure is the number of clk cycles from the Update-DR of the
request to the status read that shows busy at 0, so it includes up to one
poll of the status register.

3 Database checks
=================

3.1 Utilization
---------------

``check_utilization.tcl`` adds the areas of the standard cells, taps and
macros of the final database and divides by the core area. Fill and decap
cells are left out. Every counted instance must be placed, and the database
must hold macros and standard cells.

The specification asks for 53%, and the check allows 52% to 54%. The
outline is fixed at RTL freeze from the area of the first full routed pass,
and later runs change the repair, clock and hold buffers. One point is about
204 um2 of the 20,392 um2 core, or about 2.5% of the standard-cell area,
which covers that change. The errors that the check is meant to find are
larger, such as the 5 points of an outline set from the unscanned netlist
(finding R10 of the Gauja-PFE Design Review).

3.2 SLVT share
--------------

``check_slvt.tcl`` counts the standard cells of the final database by their
threshold voltage, from the suffix of the master name (``_ASAP7_75t_SL``,
``_L`` or ``_R``). Fill, decap and taps are left out as physical cells, and
tie cells are counted. The share of SLVT cells must be at most 28%. A
standard cell of any other name fails the check.

3.3 Scan chains
---------------

``check_chains.tcl`` traces each chain from ``scan_in`` to ``scan_out``
through the SI pins of scan flops, the D pins of latches, and any buffers
and inverters between them. It uses none of the flow's scan scripts, so
that it does not repeat their errors. A chain that forks, breaks, loops or
misses its output fails. The rules are given below.

====================  =========================================================
Rule                  Pass condition
====================  =========================================================
count                 16 chains, each from scan_in[i] to scan_out[i]
balance               the longest chain has at most one flop more than the
                      shortest
coverage              every scan flop is on a chain. A flop off the chains
                      must have its asynchronous reset from trst_n and its
                      clock from tck (the TAP controller state and
                      tap_enable). A latch off the chains fails.
lockup                where two flops in a row are on different clock trees,
                      a latch on the launching flop's tree lies between them,
                      unless the launching flop captures on the falling edge
definitions           with FINAL_CHAINS, the chain definitions list the same
                      elements in the same order as the database
====================  =========================================================

A clock tree is the first cell above a clock pin that is not a buffer or
inverter: a clock gate, the TAP clock multiplexer or the clk port.

4 Self-tests
============

``make own-checks-self-test`` runs each check on a broken input and passes
only when the check fails for its own reason. A crash or a time-out does
not count as the expected failure. The broken inputs are given below.

=================  ============================================================
Check              Broken input
=================  ============================================================
scan               chain 3 listed one flop too long and chain 9 with its
                   inversion flipped, and a chain file cut short
                   (``tests/cases/scan_chains_unreadable.txt``)
xstate             the synthesized netlist with rst_n never asserted
mbist              a fault planted in u_staging_ram2 in the run that expects
                   none
utilization        every second standard cell removed in memory
slvt               every third LVT cell swapped to its SLVT twin in memory
chains             one lockup latch on chain 5 bypassed (SELF_TEST=latch), and
                   one flop cut out of chain 5 (SELF_TEST=unchained)
=================  ============================================================

The results of the self-tests on a trial database of the full RTL after
detailed placement (8,850 scan flops, 670 lockup latches) are given below.

=================  ============================================================
Check              Result of the broken case
=================  ============================================================
scan               chain 3 fails at bit 1 and chain 9 at bit 0, 14 of 16
                   chains pass. The cut file fails at its line 6.
xstate             control outputs unknown in all 3,000 cycles
mbist              fail flags 01000000000 where 00000000000 was expected
utilization        30.37% against 53% +- 1 point
slvt               33.33% of 47,853 cells are SLVT
chains             no lockup latch between a flop on the clk port and one
                   behind a clock gate, and the bypassed latch is on no
                   chain. The cut flop is on no chain, and the chains run
                   from 552 to 554 flops.
=================  ============================================================

5 Status
========

No final routed database exists yet, so none of the checks has been run on
its real input. They have been run on the trial database of section 4, with
the results below. The utilization figure is taken before the clock tree and
hold buffers, which the outline allows for.

=================  ============================================================
Check              Result on the trial database
=================  ============================================================
scan               PASS, 16 chains, longest latency 554 cycles
xstate             PASS, 5 of 5 runs on the synthesized and the placed netlist
mbist              PASS, 2,070 clk cycles, 11 of 11 planted faults named
utilization        FAIL, 48.00%
slvt               PASS, 0.00% of 47,853 cells
chains             PASS, 553 to 554 flops, 8,850 of 8,850 scan flops, 17 TAP
                   controller flops off the chains (16 one-hot state flops and
                   tap_enable), 670 lockup latches at 671 clock tree changes
=================  ============================================================
