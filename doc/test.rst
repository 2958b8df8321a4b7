=============================
Gauja-PFE Test Logic
=============================

The test logic of Gauja-PFE contains an IEEE 1149.1 test access port (TAP),
a memory built-in self-test (MBIST) that checks both ports of all 11
register-file macros at the functional clock, and 16 scan chains. The TAP
runs on ``tck`` and starts and reads the memory test, which runs on ``clk``.
The TAP pins are described in the port table of the Gauja-PFE Interface.

1 TAP instructions and registers
================================

1.1 Instruction register
------------------------

The instruction register is 4 bits long. Capture-IR loads 4'b0101, and
IDCODE is selected in Test-Logic-Reset. The instructions are given in the
table below. Every code that the table does not name selects BYPASS.

=======  ============  =====  ==============================================
Code     Instruction   Bits   Data register
=======  ============  =====  ==============================================
4'b0001  IDCODE        32     device identification, 32'h1475_0001
4'b1000  MBIST_START   1      memory test request
4'b1001  MBIST_STATUS  16     memory test status
4'b1111  BYPASS        1      bypass, captures 0
=======  ============  =====  ==============================================

The IDCODE value has bit 0 set, as the standard requires, and a zero
manufacturer field. Every data register is shifted least significant bit
first. ``tdo`` changes on the falling edge of ``tck``. It is driven from the
selected register in Shift-IR and Shift-DR and is 0 in every other state.
The TAP has no tri-state output.

1.2 MBIST_START
---------------

MBIST_START is a 1-bit register that captures 0. An Update-DR with a 1
shifted in requests one memory test, and an Update-DR with a 0 has no
effect. A request is taken only while MBIST_STATUS reads busy 0, and a 1
written while busy reads 1 is ignored. A request stays pending until the
clk domain answers it with a completed or an aborted test.

1.3 MBIST_STATUS
----------------

MBIST_STATUS is a 16-bit register loaded at Capture-DR. Its fields are given
in the table below. The done, aborted and fail fields hold the outcome of
the last request and are cleared when a new request is taken. Done, aborted
and fail are also cleared in Test-Logic-Reset. A test that a TAP reset alone
interrupts reads aborted once the TAP has left Test-Logic-Reset. When
``rst_n`` and ``trst_n`` are asserted together, both sides return to their
power-up state and no test runs afterwards. The aborted bit then reads 0 or
1, depending on which reset ends its effect first.

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
0        busy      a request is pending, the test is running, or the
                   handshake of the last test is still closing
1        done      the last requested test has completed
2        aborted   the last request was aborted by a reset of the clk
                   domain or by a TAP reset
13:3     fail      fail flag of each macro, bit 3 + i for macro i
15:14    zero      read as 0
=======  ========  ==========================================================

The macros are numbered as in the table below. A fail flag is set when any
read of that macro during the test returned a wrong bit.

=====  ======================================  ===========
Index  Instance                                Macro
=====  ======================================  ===========
0      u_tracker.u_tracker_ram                 64x64
1      u_pbuf.u_data_ram0                      128x64
2      u_pbuf.u_data_ram1                      128x64
3      u_pbuf.u_data_ram2                      128x64
4      u_pbuf.u_data_ram3                      128x64
5      u_pbuf.u_tag_ram0                       32x46
6      u_pbuf.u_tag_ram1                       32x46
7      u_staging.u_staging_ram0                64x64
8      u_staging.u_staging_ram1                64x64
9      u_staging.u_staging_ram2                64x64
10     u_staging.u_staging_ram3                64x64
=====  ======================================  ===========

A test is run from the TAP as follows:

1. Load MBIST_START and shift a 1 through Update-DR.
2. Load MBIST_STATUS and read it until busy is 0.
3. The test has passed if done is 1, aborted is 0 and every fail flag is 0.

A test that is requested while the block carries traffic starts only when
the block is idle (section 5.5 of the Gauja-PFE Interface), so the time to
done has no upper bound while the host holds ``w_rsp_ready`` low.

2 Memory BIST
=============

2.1 Algorithm
-------------

The controller (``pfe_mbist``) runs March C- on all 11 macros in parallel at
the functional clock. Writes go through the write port of each macro and
reads through its read port, so both ports are tested. The data backgrounds
are solid 0 and solid 1, and every write enables all bits of the mask. The
elements are given in the table below, where N is the number of rows.

