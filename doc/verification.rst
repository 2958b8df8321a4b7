==============================
Gauja-PFE Verification
==============================

Gauja-PFE is verified by one self-checking testbench, ``gauja_pfe_tb``,
written from the Gauja-PFE Interface and the Gauja-PFE Test Logic documents.
The block stands once as ``dut`` with its default parameters. The bench
drives the west port as a host, the east port as the flit layer with a
remote memory behind it, and the north port as a TAP controller. A
reference model checks every answer at the west port, and each agent checks
the rules of its own port. The bench is built by Verilator with
``--binary --timing`` and runs once per entry of the run table in
section 5, each entry with ``+period_ns=1.111`` added.

1 Testbench
===========

1.1 Structure
-------------

The bench is made of the files below, one module or package each.

=======================  ===================================================
File                     Contents
=======================  ===================================================
tb/gauja_pfe_tb.sv       clocks, host, port monitor, test sequences
tb/pfe_ref_model.sv      reference model and west port scoreboard
tb/pfe_flit_model.sv     flit layer and remote memory at the east port
tb/pfe_tap_agent.sv      TAP driver with a reference model of the TAP
tb/pfe_tb_pkg.sv         packet fields, register offsets, remote data,
                         random numbers, verdict
=======================  ===================================================

The project's macro models (models/fakeregfile_*.sv) stand for the macros
in every run. The bench reads no input file. Every stimulus comes from its own
generators, seeded by ``+seed`` (default 1), so a run repeats exactly.

1.2 Timing of stimulus and sampling
-----------------------------------

Every input of the clk domain changes at the falling edge of ``clk``. All
agents sample at a strobe a quarter period before the rising edge, where
inputs and outputs hold the values that the rising edge takes. A transfer
is counted in the cycle whose rising edge sees valid and ready high. Cycle
numbers in messages and figures count these strobes. The TAP is driven at
20 ns per ``tck`` period, with ``tms`` and ``tdi`` set after the falling
edge and ``tdo`` sampled just before the rising edge. ``tck`` stops between
scans, and the gaps between scans are random, so that ``tck`` edges fall at
every phase of ``clk``.

Both resets are asserted at the start. ``trst_n`` falls two cycles after
time zero, so that a two-state simulator sees the edge of the asynchronous
reset. No output is judged before the reset has acted. The reference model
arms itself at the first cycle in which ``e_active`` is low and ``rst_n``
has been low for three cycles, and the flit layer model waits for that.

1.3 Verdict
-----------

A run ends with ``BENCH PASS`` when every check held. The first failed
check prints ``BENCH FAIL:`` with its reason and the cycle, and ends the
run. Every wait has its own time-out, and a watchdog ends any run after
400,000 cycles.

2 Reference model
=================

2.1 Remote memory
-----------------

Each 64 B line of the remote memory holds data that is a function of its
line address and of a version number. A test raises the version of a line
to model a remote write. The flit layer model answers a read with the
version that the line had when its ``e_req`` was seen. Data that the block
must drop (stray and repeated beats) is the bitwise inverse of real data,
so a wrongly taken beat shows in the response check.

2.2 Answers and order
---------------------

The model decodes every transferred request packet and keeps one queue of
open reads per ID and one queue of configuration and error answers. Each
response beat is checked as follows:

- A data beat must belong to the oldest open read of its ID, carry the next
  line of that read in request order, and carry the next beat of that
  line. The four beats of a line must be four consecutive transfers.
  Lines of different IDs may come in any order and interleave between
  lines, as section 2.3 of the interface allows.
- The data must be the remote data of that half line in a version no older
  than the floor of that line when the read was accepted (section 2.3), and
  no newer than the present version.
- ``w_rsp_last`` must be high exactly on beat 3 of the last line.
- No read request may be accepted while 64 are open, counted from the
  transfer of the request to the transfer of its last beat.
- A configuration or error answer must be the oldest such answer, with its
  packet's ID and status, and ``w_rsp_last`` high. The bench takes
  ``w_rsp_beat`` 0 for every single-beat answer.
- Once ``w_rsp_valid`` is high, it and every response output must hold
  until the beat is taken.

A packet is malformed under the rules of section 2.1 of the interface, and
then expects one error answer with zero data. The waiting bound between IDs
(section 2.4 of the interface) needs the cycle in which a line is ready,
which the ports do not show, so it is checked in the directed case of
section 7.5 and not by the model.

2.3 Data that may be old
------------------------

The model keeps a floor version per line. A read accepted after the floor
was raised must return data at least that new. The floor of every line is
raised to the present version after a reset of the clk domain, after every
memory test, and for a FLUSH when its answer is seen. A FLUSH takes the
versions of the time it was accepted. A test raises the floor of single
lines where it knows that no copy can remain (a line read by demand, whose
copy has ended, with prefetch disabled). Between these points a read may
return either version, as section 5.2 of the interface allows.

