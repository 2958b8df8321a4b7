=============================
Gauja-PFE Integration Notes
=============================

Gauja-PFE is delivered as one flat ASAP7 block, ``gauja_pfe``, of 212.22 x
106.11 um with 11 two-port register files, clocked at 900 MHz. A compute
die places eight copies, one per memory port. Each copy has its host
interface on the west edge, the flit layer on the east edge, and its test,
clock and reset pins on the north edge. Ports, packets, registers and
credit rules are in the Gauja-PFE Interface, the outline and grid in the
Gauja-PFE Floorplan, and the TAP, memory test and chains in the Gauja-PFE
Test Logic.

The final database is the ECO variant of the flow run ``full-9``. Its RTL
drops a return beat that was at the port in the cycle in which the lookup
allocated its tag's entry (Gauja-PFE Specification, section 4.2).
``scan_en`` is timed in the shift mode with 40% of the shift period, and
the flow repairs the hold of its paths at global routing. The global-route
stage estimates the wires with its own M2 and M3 values, and its repair
splits every net of more than 64 loads with BUFx2 buffers. The nets of
those buffers are left unrepaired by that step, and in run ``full-8`` they
reached 376.4 ps of slew at SS against the limit of 320 ps. The design
repair of the flow is therefore run a second time after it, with the same
10% slew and capacitance margins. In run ``full-9`` the second repair
found 10 slew violations, resized 5 cells and inserted 17 buffers in 10
nets. Before the last hold repair, each clock leaf whose clock-pin slew on
the estimate is over 60 ps at the slow corner is divided between two
buffers, which in run ``full-9`` were the four leaves of tracker slots 20,
48, 50 and 19, as in run ``full-8``. Hold is then repaired once more at
the fast corner on a lower bound of the wire parasitics, and detailed
routing and the final stage follow. The ECO stage swaps the LVT logic
cells of every path under 15 ps at SS to their SLVT twins against the
extracted parasitics. In run ``full-9`` it found no such path and swapped
nothing. The views in ``build/views`` were built from the database of
``full-9`` (views of ``full-9``), and the LEF abstract, Liberty models and
minimum models committed in ``views/`` are the views of ``full-9`` as
well. Figures in these notes name the run that made them.

1 Views
=======

1.1 Contents
------------

``make views`` empties ``build/views`` and writes every view again from the
final database, so that no view outlives the database it came from. The
LEF abstract, the three Liberty models and their minimum models are also
committed in ``views/``,
and the sign-off run compares the committed copies with those just built.
The views are listed below.

===========================  =========================================  =========
View                         File in ``build/views``                    Committed
===========================  =========================================  =========
Layout                       ``gauja_pfe.gds``                          no
Netlist                      ``gauja_pfe.v``                            no
Netlist for the top's LVS    ``gauja_pfe_lvs.v``                        no
Abstract                     ``gauja_pfe.lef``                          yes
Timing models                ``gauja_pfe_SS.lib``, ``_TT.lib``,         yes
                             ``_FF.lib``
Minimum timing models        ``gauja_pfe_SS_min.lib``,                  yes
                             ``_TT_min.lib``, ``_FF_min.lib``
Parasitics                   ``gauja_pfe_SS.spef``, ``_TT.spef``,       no
                             ``_FF.spef``
Constraints                  ``gauja_pfe_func.sdc``, ``_mbist.sdc``,    no
                             ``_shift.sdc``, ``_capture.sdc``
===========================  =========================================  =========

The GDS is the final layout as the flow streamed it. The register files are
kit views without layout of their own, so only their pins and the grid over
them are drawn. The plain netlist holds the logic cells with the scan
flops, lockup latches and clock tree, and leaves out fill, decap, tap and
end-cap cells. The LVS netlist keeps those cells and writes the supply
pins of every instance.

The abstract holds every signal pin in the order of the port table of the
Gauja-PFE Interface, the VDD and VSS straps on M9 as supply pins, and the
bump sites of section 5.2 as ports of class BUMP on those straps. It
obstructs M1 to M8 over the whole outline, less a clearance of the
layer's minimum spacing around each signal pin.

1.2 How the views are made
--------------------------

Each Liberty model is written by the timing model command of OpenROAD in a
session of its own, with the kit libraries of one corner loaded. With
several corners loaded in one session the fast model took the slow
clock-to-output arcs. The models are made from the functional constraints
with the driving cells left out, because the tool adds the delay of the
clock port's driving cell to every arc and the top would count it again.
The area of each model is the die outline, and its leakage is the block's
total from the power report at that corner, as given below (views of
``full-9``).

