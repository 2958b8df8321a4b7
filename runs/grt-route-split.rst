==================================================
Run grt-route-split: Global-Route Estimate Split
==================================================

Run ``full-2`` repaired functional setup at SS to +20.1 ps at global
routing, and sign-off run ``full-2`` found -5.9 ps on the routed and
extracted design, at ``u_stride.update_last[11]``. This record times the 20
worst functional endpoints of the sign-off run on both databases of run
``full-2`` and splits each slack difference into clock latency, wire and
cell delay. It finds the cause in the wire resistance of the high-fanout
nets that placement buffered, and proposes new M2 and M3 resistances for the
flow's layer parasitics.

1 Setup
=======

``scripts/timing_split.tcl`` was run with OpenROAD on one thread in three
steps. The final step reads ``6_final.odb`` with the SS parasitics of
sign-off run ``full-2`` and picks the worst path of each of the 20 worst
endpoints of the clk group. The grt step reads ``5_1_grt.odb``, sources
``flow/layer_rc.tcl`` and estimates parasitics with ``estimate_parasitics
-global_routing``, then times exactly the same paths, held by their
startpoint, every data output with its edge, and the endpoint. The compare
step splits each difference and stops if the parts do not add up to the
difference within 0.01 ps or if the two paths differ in any point.

Both steps used the SS libraries of sign-off run ``full-2``, the constraints
in ``constraints/func.sdc`` with the port budgets taken from the propagated
tree, propagated clocks and the SDC's own derates (0.95 early, 1.05 late).
The global routes were loaded from the guides in ``5_1_grt.odb``
(``grt::have_routes`` returned 1), so no routing was redone.

The steps are run from the project root as below, and the variants of this
record add ``TIMING_SPLIT_LIBS=flow``, ``TIMING_SPLIT_SDC`` or
``TIMING_SPLIT_RC`` (a file of ``set_layer_rc`` lines sourced after
``flow/layer_rc.tcl``) to the grt step.

::

   TIMING_SPLIT_VIEW=final TIMING_SPLIT_OUT=build/split/final \
       openroad -exit -no_init scripts/timing_split.tcl
   TIMING_SPLIT_VIEW=grt TIMING_SPLIT_PATHS=build/split/final TIMING_SPLIT_OUT=build/split/grt \
       openroad -exit -no_init scripts/timing_split.tcl
   TIMING_SPLIT_VIEW=compare TIMING_SPLIT_GRT=build/split/grt TIMING_SPLIT_FINAL=build/split/final \
       TIMING_SPLIT_OUT=build/split/compare openroad -exit -no_init scripts/timing_split.tcl

The compare step was seen to stop on a path file with one point removed and
on one with a delay raised by 1 ps, and to count one differing line on a
netlist with one instance removed.

The final step gives -5.901 ps at ``u_stride.update_last[11]``, the figure
of the sign-off report. The instances and connections of the two databases
were compared line by line with filler, decap and tap cells left out. Both
hold the same 56,209 instances with the same masters and nets, so detailed
routing changed no cell.

The following variants were run on the same 20 paths. Each gave exactly the
slacks of the base case.

=====================================================  ===================
Variant                                                Change in slack
=====================================================  ===================
flow libraries (WC_NLDM_LIB_FILES, LVT and SLVT)        0.000 ps, both views
``constraints/flow.sdc`` (scan_en free)                 0.000 ps, grt view
``set_wire_rc -clock`` at the platform value            0.000 ps, grt view
=====================================================  ===================

The last row shows that ``set_wire_rc -clock -layer M5`` in
``flow/layer_rc.tcl`` has no part in the global-route estimate, which takes
each segment's resistance and capacitance from the layer that the global
router gave it. The setting acts only on estimates from placement.

2 Results per endpoint
======================

The table gives the slack of each endpoint in ps, the difference (extracted
minus estimate) and its split in slack terms. A negative part made the
routed design slower than the estimate. Launch is the launch clock latency.
Capture is the capture clock latency with the change in clock reconvergence
pessimism. Wire is the sum of the wire delays of the data path. Cell is the
sum of the cell delays of the data path with the change in setup time.

