=============================
Gauja-PFE Project Checks
=============================

The sign-off command judges the bench, equivalence, crossings, timing,
layout, DRC and LVS of Gauja-PFE. The targets that it does not measure are
left to the project's checks: the scan shift through every chain, the scan
inputs in capture, the state of the control outputs after reset, the memory
test on the final netlist, utilization, the SLVT share, the structure of the
scan chains and the chain definitions handed to the tester, and the hand-off
views with their timing models. Each check reads the final database,
netlists, chain definitions or views as they stand and builds nothing, so a
missing or stale input fails the check. Each check also has a self-test that
runs it on a broken input.

1 Sign-off sequence
===================

1.1 Order
---------

``make signoff`` brings the flow to GDS, runs the ECO stage on the routed
database and then runs the steps below. Steps 2 to 4 run in their order.
Step 5 then runs on the flow's CPUs while steps 6 to 9 run in their order
beside it on OWN_CPUS. Every step runs even when an earlier one misses,
and the target fails if any did.

====  =========================  ===============================================
Step  Target                     Work
====  =========================  ===============================================
1     ``eco``                    flow to GDS, then the ECO of section 1.2
2     ``chains``                 chain definitions and the tester's copy from
                                 the final database (CHAIN_VARIANT=eco,
                                 CHAIN_STAGE=6_final.odb)
3     ``views``                  every hand-off view from the final database,
                                 with the view checks of section 5.1, unless
                                 the views in ``build/views`` were built from
                                 inputs of the same content
4     ``views-self-test``        the view checks on broken cases
5     ``signoff-run``            the whole ``signoff run``, which also compares
                                 the committed LEF and Liberty with those of
                                 step 3
6     ``own-checks``             the checks of sections 3 and 4
7     ``own-checks-self-test``   the same checks on broken inputs
8     ``views-check``            the timing models against flat timing
                                 (section 5.2)
9     ``views-check-self-test``  the timing-model check on broken models
====  =========================  ===============================================

Steps 3 to 5 run on the flow's CPUs (FLOW_CPUS, 0 to 7 by default), steps
6 and 8 on OWN_CPUS (8 to 11 by default, one corner a CPU in step 8), and
step 9 on the first CPU of OWN_CPUS. The two CPU lists must not overlap.

1.2 Final database
------------------

The final database is the ECO variant in
``build/flow/results/asap7/gauja_pfe/eco``. ``flow/eco.tcl`` reads the
routed database of the base variant with extracted parasitics and picks
the LVT logic cells on every path that ends below the setup margin
(ECO_SETUP_MARGIN, 15 ps) for a swap to their SLVT twins. A swap that
leaves the cell's output below the hold margin (ECO_HOLD_MARGIN, 10 ps) is
undone. Flops, latches, clock gates and the clock tree keep their cells.
The chosen swaps are written to a list, and ``flow/eco_apply.tcl`` applies
them in a second session to the routed database as it was read, because
extraction reorders the wires in the database and a layout written after it
lost wire shapes against its own GDS. Each twin must have the outline and pins of the cell
that it replaces, and every net must still be routed. The flow's final
report and GDS are then written in the variant.

The sign-off run, the chain definitions, the views and the project's checks
all read this variant. The four-state check also reads the synthesized
netlist of the base variant, because the ECO does not synthesize again. The
swaps add to the SLVT share of section 4.2 and leave the utilization of
section 4.1 as it was.

2 Checks
========

2.1 Summary
-----------

Each check prints one line that starts with PASS or FAIL and gives its
figure, and it exits with a non-zero status on a miss. The checks are listed
below.

===============  =============================  ==============================================
Target           Script                         Pass rule
===============  =============================  ==============================================
own-scan         ``netlist_sim.py scan``        every chain returns the flush and shift
                                                patterns after its listed shift cycles, with
                                                its listed output inversion
own-capture      ``netlist_sim.py capture``     ``scan_out`` is the same in every cycle with
                                                ``scan_in`` toggling and held at 0 while
                                                ``scan_en`` is 0
own-xstate       ``netlist_sim.py xstate``      no control output unknown after reset, ports
                                                open and stay open, on both netlists
own-mbist        ``netlist_sim.py mbist``       done with no fail flag under 20,000 cycles,
                                                five accesses a row on both ports of every
                                                macro, and each planted fault flags its own
                                                macro only
