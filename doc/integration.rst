=============================
Gauja-PFE Integration Notes
=============================

Gauja-PFE is delivered as one flat ASAP7 block, ``gauja_pfe``, with its
host interface on the west edge, the flit layer on the east edge and the
test pins on the north edge. These notes give what the chip needs to place,
supply, clock and test the block. Ports, packets, registers and credit
rules are in the Gauja-PFE Interface, and the floorplan in the Gauja-PFE
Floorplan.

1 Views
=======

The flow writes the views below into
``build/flow/results/asap7/gauja_pfe/base`` and the reports folder beside
it. None of them is kept in the repository, and ``make signoff`` rebuilds
them from a clean checkout.

=========================  ===================================================
View                       File
=========================  ===================================================
Layout                     ``6_final.gds``, streamed with the platform's
                           layer map, and the database ``6_final.odb``
Netlist                    ``6_final.v``, with scan, lockup latches and the
                           clock tree
Constraints                ``constraints/func.sdc``, ``mbist.sdc``,
                           ``shift.sdc`` and ``capture.sdc`` in ps
Parasitics                 the sign-off run's extracted SPEF for each corner
Scan chains                ``scan_chains.txt`` in the reports folder, written
                           from the final database by ``make chains``
=========================  ===================================================

No abstract (LEF and Liberty timing model) of the block is generated yet.
The chip can read the final database or the GDS with the netlist.

2 Outline and pins
==================

The die is 212.220 x 106.110 um with the core inset by 2.160 um on every
side. Signal pins alternate between M4 and M6 along each edge, in the order
of the Gauja-PFE Interface, section 1.2. Signals are routed on M2 to M7,
and M8 and M9 carry only the power grid, so the chip may route over the
block on M8 and above only where it leaves the M9 straps and bumps clear.

3 Power
=======

3.1 Bump map
------------

The block assumes flip-chip bumps at a 50 um pitch over its area, with VDD
and VSS alternating in a checkerboard on one array, and pads of 16 um. The
array is centred on the die with every pad inside it. The sites are given
below with the centre of each pad.

======  ===========  ===========
Net     x (um)       y (um)
======  ===========  ===========
VDD     31.11        28.06
VSS     31.11        78.06
VSS     81.11        28.06
VDD     81.11        78.06
VDD     131.11       28.06
VSS     131.11       78.06
VSS     181.11       28.06
VDD     181.11       78.06
======  ===========  ===========

Each bump lands on the two or three M9 straps of its own net under its pad. The
sign-off IR check feeds the grid at three points along each of those
straps, which is the map in ``signoff/gauja_pfe.bumps.toml``. If the
package gives another pitch, pad size or net pattern, the map and the M8
and M9 straps must be redone and the IR check run again.

3.2 Grid
--------

The grid runs from the M1 rails to M9 straps under the bumps. The chip must
not add straps of its own inside the outline. The register-file macros
are each counted at 2.0 mW by the sign-off power check, because the kit's
views give no real figure.

4 Clocks and resets
===================

``clk`` runs at 900 MHz (1.111 ns) in the functional, MBIST and capture
modes and at 100 MHz in shift. ``tck`` runs at up to 50 MHz. The two clocks
have no phase relation. Port budgets count from the mean clock arrival at
the block's registers, so the chip must balance its own registers at the
west and east interfaces to that arrival. The uncertainty assumed is 35 ps
for setup and 8 ps for hold.

The budgets at the ports are given below, as the time used outside the
block in each period.

===============  =========  =========  =================================
Ports            Input      Output     Partner
===============  =========  =========  =================================
``w_*``          555 ps     555 ps     host fabric across a channel
``e_*``          445 ps     445 ps     abutting flit layer
TAP and scan     40%        40%        tester, of the clock that times
                                       them
===============  =========  =========  =================================

The TAP pins keep their ``tck`` budgets in every mode. In the scan modes the
TAP instruction and data registers are clocked from ``clk``, so ``tdi`` into
them and ``tdo`` from them are asynchronous to ``tck`` there, and the block
bounds each of these paths to one ``clk`` period inside the block. The
tester must hold ``tdi`` steady around a capture pulse and must not strobe
``tdo`` against ``tck`` while ``clk`` shifts the chains.

``rst_n`` and ``trst_n`` are asynchronous. ``rst_n`` must be low for at
least 4 ``clk`` cycles and ``trst_n`` for at least 20 ns. The flit layer
must keep the credit rule of the Gauja-PFE Interface after ``e_active``
rises, granting no request credit until every read issued before a reset
has returned and been discarded.

5 Test
======

The block has 16 scan chains from ``scan_in[0]`` to ``scan_in[15]`` and
``scan_out[0]`` to ``scan_out[15]``, enabled by ``scan_en`` with
``test_mode`` high. The chains invert, because the ASAP7 scan flop has only
an inverted output. ``scan_chains.txt`` lists each chain's elements in
shift order with the inversion at its output. The memory test is started
and read through the TAP (Gauja-PFE Test Logic, section 1).
