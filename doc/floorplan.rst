=============================
Gauja-PFE Floorplan
=============================

Gauja-PFE is one flat ASAP7 block, twice as wide as it is tall, with its
host interface on the west edge, the flit layer on the east edge and the test
pins on the north edge. Data runs west to east through three zones: request
handling and the response path in the west, lookup in the centre, and the
east interface with the prefetch data in the east. The 11 register-file
macros stand flush with the north or south core edge, so that the middle of
the block stays free for the 256-bit buses and the logic that drives them.
The flow scripts that build this floorplan are in ``flow/`` and find every
object by name or master. Figures marked as estimates rest on the typical
only register-file views.

1 Outline
=========

1.1 Derivation
--------------

The outline is computed from the synthesized netlist by ``flow/outline.tcl``
before the floorplan step. The placed area is the synthesized cell area plus
the growth that later steps bring, and the core is sized so that cells, taps
and macros fill 53% of it. The terms are listed below for the frozen RTL
with IFT_ENTRIES at 48 (run ``full-2``, 48,193 cells besides the macros).

=============================  ===========  =======================================
Term                           Area (um2)   Basis
=============================  ===========  =======================================
Synthesized cells              6,861.2      netlist after synthesis, macros apart
Scan flops                       706.6      9,693 DFFHQN flops to SDFH, own areas
Repair and tree buffers          756.8      10% of the two lines above
Hold buffers at macro inputs     544.6      1,494 inputs, 5 BUFx2 each
Taps and end caps                136.9      one per row end and per 25 um of row
Macros                         2,498.3      4 of 128x64, 5 of 64x64, 2 of 32x46
Total                          11,504.4
=============================  ===========  =======================================

The repair allowance covers the clock tree, timing repair, the lockup
latches and the scan port buffers. The hold allowance follows from the
register files' hold requirement of about 50 ps at every corner, which
costs up to five small buffers on each macro input. In run ``full-1`` the
design measured 50% of its core after clock tree synthesis and 51.8% once
routed, against the planned 53.1%, so the estimate is about 2% high.

1.2 Dimensions
--------------

The die is exactly twice as wide as it is tall. The core is inset by 2.16 um
on every side, which is a common multiple of the row height (0.27 um) and the
M4 pitch (0.048 um), so that the rows and the macro pins both fall on their
tracks. For a core height h the core width is then 2h + 4.32 um, and h is the
positive root of 2h\ :sup:`2` + 4.32h = A / 0.53, rounded to whole rows.

=============================  ===========================
Quantity                       Value
=============================  ===========================
Die                            212.220 x 106.110 um
Core                           207.900 x 101.790 um
Rows                           377
Routed area of run full-1      53.1% of this core
Utilization check              53% +1.0 / -1.0 points
=============================  ===========================

The outline is fixed at RTL freeze. It was sized from the routed area of
run ``full-1`` (11,242 um2 with the macros), which filled 51.8% of that
run's core of 382 rows, so that the same area fills 53% of the core above.
``flow/outline.tcl`` still writes the estimate of section 1.1 beside the
fixed outline (382 rows for the frozen netlist).

2 Zones and macros
==================

2.1 Zones
---------

The core is cut into three zones of equal width (69.30 um). Each macro is
placed in the zone of the logic that it serves, as given below.

=======  ==================================================  ===============================
Zone     Logic                                               Macros
=======  ==================================================  ===============================
West     ingress, splitter, response scheduler, response     split tracker, staging 0 to 3
         output
Centre   arbiter, stride detector, in-flight table, lookup,  tag 0 and 1
         configuration, TAP and MBIST at the north edge
East     east request and return                             prefetch data 0 to 3
=======  ==================================================  ===============================

The placement of run ``full-9`` is shown below, drawn from its final
database by ``scripts/placement_image.py``. Cells are coloured by the
top-level unit that begins their instance name. Synthesis left 34,672 of the
56,689 cells without a hierarchical name, and each of these takes the unit
most common among the cells on its nets, so the borders between units are
approximate. Grey cells are the buffers and lockup latches added by the flow
(clock tree, repair, hold, port and scan), and taps, decaps and fill are left
out. The bars outside the die mark the pin groups of each edge with their pin
counts. The placer put most of the split tracker logic in the south half of
the centre zone and most of the stride detector in the north of the west
zone, so these two units sit one zone away from the table above.

.. image:: figures/placement.png
   :width: 100%
   :alt: Placement of gauja_pfe coloured by unit

2.2 Macro placement
-------------------

Every macro has all its signal pins on one vertical edge on M4, on the west
side when it is placed R0 and on the east side when it is placed MY. No macro
is rotated. Each one faces the logic that it serves and has a channel of
12 um in front of its pins for pin access and hold buffers, which is 2 um
more than the 10 um minimum. The west macros face west towards the response
output and the west port, and stand in columns that run east from the core
edge, each column 12 um behind the pins of the next. The tag macros stand at
the west edge of the centre zone, 4 um inside it, and face east into the
lookup logic. The prefetch data macros face east towards the landing register
and stand in columns that run west from the east core edge.