own-utilization  ``check_utilization.tcl``      cells, taps and macros fill 52% to 54% of the
                                                core
own-slvt         ``check_slvt.tcl``             at most 28% of the standard cells are SLVT
own-chains       ``check_chains.tcl``           16 chains within one flop of each other, every
                                                flop chained but the TAP controller's, a
                                                lockup latch at every change of clock tree,
                                                and both chain files match the database
views            ``views_check.py``             constraints, abstract, models and netlists
                                                pass the rules of section 5.1
views-check      ``check_timing_model.sh``      every port arc of each model within 5 ps or
                                                2% of flat timing at its corner
===============  =============================  ==============================================

``make own-checks`` runs the first seven in the order own-chains,
own-utilization, own-slvt, own-scan, own-capture, own-xstate and own-mbist.
The view checks run inside ``make views``.

The constraints set no slew limit on clock paths, so the project has no
clock slew script. Register clock-pin slew is judged by the sign-off
command's clocks and electrical checks.

2.2 Inputs
----------

The inputs of the checks of sections 3 and 4 are given in the table below.
The database and netlists are under ``build/flow/results/asap7/gauja_pfe``
and the chain files under ``build/flow/reports/asap7/gauja_pfe``. Each path
is a make variable that the Makefile sets for ``make signoff`` and that can
be set on the command line.

===================  =================================  =============================
Variable             Path                               Used by
===================  =================================  =============================
FINAL_ODB            ``eco/6_final.odb``                utilization, slvt, chains
FINAL_NETLIST        ``eco/6_final.v``                  scan, capture, xstate, mbist
SYNTH_NETLIST        ``base/1_2_yosys.v``               xstate
FINAL_CHAINS         ``eco/scan_chains.txt``            scan, capture, chains
FINAL_TESTER_CHAINS  ``eco/scan_chains_tester.txt``     chains
===================  =================================  =============================

Both chain files are written in one run by ``make chains CHAIN_VARIANT=eco
CHAIN_STAGE=6_final.odb``. The chain check compares them with the final
database element by element, so files written from an earlier stage
fail.

The simulations use the ASAP7 Liberty under
``$FLOW_HOME/platforms/asap7/lib/NLDM`` and the project macro models in
``models/``. OpenROAD runs one thread and each simulation one process, at
most four at a time (OWN_JOBS), pinned to the CPUs in OWN_CPUS (8 to 11 by
default). Every tool run has a time limit of OWN_TIMEOUT seconds (1,800 by
default). Logs and summaries go to OWN_WORK (``build/own``).

3 Gate-level simulation
=======================

3.1 Cell models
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

3.2 Scan shift
--------------

``scan_shift_tb.sv`` holds test_mode and scan_en at 1, trst_n at 0 and runs
clk at 10 ns. It drives all 16 chains at once, 4 ns after each rising edge,
and reads ``scan_out`` 1 ns before the next one. Two patterns of 64 bits are
shifted one after the other without a gap. The flush pattern is 0011
repeated. The shift pattern starts with a 12-bit marker that carries the
chain number and goes on with pseudo-random bits that differ per chain.
Bit i must appear at the scan output before edge i + L, inverted when the
chain's output inversion is 1. A wrong length, a wrong inversion, a break
or two crossed chains therefore fail, and flops that the pattern has not
reached still read unknown.

The length L and the inversion are taken from the chain definitions. Every
rising-edge flop adds one cycle. Lockup latches add none. A falling-edge
flop adds none when a rising-edge flop follows it, because it captures half
a cycle after the data is driven and passes it on at the next rising edge.
This is the case for the tdo register, which leads chain 0. The script
refuses a chain file with a line that it cannot read, with other than 16
chains, or with flop counts that differ from its chain summaries. An
element other than an SDFH or SDFL flop or a DLL latch also fails.

3.3 Scan inputs in capture
--------------------------

The capture mode constraints (``constraints/capture.sdc``) make the paths
from the scan input ports to the SI pins that they drive, through the port
buffers, false for setup. Hold stays timed. The SI pins are found by
tracing each scan input through buffers, and the constraint file stops
with an error unless it finds as many SI pins as there are scan inputs.
``own-capture`` is the proof of this exception. It shows on the final
netlist that with ``scan_en`` at 0 the scan inputs cannot reach the
captured state.