2.4 Registers
-------------

The model checks every configuration read as given below. The bench marks
the block as quiet once every read and return has ended, no speculative
read has appeared for 64 cycles and the flit layer has stopped granting
credits. The counters and STATUS are then exact.

=============  ==========================================================
Register       Check
=============  ==========================================================
CTRL           the masked value of the last write accepted before the
               read, or of a write accepted after it and answered first
FLUSH          zero
STATUS         quiet: credits held by the flit layer's count, nothing in
               flight, no open request. Otherwise unused bits zero,
               credits at most 64, entries at most IFT_ENTRIES + 2
PARAMS         0x4750 and RET_CREDITS 8, IFT_ENTRIES from 24 to 48 and
               the same on every read
DEMAND_READS   quiet: twice the lines of every read accepted since reset.
               Otherwise at least the value of the reads fully answered
               and at most that of the reads accepted, never falling
BUFFER_HITS    at most DEMAND_READS, never falling
SPEC_READS     at most the east reads seen, never falling
DROPPED_BEATS  quiet: the stray and repeated beats sent since reset
MALFORMED      quiet: the malformed packets accepted since reset
=============  ==========================================================

When DEMAND_READS, BUFFER_HITS and SPEC_READS are read in one quiet period,
DEMAND_READS minus BUFFER_HITS plus SPEC_READS must equal the east reads
seen since reset, since every east read is either a demand read that found
nothing to merge with or a speculative read.

2.5 East reads and prefetch depth
---------------------------------

The model counts the east reads and knows the lines that open reads still
need. An east read of any other line is speculative. After a CTRL write
that disables prefetch has been answered, and from 64 cycles after the
Update-DR of a memory test until the test ends, every east read must fetch
a needed line. The 64-cycle margin lets speculative reads that were already
queued drain.

The prefetch depth is checked on four sequential streams of six 512 B reads
each, 1 GB apart, at depths 0, 1, 2, 4, 8 and 15. At depth 0 no speculative
read may be sent. Otherwise every speculative read must lie in a stream
trained so far, at most the depth past the stream's last line, and at a
depth of 4 or more each new stream must get at least one. The interface
gives the depth as an upper bound, so a design that stops short of it
passes.

2.6 Reset
---------

``e_active`` must fall within 8 cycles of ``rst_n`` and never fall without
it. While it is low, ``w_req_ready``, ``w_rsp_valid`` and ``e_req_valid``
must be low. Transfers between ``rst_n`` falling and ``e_active`` falling
are discarded by the reset, so the model ignores them. A reset empties the
model's queues and returns its register model to the reset values.

3 Flit layer model
==================

The flit layer model obeys the rules below and checks the block's side of
each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule of the flit layer
     - Check of the block
   * - grants at most one request credit per cycle, up to a limit of at
       most 64 granted and unused
     - a read only with a credit granted in an earlier cycle, so a credit
       is never used in the cycle it arrives
   * - sends a read's two beats at least a round trip after its
       ``e_req``, in either order, interleaved with other reads, one beat
       per cycle
     - a tag from 0 to IFT_ENTRIES + 1, never reused before both beats of
       its read have been sent, and no second read of a line while one is
       in flight, unless a FLUSH was accepted before the new read and
       answered after the old one was sent
   * - sends a beat only with a return credit in hand
     - RET_CREDITS pulses after ``e_active`` rises, then one pulse per beat.
       A pulse is due two cycles after its beat, or one cycle after the
       deadline of the pulse before it if that is later. A pulse that no
       beat earned fails.
   * - while ``e_active`` is low, sends nothing, clears both pools, keeps
       each old read for its round trip and then discards it
     - no return credit while ``e_active`` is low, and ``e_req_credit``
       pulses given in reset (on purpose, in the reset run) are not counted
       by the block
   * - after ``e_active`` rises, grants no request credit until every old
       read has been discarded
     - checked on the model itself, where a grant before the last old
       read's round trip has passed fails the run

The round trip, the order of beats, the gap between a read's halves, the
credit limit and the rates of grants and beats are set by each test, and
drawn at random in the random and reset runs. A test can also hold the
returns of chosen lines until it releases them, and can limit the flit
layer to an exact number of further request credits. On request the model sends
beats that the block must drop: tags above IFT_ENTRIES + 1, free tags inside
the table while nothing is being looked up, and a second copy of a half that
has landed while the other half has not. Free tags are walked in turn, with
the other half on each pass, so two passes send both halves of every tag.
A test can also place a beat in a chosen cycle, either as a stray on a free
tag or as the own beat of a read expected on that tag in that cycle, and
can ask for a copy of a landed half in the cycle after its read completes
(section 7.6).