The model command writes one table for each clock-to-output arc, from the
latest path alone. Its tables also came out up to 28 ps late at 10 fF
(run ``model-5``). OpenSTA keeps the port load that a net had when its
parasitics were first reduced, and in the model's session the constraints
ask for the clock arrival at the registers after their own ``set_load``
(5 fF on the east, TAP and scan outputs, 10 fF on the west), so a probe
of ``e_req_valid`` gave the same arrival at 0, 5 and 10 fF. So the same session times every clock-to-output arc on the
flat block at each of the seven loads of the model's table (1.44 to
92.16 fF), with the SPEF read again after each ``set_load``, from each
clock edge at its port, latest and earliest, with the slew at the port.
``scripts/views_liberty.py`` writes the latest figures into the model and
the earliest into the minimum model, and gives the output pins no
capacitance of their own, since the tables already hold the block's port
wiring. The two files differ in nothing else. A top reads the model for
its late paths and the minimum model for its early ones, in OpenSTA with
``read_liberty -max gauja_pfe_SS.lib`` and ``read_liberty -min
gauja_pfe_SS_min.lib``, and in other timers as the minimum library of the
model.

======  ===========  ===========
Corner  Voltage (V)  Leakage (mW)
======  ===========  ===========
SS      0.63         2.27
TT      0.70         1.51
FF      0.77         1.47
======  ===========  ===========

The SPEF is extracted once from the final database with the kit's rules
file and the platform's via resistances. The kit's rules hold one
extraction corner, so the three files are the same extraction under the
name of each corner.

``make signoff`` also times every port arc of each model against the
final layout with the parasitics of its corner, within 5 ps or 2%, early
paths through the minimum model, and compares the models' clock latency
with the tree.

Each SDC is the mode file of ``constraints/`` as the tool resolves it on
the final netlist at the three corners. The port budgets count from the
mean clock arrival at the block's registers, and the resolved file names a
register clock pin near that mean as the reference pin of every input and
output delay (for example
``u_tracker.fetch_pending_slot[1]$_SDFF_PN1_/CLK`` for ``clk`` in every
mode of ``full-9``). The reference register of ``tck`` differs by mode.

1.3 Limits of the views
-----------------------

The views have the limits listed below.

- The Liberty models cover the functional mode only (``test_mode`` and
  ``scan_en`` at 0). The MBIST mode has the same clocking, but shift and
  capture must be timed on the netlist with the mode SDCs.
- The models carry no OCV derate. The top must apply its own early and
  late derate to the block's arcs.
- A top that reads only ``gauja_pfe_CORNER.lib`` times its early paths with
  the latest clock-to-output arrivals, which is optimistic for hold by up
  to 21.4 ps at SS and 10.9 ps at FF (at 11.52 fF, views of ``full-9``).
  The minimum model must be read beside it.
- The clock-to-output tables are timed at zero slew on the clock port and
  are indexed by load alone.
- The three SPEF files are one extraction. The block was signed off with it
  at every corner, and no minimum or maximum RC extraction exists.
- The SDCs name pins inside the block, so they can only be read with the
  block netlist and its SPEF. They do not apply to the Liberty models.
- The abstract obstructs M1 to M8 everywhere, so the top cannot route
  through the block below M9. On M9 the straps leave gaps of 1.6 um.
- The register files have typical timing views only, derated by 10% early
  and late in every mode, and no layout in the GDS.

1.4 Test views
--------------

The chain definitions for the tester are written by ``make chains`` from
the final database. They give every chain's elements in shift order with
the clock edge and inversion of each. The scan and MBIST checks of the
project write a short summary of each chain and of the memory test into
``build/own``. The ATPG inputs are listed in section 7.6.

2 Outline and pins
==================

2.1 Outline and layers
----------------------

The die is 212.220 x 106.110 um, and the core is inset by 2.160 um on every
side. Signals are routed on M2 to M7. M8 and M9 carry only the power grid,
with straps 2.0 um wide at a 7.2 um pitch for each net. The M9 straps are
vertical and run from y = 2.151 to 103.959 um, so none reaches the die
edge. The top must not add straps of its own inside the outline.

2.2 Pins
--------

Signal pins alternate between M4 and M6 along every edge, in the order of
the Gauja-PFE Interface, section 1.2. The edges are summarized below, with
the pitch taken from the LEF. Side pins are snapped to their layer's tracks,
so single gaps differ from the mean.