Columns sit on a 0.432 um grid (common to the site width and the M5 pitch),
and macro edges on the north side are snapped down to the M4 pitch, so a
north macro may stand up to 0.048 um below the core edge. The resulting
placement is given below, with the lower left corner of each macro.

=====================  ===========  =====  ======  ================
Instance (leaf)        Master       Edge   Orient  Origin (um)
=====================  ===========  =====  ======  ================
u_staging_ram0         64x64        south  R0      13.824, 2.160
u_staging_ram1         64x64        north  R0      13.824, 75.936
u_staging_ram2         64x64        south  R0      34.128, 2.160
u_staging_ram3         64x64        north  R0      34.128, 75.936
u_tracker_ram          64x64        south  R0      54.864, 2.160
u_tag_ram0             32x46        north  MY      75.168, 87.120
u_tag_ram1             32x46        south  MY      75.168, 2.160
u_data_ram0            128x64       south  MY      168.912, 2.160
u_data_ram1            128x64       north  MY      168.912, 70.320
u_data_ram2            128x64       south  MY      189.648, 2.160
u_data_ram3            128x64       north  MY      189.648, 70.320
=====================  ===========  =====  ======  ================

Between the north and south macros of each column a band stays open, 46 um
high in the west and 35 um high in the east, through which the return data,
the copy path into staging and the response data run on M5 to M7.

The global routing congestion of run ``full-9`` is shown below, drawn from
its global route database by ``scripts/congestion_image.py``. Each gcell
(0.57 um) is coloured by the routed demand against the tracks left after
blockages and the 25% layer adjustment, taking the larger of its horizontal
and vertical layers (M2 to M7). The database stores usage with the blockages
included, so the script routes a copy with one net in memory to find the
blockages alone. Its layer totals agree with the flow's global route report
within 0.4 points. No gcell overflows, and 1.91% of the gcells outside the
macros are above 80%. Demand is highest at the west edge of the centre zone,
between x = 55 and 70 um and y = 25 and 45 um, in the split tracker logic
just north of the tracker macro and south of the stride detector, at 79.2%
over the 10 um window from (55, 30) to (65, 40) um. The east zone is the
least used, at 22.8% on average. Runs ``full-2`` and ``full-5`` gave the
same picture, with 1.6% and 1.55% of the gcells above 80%.

.. image:: figures/congestion.png
   :width: 100%
   :alt: Global routing congestion of gauja_pfe

The routed layout of run ``full-9`` is shown below without the power grid,
drawn from the DEF of its final database by ``scripts/layout_image.py
--signal``, which drops every special net, rails included, and draws the
cells by their outlines. The ECO stage of that run swapped no cell. The colours are M2 blue, M3 green, M4 orange, M5 purple, M6 teal and
M7 red. The long horizontal bundles on M6 cross the centre at the height
of the band between the north and south macros, where the return data, the
copy path and the response data run (section 2.2), and a vertical bundle on
M5 and M7 stands at about x = 80 um, beside the tag macros.

.. image:: figures/layout_signal.png
   :width: 100%
   :alt: Routed layout of gauja_pfe without the power grid

2.3 Keep-outs
-------------

Rows are cut 2 um around every macro, so no standard cell stands within 2 um
of a macro edge. The power grid of each macro has the same 2 um halo.

3 Pins
======

Signal pins alternate between M4 and M6 along every edge, in the order of the
Gauja-PFE Interface, section 1.2. The west and east pins are spread evenly
along their edge with 3 um kept clear at each corner, and each is snapped to
its layer's track. The north pins are 1 um apart, with ``clk`` and ``rst_n``
either side of the edge's centre. Because the pin placer puts a pin on a
horizontal layer only on a side edge, the north pins are drawn directly, as
shapes 0.4 um wide that reach 0.456 um (M4) or 0.608 um (M6) down from the
die edge, each centred on a track of the vertical layer above it (M5 over
M4, M7 over M6). A shorter stub on the top track left the router no legal
via, and a shape of minimum width left it no access point. Shapes 1 um deep
broke the width rules of M4 and M6 (M4.W.2, M6.W.2) in run ``full-1``. The edges are summarized below.

=====  =====  ========================  =========================================
Edge   Pins   Pitch                     Contents
=====  =====  ========================  =========================================
West   353    0.284 um, south to north  response, then request channel
East   316    0.317 um, south to north  return channel, then read requests
North  41     1 um, west to east        TAP, scan inputs, clock and reset, test
                                        controls, scan outputs
=====  =====  ========================  =========================================