=======  =========  ============  =================
Element  Order      Operations    Cycles (N = 128)
=======  =========  ============  =================
M0       up         w0            128
M1       up         r0, w1        256
M2       up         r1, w0        256
M3       down       r0, w1        256
M4       down       r1, w0        256
M5       up         r0            128
=======  =========  ============  =================

The controller walks the 128 rows of the largest macro, and a wrapper skips
the rows above the end of its own macro. In M1 to M4 the read and the write
of one row are issued in consecutive cycles, never in the same cycle,
because a read of a row that is being written is undefined for the kit
macro. This keeps the operation order of March C- exactly, so coupling
faults between neighbouring rows are still found.

2.2 Test length
---------------

The March elements take 1,280 cycles and the controller waits 4 more
cycles for the last compares, so a test runs for 1,284 clk cycles. The
steps from the request to the result are given in the table below.

==============================================  ============================
Step                                            clk cycles
==============================================  ============================
request through the clk synchronizer            3 at most
request taken, mbist_hold raised                1
wait before core_idle is trusted                3
core drains its open work                       set by the traffic
March test and drain                            1,284
mbist_clear                                     1
done_ack through the tck synchronizer           3 tck cycles (54 at 50 MHz)
==============================================  ============================

Without traffic the result is ready about 1,350 cycles after the request.
A read of MBIST_STATUS through the TAP takes 21 tck cycles (378 clk cycles
at 50 MHz), so a poll adds at most that much to the measured time. The
specification's limit is 20,000 cycles.

2.3 BIST bus and wrappers
-------------------------

The controller drives one registered 12-bit bus, ``bist_bus``, to every
macro wrapper. Its fields are given in the table below.

=====  ===========  ========================================================
Bits   Field        Meaning
=====  ===========  ========================================================
0      mode         the BIST owns the macro ports
1      write        write the background to the row
2      read         read the row
3      write value  value written to every bit
4      read value   value expected on every bit of this read
11:5   row          row address, 0 to 127
=====  ===========  ========================================================

While mode is 1, each wrapper drives its macro from the bus and ignores
the read and write ports of the core. The core can still issue accesses
during the test, and they have no effect. Each wrapper compares its own
read data, so only the bus fans out across the block and one fail bit
returns from each macro. The compare follows the read as given below.
Only an XOR and a 16-bit OR (23-bit on the 32x46 macro) follow the macro
output in the read cycle, so the BIST adds little to the read path of the
core.

=====  ====================================================================
Cycle  Action
=====  ====================================================================
c      read issued on the bus
c+1    read data out of the macro, compare enable and expected bit
       registered
c+2    mismatch registered per group of 16 bits (23 bits on the 32x46
       macro)
c+3    ``bist_fail`` registered in the wrapper
c+4    fail flag of that macro set in the controller
=====  ====================================================================

The fail flags are sticky for the whole test and are cleared when the next
test starts. They are not reset by ``rst``, because the TAP may still be
copying them when a reset arrives.

The core must never issue a read and a write of the same row in one cycle
through a wrapper. Each wrapper holds an assertion of this rule for
functional accesses.

2.4 Handshake and idle condition
--------------------------------

A test passes through the steps below.

1. Update-DR with a 1 in MBIST_START sets the request, and MBIST_STATUS
   reads busy.
2. The request reaches the clk side through a two-flop synchronizer. The
   controller takes it and raises ``mbist_hold``.
3. The core closes ``w_req_ready``, stops speculative reads and drains its
   open work. It raises ``core_idle`` when it is idle.
4. The test runs with mode 1 on the bus.
5. ``mbist_clear`` is high for one cycle. The core clears its line state,
   tag valid bits, split-tracker slots, staging flags and in-flight valid
   bits, because the macros now hold a March background.
6. ``mbist_hold`` falls in the next cycle and the core reopens its ports.
   The controller raises ``done_ack`` and holds the fail flags.
7. The TAP sees the synchronized ``done_ack``, copies the fail flags into
   MBIST_STATUS and drops the request.
8. The controller sees the request low, drops ``done_ack`` and is ready
   for the next request. Busy reads 0 once the TAP has seen ``done_ack``
   fall.

The idle condition is the one of section 5.5 of the Gauja-PFE Interface.
No read request is open, no read is in flight, the response output,
staging buffer and copy path are empty, and no demand or speculative read
is waiting or in lookup. The core keeps returning data to the host while
``mbist_hold`` is high, so the test waits as long as the host holds
``w_rsp_ready`` low.