=====  =====  ======================  ======================  ================================
Edge   Pins   Span (um)               Pitch (um)              Contents
=====  =====  ======================  ======================  ================================
West   353    y = 3.12 to 102.98      0.284 mean, south to    response, then request channel
                                      north (0.240 to 0.336)
East   316    y = 3.17 to 102.94      0.317 mean, south to    return channel, then read
                                      north (0.272 to 0.352)  requests, ``e_active``
North  41     x = 84.39 to 124.82     1.0, west to east       TAP, scan inputs, ``clk``,
                                                              ``rst_n``, test controls, scan
                                                              outputs
South  0
=====  =====  ======================  ======================  ================================

The pin shapes are given below.

=====================  ================  ================
Pins                   M4 (um)           M6 (um)
=====================  ================  ================
West and east          0.4 x 0.024       0.4 x 0.032
North                  0.4 x 0.456       0.4 x 0.608
=====================  ================  ================

The first dimension of a side pin is its depth from the die edge. A north
pin is 0.4 um wide and reaches down from the edge by the second dimension.
``clk`` (M6) and ``rst_n`` (M4) stand either side of the centre of the
north edge, at x = 105.62 and 106.62 um.

2.3 Placing eight copies
------------------------

The west edge faces the host fabric across a channel and the east edge
abuts the flit layer, so copies that abut can only be stacked north to
south. The south edge has no pin and the north edge holds all 41 test,
clock and reset pins, which the abstract leaves reachable only from
outside the outline.
Two copies can therefore abut south edge to south edge, the lower one
mirrored about the x axis (MX, FS in DEF). A north edge needs a routing
channel in front of it and cannot abut another copy. Because the M9 straps
stop 2.15 um short of the die edge, abutted copies share no strap.

A mirrored copy needs the top to place the LEF, GDS and netlist with that
orientation. The Liberty model, SDC and SPEF do not change. The changes are
listed below.

- The north pins move to the south edge, in the same west to east order.
- The west and east pins run from north to south. A flit layer abutting a
  mirrored copy must be mirrored in the same way to keep its pin order.
- Each pin keeps its layer, and the M9 straps keep their x positions and
  nets.
- The bump rows swap, so the checkerboard inverts. The south-west bump of
  a mirrored copy is VSS at (31.11, 28.05) um, where an unmirrored copy
  has VDD (section 5.2).

Mirroring about the y axis (MY) swaps the host and flit-layer edges and
puts the M9 straps off the grid of an unmirrored copy (VDD at x = 204.46 um
against 202.16 and 209.36 um). It is not expected in this arrangement.

3 Clocks
========

3.1 Clocks by mode
------------------

``clk`` and ``tck`` have no phase relation. Their periods in each timing
mode are given below.

==========  =============  =============  ======================================
Mode        ``clk``        ``tck``        Use
==========  =============  =============  ======================================
func        1,111 ps       20,000 ps      normal operation
mbist       1,111 ps       20,000 ps      memory test through the TAP
shift       10,000 ps      held at 0      scan shift
capture     1,111 ps       held at 0      scan capture
==========  =============  =============  ======================================

The shift and capture modes still time ``tck`` at 20,000 ps, although the
tester holds it at 0 in both.

The sign-off timing assumes an uncertainty of 35 ps for setup and 8 ps for
hold on both clocks, with an early derate of 0.95 and a late derate of 1.05
(0.90 and 1.10 on the register files).

3.2 Latency at the clock pins
-----------------------------

The Liberty models carry the earliest and latest clock arrival from each
clock pin to the block's clock sinks as its clock tree path. The rising
edge figures are given below for each corner (views of ``full-9``).

======  ==============  ==============  ==============  ==============
Corner  ``clk`` min     ``clk`` max     ``tck`` min     ``tck`` max
======  ==============  ==============  ==============  ==============
SS      172.4 ps        312.1 ps        112.1 ps        134.0 ps
TT      131.3 ps        239.1 ps        84.2 ps         99.9 ps
FF      107.4 ps        197.8 ps        68.4 ps         80.6 ps
======  ==============  ==============  ==============  ==============

The spread of ``clk`` includes the register files, which are clocked
ahead of the registers that write them to ease their hold requirement. The
pin capacitance of ``clk`` is 11.3 fF at SS and 11.8 fF at FF.

3.3 Port skew and clock slew
----------------------------

The sign-off clocks check measures the mean clock arrival at the registers
and the skew of the port registers from that mean. Its figures for
both clocks in the functional mode are given below (sign-off run
``full-9``).