``capture_tb.sv`` is run twice with clk at 10 ns. Both runs load every
chain with the same pseudo-random bits, run 8 capture cycles with
``scan_en`` at 0 and unload the chains. In one run ``scan_in`` takes new
random values at 40% and 80% of every capture cycle, and in the other it is
held at 0. ``scan_en`` changes at 40% of the cycle, the end of its budget
in the shift mode, so the falling-edge tdo register at the head of chain 0
captures with its SI pin toggling and is loaded again by the first unload
shift before its last capture moves on. The macros are filled
with random data once the load is complete. The phases are given in
section 5.4 of the Gauja-PFE Test Logic. The check passes when the
following hold.

- Each run passes on its own. No ``scan_out`` bit is unknown from the first
  capture cycle on, and every chain unloads something other than a plain
  shift of its load.
- ``scan_in`` changed while ``scan_en`` was 0 in the toggling run.
- ``scan_out`` is the same in both runs in every load, capture and unload
  cycle, bit for bit in four states.

A run that fails on its own is reported as an error and never as a
difference between the runs. The seed of the load and of the toggling
bits is 1 unless ``--seed`` is given.

3.4 Four-state reset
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

3.5 Memory test
---------------

``mbist_tb.sv`` resets both domains, takes the TAP through Test-Logic-Reset
with five tck cycles of tms high, and runs the memory test as section 1 of
the Gauja-PFE Test Logic describes it. It shifts a 1 into MBIST_START and
reads MBIST_STATUS until busy is 0, with clk at 1.111 ns and tck at 20 ns,
started 3.3 ns apart. A run passes when the status reads done, not aborted,
with the expected fail flags, w_req_ready was low during the test and is
high after it, and busy fell within 19,999 clk cycles of the request.

One run plants no fault and expects every fail flag at 0. Eleven more runs
each plant a fault with ``+sram_fault=NAME`` in one macro and expect only
that macro's flag, for the 11 wrapper instances in the order of the status
register. The planted fault holds read bit 5 of that macro at 1. The figure
is the number of clk cycles from the Update-DR of the request to the status
read that shows busy at 0, so it includes up to one poll of the status
register.

In the run without a fault the bench also counts the cycles in which each
macro's write enable and read enable are asserted at their port clocks,
from the request until 20 clk cycles after the status read that shows busy
at 0. Both counts of every macro must equal five times its rows, which is
the number of writes and of reads that March C- makes to every row.

3.6 Summaries
-------------

The scan and memory test checks write a summary for the hand-off into
OWN_WORK on every run that is not a self-test, whether it passes or fails.
The files are described in section 5.5 of the Gauja-PFE Test Logic, and
their contents are given below.

=====================  =======================================================
File                   Contents
=====================  =======================================================
``scan_summary.txt``   one line per chain with its ports, flops, lockup
                       latches, shift cycles, output inversion and the result
                       of the flush and shift patterns, then the verdict
``mbist_summary.txt``  the result of the clean run and its clk cycles, the
                       write and read accesses of every macro against five
                       times its rows, the macros named by each planted
                       fault with its cycles, then the verdict
=====================  =======================================================

4 Database checks
=================

4.1 Utilization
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

4.2 SLVT share
--------------

``check_slvt.tcl`` counts the standard cells of the final database by their
threshold voltage, from the suffix of the master name (``_ASAP7_75t_SL``,
``_L`` or ``_R``). Fill, decap and taps are left out as physical cells, and
tie cells are counted. The share of SLVT cells must be at most 28%. A
standard cell of any other name fails the check. The count includes the
swaps of the ECO stage.

4.3 Scan chains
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
definitions           the chain definitions (FINAL_CHAINS) list the same
                      instances in the same order as the database
tester's copy         the tester's chain definitions (FINAL_TESTER_CHAINS)
                      pass the rules of section 4.4
====================  =========================================================

A clock tree is the first cell above a clock pin that is not a buffer or
inverter: a clock gate, the TAP clock multiplexer or the clk port.

4.4 Tester's chain definitions
------------------------------

The tester's copy, ``scan_chains_tester.txt``, holds procedure, chain and
element records, whose fields are given in section 5.3 of the Gauja-PFE
Test Logic. The chain check reads it alongside its own trace and applies
the rules below. A line that is not a comment and not a complete record
stops the reading and fails the check.