``core_idle`` must come from a register of the core, with no path from
``mbist_hold`` to it. The controller samples it from the fourth cycle in
which ``mbist_hold`` is high. A transfer can still be taken in the first
such cycle if ``w_req_ready`` is registered, so ``core_idle`` must fall no
later than two cycles after any transfer or any read that the core starts.

2.5 Aborted tests
-----------------

A test that does not complete is aborted. The outcomes are given in the
table below. In every case the TAP status shows either done or aborted,
never both, and a test runs only once per request.

==========================  ================  =============================
Event                       When              Outcome
==========================  ================  =============================
reset of the clk domain     request pending,  test stopped, ports back to
                            waiting or        the core, status aborted
                            running
reset of the clk domain     after the test,   status done if the TAP has
                            before the TAP    seen ``done_ack``, else
                            has the result    aborted
request pending when the    any               status aborted, no test
clk domain leaves reset
TAP reset                   waiting for idle  ``mbist_hold`` falls, no
                                              ``mbist_clear``, status
                                              aborted
TAP reset                   running           test stopped,
                                              ``mbist_clear``, then
                                              ``mbist_hold`` falls, status
                                              aborted
TAP reset                   after the test,   result discarded, status 0
                            before the TAP
                            has the result
==========================  ================  =============================

After a reset of the clk domain the controller starts in an unarmed state.
A request that is still high from before the reset is answered with an
abort, and no test starts until the request has been seen low. A short
reset therefore cannot start a second test. The request synchronizer is
not reset, so that the clk side reads the level of the TAP at once after
the reset.

A TAP reset drops the request at once, because the request is gated by
``tap_enable`` (section 3.2). The controller sees it low within three clk
cycles. If the test was running, the controller pulses ``mbist_clear`` so
that the core drops the state that the test has overwritten. The status
reads aborted once the TAP has left Test-Logic-Reset, because the
controller holds an interrupted flag until the next request.

2.6 Macro simulation models
---------------------------

The project simulation models ``fakeregfile_128x64``,
``fakeregfile_64x64`` and ``fakeregfile_32x46`` in ``models/`` replace the
kit's models, which have the wrong ports or OR their writes. They are
listed as the macros' models for the testbench and gate simulation and are
not part of the RTL. Their behaviour is given below.

================  =========================================================
Item              Behaviour
================  =========================================================
pins              names and widths of the kit LEF and Liberty
read              registered on ``rclk`` when ``ren_in`` is 1,
                  ``rdata_out`` holds otherwise
write             on ``wclk`` when ``wen_in`` is 1, ``wmask_in`` bit 1
                  writes that bit
read and write    a read of the row being written returns the old content
of one row
start             contents unknown in a four-state simulator
unknown controls  an unknown read enable or address reads unknown data,
                  an unknown write enable corrupts the row, and an unknown
                  write address corrupts every row
================  =========================================================

The models read the plusarg ``+sram_fault=NAME``. A model whose
hierarchical path contains NAME holds bit 5 of its read data at 1, so
MBIST must report that macro. NAME is a wrapper instance name such as
``u_staging_ram2`` or ``u_tag_ram0``.

3 Clocking
==========

3.1 Clocks
----------

The test logic runs on ``clk`` and ``tck``, which are asynchronous. The
clock of each part is given in the table below. ``tap_clk`` is the output
of ``pfe_clock_mux``, which selects ``clk`` in test_mode and ``tck``
otherwise.

====================================  ===================  ================
Logic                                 Functional, MBIST    test_mode
====================================  ===================  ================
TAP controller state, ``tap_enable``  ``tck``              ``tck``
instruction and data registers,       ``tck``              ``clk``
request, status, tck-side
synchronizers
tdo register                          falling ``tck``      falling ``clk``
MBIST controller, request             ``clk``              ``clk``
synchronizer, wrapper compare
====================================  ===================  ================

The second group and the tdo register are clocked by ``tap_clk``. In
test_mode the TAP registers are therefore clocked from ``clk``, so one scan
clock shifts every chain, while the TAP controller state stays on ``tck``.
``pfe_clock_mux`` is built from kit cells (an inverter and an AO22), so
that synthesis keeps it as one clock path. Its select, ``test_mode``, is
static in every timing mode.

3.2 Crossings
-------------

Every signal between the two clocks crosses at one of the points in the
table below.