The plusarg ``+flit_rule_off`` makes the model break the last rule of the
table, to show the fault of Gauja-PFE Models, section 5.1. Request credits
are then granted from the first cycle after ``e_active`` rises without
waiting for the old reads, and the beats of the old reads still come back
after their round trip. The model discards the next beat of each tag and
half that an old read still owes, as a flit layer that tells old returns by
tag and half alone would. On a shared tag the far side sends the old beat 1
ahead of the new one, but holds the old beat 0 back until the new read's
beat 0 has come, so the old beat 0 reaches the block as the new read's
data. The grant check of that rule then prints its message once after each
reset and does not end the run. The switch is off by default.

4 Host model
============

The host keeps ``w_req_valid`` and the packet steady until the packet is
taken, except across a reset of the block, drives noise on ``w_req_pkt``
while ``w_req_valid`` is low, and leaves gaps between packets at a set rate. It drives ``w_rsp_ready`` high,
at a random rate, or low for as long as a test holds it. Configuration
packets carry noise in every field that the interface says is ignored.

A port monitor counts response transfers and east reads for the figures.
It also counts memory tests from the ports: a memory test keeps
``w_req_ready`` low on an idle block for over a thousand cycles, so a
closure of ``w_req_ready`` that lasts 64 cycles while nothing is open, and
ends with ``w_req_ready`` high again, is counted as one test. A reset cuts a
closure without a count.

A memory test on an idle block must keep ``w_req_ready`` low for 1,289
cycles, one cycle either way. This is the time for which ``mbist_hold`` is
high in the steps of Gauja-PFE Test Logic, section 2.2: the cycle in which
the request is taken, the 3 cycles before ``core_idle`` is trusted, the
1,284 cycles of the March elements and their drain, and the cycle of
``mbist_clear``. The walk covers the 128 rows of the largest macro whatever
the size of the others, so the length does not depend on the macro. The
port may follow ``mbist_hold`` by a cycle at either end. The length is
checked on every test of an idle block, in the mbist, mbist_fault and tap
runs.

5 Runs
======

The runs are listed below with what each covers. R1 to R7 are the findings
of the first design review and S1 to S6 the cases of the second review, as
numbered in the Gauja-PFE Design Review.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Coverage
   * - test=workload
     - 512 B reads on sequential and 4 KB strided streams at a round trip of
       2 x IFT_ENTRIES, then 128 B reads at a 2 KB stride. Full rate on both
       (R3, S3).
   * - test=latency
     - eight uncontended 128 B reads at scattered addresses, halves in
       either order
   * - test=random,seed=1 and test=random,seed=2
     - twelve epochs of random traffic with random flit layer and host
       settings: one ID or many, hot lines read by several IDs, streams that train
       the stride detector, eight addresses on one set, random addresses up
       to the top of the address space, configuration and malformed packets,
       remote writes and FLUSH. Every third epoch crowds a few sets with
       slow returns and a slow host. Then P, Q, S on one set (R1), 128 B and
       512 B requests back to back (R2), requests with the host holding
       ``w_rsp_ready`` low, on distinct lines and on one common 512 B block,
       the waiting bound with 59 heads (section 7.5), and the slot walk
       of section 7.1 up to 64 open requests.
   * - test=config
     - every register at reset, CTRL writes with every bit, malformed
       packets of every kind and 1,100 more in a burst, writes to read-only registers, configuration
       packets among reads, a line changed remotely between two reads,
       prefetched lines changed remotely before a FLUSH (S1), the
       prefetch depth (section 2.5), sixteen streams with random strides
       (section 7.3), the reuse of an unused prefetched line
       at each even line position (section 7.2), and a demand read of the
       set whose way 1 a speculative read has just taken
   * - test=returns
     - every tag of the table before its first use, stray tags above the
       table and repeated halves among traffic, every free tag inside
       the table in turn, and both halves of every tag after a reset that
       cut reads in flight with none or one of their halves landed, each
       dropped, counted and credited (R5). A stray on the tag that a lookup
       takes, in the cycle of that lookup, and a copy of a landed half in
       the cycle in which its entry is given out again, must be dropped,
       while a read's own beat in the cycle in which it is sent is taken
       (section 7.6).
   * - test=reset
     - rst_n alone at 4 cycles and longer from ten random traffic states, a
       request waiting in reset and taken in the first cycle after it,
       request credit pulses during reset, the return credit pulses after
       each reset (R3, R5, S2). rst_n in each of the 24 cycles after the
       Update-DR of a start, a start written while rst_n is held (R7), and
       MBIST_STATUS read while rst_n is held.
   * - test=tap_reset
     - traffic with ``trst_n`` held and ``tck`` stopped (R6), ``trst_n``
       pulses followed by the first ``tck`` edges (S6), ``trst_n`` at 20 ns
       in mid-traffic, mid-scan and during a memory test, and both resets
       together in mid-traffic and during a memory test (R7)
   * - test=mbist
     - a memory test on an idle block after remote writes to buffered
       lines, with the length of section 4, then traffic (R4, R7), a test
       requested in mid-traffic, a test requested while the host holds
       responses in staging (S5), and rst_n during a test (R7)
   * - test=mbist_fault,sram_fault=u_staging_ram2 and
       test=mbist_fault,sram_fault=u_tag_ram1
     - a fault in one macro, whose fail flag alone must be set
   * - test=tap
     - transition tour of the TAP controller with compact response
       checking, every instruction code and its register length, IDCODE
       and BYPASS shifted on ``clk`` in test mode, and the handshake of
       section 6.2 (R7)