==========  ===================================================================
Record      Pass condition
==========  ===================================================================
procedure   one shift and one capture procedure are listed
element     the instances of each chain appear in the order of the trace, each
            flop is of kind flop and inverts, each latch is of kind lockup and
            does not invert, every parity equals the inversions traced from
            the scan input, and every flop edge equals the traced edge
chain       every chain has a summary whose ports, flops, lockup latches,
            shift cycles, output inversion, first pin and last pin equal
            those of the trace
==========  ===================================================================

The shift cycles are counted as in section 3.2.

5 View checks
=============

5.1 Hand-off views
------------------

``make views`` empties ``build/views`` and writes every view again from the
final database. ``scripts/views_check.py`` checks the views as they are
written. The netlist and driver checks run with the files that they read,
and the others once every view is written. A failed check fails
``make views``. The checks are given below.

=========  ======================================  ============================================
Check      Input                                   Pass rule
=========  ======================================  ============================================
sdc        the four mode SDCs (func, mbist,        each file creates a clock and names no
           shift, capture)                         folder of the build machine (``/work/``,
                                                   ``/var/``, ``/opt/``, ``/tmp/``, ``/home/``,
                                                   ``/root/``, ``/usr/``)
lef        ``gauja_pfe.lef``, the port table of    the signal pins in the order and direction
           the Gauja-PFE Interface and the         of the port table and on M4 or M6 alone,
           kit's technology LEF                    no signal pin outside the table, VDD and
                                                   VSS on M9 alone, at least one bump site,
                                                   and OpenROAD reads back every pin
liberty    ``gauja_pfe_SS.lib``, ``_TT.lib`` and   OpenSTA reads each model with a positive
           ``_FF.lib`` and their minimum models    area of ``gauja_pfe``, and each has its
           (``gauja_pfe_SS_min.lib`` and the       leakage and a VDD supply pin
           other corners)
netlist    ``gauja_pfe.v``, ``gauja_pfe_lvs.v``    both hold module ``gauja_pfe``, the plain
           and the flow's list of physical-only    netlist holds no physical-only cell, the
           masters                                 LVS netlist holds them on top of every
                                                   cell of the plain one and connects VDD
drivers    the constraints that each model was     a clock is created, and no driving cell
           written with (``work/liberty_SS.sdc``   or drive is set
           and the other corners)
=========  ======================================  ============================================

The LEF writer itself refuses an abstract whose pins differ from the ports
of the design in name or direction.

5.2 Timing models against flat timing
-------------------------------------

``views-check`` compares each Liberty model in ``build/views`` with the
final database at the model's corner. ``scripts/check_timing_model.sh``
runs ``check_timing_model.tcl`` twice for each corner, the corners side by
side, one a CPU. The first run times
the flat block in OpenROAD with the kit libraries of that corner, the macro
Liberty, the corner's SPEF from ``build/views`` and the functional
constraints. The driving cells, port delays, derates and clock uncertainty
are removed, as the model command removes them. The second run reads the
model in OpenSTA as the library of late paths and its minimum model as the
library of early paths (``read_liberty -max`` and ``-min``), in a wrapper
with one port for every pin, and
creates the flat block's clocks on its clock pins. Both runs set an input
slew of 0 and an output load of 10 fF, propagate the clocks and measure the
arcs below, and then time the clock-to-output arcs again at 40 fF, named
``... at 40fF`` (OUTPUT_LOADS, ``10 40``). The two loads fall between
different points of the models' tables (5.76 and 11.52 fF, 23.04 and
46.08 fF), so the check sees the interpolation in two places.

OpenSTA reduces the parasitics of a net once and keeps the port load that
the net had then. The flat run reads the SPEF again after it sets each
load, so that this load is seen whatever the constraints time before.
The figures of run ``model-5``, made without the second read, are the
same, since the functional constraints time nothing before the tree is
marked as built.

=================  ============================================================
Arc                Measured
=================  ============================================================
setup, hold        at every input that is not a clock, for each clock and
                   clock edge, from paths that this clock captures
clock to output    from each edge of each clock to every output, early and
                   late
input to output    through combinational paths, early and late
clock latency      early and late at the register clock pins of the flat
                   block, against the clock tree path arcs of the model
=================  ============================================================