===============  ==========  ================================================
Signal           Direction   Crossing
===============  ==========  ================================================
request          tck to clk  two-flop synchronizer ``u_request_sync``. The
                             request register is ANDed with ``tap_enable``
                             before it.
done_ack         clk to tck  two-flop synchronizer ``u_done_sync``
abort_ack        clk to tck  two-flop synchronizer ``u_abort_sync``
interrupted      clk to tck  two-flop synchronizer ``u_interrupted_sync``
fail_flags       clk to tck  held data, loaded into the status only in the
                             cycle in which the synchronized ``done_ack``
                             is seen with the request pending
===============  ==========  ================================================

Each source is a flop. The synchronizers on the tck side have no reset, so
that no TAP signal gates them.

``tap_enable`` is one TAP controller flop. It is cleared by ``trst_n`` and
in Test-Logic-Reset, and it is set one full ``tck`` cycle after the state
has left Test-Logic-Reset. The instruction register and the request
register are cleared on the ``tap_clk`` edge that leaves Test-Logic-Reset,
so they are already cleared when ``tap_enable`` rises and no pulse can
reach the clk synchronizer. Until then the instruction reads as IDCODE,
the request is held low and ``tdo`` is 0.

4 Resets
========

The test logic has two resets. Their minimum lengths and effects are given
in the table below.

========  ===============  ================================================
Reset     Minimum length   Effect
========  ===============  ================================================
rst_n     4 clk cycles     resets the clk domain through ``pfe_reset_sync``,
                           aborts a memory test
trst_n    20 ns            puts the TAP in Test-Logic-Reset, aborts a memory
                           test
========  ===============  ================================================

``pfe_reset_sync`` samples ``rst_n`` with two plain flops and drives
``rst``, which every clk-domain flop uses as a synchronous reset. A low
pulse of 4 clk cycles gives at least three clean samples even when the
samples at both ends are lost to metastability, so ``rst`` is high for at
least three cycles. The test logic needs one, because the controller, the
bus register and the handshake flags are cleared on the first edge, and
the request level is kept through the reset by its synchronizer.

``trst_n`` acts asynchronously on the TAP controller state and on
``tap_enable``, so it needs only the minimum pulse width of those flops.
The 20 ns minimum, one tck period at 50 MHz, covers that many times over.
The request falls with ``tap_enable`` and stays low until the next
MBIST_START, so the length of ``trst_n`` does not matter to the clk side.
The TAP registers clocked through ``pfe_clock_mux`` have no asynchronous
reset and are cleared on the first rising ``tck`` edge in
Test-Logic-Reset. Five ``tck`` cycles with ``tms`` high have the same
effect as ``trst_n``.

A reset of one domain alone acts as follows.

- ``rst_n`` alone leaves the TAP as it is. A running or pending test is
  aborted and reads as aborted, as given in section 2.5. A result that the
  TAP has already taken is kept.
- ``trst_n`` alone leaves the clk domain as it is. The core keeps its
  traffic. A pending test is dropped and a running test is stopped with
  ``mbist_clear``, after which ``mbist_hold`` falls and the ports reopen.

5 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
The chains are stitched by placement region so that none threads across
the 256-bit buses, and their lengths are within one flop of each other.
``scan_out`` is tied to 0 in the RTL and is connected by scan insertion.

5.1 Scan rules
--------------

The scan rules that the test logic sets are the following.

- Every flop is on a chain except the TAP controller state flops and
  ``tap_enable``. These are the only flops with an asynchronous reset
  (``trst_n``), and the tester holds ``trst_n`` low during scan so that
  the request and ``tdo`` stay at 0.
- In test_mode the TAP registers are clocked from ``clk`` through
  ``pfe_clock_mux`` and are on the chains like every other register.
- The tdo register is the only flop on a falling edge. It is placed first
  on its chain, so that it needs no lockup latch.
- Where a chain passes from one clock tree to another, a DLLx1 lockup
  latch is placed between the two flops. The latch is open while the
  clock is low, so the receiving flop gets the data half a cycle later
  and hold time is met across the skew between the trees.
- ``pfe_reset_sync`` passes ``rst_n`` straight to ``rst`` in test_mode,
  so that the tester controls the reset of the clk domain.
- Every clock gate is an ICG cell behind ``pfe_clock_gate`` with its test
  enable on ``scan_en``. All gated registers shift while ``scan_en`` is 1,
  and in capture the gates follow their functional enables.
- The macros are not on the chains and are tested by MBIST.