======  ==============  ==============  ==============  ==============
Corner  ``clk`` mean    ``clk`` port    ``tck`` mean    ``tck`` port
        arrival         skew            arrival         skew
======  ==============  ==============  ==============  ==============
SS      279.2 ps        20.0 ps         139.3 ps        18.7 ps
TT      206.0 ps        15.3 ps         102.7 ps        9.0 ps
FF      164.5 ps        13.1 ps         81.9 ps         6.8 ps
======  ==============  ==============  ==============  ==============

The skew limits are 55.6 ps for ``clk`` (5% of its period) and 1 ns for
``tck``. The worst slew at a register clock pin is 51.1 ps at TT,
against a limit of 60 ps.

3.4 Balancing at the top
------------------------

The port budgets of section 4 count from the mean clock arrival at the
block's registers. The top must deliver ``clk`` to each copy's ``clk`` pin
balanced against its own registers, so that the top's registers at the
west and east interfaces of that copy are clocked at the block's mean
arrival. In practice the block's pin is a sink whose insertion delay is
the mean arrival of section 3.3 at each corner. With the port registers
within the measured skew of that mean, the budgets then hold as signed
off. ``tck`` is balanced in the same way for the TAP pins, and its
budgets are wide.

4 Port budgets and margins
==========================

4.1 Budgets
-----------

The budgets at the ports are given below as the time used outside the
block in each period. They are those of ``constraints/common.sdc`` and the
sign-off limits.

==================  =========  =========  =======  ==========================
Ports               Input      Output     Load     Partner
==================  =========  =========  =======  ==========================
``w_*``             555 ps     555 ps     10 fF    host fabric across a
                                                   channel
``e_*``             445 ps     445 ps     5 fF     abutting flit layer
``tms``, ``tdi``,   8,000 ps   8,000 ps   5 fF     tester, 40% of ``tck``
``tdo``
``scan_in``,        40% of     40% of     5 fF     tester, 40% of the ``clk``
``scan_out``        ``clk``    ``clk``             period of the mode
==================  =========  =========  =======  ==========================

Every input is driven by a BUFx4 (LVT) in the sign-off timing. The minimum
delays outside the block are 0, so hold at the ports is checked with no
delay outside the block, and the top must cover the hold of its own
registers on paths to and from the block. ``rst_n`` is bounded to 1,111 ps
and ``trst_n`` to 10,000 ps, and neither has a hold check.

In the scan modes the TAP instruction and data registers are clocked from
``clk``, while ``tdi`` and ``tdo`` keep their ``tck`` budgets. ``tdi`` into
those registers and ``tdo`` from them are then bounded to one ``clk``
period inside the block after the ``tck`` budget. The tester must hold
``tdi`` steady around a capture pulse and must not strobe ``tdo`` against
``tck`` while ``clk`` shifts the chains.

4.2 Hold margin
---------------

The worst hold slack of each mode at the FF corner is given below
(sign-off run ``full-9``).

=======  ====================  ====================  ====================
Mode     Scan input path       ``tms`` path          Between registers
=======  ====================  ====================  ====================
func     +17.7 ps              +13.4 ps              +11.1 ps
mbist    +17.7 ps              +13.4 ps              +11.1 ps
shift    +18.6 ps              +7.6 ps               +11.1 ps
capture  +18.6 ps              +7.6 ps               +11.1 ps
=======  ====================  ====================  ====================

The worst path between registers is the same in every mode, the shift
path from ``u_pbuf.u_data_ram2.group_mismatch[1]`` to the SI pin of
``u_tracker.u_tracker_ram.group_mismatch[2]``. The worst scan input path
runs from ``scan_in[4]`` to the SI pin of ``u_ingress.skid_pkt[19]``, and
the ``tms`` path ends at the TAP state register
``u_test_access.u_tap.state[4]``. Both are short paths that the sign-off
timing checks with no delay outside the block. The ``tms`` path is timed
at ``tck``, which the shift and capture modes still time although the
tester holds ``tck`` at 0 in both (section 3.1). Of the other input ports,
the least hold is +14.1 ps, from ``e_ret_data[127]`` to
``u_east.land_data[127]`` in the functional and MBIST modes. In the
functional mode the worst hold is +33.4 ps at SS and +18.2 ps at TT.

4.3 Cost of flat timing
-----------------------

On this kit, hold inside a block has been seen 4 to 6 ps worse in flat
timing at the top than in the block alone, so the block must keep at
least that margin at FF.