Signals route on M2 to M7, and M8 and M9 carry only power.

4 Power grid
============

4.1 Straps
----------

The grid is built by ``flow/pdn.tcl``. It is fed at the bumps on M9, so M8
and M9 spread the current across the block and M5 to M7 bring it down to the
rails and the macros. The layers are given below.

=====  ==========  ==========  ===========  ====================================
Layer  Width (um)  Pitch (um)  Direction    Use
=====  ==========  ==========  ===========  ====================================
M1     0.018       0.54        horizontal   rails on the rows
M2     0.018       0.54        horizontal   rails on the rows
M5     0.12        5.4         vertical     straps, vias to M2
M6     0.288       5.4         horizontal   straps
M7     0.544       10.8        vertical     straps
M8     2.0         7.2         horizontal   straps
M9     2.0         7.2         vertical     straps under the bumps
=====  ==========  ==========  ===========  ====================================

Each pitch holds one VDD and one VSS strap. The first grid had M8 and M9
straps of 1.6 um at an 8.0 um pitch, 40% of their layer, and its VSS drop
was 2.58% against the 2.4% limit at the south-west corner, 60 um from the
nearest VSS bumps (run full-1). The straps were widened to 2.0 um at a
7.2 um pitch, 56% of the layer, which cuts the resistance of those layers
by 28%. 2.0 um is the widest strap that the M8 layout rule allows. The
drop of run ``full-2`` was 1.83% on VSS and 1.75% on VDD, and that of the
final database (run ``full-9``) 1.64% on VSS and 1.78% on VDD.

The vias above M6 are given a cut pitch, because the default arrays break the
cut spacing of V6 and V7 and the wire check on V8. The values are 0.078 um
for M6 to M7 and M7 to M8, and 0.114 um for M8 to M9. The platform gives M8
and M9 no resistance, so ``flow/layer_rc.tcl`` sets them to the extraction
rules' values.

4.2 Macro grid
--------------

Each register file has horizontal VDD and VSS rails on M4 across its whole
width. A macro grid lays M5 straps at a 2.7 um pitch over each macro, twice
the core density, and ties them to the rails below and to the core's M6
straps above. The floorplan step checks that every macro's rails carry vias
of both nets, and the placement step runs ``check_power_grid`` on both nets
once every cell is placed.

4.3 Bumps
---------

The bumps stand on one array at a 50 um pitch, with VDD and VSS alternating
in a checkerboard, centred on the die with every pad inside it. The die holds
four columns and two rows, at x = 31.11, 81.11, 131.11 and 181.11 um and
y = 28.06 and 78.06 um. The south-west bump is VDD. Each bump feeds the M9
straps of its own net under its 16 um pad, two or three straps for each bump, at three
points along each strap. ``make bumps`` writes this map as the TOML table
``power.sources`` in ``signoff/gauja_pfe.bumps.toml``, generated by
``flow/bump_map.tcl`` from the floorplan database. The IR figure rests on the
register files' estimated power and is an estimate.

5 Clock tree
============

5.1 clk
-------

``clk`` enters at the centre of the north edge. The tree is built with
BUFx12, BUFx8 and BUFx4 buffers of the LVT flavour, and clock nets are
estimated on M5 (about 19 ohm/um) rather than at the platform's average of
about 51 ohm/um. The 131 clock gates (``pfe_clock_gate``, ICGx1 with its test
enable on ``scan_en``) are sinks of the root tree and drive their own gated
branches, which the tree builder balances against the free registers.

The macros' 22 clock pins (``rclk`` and ``wclk``) are taken off the clock net
before the tree is built, because the tree builder would give them a tree of
their own, whose latency follows nothing in the register tree. Once the tree
exists, each macro gets its own BUFx8 in the channel in front of its clock
pins, fed from the net two levels above the nearest leaf buffer of the
register tree. The macros are then clocked a little ahead of the registers
that write them, which eases the hold requirement of about 50 ps at their
inputs. Hung straight on a leaf net instead, the macro pins added over 100 ps
to that leaf, and the worst hold slack before repair was -145 ps against
-59 ps now.

After the tree, the flow reads the constraints again with the tree marked as
built, so that the port budgets count from the mean clock arrival at the
registers, and then repairs setup and hold at both corners.

The tree builder shares the registers of a gated clock among its leaf
buffers by load rather than by distance, and can leave a leaf buffer well
away from its registers. After global routing, before the last hold
repair, ``flow/grt_clock_split.tcl`` reads the clock-pin slew of every
leaf on the flow's estimate at the slow corner. A leaf whose registers are
over 60 ps, the sign-off limit at TT, is split at the widest gap between
its registers along the longer side of their box. The buffer moves to the
centre of the group nearer to it, a copy of it fed from the same net takes
the other group, and both are legalized and routed incrementally. In run
``full-7``, which had no such step, a leaf buffer of tracker slot 20 stood
17 um east of its registers, and their clock pins reached 63.3 ps at TT
once extracted.