The plusargs list for the run table is, in order: ``+test=workload``,
``+test=latency``, ``+test=random +seed=1``, ``+test=random +seed=2``,
``+test=config``, ``+test=returns``, ``+test=reset``, ``+test=tap_reset``,
``+test=mbist``, ``+test=mbist_fault +sram_fault=u_staging_ram2``,
``+test=mbist_fault +sram_fault=u_tag_ram1`` and ``+test=tap``.

The run ``+test=reset +flit_rule_off`` (section 3) is not in the table,
because it must fail. It is made in every CI run by ``make bench-rule-off``,
which passes only when the run fails on old data (section 9.1).

6 TAP tests
===========

6.1 Transition tour
-------------------

The TAP controller and its registers are modelled in the bench. The tour
takes each of the 32 transitions of the controller once, and after each one
applies the shortest ``tms`` sequence whose ``tdo`` response tells the state
reached from every other state with the same registers. This follows the
checking of communicating automata in "Testing of interacting discrete
systems" (chapter 4, section 4.1). Run-Test/Idle, Update-DR and Update-IR
differ only by the update itself, so they are identified as one state, and
the update is checked by its effect on the next scan. The instruction codes
shifted during the tour are chosen so that no rotation of them is
MBIST_START, so the tour starts no memory test.

The responses of each transition and its identifying sequence are
compressed into a CRC-32 signature and a count of ones, and compared with
the model's at the end of each segment, after the signature analysis of
"Methods of compact testing and self-diagnosis of digital devices"
(chapter 1). A mismatch names the transition that caused it. Every
instruction code is then loaded and a pattern and its inverse are shifted
through the selected register, so that each bit of each register is seen
at 0 and at 1, a set of responses with no constant column (chapter 3 of the
same work). Outside the tour every ``tdo`` bit is compared with the model.

6.2 Handshake between the TAP and the clk side
----------------------------------------------

The TAP side and the clk side of a memory test are two communicating
automata. Following "Testing of interacting discrete systems" (chapter 3,
section 3.4.1), each state of the pair is reached from a reset by a fixed
sequence, each input is then applied once, and the pair must settle, with
``busy`` low and no further test started. Inputs may reach both sides in
the same window (chapter 4, multiple stimulation), as when both resets are
asserted together. The expected outcomes are given below (done, aborted,
tests counted after the input).

=========  =============  =============  =============  =============  =============
State      MBIST_START 1  MBIST_START 0  trst_n         rst_n          both resets
=========  =============  =============  =============  =============  =============
idle       1, 0, 1        0, as before,  0, as before,  0, as before,  0, as before,
                          0              0              0              0
pending    1, 0, 1        1, 0, 1        0, 1, 0        0, 1, 0        0, 1, 0
running    1, 0, 1        1, 0, 1        0, 1, 1        0, 1, 0        0, 1, 0
done       1, 0, 1        1, 0, 0        0, 0, 0        1, 0, 0        0, 0, 0
=========  =============  =============  =============  =============  =============

A pending test is held by a response that the host does not take. In the
running state a trst_n ends the closure early, which counts once. Where
rst_n meets a start in the crossing (the reset run), the specification
does not fix the outcome. The bench then accepts either an aborted request
with no test after the reset, or exactly one test that completes.

6.3 Test mode
-------------

In test mode the TAP registers are clocked from ``clk`` and the controller
state stays on ``tck`` (Test Logic section 3.1). The tap run loads IDCODE
and then BYPASS, moves the controller to Shift-DR on ``tck``, raises
``test_mode`` and parks ``tck`` high. Over 48 ``clk`` cycles ``tdi``
carries a random pattern and ``tdo`` is compared with the model before
every rising edge of ``clk``, so the captured value and then the pattern
must come out at one bit per ``clk`` cycle. ``tck`` is parked high because
a clock select that passed ``tck`` as well would then hold the registers
still. The bench lowers ``tck`` before ``test_mode`` falls, so that the
select makes no edge, and shifts eight more bits on ``tck`` before leaving
through Update-DR. ``scan_en`` stays 0.

7 Directed cases
================

7.1 Slot walk
-------------