===============================  =======  =========  ======  ======  =======  ======  ======
Endpoint                         GRT      Extracted  Diff.   Launch  Capture  Wire    Cell
===============================  =======  =========  ======  ======  =======  ======  ======
``u_stride.update_last[11]``     +35.6    -5.9       -41.5   +25.2   -26.3    -28.5   -11.9
``u_stride.update_last[7]``      +36.7    +1.0       -35.7   +25.2   -26.2    -28.3   -6.4
``u_stride.update_last[8]``      +42.4    +1.5       -40.9   +25.2   -26.0    -27.8   -12.3
``u_stride.update_last[6]``      +40.4    +4.0       -36.4   +25.2   -26.0    -28.1   -7.5
``u_tracker.slot_ptr1[1][65]``   +20.7    +4.2       -16.4   +25.8   -28.6    -13.9   +0.3
``u_tracker.slot_ptr0[1][62]``   +22.4    +5.6       -16.8   +25.8   -29.2    -12.9   -0.4
``u_tracker.slot_ptr1[1][89]``   +25.7    +5.9       -19.9   +25.8   -28.6    -14.8   -2.2
``u_tracker.slot_ptr1[0][132]``  +27.3    +6.2       -21.1   +25.8   -29.3    -13.6   -4.0
``u_tracker.slot_ptr0[1][64]``   +24.2    +6.4       -17.8   +25.8   -29.2    -13.3   -1.0
``u_tracker.slot_ptr1[1][84]``   +29.0    +6.5       -22.4   +25.8   -29.5    -15.4   -3.3
``u_tracker.slot_ptr1[0][134]``  +26.5    +6.7       -19.9   +25.8   -29.3    -13.5   -2.9
``u_tracker.slot_ptr1[1][88]``   +29.7    +6.9       -22.8   +25.8   -29.5    -15.4   -3.6
``u_tracker.slot_ptr0[1][88]``   +26.6    +6.9       -19.7   +25.8   -29.1    -14.5   -1.8
``u_tracker.slot_ptr1[1][60]``   +25.5    +7.0       -18.5   +25.8   -28.6    -13.9   -1.8
``u_tracker.slot_ptr1[1][86]``   +28.7    +7.1       -21.5   +25.8   -29.5    -14.8   -2.9
``u_stride.update_last[9]``      +44.3    +7.6       -36.7   +25.2   -25.9    -27.4   -8.6
``u_tracker.slot_ptr1[0][161]``  +30.8    +7.7       -23.1   +25.8   -28.9    -15.6   -4.3
``u_tracker.slot_ptr1[1][61]``   +26.4    +8.2       -18.2   +25.8   -28.6    -13.9   -1.5
``u_tracker.slot_ptr0[1][86]``   +28.7    +8.4       -20.2   +25.8   -29.2    -14.2   -2.6
``u_tracker.slot_ptr1[1][63]``   +28.0    +8.5       -19.5   +25.8   -28.5    -13.8   -2.9
===============================  =======  =========  ======  ======  =======  ======  ======

The stride endpoints lost 36 to 42 ps and the tracker endpoints 16 to 23
ps. The 26 ps of the run summary is the difference of two worst slacks at
different endpoints. The repair's own worst at global routing was +20.1 ps
at ``u_tracker.fetch_pending_slot[4]``, while ``u_stride.update_last[11]``
stood at +35.6 ps in the estimate and lost 41.5 ps.

3 Cause
=======

3.1 Wire of the buffered high-fanout nets
-----------------------------------------

Most of the loss on the stride paths is on one net. ``net9055`` is driven
by the BUFx24 select buffer ``place9056`` and has 126 loads.

::

   net9055 place9056/Y -> _65282_/B   estimate   61.5 ps   extracted  89.8 ps
   load at place9056/Y                estimate  106.6 fF   extracted 101.5 fF
   slew at _65282_/B                  estimate  192.1 ps   extracted 270.2 ps

The table below lists the data nets that moved by more than 1.5 ps, with
their pin bounding box, global-route and routed length, via count and
wire delay over the 20 paths at the load where it moved most. Vias are
counted in the global route (GRT) and the detailed route (DR).

============  =====  ==========  ==========  ===========  ===========  ==========  ==========
Net           Pins   HPWL (um)   GRT (um)    Routed (um)  Vias GRT/DR  GRT (ps)    Extr. (ps)
============  =====  ==========  ==========  ===========  ===========  ==========  ==========
``net9055``   127    26.1        181.3       118.5        210/424      61.5        89.8
``net9346``   19     58.0        91.8        80.3         47/109       21.9        29.0
``net8458``   25     8.6         34.8        19.3         44/75        6.3         10.1
``net8465``   25     8.3         24.5        16.2         33/73        6.7         10.0
``net11246``  18     24.5        59.9        47.6         39/96        7.8         10.9
``net9347``   17     39.3        70.7        60.5         36/95        22.9        25.1
``net8455``   25     8.9         25.1        17.2         31/76        5.8         7.7
``_22355_``   4      31.4        42.2        40.6         13/31        4.0         5.9
============  =====  ==========  ==========  ===========  ===========  ==========  ==========

Every one of these nets is shorter when routed than its global route. Over
the 129 data and clock nets of the 20 paths the estimate holds 9% more
resistance and 30% more capacitance than the extraction, so the delay is not
lost in the totals but in the way the resistance is placed. An
Elmore sum over the two parasitic networks of ``net9055`` (0.6 fF per load
pin) gives the following.