Against the block's worst hold between registers of +11.1 ps (FF, every
mode), a flat top would keep +5.1 ps to +7.1 ps between registers. The
scan input paths would keep +11.7 ps to +13.7 ps and the ``tms`` path of
the scan modes +1.6 ps to +3.6 ps. These port paths have no delay outside
the block in the sign-off timing, so at the top their hold also depends on
the path from the tester pins. The top must time the flat netlist at FF in
every mode with the block's own constraints.

5 Power
=======

5.1 Power per copy
------------------

The sign-off power check simulates the bench run ``test=workload`` on the
final netlist with its parasitics, in the functional mode at the TT
corner, at the signed-off period. The run sends 512 B reads on sequential
and 4 KB strided streams at a round trip of twice the in-flight count,
then 128 B reads at a 2 KB stride, at one response beat per cycle and one
64 B read every two cycles. Each register file is counted at 2.0 mW, as
if it read and wrote in every cycle, because the kit gives no figure. The
power of one copy is given below by group (sign-off run ``full-9``).

=========================  ===========
Group                      Power (mW)
=========================  ===========
Clock                      6.30
Sequential                 5.79
Combinational              4.89
Register files             24.26
Total                      41.24
=========================  ===========

The register-file group holds the fixed 22.0 mW of the 11 register files.
Apart from that fixed figure, the total splits into 11.11 mW internal,
6.60 mW switching and 1.52 mW leakage. The workload lasts 10,982 ns and
uses 452.9 nJ. The activity comes from a simulation without cell delays,
so glitch power is left out.

5.2 Bump map
------------

The block assumes flip-chip bumps at a 50 um pitch over its area, with VDD
and VSS alternating in a checkerboard on one array and pads of 16 um. The
array is centred on the die with every pad inside it. The sites of an
unmirrored copy are given below with the centre of each pad.

======  ===========  ===========  ==========
Net     x (um)       y (um)       M9 straps
======  ===========  ===========  ==========
VDD     31.11        28.06        2
VSS     31.11        78.06        2
VSS     81.11        28.06        2
VDD     81.11        78.06        2
VDD     131.11       28.06        2
VSS     131.11       78.06        2
VSS     181.11       28.06        2
VDD     181.11       78.06        3
======  ===========  ===========  ==========

Each bump lands on the M9 straps of its own net under its pad. The
sign-off IR check feeds the grid at three points along each of those
straps, which is the map in ``signoff/gauja_pfe.bumps.toml``. The bump
sites are tied to this outline. Copies stacked by abutment put 56.1 um
between the nearest bump rows of neighbouring copies, so a uniform 50 um
array across the die does not land on them. If the package gives another
pitch, pad size or net pattern, the map and the M8 and M9 straps must be
redone and the IR check run again.

5.3 Current per bump
--------------------

Each copy draws its power from VDD at 0.70 V (TT) through four VDD bumps
and returns it through four VSS bumps. The mean current per bump is
therefore 41.24 mW / 0.70 V / 4 = 14.7 mA, of a total of 58.9 mA per copy
(sign-off run ``full-9``). The VDD bump at (181.11, 78.06) um lands on
three straps and the others on two, so the bumps do not share the current
evenly, and the sign-off check gives no figure per bump. Eight copies draw
8 x 58.9 mA = 471 mA through 32 VDD bumps, and 589 mA at 1.25 times the
workload power that the drop budget assumes (18.4 mA per bump).

5.4 Supply drop
---------------

The drop budget is 3% of the supply on each rail at 1.25 times the
workload power. Static drop is linear in current, so the block's limit is
2.4% at the workload power. The sign-off IR check is static and holds the
bump points at ideal supplies, so its figure covers the block's own grid
from the M9 straps to the cells. The share that the block uses and what
is left for the top are given below (sign-off run ``full-9``).

====  ================  ================  ================  ================
Rail  At the workload    At 1.25 x power   Budget            Left for the top
====  ================  ================  ================  ================
VDD   1.78% (12.5 mV)   2.22% (15.6 mV)   3% (21.0 mV)      0.78% (5.4 mV)
VSS   1.64% (11.5 mV)   2.06% (14.4 mV)   3% (21.0 mV)      0.94% (6.6 mV)
====  ================  ================  ================  ================

The worst points are in the west zone, for VDD at (24.73, 75.87) um and
for VSS at (11.34, 28.08) um. What is left covers everything between the
ideal supply and the block's M9 straps, which is the bumps, the package
and any distribution of the die's own. Each of the eight copies has its
own bumps, so their drops inside the outline do not add, but the package
planes carry the current of all eight. The check is static, so dynamic
drop is not analysed, and it rests on the fixed power of the register
files.