The walk fills the 64 open requests of section 2.3 of the interface one at
a time, and runs a 512 B request at every fill level from 1 to 63 open. It
starts after a reset, with prefetch disabled, and the flit layer grants
request credits only as the test asks.

- A 128 B request whose two east reads the flit layer holds stays open
  throughout. Requests with its ID park behind it, since none of them can
  be answered before it.
- At each level a 512 B request with another ID gets credits for its first
  line only. Its first line must be answered while its third half waits
  in lookup for a credit. It then gets six credits and must complete.
- One more 256 B request is then parked. Parked requests come in groups of
  six on one 256 B block, so each later request of a group hits the lines
  of the first and no line reaches 7 pending copies. Blocks are placed on
  their own sets so that no tag of a group is replaced.
- With 64 open, a further request must not be accepted for 200 cycles. The
  held reads are then released and every request must drain in order.

7.2 Reuse of an unused prefetched line
--------------------------------------

A miss with no FREE line takes the lowest VALID line that no demand read
has used (Specification section 4.3). For each even line position p from
2 to 62 the config run builds the following state from a flushed buffer.

- A stream is trained with prefetch disabled by four 128 B reads 4 KB
  apart, which are answered and freed.
- A held 128 B request takes lines 0 and 1, and requests parked behind it
  take lines 2 to p - 1.
- Prefetch is enabled with a depth of 1 until the one speculative read of
  the stream has returned into line p, then disabled again.
- More parked requests take lines p + 1 to 62, on sets other than that of
  the prefetched line and with no repeated stride.

Line 63 is then the only FREE line. A 128 B miss must send both of its east
reads within 40 cycles of its transfer, its second half on the prefetched
line, instead of waiting for the held request.

7.3 Stride training
-------------------

Sixteen streams are trained together with prefetch disabled, each by four
interleaved 128 B reads in its own 4 MB region, from a random start with a
random signed stride of 1 to 2,047 units of 128 B. Prefetch is then enabled
at a depth of 1 on an idle block, so that no speculative read is dropped
for want of a line, an entry or a credit. Each stream must send the first
64 B line of the request it predicts, and there must be exactly 16
speculative reads. The run does this four times.

The region bits above the round and stream number are random, and bit 23
of the 128 B address (byte address bit 30) is 0 in rounds 0 and 2 and 1 in
rounds 1 and 3. Each round starts 16 new regions, which replace all 16
streams whatever order the replacement takes, so the exact match of every
stream is trained with each value of that bit.

7.4 Returns after a reset
-------------------------

The returns run fills every tag of the table with reads whose halves land
150 to 270 cycles after their request, and asserts ``rst_n`` when some
reads have one half landed and the rest none. After the reset the flit
layer sends a stray beat on both halves of every tag before it grants any
request credit. All of them must be dropped and counted, and STATUS must
read no entry in flight when the block is quiet.

7.5 Waiting between IDs
-----------------------

The interface leaves the order between IDs free and bounds the wait of a
ready line (Interface section 2.4). Readiness is not seen at the ports, so
the random run checks the bound in a case where every line's readiness is
known, built as follows.

- The host holds ``w_rsp_ready`` low, prefetch is disabled, and five 512 B
  requests of their own IDs read one block. Their 20 lines fill the 16
  staging lines, so no further line can be queued.
- 59 requests of 256 B, each with its own ID, follow in groups of six on
  one block. Blocks lie on sets of their own, at most two to a set, and no
  line reaches 7 pending copies. With the fillers they make 64 open
  requests, so the slots at the top of the range are in use.
- 100 cycles after the last return, the host takes responses, and the ID
  and cycle of beat 0 of every line are recorded in port order. All 118
  lines of the heads must be sent.

The first line of every head is ready when the host opens. The second is
ready at most 8 cycles after the first is queued, and so no later than 8
cycles after the first line's beat 0, where its window starts. A later
start can only leave lines out of a window. In each window the first 16
lines are skipped as possibly queued before the line was ready, and no
request may send two of the lines that follow. Each ID has one request, so
at most 63 lines follow the skipped ones and the figure of 79 needs no
separate check. The run prints the longest wait seen.

7.6 Beats next to an allocation
-------------------------------

A read is in flight from the cycle in which ``e_req_valid`` is high
(Interface section 3.2), and its in-flight entry is taken by the lookup of
the cycle before (Specification section 4.2). A beat on that tag in the
lookup cycle must therefore be dropped and counted, and a beat in the
cycle of ``e_req_valid`` belongs to the new read. The returns run places
beats on both sides of this edge with prefetch disabled, as listed below.

- With a round trip of 10 cycles, the cycles from the transfer of a 128 B
  request to the east reads of its two lines are first measured on an idle
  block (4 and 5 with the default sizes). Identical requests then get one
  beat on the tag of each line, placed by these leads.