Paths under a maximum delay that ignores clock latency (rst_n, trst_n) are
measured from their own delays, as the model command does. An arc passes
when the two figures differ by no more than 5 ps or 2% of the flat figure,
whichever is larger. Every arc must exist on both sides. A corner passes
only when both runs finish and print their verdict, so a crash, a time-out
(3,600 s a run) or a missing line fails it. The tables of every corner are
written to ``build/views/check/model_CORNER.log``.

6 Self-tests
============

6.1 Project checks
------------------

``make own-checks-self-test`` runs each check of sections 3 and 4 on a
broken input and passes only when the check fails. A crash or a time-out
does not count as the expected failure. Where the table names a reason,
the failure must give that reason, and otherwise any FAIL line of the check
is accepted. The broken inputs are given below.

=================  ============================================  ===========================
Check              Broken input                                  Reason required
=================  ============================================  ===========================
scan               chain 3 listed one flop too long and chain    any
                   9 with its inversion flipped
scan               a chain file cut short                        unreadable line
                   (``tests/cases/scan_chains_unreadable.txt``)
capture            ``scan_en`` raised in the third capture       the runs differ, and
                   cycle of both runs, so that the toggling      neither run fails on its
                   scan inputs are shifted in                    own
xstate             the synthesized netlist with rst_n never      any
                   asserted
mbist              a fault planted in u_staging_ram2 in the run  both caught, the second
                   that expects none, and the read enable of     on the tracker's read
                   u_tracker_ram held at 0                       port alone
utilization        every second standard cell removed in         any
                   memory
slvt               every third LVT cell swapped to its SLVT      any
                   twin in memory
chains             one lockup latch on chain 5 bypassed          any
                   (SELF_TEST=latch)
chains             one flop cut out of chain 5                   any
                   (SELF_TEST=unchained)
chains             an inverter placed in memory in front of      chain 5 of the tester's
                   element 10 of chain 5 (SELF_TEST=inverter)    copy lists wrong fields
chains             a tester's copy cut short in chain 0          unreadable line of the
                   (``scan_chains_tester_unreadable.txt`` in     tester's copy
                   ``tests/cases``)
=================  ============================================  ===========================

The inverter leaves the order of the chain as it is, so only the parities
and the output inversion of the tester's copy can catch it.

6.2 View checks
---------------

``make views-self-test`` runs the checks of section 5.1 on the broken cases
in ``tests/cases`` and passes when every case fails. Any error of the check
counts as its failure. The cases are given below.

===========  ====================================================================
Check        Broken case
===========  ====================================================================
sdc          a constraint file that names a folder of the build machine
             (``views_machine_path.sdc``)
sdc          a constraint file with no clock (``views_no_clock.sdc``)
drivers      model constraints with a driving cell (``views_driving_cell.sdc``)
netlist      a plain netlist that holds a tap cell (``views_netlist_tap.v``)
lef          pins out of the order of a small port table
             (``views_pin_order.lef`` against ``views_ports.rst``)
lef          a pin that the port table does not list (``views_pin_extra.lef``)
lef          a port of the table with no pin (``views_pin_missing.lef``)
LEF writer   a port of the design with no pin (``views_design_ports.txt``
             against ``views_pin_missing.lef``)
liberty      a model without leakage (``views_no_leakage.lib``)
===========  ====================================================================

6.3 Timing models
-----------------

``make views-check-self-test`` runs at the first corner (SS) alone. It
times the good model in OpenSTA and keeps its figures as the reference, so
the test needs no flat run. The good model must pass against its own
figures. Three broken views must each fail with at least one failed arc:
a model with a setup value raised by 20 ps, a model with a clock-to-output
arc of clk removed, and a minimum model with the earliest clock-to-output
table of one arc of clk raised by 20 ps.

7 Limits
========

The checks are static or zero-delay, and each sees only part of its
target. What each check cannot see is given below.

=====================  ========================================================
Check                  Not seen
=====================  ========================================================
scan                   Timing. The zero-delay simulation checks connection,
                       order, length and inversion, never hold across a
                       lockup latch, which the sign-off timing judges at the
                       fast corner.
capture                Timing, and functional data. It shows only that the
                       scan inputs cannot reach the captured state. Both runs
                       hold the functional inputs at 0, rst_n at 1, tck at 0
                       and trst_n low, and use one seed and 8 capture cycles.
                       The exception covers the SI pins that
                       ``capture.sdc`` finds, and the file compares only
                       their number with the number of scan inputs.