=================================  ===========  ===========
Figure                             Estimate     Extracted
=================================  ===========  ===========
total resistance (ohm)             11,744       11,011
total wire capacitance (fF)        96.4         87.7
resistance to ``_65282_/B`` (ohm)  1,590        2,502
Elmore delay to ``_65282_/B``      64.4 ps      93.3 ps
mean Elmore delay over 126 loads   44.3 ps      62.4 ps
=================================  ===========  ===========

The global route joins the loads by a Steiner tree on a grid of global
cells, and the estimate puts each segment's resistance at the platform's
value for its layer. The detailed router reaches the loads of a dense
cluster one after another on M2 and M3, with twice the vias of the global
route (2,696 against 1,587 over the 129 nets), so the far loads sit behind
about 60% more resistance. The effect grows with fanout and is small on
two- and three-pin nets. It accounts for -28.3 ps on the stride paths and
for -7.1 ps (``net9346``) plus -3.1 ps (``net11246``) and smaller amounts
on the tracker paths.

3.2 Cells
---------

The cell part follows the wires. The slower edge at the loads of
``net9055`` costs ``_65283_`` 3.2 ps. The AOI21 ``_55692_`` and the OR4
``_55649_`` drive M3 and M4 runs that extract at 8.9 fF against 7.5 fF
estimated and lose 6.4 ps and 3.7 ps. On the tracker paths the slower
edges of ``net11246`` and ``net9346`` cost ``_52950_`` and ``_52951_`` 6.1
ps together.

3.3 Clock
---------

The clock latency was estimated 24 to 27 ps too late on both sides, mostly
on the trunk (``clk`` on M4 and M5 with 15.0 fF estimated against 10.9 fF
extracted, and the first two buffer levels). Launch and capture share the
trunk, so the net effect was -1.1 ps on the stride paths and -2.8 to -3.8 ps
on the tracker paths, of which 2.1 to 2.2 ps is the smaller reconvergence
credit.
The clock nets of the worst path took the layers of their guides. The trunk
is on M4 and M5 (``clknet_2_1_0_clk_regs`` 59.9, 31.2 and 24.7 um on M4, M5
and M6) and the leaf nets on M2 and M3 (``clknet_leaf_123_clk_regs`` 6.8
and 8.2 um, ``clknet_leaf_128_clk_regs`` 9.6 and 8.8 um). No clock net was
routed on a layer that its guide did not hold.

3.4 Layer parasitics
--------------------

The table compares the flow's layer values with the extraction rules of the
kit. The rules' resistance is their first RESOVER entry at the minimum
width. The rules' capacitance is the total of both neighbours and the
fringe in the OVER (layer below) UNDER (layer above) table, at the minimum
spacing (dense) and at the widest spacing of the table (sparse).

=====  ===========  ===========  ===========  ===========  ===========
Layer  R flow       R rules      C flow       C rules      C rules
       (ohm/um)     (ohm/um)     (fF/um)      dense        sparse
=====  ===========  ===========  ===========  ===========  ===========
M2     46.2         29.7         0.185        0.196        0.068
M3     36.3         31.3         0.154        0.202        0.068
M4     20.3         18.0         0.189        0.224        0.079
M5     19.3         19.0         0.172        0.227        0.076
M6     11.9         11.9         0.176        0.249        0.072
M7     12.5         12.5         0.147        0.275        0.076
=====  ===========  ===========  ===========  ===========  ===========

The via resistances of the flow (17.2 ohm for V1 to V3, 11.8 ohm for V4 and
V5, 8.2 ohm for V6 and V7, 6.3 ohm for V8) are those that the sign-off
extraction sets. The flow's M2 and M3 resistances are already above the
rules, which covers the longer global routes of small nets but not the
tree of a high-fanout net.

3.5 Detours and congestion
--------------------------

Global routing ended with no overflow and at most 40.8% usage (M2). Every
net of the 20 paths was routed shorter than its global route (0.65 to 0.97
of it) and within its guide layers, and the total over the 129 nets is 1,700
um routed against 2,139 um estimated. No detour or congested region added
delay on these paths.

4 Proposed fix
==============

The M2 and M3 resistances in ``flow/layer_rc.tcl`` are raised so that the
estimate covers the resistance of the routed trees of high-fanout nets. The
capacitances are kept, and the clock-wire setting can stay, since it does
not reach the global-route estimate. The following lines go directly after
the line that sources the platform's ``setRC.tcl``.

::

   # M2 and M3 resistance raised by 1.6 so that the global-route estimate
   # covers the routed trees of buffered high-fanout nets, whose far loads
   # sit behind about 1.6 times the resistance of the global route (run
   # grt-route-split).
   set_layer_rc -layer M2 -resistance 7.39698E-02 -capacitance 1.84542E-01
   set_layer_rc -layer M3 -resistance 5.81202E-02 -capacitance 1.53955E-01