6 Resets
========

6.1 Lengths and order
---------------------

``rst_n`` and ``trst_n`` are asynchronous. Their minimum lengths are given
below (Gauja-PFE Interface, section 6).

========  ===============  ================================================
Reset     Minimum length   Effect
========  ===============  ================================================
rst_n     4 ``clk``        clears the clk domain, aborts a memory test
          cycles
trst_n    20 ns            puts the TAP in Test-Logic-Reset
========  ===============  ================================================

Every clk-domain flop is reset synchronously through the reset
synchronizer, so ``clk`` must run while ``rst_n`` is low. The clk domain
enters reset within 3 cycles of ``rst_n`` falling, and the edge at which
``e_active`` and ``w_req_ready`` rise after ``rst_n`` rises is given in the
Gauja-PFE Interface, section 6. At power-up both resets are held low
together, and they may be released in either order. ``trst_n`` is released
with ``tck`` idle and ``tms`` high. A reset of one domain alone leaves the
other as it is, and a memory test running at either reset is aborted
(Gauja-PFE Test Logic, section 4). ``test_mode`` and ``scan_en`` must be 0
in normal operation, because ``test_mode`` bypasses the reset synchronizer.

6.2 Credits after a reset
-------------------------

``e_active`` is low while the clk domain is in reset. While it is low the
flit layer must send no return beats, discard the returns of every read
issued before the reset and clear both credit pools. After ``e_active``
rises, the flit layer must grant no request credit until every read that
the block issued before the reset has returned and been discarded. The
block reuses tags from 0 after a reset, so an old return would otherwise be
taken as the data of a new read. The round trip has no upper bound, so no
reset length can replace this rule. The block starts to grant its 8 initial
return credits in the cycle after ``e_active`` rises (Gauja-PFE Interface,
sections 3.2 and 3.3).

7 Test access
=============

7.1 TAP instructions
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that
captures 4'b0101. ``tck`` runs at up to 50 MHz, ``tdo`` changes on the
falling edge of ``tck``, and every data register is shifted least
significant bit first. The instructions are given below, and every code not
listed selects BYPASS.

=======  ============  =====  ==============================================
Code     Instruction   Bits   Data register
=======  ============  =====  ==============================================
4'b0001  IDCODE        32     32'h1475_0001, selected in Test-Logic-Reset
4'b1000  MBIST_START   1      memory test request
4'b1001  MBIST_STATUS  16     busy, done, aborted, 11 fail flags
4'b1111  BYPASS        1      bypass, captures 0
=======  ============  =====  ==============================================

The status fields and the macro numbering are in the Gauja-PFE Test Logic,
section 1.3.

7.2 Memory test
---------------

The memory test runs March C- on all 11 register files at once at ``clk``
and is started and read through the TAP as follows.

1. Load MBIST_START and shift a 1 through Update-DR.
2. Load MBIST_STATUS and read it until busy is 0.
3. The test has passed if done is 1, aborted is 0 and every fail flag is 0.

The test is timed at the functional ``clk`` period, and ``clk`` must run
throughout. A test requested while the block carries traffic starts only
once the block is idle, and waits as long as the host holds
``w_rsp_ready`` low (Gauja-PFE Interface, section 5.5). The test takes
1,284 ``clk`` cycles of march and drain. The figures of a whole test are
given below, in ``clk`` cycles of 1.111 ns with ``tck`` at 50 MHz. The
first is the testbench figure on the RTL and the second is the project's
own MBIST check on the final netlist, both from run ``full-9``.
The two measures are explained in Run full-2: Cell Count and MBIST
Figures, section 2.

======================================================  ===========  =============
Measure                                                 clk cycles   Run
======================================================  ===========  =============
Update-DR with MBIST_START = 1 to the ports reopened    1,311        ``full-9``
Request set to the end of the first MBIST_STATUS scan   2,070        ``full-9``
that reads busy 0, polling back to back
======================================================  ===========  =============

The second figure is the time a tester polling without gaps sees. It
starts one ``tck`` cycle (18 ``clk`` cycles) later than the first, and adds
75 cycles for the handshake to return through both synchronizers and 702
cycles for one more poll, because the previous poll missed the fall of
busy by 18 cycles. A poll takes 21 ``tck`` cycles (378 ``clk`` cycles), and
2,070 ``clk`` cycles are 115 ``tck`` cycles. The limit is 19,999 cycles.