xstate                 Reset timing and glitches. The registers start
                       unknown, all at 0, all at 1 or at one set of random
                       values, not in every possible state.
mbist                  Any planted fault but read bit 5 held at 1. The count
                       is a total per port, so it does not see which rows
                       were addressed. Every run is without traffic, so the
                       cycle figure is the idle one. The macros are the
                       project models, not the kit's layout.
utilization            Local density. It judges the sum over the core only.
slvt                   Any threshold voltage that the suffix of the master
                       name does not give.
chains                 Timing. The lockup rule is structural, and a clock
                       tree is told apart by its first cell that is not a
                       buffer or inverter, not by its skew. FINAL_CHAINS is
                       compared by instance name and order alone, and its
                       inversion column is read only by the scan simulation.
tester's copy          The cell, scan clock and functional clock of each
                       element, the open level of each lockup latch, and the
                       values of both procedures. The procedure values are
                       taken from the mode constraints by
                       ``flow/scan_chains.tcl`` and are as right as those.
views                  The content of the SDCs beyond their clocks, the pin
                       positions and obstructions of the abstract, the arc
                       values of the models, and the logic of the netlists.
views-check            Any mode but the functional one, any input slew but 0,
                       any load but the two measured (10 and 40 fF, so the
                       tables' interpolation is checked between 5.76 and
                       11.52 fF and between 23.04 and 46.08 fF and nowhere
                       else), and the crossings between clocks. The three SPEF files are one extraction, so
                       the corners differ only by their cell libraries. Flat
                       and model timing come from the same timer, so an
                       error shared by both is not seen. The models'
                       clock-to-output tables are themselves timed flat, in
                       the same way, by ``flow/views_liberty.tcl``, so for
                       those arcs the check confirms how the tables were
                       written, read and interpolated, not an independent
                       extraction.
self-tests             The self-tests of own-scan (first case), xstate,
                       utilization, slvt and the first two chain cases, and
                       every view case, accept any failure of the check, so
                       a case that fails for another reason still passes.
                       The LEF cases fail before OpenROAD reads the abstract
                       back. The timing-model self-test does not run the flat
                       stage.
=====================  ========================================================

8 Status
========

Run ``full-9`` (``make signoff`` on the final database of that flow run,
whose ECO stage swapped no cell) passed every own check of sections 3 and
4 and every view check of section 5.1, and each of their self-tests failed
its broken input. The results are given below. Release run
``release-3`` (``make signoff`` with the release bars from an empty build
folder) repeated every check with the same results.

============  ===================================================================
Check         Result in run ``full-9``
============  ===================================================================
chains        16 chains of 605 to 606 flops, 852 lockup latches, both chain
              files match the database
utilization   53.09%
slvt          2.79% of 56,689 cells
scan          16 of 16 chains shift the flush and shift patterns
capture       chains and scan outputs equal with the scan inputs toggling
              (119 changes with scan_en at 0) and held at 0
xstate        5 of 5 runs on the synthesized and on the final netlist
mbist         2,070 clk cycles, 22 of 22 macro ports accessed 5 times a row,
              11 of 11 planted faults named
views         netlists, LEF, Liberty at three corners and four SDCs pass, and
              the nine broken cases fail
============  ===================================================================

The timing models against flat timing (section 5.2) gave 4,191 arcs a
corner at SS, TT and FF with the clock-to-output arcs at 10 and 40 fF,
worst difference 2.09 ps, and the self-test failed all three broken views.

Release 1.1 (runs ``full-5`` and ``full-5-release``, 816 lockup latches,
SLVT 2.79% of 56,397 cells, model difference at most 1.84 ps) passed the
same checks.

On the earlier final database (run ``eco-5``, the ECO of flow run
``full-2``) the same checks passed with utilization 52.94% and an SLVT
share of 1.28% of 56,198 cells. The models of that database were first
checked as run ``model-5`` and failed on 1,307 to 1,334 clock-to-output
arcs a corner. They were then rebuilt with flat-timed clock-to-output
tables and minimum models, which passed as runs ``model-7`` (worst
difference +0.32 ps) and ``model-8``, and release run ``release-2``
(commit f1e68a1) repeated every check.