- A stray beat, with data that the block must drop, is placed in the cycle
  before each read, first on tags 0 and 1 of an empty table and then on
  the two top tags while held reads fill every other entry.
- The read's own beat is placed in the cycle of each read, and must be
  taken.
- With a round trip of 3 x IFT_ENTRIES cycles and 60 reads of 512 B back
  to back, lookups wait for entries, so each entry is given out again at
  the edge at which its second beat is written. The flit layer sends a
  copy of a landed half, beat 0 and beat 1 in turn, in the cycle after
  each of the first 16 completions.

The flit layer model confirms every placement against the next east read
on the tag, and the run fails if a stray or copy did not come in the cycle
before that read, or an own beat in its cycle. The responses are checked by
the reference model. DROPPED_BEATS is read while the block is quiet, once
after the placed beats and once after the copies.

8 Figures
=========

The runs print the figures below. The bench fails a run whose figure
misses its limit.

.. list-table::
   :header-rows: 1
   :widths: 32 12 10 46

   * - Figure
     - Run
     - Limit
     - Measured from
   * - rsp_beats_per_kcycle
     - workload
     - >= 999
     - response transfers in a 4,000-cycle window after 600 cycles
   * - east_reads_per_kcycle
     - workload
     - >= 499
     - east reads in the same window
   * - strided_rsp_beats_per_kcycle, strided_east_reads_per_kcycle
     - workload
     - >= 999, >= 499
     - as above, with 128 B reads at a 2 KB stride
   * - req_to_east_cycles
     - latency
     - <= 6
     - request transfer to the first ``e_req`` of that request, worst of
       eight
   * - ret_to_rsp_cycles
     - latency
     - <= 8
     - the return beat that completes a 128 B line to the first cycle of
       ``w_rsp_valid`` for it, worst of eight
   * - mbist_cycles
     - mbist
     - <= 19,999
     - the Update-DR of MBIST_START to the cycle in which ``w_req_ready``
       is high again after the test

9 Checks seen to fail
=====================

Each check was made to fail once by a bad input planted in a scratch copy
of the bench, one per run, with the message given. The copy is not kept.
The bad input of the row "old return after reset" is the switch of
section 3 instead, which stays in the bench, and that run is repeated in
every CI run (section 9.1).

========================  ============================  ===========  ========================
Check                     Bad input                     Run          Message begins
========================  ============================  ===========  ========================
response data             one data bit flipped          workload     model: ID ... data
beat order                beat number changed           workload     sends beat
last flag                 last inverted                 workload     has last
ID order                  ID changed inside a line      workload     data beat for ID
answer status             read answered as write        config       answer status
answer data               data bit in a write answer    config       carries data
single-beat answer        last low on an answer         config       single-beat answer
CTRL value                bit 4 flipped                 config       CTRL reads
PARAMS value              bit 9 flipped                 latency      PARAMS reads
STATUS when quiet         bit 0 flipped                 config       STATUS reads
counter when quiet        DEMAND_READS bit flipped      config       counter 0x10
east read balance         one east read counted twice   config       ... differs from
outputs held              data changed while held       random       changed before
ports quiet in reset      w_req_ready high in reset     reset        port active in reset
e_active falls            e_active seen high            reset        did not fall
no speculation            speculation off throughout    random       speculative east read
dropped beats             one more beat expected        returns      counter 0x1c
request credit            one grant not counted         random       without a request credit
tag range                 table taken as 8 entries      workload     outside 0 to
tag reuse                 tags held 8 cycles longer     workload     reused before
one read per line         lines compared on bits 41:4   workload     second east read
return credit late        one pulse ignored             workload     not granted
return credit unearned    one beat not owed             workload     no beat earned
return credit in reset    pulse seen in reset           reset        while e_active is low
flit layer rule (S2)      grants with old reads out     reset        before the old reads
old return after reset    ``+flit_rule_off``            reset        model: ID ... data
tdo bit                   one tdo bit inverted          tap          tap: tdo
tour signature            one bit inverted in the tour  tap          transition ... signature
test outcome              a fail flag forced            mbist        no fail flag
failing macro             the next macro expected       mbist_fault  expected only fail flag
no test started           a start during the S6 round   tap_reset    closed the ports
handshake closures        two tests expected            tap          closed 1 times
full rate                 round trip 3 x IFT_ENTRIES    workload     below full rate
latency limit             east reads seen 5 late        latency      latency over the limit
memory test length        limit set to 1,000            mbist        memory test took
watchdog                  limit set to 3,000 cycles     random       watchdog
drain time-out            returns held                  returns      not drained
first access after reset  rise cycle moved by one       reset        request after reset
e_active without rst_n    e_active seen low once        workload     fell without rst_n
prefetch depth            window one line shorter       config       beyond depth
wait time-out             one wait cut to 5 cycles      returns      not seen within
open request limit        limit taken as 63             random       model: read request
64 open, request waits    one request fewer parked      random       request accepted with
first line alone          five credits instead of six   random       the rest of the request
prefetched line reused    limit cut to 1 cycle          config       a miss waited
tdo in test mode          pattern inverted in model     tap          tdo ... in test mode
predicted line            five strides instead of four  config       no speculative read
status in rst_n           status taken with bit 2 set   reset        MBIST_STATUS ... during
stray placement           lead one cycle short          returns      lookup edge
copy placement            round trip of 10 cycles       returns      reuse edge
========================  ============================  ===========  ========================