7.3 Scan chains
---------------

The block has 16 scan chains from ``scan_in[0]`` to ``scan_in[15]`` and
``scan_out[0]`` to ``scan_out[15]``, shifted at the ``clk`` period of the
shift mode (10,000 ps, 100 MHz). The chains are given below, as the
project's chain check finds them on the final database of ``full-9``.

=====================  ==================================================
Item                   Value
=====================  ==================================================
Chains                 16
Flops per chain        605 or 606, 9,694 in all
Lockup latches         852 (DLLx1 at every change of clock tree, except
                       after the falling-edge tdo register)
Flops off the chains   17 (TAP controller state and ``tap_enable``)
Longest shift          606 cycles, 6.06 us at 100 MHz
=====================  ==================================================

The chains invert, because the kit's scan flop has only an inverted
output. The tdo register at the head of chain 0 is the only falling-edge
flop, so chain 0 has one shift cycle fewer than it has flops. The chain
definitions give the edge and inversion of every element.

7.4 Shift and capture
---------------------

The tester holds the pins as given below in the two scan modes.

=============  =================  ====================
Pin            Shift              Capture
=============  =================  ====================
``test_mode``  1                  1
``scan_en``    1                  0
``trst_n``     0                  0
``rst_n``      1                  1
``tck``        0                  0
``clk``        10,000 ps period   1,111 ps period
=============  =================  ====================

Every chain shifts on the rising edge of ``clk``. The scan inputs and
``scan_en`` are applied within 40% of the period after the rising edge,
and the scan outputs are strobed from 60% of the period. ``scan_en``
changes between shift and capture in a cycle at the shift period, and the
shift mode times it with that budget, so it must change between the rising
edge of ``clk`` and 4,000 ps after it (Gauja-PFE Test Logic, section 5.2).
The slacks of its paths in the shift mode, to the SE pins of the 9,694
scan flops and to the test enables of the 131 clock gates, are given below
(run ``full-9``, on the extraction of its sign-off run).

======  ===============  ===============  ================  ================
Corner  Setup, SE pins   Hold, SE pins    Setup, gates      Hold, gates
======  ===============  ===============  ================  ================
SS      +708.1 ps        +39.4 ps         +5,072.5 ps       +147.3 ps
TT      +779.4 ps        +22.4 ps         +5,314.7 ps       +104.2 ps
FF      +818.3 ps        +16.3 ps         +5,426.1 ps       +77.2 ps
======  ===============  ===============  ================  ================

At the SE pins the worst endpoints are the same at every corner. Setup is
least at the falling-edge tdo register ``u_test_access.u_tap.tdo_data``,
which has half a cycle after the budget, and hold is least at
``u_inflight.g_entry[41].la_stored[6]``, behind an entry clock gate. Among
the clock gates, setup is least at
``u_stride.g_stream[3].u_stream_gate.u_icg`` at SS and at
``u_stride.g_stream[2].u_stream_gate.u_icg`` at TT and FF, and hold at
``u_inflight.g_entry[3].u_entry_gate.u_icg`` at every corner. The tdo
register at the head of chain 0 captures on the falling edge, after
``scan_en`` has fallen, and its captures are not observed at ``scan_out``.
``test_mode`` is set before the first shift and changed only while ``clk``
and ``tck`` are both low, because it selects the clock of the TAP
registers in a multiplexer that is not glitch-free. In ``test_mode`` the
tester drives the reset of the clk domain through ``rst_n`` directly, and
``trst_n`` is held low so that the TAP request and ``tdo`` stay at 0.

7.5 Scan inputs in capture
--------------------------

With ``scan_en`` at 0 every scan flop takes its functional input, so the
scan inputs are not sampled in capture. The capture-mode constraints make
the path from each ``scan_in`` port to the SI pin that it drives false for
setup only, and hold stays timed. Without it the path from ``scan_in[0]``
to the falling-edge tdo register has half the capture period after its 40%
budget and misses at SS. A capture-mode simulation of the final netlist
toggles every scan input in the capture cycles and unloads the same
contents as a run with the inputs at 0, which proves the rule for
function. It has zero delay and says nothing about timing.

7.6 Patterns and ATPG
---------------------

No ATPG tool is available to the project, so no stuck-at or transition
patterns have been generated and the scan fault coverage is not known. The
block's own checks shift a flush and a marker pattern through every chain
and run the memory test on the final netlist. The tester's ATPG needs the
following from the hand-off.