5.2 Shift and capture
---------------------

The tester holds the pins as given in the table below. The periods are
those of the shift and capture timing modes.

==========  =================  ====================
Pin         Shift              Capture
==========  =================  ====================
test_mode   1                  1
scan_en     1                  0
trst_n      0                  0
rst_n       1                  1
tck         0                  0
clk         10,000 ps period   1,111 ps period
==========  =================  ====================

Every chain shifts on the rising edge of ``clk``. The scan inputs and
``scan_en`` are applied within 40% of the period after the rising edge,
and the scan outputs are valid from 60% of the period until the next
rising edge. ``scan_en`` changes between shift and capture in a cycle at
the shift period. The shift mode times its paths to every SE pin and to
the test enable of every clock gate with that budget, and the capture mode
holds it at 0. ``scan_en`` must therefore change between the rising edge
of ``clk`` and 4,000 ps after it. The slacks of its paths in the shift
mode are given in the table below (run ``full-9``, on the sign-off
extraction).

=============  ===============  ================  ================
Corner         Setup, SE pins   Hold, SE pins     Hold, clock gates
=============  ===============  ================  ================
SS             +708.1 ps        +39.4 ps          +147.3 ps
TT             +779.4 ps        +22.4 ps          +104.2 ps
FF             +818.3 ps        +16.3 ps          +77.2 ps
=============  ===============  ================  ================

The 9,694 SE pins and the test enables of the 131 clock gates are timed.
The worst setup path ends at the falling-edge tdo register, which has half
a cycle after the budget, and the setup slack at the clock gates is at
least +5,072 ps. The figures come from ``scripts/scan_en_timing.tcl``.

The tdo register at the head of chain 0 takes ``scan_in[0]`` on the falling
edge, half a cycle before the first rising-edge flop takes it from there,
so it adds no shift cycle and chain 0 has one shift cycle fewer than it
has flops. Because ``scan_en`` changes before the falling edge, this flop
captures its functional input from the falling edge of the first capture
cycle, and the falling edge of the first unload cycle loads it with
``scan_in[0]`` again before its last capture is shifted on. Its captures
are therefore not observed at ``scan_out``.

5.3 Chain definitions
---------------------

``flow/scan_chains.tcl`` traces every chain in the final database from
``scan_in`` to ``scan_out`` and writes two files to the reports folder.
``scan_chains.txt`` is read by the project's checks. It gives one line per
element with its position, the inversion at its output, its cell, its
clock tree and its instance. ``scan_chains_tester.txt`` is the tester's
copy. Each of its lines is a record whose first word names the kind. The
fields of each kind are given in the table below, in their order.

==========  ==================================================================
Record      Fields
==========  ==================================================================
procedure   name, period, test_mode, scan_en, trst_n, rst_n, tck,
            scan_in_by, scan_out_from
chain       chain, scan_in, scan_out, flops, lockups, shift_cycles,
            output_inversion, first_pin, last_pin
element     chain, position, kind, cell, scan_clock, edge, inverts, parity,
            func_clock, instance
==========  ==================================================================

The fields that need a definition are given below. Instance and pin names
are given as in the database, with the brackets of bus indices escaped, as
SDC expects them.

================  ============================================================
Field             Meaning
================  ============================================================
name              shift or capture
period            clk period in ps
scan_in_by        latest scan_in change in ps after the rising edge of clk
scan_out_from     earliest scan_out strobe in ps after the rising edge of clk
first_pin         the pin that the scan input drives
last_pin          the pin that drives the scan output
position          place in shift order, 0 next to the scan input
kind              flop or lockup
scan_clock        the clock at the element with test_mode at 1
edge              rise or fall for a flop, low or high for a lockup latch
                  (the clock level at which it is open)
inverts           1 when the element's scan output is the inverse of its
                  stored value, which holds for every flop because SDFH and
                  SDFL have only QN
parity            inversions from the scan input to the element's input, so
                  the stored value is the scan input bit XOR parity
func_clock        the clock at the element with test_mode at 0, which is tck
                  for the TAP registers behind ``pfe_clock_mux``
================  ============================================================

The shift cycles of a chain count the rising-edge flops, and a falling-edge
flop adds a cycle only when another falling-edge flop follows it. The
output inversion is the parity at the scan output. A chain of an even
number of flops with no inverters between them has none.