The mutation check of the sign-off run left three mutants alive in its run
fn1, and a later run one more in pfe_mbist. The checks below were added or
extended for them. Each mutant was applied by hand to a scratch copy of the
RTL outside the repository, and the bench was seen to fail on it as given
and to pass on the design.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 12 14

   * - Mutant
     - Effect at the ports
     - Check
     - Run
     - Message begins
   * - ``above_last[45]`` of pfe_rsp_sched stuck at 1
     - slot 45 is chosen again while heads in other slots wait
     - waiting bound (section 7.5)
     - random, both seeds
     - wait bound: ID
   * - bit 1 of the constant 41 inverted in ``6'(s) > last_index`` of
       pfe_rsp_sched, so slot 41 counts as above slots 41 and 42
     - slot 41 is chosen again, or ahead of slot 43, while other heads
       wait
     - waiting bound (section 7.5)
     - random, both seeds
     - wait bound: ID
   * - train address bit 23 (packet bit 42) stuck at 0 in the exact match
       of stream 11 in pfe_stride
     - a stream whose addresses have byte address bit 30 set stays at
       confidence 1 and sends no speculative read
     - predicted line (section 7.3)
     - config
     - no speculative read
   * - bit 2 of ``address`` inverted in ``address == 7'd0`` of pfe_mbist,
       so both descending elements end at row 4
     - rows 0 to 3 of every macro miss elements M3 and M4, and the ports
       open 16 cycles early
     - memory test length (section 4)
     - mbist
     - memory test closed

The two mutants of pfe_rsp_sched were first caught by a round-robin check,
which required exactly one line of every other head between two lines of
one head. That was stricter than the interface, which leaves the order
between IDs free, and the check was replaced by the waiting bound of
section 7.5. Both mutants lie outside what the interface allows, because a
slot chosen twice while a ready line waits makes one request send two
lines after the queued ones. Both were applied again to scratch copies of
the RTL and fail the new check in both random runs, and the mutation check
of the sign-off command, which draws both again, sees them caught by it in
the random run with seed 1.

9.1 Old return after reset in CI
--------------------------------

``make bench-rule-off`` builds the bench with Verilator into
``build/bench_rule_off`` from the top, files, defines and include folders of
the bench entry of ``design.json``, with the macro models and the kit cell
models of Gauja-PFE Project Checks, section 3.1. It runs the bench once with
``+test=reset +flit_rule_off +period_ns=1.111`` and reads the log. The
bench ends a failed run with exit code 0, so the failure is read from its
``BENCH FAIL`` line. The target passes only when the run fails, by that line
or by a non-zero exit, and the response data check has printed its message
in the form below.

::

   BENCH FAIL: model: ID <id> address 0x<address> line <n> beat <n>: data 0x<data>, expected ...

The target fails when the cell models or the build cannot be made, when the
build takes over 600 s or the run over 180 s, when the run passes, and when
it fails on another message. ``BENCH_RULE_OFF_ARGS`` replaces the plusargs
before ``+period_ns``, and ``CI_CPUS`` sets the CPUs. The target is the last
prerequisite of ``ci``, so under ``make -j2 ci`` it starts when a job slot
comes free and runs on CI_CPUS beside the flow.

The C++ of the bench is compiled without optimisation, which cuts the build
from about four minutes to about one on three CPUs, 16 s of it for the cell
models. The run that must fail ends in under a second at cycle 305 of the
first reset round, on the message for ID 249 given in Gauja-PFE Models,
section 5.1. A reset run that passes takes about 71 s in this build instead
of 12 s. The whole CI, with this target and that of section 9.2, took
604 s on 15 CPUs in a trial of commit 688d999.

The target gave the results below with ``CI_CPUS=12-14``. The second row
is the reset run without the switch, which the bench passes, so the target
must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 44 32 12 12

   * - Command
     - Result
     - Build
     - Run
   * - ``make bench-rule-off``
     - PASS
     - 70.1 s
     - 0.4 s
   * - ``make bench-rule-off BENCH_RULE_OFF_ARGS=+test=reset``
     - FAIL, the run did not fail
     - 67.1 s
     - 70.7 s
   * - ``make bench-rule-off BENCH_RULE_OFF_ARGS=+test=no_such_test``
     - FAIL, another message
     - 66.7 s
     - 0.0 s
   * - ``make bench-rule-off BENCH_RULE_OFF_ARGS=+test=reset BENCH_RULE_OFF_TIMEOUT=5``
     - FAIL, run time-out
     - 70.8 s
     - 5.0 s
   * - ``make bench-rule-off BENCH_RULE_OFF_BUILD_TIMEOUT=5``
     - FAIL, build time-out
     - 5 s
     - none