- The netlist with the scan cells, ``gauja_pfe.v``.
- The chain definitions from ``make chains`` on the final database.
- The shift and capture sequence of section 7.4 and the capture rule of
  section 7.5.
- The capture-mode SDC, ``gauja_pfe_capture.sdc``, for at-speed capture.
- The ASAP7 cell library models of the kit. The register files are not on
  the chains and are black boxes for ATPG, covered by the memory test.

8 Open items and limitations
============================

The final database is that of Release 1.2. Release run ``release-3``,
``make signoff`` with the release bars from an empty build folder, rebuilt
it and gave SIGNOFF PASS. Of its 34 groups, 30 pass, and frozen, antenna,
levels and faults have nothing to judge. The rebuilt check found the 7
committed views equal to those built from the final database, and the
record check passed 22 of 22 items against the figures of sign-off run
``full-9``, whose routing and figures ``release-3`` repeated exactly.
The electrical group passes, with a worst slew of
274.8 ps at SS against the limit of 320 ps. The worst setup slack is
+24.5 ps at SS (functional, MBIST and capture modes, from ``w_rsp_ready``
into ``u_rsp_out.w_rsp_id[2]``). The worst hold slack is +7.6 ps (shift
and capture modes, FF, from ``tms`` into
``u_test_access.u_tap.state[4]``), and +11.1 ps between registers in every
mode. The open items and limitations that remain are listed below.

- The Liberty models (views of ``full-9``) pass the project's check
  against flat timing at SS, TT and FF, with the early paths timed through
  the minimum models and the clock-to-output arcs also at 40 fF (run
  ``full-9``, 4,191 arcs a corner, worst difference 2.09 ps). The check
  measures two loads and zero input slew, so other loads rest on the
  seven-point tables. A top that reads the models without the minimum
  models is optimistic for hold (section 1.3).
- The ECO stage stays in the flow ahead of ``make signoff``. In run
  ``full-9`` it found no path under its 15 ps margin and swapped nothing.
- The global-route stage estimates with its own M2 and M3 values. In run
  ``full-5`` the estimate was pessimistic on all 20 worst register
  endpoints, by 13.9 to 41.4 ps (Run full-5: Global-Route Estimate and
  Hold on a Lower Bound, section 5), and that comparison has not been
  repeated on run ``full-9``. Setup closes at SS without the ECO, and the
  repair at global routing of run ``full-9`` resized 1,510 cells, 1,354 of
  them to SLVT. A smaller capacitance step would give some of that margin
  back and was not tried.
- The views have the limits of section 1.3. The Liberty models cover the
  functional mode only and carry no OCV derate, the three SPEF files are
  one extraction, the SDCs can only be read with the block netlist, and
  the abstract leaves no routing through the block below M9.
- The register files have typical timing views only and no layout, and
  their power is a fixed figure, so every path through them, the power and
  the supply drop are estimates.
- Power is taken at TT from activity without cell delays, and the supply
  drop is static. Dynamic drop has not been analysed.
- The hold left after flat timing at the top is +5.1 to +7.1 ps between
  registers (section 4.3).
- The kit has no LVS deck. The sign-off LVS traced the metal and vias of
  the GDS to the cells' pins and extracted no device, and it took the
  register files as black boxes with their LEF pins. The DRC deck of
  sign-off run ``full-9`` ran on 49 of the die's 242 windows and found no
  judged marker, and 44,332 markers in 18 rules that stock blocks also
  break were not judged. On the GDS of run ``full-5``, two more draws of
  49 windows (runs ``drc5-seed1`` and ``drc5-seed2``) found no judged
  marker either, and with that run's own draw they covered 111 of the 242
  windows. They have not been repeated on the GDS of run ``full-9``.
- No ATPG patterns exist, so the scan fault coverage is not known
  (section 7.6).
- The scan shift, capture and memory test figures of section 7 were
  taken on the final netlist of run ``full-9``.
- The proof that the scan inputs are unused in capture is a simulation
  without delays. It covers function and says nothing about timing.
- The bench's reset test keeps the flit layer's credit rule, so a flit
  layer that grants credits while old reads are out is seen only in the run
  with ``+flit_rule_off``, which must fail and is made in every CI run
  (Gauja-PFE Models, section 5.1, and Gauja-PFE Verification, section 9.1).
  The top must verify its flit layer against the rule of section 6.2.
- The bump sites and the M8 and M9 straps are tied to this outline and to
  a 50 um array. Another package array needs a new map, new straps and a
  new IR check.