The chain check (``make own-chains``) traces the chains again on its own
and compares both files with the database. The elements must appear in the
same order, and in the tester's copy the kind, parity and flop edge of
every element and the length, latch count, shift cycles, output inversion
and end pins of every chain must match. Its self-tests put an inverter in front of
element 10 of chain 5, in memory, which only the parities can detect, and
read a tester's copy that is cut short
(``tests/cases/scan_chains_tester_unreadable.txt``).

5.4 Scan inputs in capture
--------------------------

With ``scan_en`` at 0 every scan flop takes its D input, so the SI pins
that the scan inputs drive are unused in capture. Each scan input drives
exactly one pin, the first pin of its chain. In the capture mode the path
from ``scan_in[0]`` to the tdo register has only half of the capture
period after its 40% budget, which is too short at the SS corner. The
capture mode may therefore carry a setup false path from each scan input to
the SI pin that it drives, and ``make own-capture`` is its proof.

The proof is a gate-level simulation of the final netlist in two runs
that differ only in ``scan_in`` while ``scan_en`` is 0. The phases are
given in the table below.

=======  ====================  =======  ===================================
Phase    Cycles                scan_en  scan_in
=======  ====================  =======  ===================================
load     longest chain         1        pseudo-random, the same in both runs
capture  8                     0        new random values at 40% and 80% of
                                        every cycle in one run, 0 in the
                                        other
unload   longest chain + 2     1        0
=======  ====================  =======  ===================================

``scan_en`` changes at 40% of the cycle, the latest that section 5.2
allows, so the tdo register at the head of chain 0 captures with its SI pin
toggling and is loaded again by the first unload shift before its last
capture moves on. Its captures are never observed, so for that register
the proof only shows that nothing else sees them. The macros are filled with random data when
the load is complete, because they read and write unknown data while the
chains are still unknown. The test passes when the following hold.

- ``scan_out`` is the same in both runs in every cycle, bit for bit in four
  states. It shows every chain's captured contents during the unload.
- No ``scan_out`` bit is unknown from the first capture cycle on.
- Every chain unloads something other than a plain shift of the load, so
  the chains did capture.
- ``scan_in`` changed while ``scan_en`` was 0.

Its self-test raises ``scan_en`` in the third capture cycle of both runs,
so the random scan inputs are shifted in and the runs must differ. The
simulation has zero delay and uses cell models built from the Liberty
functions, so it proves that the scan inputs cannot reach the captured
state and says nothing about timing. Functional inputs are held at 0 and
``rst_n`` at 1 in both runs.

5.5 Result summaries
--------------------

The scan and MBIST checks write a short summary into their work folder
(``build/own`` by default) for the hand-off. ``scan_summary.txt`` has one
line per chain with its ports, flops, lockup latches, shift cycles, output
inversion and the result of each of the two patterns below. Both are
shifted through every chain without a gap, and every bit is compared at
``scan_out``.

=======  ====  ===========================================================
Pattern  Bits  Content
=======  ====  ===========================================================
flush    64    0011 repeated
shift    64    12-bit marker with the chain number, then pseudo-random bits
               that differ per chain
=======  ====  ===========================================================

``mbist_summary.txt`` gives the result of the clean run and the clk cycles
from the request until done is read through the TAP. For each macro it lists the accesses on the write
port and on the read port during the test, which must be exactly five per
row (March C-). For each planted fault it lists the macros whose fail
flags were set, which must be the planted one alone. The self-test of the
access count holds the read enable of ``u_tracker_ram`` at 0 through the
bench option ``+block_read=NAME``, and the count must then fail on that
read port alone. The option forces the whole enable net, which the other
macros share in pairs.

6 Design review findings
========================

The findings of the Gauja-PFE Design Review that the test logic answers
are listed below with the section that describes the fix.

=======  ==================================================  ============
Finding  Fix in the test logic                               Section
=======  ==================================================  ============
R4       project two-port models with a stated mask          2.6
         polarity and read-during-write result
R6       request and instruction gated by ``tap_enable``,    3.2, 4
         minimum length of ``trst_n``
R7       one-shot acknowledged start, accepted only when     2.4, 2.5
         idle, ports closed during the test, state cleared
         before they reopen, no restart after a reset
S5       full idle condition on ``core_idle``, trusted from  2.4
         the fourth cycle of ``mbist_hold``
S6       ``tap_enable`` is one controller flop that sets a   3.2
         full tck cycle after Test-Logic-Reset
=======  ==================================================  ============