5.2 tck and the TAP register clock
----------------------------------

``tck`` enters at the west end of the north pins and clocks the TAP
controller, whose state flops are reset by ``trst_n``. The TAP instruction
and data registers are clocked through the TAP clock multiplexer
(``pfe_clock_mux``), which selects ``tck`` when ``test_mode`` is 0 and
``clk`` when it is 1, so that one scan clock shifts every chain. Each timing
mode holds ``test_mode`` by case analysis and disables the deselected leg of
the multiplexer, so no register sees both clocks.

The flow holds ``test_mode`` at 0, so the tree under the multiplexer is built
for ``tck``. The multiplexer's ``clk`` input is taken off the clock net
before the tree is built, like the macros' clock pins, because the tree
builder took it for a register pin and balanced it with a chain of eleven
delay buffers, which clocked the TAP registers 360 ps after the mean of the
``clk`` registers in test mode (run ``full-1``). Once the tree exists, the
input is hung on the register tree as many levels above the nearest leaf
buffer as the multiplexer and the tree under it have cells, three in run
``full-2``. After the repair under the flow constraints, the multiplexer is
switched to its ``clk`` leg with ``test_mode`` at 1 for one more hold repair
at the same 15 ps margin, and the flow constraints are then restored. Run
``full-1`` had missed hold by 282 ps at 14 synchronizer inputs in the scan
modes without it.

6 Scan
======

6.1 Scan flops
--------------

After the floorplan, ``flow/scan_swap.tcl`` replaces every DFFHQN and DFFLQN
flop with the SDFH or SDFL flop of the same drive and flavour, under the same
name, with SE on ``scan_en``. Flops clocked straight from ``tck`` are the TAP
controller's and stay as they are, as do the flops with an asynchronous reset,
which have no scan twin. SDFH has only an inverted output, so every chain
inverts at every flop.

6.2 Chains
----------

After global placement, ``flow/scan_stitch.tcl`` builds 16 chains. The scan
flops are cut by height into 16 bands of equal count, one chain in each, so
every chain runs west to east beside the 256-bit buses and never across them,
and chain lengths differ by one flop at most. Inside a band the flops are
taken in slices 40 um wide from west to east, and inside a slice one clock
tree at a time, in the order of the trees' mean position. The slice width
trades scan wiring against lockup latches. On the full design, slices of
10 um gave 1,254 latches and 23 mm of scan wiring, and slices of 40 um gave
770 latches and 30 mm. The rules are listed below.

- A DLLx1 lockup latch, clocked by the launching flop's clock, is inserted
  wherever a chain passes from one clock tree to another. The trees are the
  root of ``clk``, each clock gate's branch and the TAP register clock.
- Falling-edge flops lead their chain, so that each is followed only by
  rising-edge flops.
- A synchronizer's first stage is followed on its chain by its own second
  stage, so that it feeds that flop and nothing else, and no chain ends on a
  flop that captures from another clock or from ``rst_n``.
- Each ``scan_in`` pin drives its chain through a buffer, and each chain
  drives its ``scan_out`` pin through a buffer, in place of the RTL's tie.

``make chains`` writes the chain definitions for the tester from the
database, one line per element in shift order with its cell, clock tree and
inversion count.

7 Checks
========

``scripts/check_floorplan.tcl`` holds the placed database to the targets of
this document and exits with an error on any miss. It runs in CI after global
placement, when the repair, hold and tree buffers are still to come, so the
lower bound of its utilization window is lowered by their planned share
(``make check-floorplan``). On the routed database the window is the full
target (``make check-route``). Its checks are listed below.

==================  =========================================================
Check               Rule
==================  =========================================================
Outline             die ratio 2.000 within 1%
Utilization         53% +1.0 / -1.0 points, less the buffers still to come
Macros              R0 or MY, fixed, inside the core, flush with the north
                    or south core edge within 0.05 um, no overlap, 10 um
                    free in front of the pin edge
Keep-outs           no row within 2 um of a macro
Pins                west, east or north by name, on M4 or M6, layers
                    alternating, bus bits rising along the edge, ``clk`` and
                    ``rst_n`` nearest the north centre
Routing layers      top signal layer M7, supply straps on M8 and M9
Chains              16 chains traced from ``scan_in`` to ``scan_out``,
                    lengths within one flop, a lockup latch at every change of
                    tree, each chain in its own band, every flop on a chain
                    except the TAP controller's
==================  =========================================================

``make check-floorplan-test`` first checks the database as it is and then
breaks it in memory in six ways (a rotated macro, a macro off the core edge,
a pin on the east edge, a pin on M5, the top routing layer raised and a
broken chain). Each break must be found.
