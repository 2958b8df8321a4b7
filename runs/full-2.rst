==============================
Run full-2: RTL Freeze Pass
==============================

Run ``full-2`` built the frozen RTL from a clean build folder with ``make
final NUM_CORES=12 FLOW_CPUS=0-11``, from the RTL, constraints and flow of
commit 2ebc0a5 with the bump map of commit 7190bf5, IFT_ENTRIES at 48. It
is the first run on the fixed outline (die 212.22 x 106.11 um, 377 rows).
The changes against run ``full-1`` answer that run's sign-off misses and
are listed below.

================================  ==============================================
Miss in run full-1                Change
================================  ==============================================
setup -15.4 ps at SS, stride      training request registered ahead of the
detector update                   stream match (RTL, the only change since
                                  full-1); setup margin of 20 ps in repair
hold -282 ps at 14 synchronizer   clk leg of the TAP clock multiplexer held back
inputs in shift and capture       from the tree builder and hung on the register
                                  tree by depth; one more hold repair with the
                                  multiplexer on its clk leg
capture setup on tdi and tdo      the crossings into and out of the clk-clocked
(-7.26 ns, -7.09 ns)              TAP registers bounded to one clk period after
                                  the pins' tck budgets
port skew of tdo_data in capture  the same multiplexer change
slew on scan-enable pins          slew and capacitance margins of 10% in repair
M4.W.2 and M6.W.2 at north pins   north pin shapes 0.456 um (M4) and 0.608 um
                                  (M6) deep instead of 1 um
VSS drop 2.58%                    M8 and M9 straps 2.0 um at 7.2 um, from 1.6 um
                                  at 8.0 um
utilization 51.8%                 outline fixed from the routed area of full-1
================================  ==============================================

1 Stages
========

Timing is the functional mode at the SS corner from
``flow/report_timing.tcl`` (5% derate, 35 ps uncertainty), with ideal
clocks before the tree and propagated clocks after it. Area is the
flow's design area, macros included, over the 21,162 um2 core.

==================  ========  ========  =========  ========  ==========  ==========
Stage               Minutes   WNS (ps)  TNS (ps)   Cells     Area (um2)  Util.
==================  ========  ========  =========  ========  ==========  ==========
synthesis           4.9       n/a       n/a        48,204    9,273.4     n/a
floorplan           2.5       n/a       n/a        n/a       10,217      48%
global placement    8.2       n/a       n/a        n/a       10,335      49%
detailed placement  6.6       -11.4     -147.2     49,678    10,516      50%
clock tree          12.2      +19.5     0.0        55,290    10,924      52%
global route        19        n/a       n/a        n/a       11,203      52.9%
detailed route      169       -5.9      -5.9       n/a       11,203      52.9%
==================  ========  ========  =========  ========  ==========  ==========

The synthesized netlist has 693 cells fewer than that of run ``full-1``,
although the stride detector gained 44 flops. The cause was not traced. The worst path after placement
ran from the response scheduler's registered choice into the split
tracker's ready flags (-11.4 ps), and the repair after the tree met the
20 ps margin everywhere. The 16 chains hold 605 or 606 flops each, with 816
lockup latches.

The clk leg of the TAP clock multiplexer was hung on
``clknet_2_1_0_clk_regs``, three levels above the nearest leaf, since the
tree under the multiplexer is two buffers deep. The hold repair with the
multiplexer on that leg found the worst test-mode hold at +0.4 ps, under
the 15 ps margin, and inserted 17 buffers. On the same database of run
``full-1`` the leg had been balanced with eleven delay buffers, 360 ps late.

Global routing ended with no overflow. Usage was 40.8% on M2, 39.1% on
M3, 28.4% on M4, 10.8% on M5, 24.8% on M6 and 0.7% on M7, with 556,319 um
of wire. The repair after global routing began at -36.8 ps (887
endpoints, the worst a scan-enable input of the TAP data register), ended
at +20.1 ps and inserted 241 hold buffers.

2 Detailed routing
==================

Detailed routing took 2 hours 49 minutes at twelve threads, against 3 hours
36 minutes at eight in run ``full-1``. The violation counts after each pass
were as follows.