The first two rows printed these lines, and make stopped with an error on
the second.

::

   PASS bench-rule-off: +test=reset +flit_rule_off failed on old data as it must (build 70.1 s, run 0.4 s)
   FAIL bench-rule-off: the run did not fail ("BENCH PASS", build 67.1 s, run 70.7 s)

9.2 Bench runs at 24 in-flight entries in CI
--------------------------------------------

Sign-off builds the block at its default of 48 in-flight entries, and the
specification allows 24 to 48. The sign-off command does not accept a
bench that overrides the design's parameters, so ``make bench-ift24`` runs
``scripts/bench_ift.sh 24 build/bench_ift24``, which writes a copy of
``rtl/gauja_pfe.sv`` into that folder with the default of ``IFT_ENTRIES``
set to 24, and fails unless exactly that one line differs. It builds the
bench as in section 9.1 with the copy in place of the file, and makes each
of the 12 runs of the bench entry of ``design.json``, three side by side on
``CI_CPUS``. The bench reads the table size from PARAMS. The target passes
only when every run prints a PARAMS line with 24 entries and ends with
``BENCH PASS``. It fails when the default cannot be set, when the cell
models or the build cannot be made, when the build takes over 600 s or a
run over 300 s, and when a run exits non-zero, reports another size, ends
without a verdict or fails. The target is a prerequisite of ``ci``.

The target gave the results below on CPUs 12 to 14. The bad inputs were
planted in a scratch copy of the repository outside it.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Input
     - Result
     - Build
     - Runs
   * - the main line
     - PASS, 12 of 12 runs
     - 28 s
     - 66 s
   * - the in-flight table before the return-beat repair (commit 58c01a8)
     - FAIL, the returns run fails on the data of a stray beat
     - 27 s
     - 63 s
   * - PARAMS reporting 48 entries whatever the table size
     - FAIL, PARAMS gives 48 entries in each run
     - 27 s
     - 64 s
   * - the default of ``IFT_ENTRIES`` written without spaces
     - FAIL, no single default to set
     - none
     - none
   * - ``RUN_TIMEOUT=5``
     - FAIL, seven runs over 5 s
     - 28 s
     - 17 s

The second row printed this line for the returns run.

::

   run +test=returns: BENCH FAIL: model: ID 2 address 0x0f4000001000 line 0 beat 0: data 0x032e84512346d137, expected 0xafd02004f8dbc18d (version 0 to 0) (cycle 4280, 4759000)

10 Not checked
==============

The points below are not checked by the bench.

- That the block accepts 64 open requests in every state. Section 2.3 of
  the interface gives 64 as a bound, and held lines stop the block earlier
  (section 7.1). With the host holding ``w_rsp_ready`` low the random run
  reaches 17 open requests on distinct lines and 12 or 13 on one 512 B
  block, and only prints these counts.
- The waiting bound between IDs outside the case of section 7.5. The cycle
  in which a line is ready is not seen at the ports, so in random traffic
  the bench checks only that every request completes within the drain
  time-out. The order between IDs is free, and the model accepts any.
- The time from the end of a reset to ``e_active`` and to ``w_req_ready``.
  The bench requires ``e_active`` to fall within 8 cycles of ``rst_n`` and
  prints the delays of ``e_active``.
- Speculative reads in number, and in address beyond the bound of section
  2.5. Their absence is checked where the interface rules them out, and
  their count in the balance of section 2.4.
- Stuck-at-0 faults on the fail flags other than those of u_staging_ram2
  and u_tag_ram1, which only a fault in each macro would show.
- Scan shift and capture. ``scan_en`` stays 0, and ``test_mode`` is 1
  only for the shifts of section 6.3.
- The rows and order of the March accesses. The bench sees the memory test
  only through the TAP status and the closure of ``w_req_ready``, so an
  element that visits wrong rows in the right number of cycles passes. The
  accesses on each macro port are counted by the MBIST summary of
  Gauja-PFE Test Logic, section 5.5.
- A copy of a landed half in the cycle of the ``e_req_valid`` that gives
  its tag to a new read. By the Interface, section 3.2, that beat belongs
  to the new read. The returns run places copies only in the cycle after a
  completion (section 7.6).
- The block at an IFT_ENTRIES between 24 and 48. The bench runs at 48
  (sign-off) and at 24 (section 9.2) only.