The table gives the estimate of each endpoint in ps with the flow's values
and with M2 and M3 resistances raised by 1.5 and by 1.6, all on
``5_1_grt.odb``, against the extracted slack. The last column is the
extracted slack minus the estimate with the proposed values, so a positive
figure is a pessimistic estimate.

===============================  =======  =======  =======  =========  ======
Endpoint                         Flow     R x1.5   R x1.6   Extracted  Diff.
===============================  =======  =======  =======  =========  ======
``u_stride.update_last[11]``     +35.6    +0.4     -6.8     -5.9       +0.9
``u_stride.update_last[7]``      +36.7    +1.2     -6.1     +1.0       +7.2
``u_stride.update_last[8]``      +42.4    +6.4     -1.0     +1.5       +2.5
``u_stride.update_last[6]``      +40.4    +5.4     -1.8     +4.0       +5.8
``u_tracker.slot_ptr1[1][65]``   +20.7    -3.2     -8.0     +4.2       +12.3
``u_tracker.slot_ptr0[1][62]``   +22.4    +0.2     -4.3     +5.6       +9.9
``u_tracker.slot_ptr1[1][89]``   +25.7    +2.3     -2.5     +5.9       +8.4
``u_tracker.slot_ptr1[0][132]``  +27.3    +5.6     +1.2     +6.2       +5.1
``u_tracker.slot_ptr0[1][64]``   +24.2    +1.5     -3.2     +6.4       +9.6
``u_tracker.slot_ptr1[1][84]``   +29.0    +5.8     +1.0     +6.5       +5.5
``u_tracker.slot_ptr1[0][134]``  +26.5    +4.8     +0.4     +6.7       +6.3
``u_tracker.slot_ptr1[1][88]``   +29.7    +6.6     +1.9     +6.9       +5.0
``u_tracker.slot_ptr0[1][88]``   +26.6    +4.1     -0.5     +6.9       +7.4
``u_tracker.slot_ptr1[1][60]``   +25.5    +1.6     -3.2     +7.0       +10.2
``u_tracker.slot_ptr1[1][86]``   +28.7    +5.5     +0.7     +7.1       +6.4
``u_stride.update_last[9]``      +44.3    +11.4    +4.5     +7.6       +3.1
``u_tracker.slot_ptr1[0][161]``  +30.8    +9.6     +5.3     +7.7       +2.4
``u_tracker.slot_ptr1[1][61]``   +26.4    +2.8     -2.0     +8.2       +10.2
``u_tracker.slot_ptr0[1][86]``   +28.7    +6.4     +1.8     +8.4       +6.7
``u_tracker.slot_ptr1[1][63]``   +28.0    +4.3     -0.5     +8.5       +9.0
===============================  =======  =======  =======  =========  ======

Only the factors of 1.5 and 1.6 were tried, and 1.6 is the smaller one that
leaves no endpoint optimistic. With it every estimate is at or below its
extracted slack,
by 0.9 to 12.3 ps (6.7 ps on average) against 16.4 to 41.5 ps optimistic
with the flow's values. The factor of 1.5 left the worst endpoint 6.3 ps
optimistic. Raising the M3 to M5 capacitances to the rules' dense values as
well made the estimate 27 to 48 ps pessimistic and was dropped, because the
global routes of small nets are already longer than the routed ones.

5 Not checked
=============

The proposal was timed on ``5_1_grt.odb`` only. A flow run with it, run
``full-3``, repaired at global routing from -95.6 ps to +20.0 ps with 494
cells resized and 87 buffers inserted, and was killed in detailed routing.
Run ``full-4`` routed the same global-route database: the routed design
came out at +13.0 ps against -5.9 ps in ``full-2``, and the split of its
own 20 worst endpoints, which the repair had changed, found the wire part
pessimistic on all of them but 15 endpoints still optimistic by 2.1 to
22.6 ps through the loads of short nets, which the M2 and M3
capacitances of the rules cover (record ``full-4``, section 3). The estimate will be pessimistic on nets with few loads on M2 and M3,
and repair will size up more of them. The split covers the 20 worst
endpoints of the clk group at SS in the functional mode. The fast corner,
the test modes and hold were not split. The Elmore figures of section 3.1
and the rules' values of section 3.4 were read separately from the two SPEF files
and the rules file, and the script does not produce them. The Elmore sums
use 0.6 fF per load pin rather than the library's pin capacitance and serve
only to compare the two networks. The rules' values are single table
entries, not an extraction of their own. The self-test inputs of the
compare step were made from the run's own outputs and are not kept in
``tests/cases``.