==========  ===========
Pass        Violations
==========  ===========
0           22,136
1           3,382
2           2,572
3           120
4 to 6      6, 1, 0
==========  ===========

The final step connected every supply pin, filled the rows and streamed the
GDS. The whole flow took 3 hours 52 minutes. Its own report, which reads
the flow constraints with ``scan_en`` free, gave a setup WNS and TNS of
-5.9 ps at one endpoint, against +20.1 ps after the repair at global
routing. The path is the stride detector's match, from the registered
training address through the 16 compares and the target select into
``u_stride.update_last[11]``::

    303.6   u_stride.match_address[38]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    413.6 v u_stride.match_address[38]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    492.1 v place11159/Y (BUFx3_ASAP7_75t_L)                  24 loads
    ...
   1108.8 ^ place9056/Y (BUFx24_ASAP7_75t_L)                  126 loads
    ...
   1357.4 v u_stride.update_last[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           -5.90   slack (VIOLATED)

The registered address drives its compares through one BUFx3 with a slew of
102 ps, and the select fans out to 126 mux inputs. The design as a whole
lost 26 ps between the repair at global routing and the extracted routes.

3 Sign-off on the final layout
==============================

The whole ``signoff run`` was made on the final database and GDS with
``make signoff-run SIGNOFF_FLAGS=--record`` on twelve threads (folder
``build/signoff/full-2``, 37 minutes), and the project's own checks ran
beside it on three. 23 groups passed. The groups ir, drc, clocks and
electrical failed only because their rows of ``signoff/pending`` from run
``full-1`` no longer matched a miss, and those rows were removed. A second
run of slack, clocks, electrical, ir and drc with the new pending list is
run ``full-2-pending``. The results are given below against run ``full-1``.

=====================  ===========================  ===========================
Check                  full-1                       full-2
=====================  ===========================  ===========================
setup, func and mbist  -15.4 ps at SS, 19 ends      -5.9 ps at SS, 1 end
setup, capture         -7.26 ns (TAP pins)          -7.8 ps (scan_in[0] to the
                                                    chain-0 head), -5.9 ps
hold, every mode       -282 ps (shift, capture)     +7.8 ps (capture, FF)
port skew              0.362 ns (tdo_data)          0.023 ns
clock slew (typical)   40.6 ps                      51.0 ps
slew                   0.325 ns against 0.32        met
DRC                    9 markers (M4.W.2, M6.W.2)   0 judged markers
IR drop                VSS 2.58%                    VSS 1.83%, VDD 1.75%
utilization (own)      51.76%                       52.94%
power                  41.2 mW                      41.2 mW
=====================  ===========================  ===========================

Every other group passed as in run ``full-1``: lock, design, bench (16 of
16), coverage (100% of lines and branches), mutants (30 of 30), gatesim
(24 of 24), equiv, rtl, size, structure (816 lockup latches), crossings (15
of 15), placement, macros, grid, routing (0 violations), power, parasitics,
corners, sdc, constrained, exceptions, LVS and goals.

The capture-mode miss on ``scan_in[0]`` is new. The falling-edge
``tdo_data`` flop heads chain 0, so its scan input gets half of the capture
period after the port's 40% budget. In run ``full-1`` the TAP registers were
clocked 360 ps late in capture, which hid the path. ``scan_en`` is 0 in
capture, so the scan input is not used there, but the path is timed. It is
to be closed by stitching the falling-edge flop behind the first flop of
its chain, or by an exception with its proof.

The project's own checks passed on the final netlist and database. Every
chain shifted a 64-bit pattern (16 of 16, the longest taking 606 cycles),
no control output was unknown after reset in five four-state runs on each
netlist, the memory test passed in 2,070 cycles and named each of the 11
planted faults, utilization was 52.94% of the core, SLVT was 0.94% of
56,198 cells, and the chains held 605 or 606 flops. Each self-test failed
its broken input, as it must.

4 Open
======

The functional setup miss of -5.9 ps is the only functional miss. It is to
be closed by an ECO stage on the routed database, which was not written in
this pass. The scan input of the chain-0 head in capture is the other.
Both stand in ``signoff/pending``.
