=============================
Gauja-PFE Specification
=============================

Gauja-PFE cuts each 128 B to 512 B west read request into 64 B reads, looks
every read up in a prefetch buffer of 64 lines and in a table of reads in
flight, sends the misses east, and copies each completed 128 B line into a
staging buffer that feeds the response port in order per ID. A stride
detector issues speculative reads ahead of the demand stream in cycles
that the demand reads leave free. The core runs on ``clk`` at 900 MHz and
uses eleven two-port register-file macros. What is seen at the
ports and registers is given in the Gauja-PFE Interface document. This
document gives the units, the pipeline, the memories and the rules that
govern lines, entries and order inside the block.

1 Units
=======

The core is built from the units below, one module each, under the top
module ``gauja_pfe``.

=====================  ==================================================
Unit                   Function
=====================  ==================================================
pfe_ingress            two-entry west request buffer, decode, field
                       checks, dispatch to the splitter or configuration
pfe_splitter           cuts a read request into 64 B demand reads, one
                       per cycle, and allocates its tracker slot
pfe_split_tracker      64 request slots, per-ID predecessor links, line
                       pointers in one 64x64 macro
pfe_stride             16 streams, stride training, speculative read
                       candidate
pfe_read_arb           two-entry demand queue, arbitration, lookup
                       register
pfe_inflight           in-flight table of IFT_ENTRIES + 2 entries, match
                       and merge, return beat accounting
pfe_pbuf               tag macros, data macros, tag valid bits, line state,
                       the lookup decision
pfe_east               east request register, request credits, landing
                       register, return credits, ``e_active``
pfe_rsp_sched          choice of the next line to copy, copy engine
pfe_staging            staging macros and line descriptors
pfe_rsp_out            response register, staging read side, answer queue
pfe_config             configuration registers and event counters
=====================  ==================================================

The top module has two parameters. IFT_ENTRIES is 48 by default and may be
set from 24 to 48. RET_CREDITS is 8. Both are readable in the PARAMS
register.

IFT_ENTRIES was set from the cell count of trial synthesis at the SS corner
(run ``synth-ift``). The planned size was 32, which gave 45,819 cells. Each
entry adds about 190 cells, so the nearest count to the planned 50,000 that
the allowed range gives is 48,897 cells at 48 entries. The planned size of
the block is therefore about 49,000 cells before scan insertion.

Every clk-domain flop is reset synchronously by ``rst`` from the reset
synchronizer. Register banks that load rarely are clocked through
``pfe_clock_gate``. These are the line address and pointer of each
in-flight entry, the ID, length and predecessor of each tracker slot, the
address fields of each stream and the landing register.

2 Addresses and memories
========================

2.1 Line addresses
------------------

A 64 B read is named by its line address ``la``, byte address bits 47:6
(42 bits). The prefetch buffer set is ``la[4:0]`` and the tag is
``la[41:5]``. A 128 B response line consists of two 64 B halves, the even
line address first. The 32 B return beat selected by ``e_ret_beat`` is
called a beat here.

2.2 Memory map
--------------

The macros are used as given below. Macro k of a group of four holds bits
64k+63 to 64k of a 256-bit beat.

====================  ========  ====  ======================================
Instance              Macro     Rows  Row and content
====================  ========  ====  ======================================
u_tag_ram0            32x46     32    row = set. Way 0 entry: bits 36:0 tag,
                                      42:37 data line, 45:43 zero
u_tag_ram1            32x46     32    as u_tag_ram0, for way 1
u_data_ram0 to 3      128x64    128   row = data line * 2 + beat
u_tracker_ram         64x64     64    row = slot. Bits 6h+5:6h hold the
                                      data line of 64 B half h of the
                                      request, bits 63:48 are unused
u_staging_ram0 to 3   64x64     64    row = staging line * 4 + response
                                      beat
====================  ========  ====  ======================================

No macro row is ever read at the edge at which it is written. The tag
write and tag read that meet on one set are resolved by the bypass of
section 3.3. The other macros keep their rows apart by construction, and
an assertion in each unit checks it.

2.3 State in flops
------------------

State that flush, the memory test clear or reset must change in one cycle
is kept in flops. This state is listed below.

=====================  ====================================================
Unit                   Flops
=====================  ====================================================
pfe_pbuf               tag valid bit per set and way (64), replacement bit
                       per set (32), line state per data line (section 4.3)
pfe_inflight           per entry: valid, mergeable, beats landed (2), line
                       address (42), data line (6)
pfe_split_tracker      per slot: valid, ID, length, predecessor and its
                       valid bit, successor bit, lookups done, current
                       128 B line, its two data lines, known and landed
                       bits for each
pfe_stride             per stream: valid, last address, next address,
                       stride, length, confidence, reads issued, age
=====================  ====================================================

3 Pipeline
==========

3.1 Demand path
---------------

A read request passes the stages below, counted from the cycle of its
``w_req`` transfer. The first east read is at the port in cycle 4, against
the limit of 6 cycles.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
0      ``w_req`` transfer, packet into the ingress buffer
1      decode and field checks, tracker slot and predecessor, first 64 B
       read into the demand queue, stride match
2      arbitration, tag macro read of both ways, winner compared with
       every in-flight entry
3      lookup: tag compare, in-flight match, merge or allocation, line and
       way choice, east request register loaded
4      ``e_req_valid`` at the port, tracker pointer write
=====  =====================================================================

A read is open from its acceptance by the splitter until its last
response beat has been sent. ``w_req_ready`` is a register. It is low while
the open reads and the buffered packets together reach 64, so at most 64
reads are ever open and a decoded read always finds a free tracker slot.
The count of open reads is the open request field of STATUS.

The splitter sends one read per cycle, so the reads of a 512 B request
enter lookup in eight consecutive cycles. The splitter takes the next
request in the cycle after its last read, so requests follow each other
without a gap. A request therefore occupies the splitter for at least two
cycles, which the stride detector relies on (section 6).

3.2 Return path
---------------

A line passes the stages below, counted from the cycle in which the beat
that completes it is at the ``e_ret`` port. The first response beat is at
the port in cycle 6, against the limit of 8 cycles.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
0      beat at the port, into the landing register
1      data macro write, entry marks the beat landed. With both beats in,
       the line is VALID, the entry is free and the tracker marks every
       pointer to the line as landed, all at the end of this cycle
2      scheduler chooses the slot
3      tracker gives the slot's two data lines and advances or frees the
       slot, copy engine and staging line are loaded
4      data macro read of the first row
5      read data written to staging, and through the bypass into the
       response register when staging is empty
6      first ``w_rsp`` beat at the port
=====  =====================================================================

The copy engine reads one data row per cycle, four per 128 B line. A new
choice is made when the engine reaches the third row of a line, so lines
are copied back to back and the response port can send one beat in every
cycle.

3.3 Stalls and bypasses
-----------------------

A demand read waits in the lookup register while it cannot complete, and
the reads behind it wait in the demand queue. The queue has two entries
and a registered ready, so that the stall stops only the queue and the
lookup register. A demand read waits when any of the following holds.

- It misses and no data line is free for reuse.
- It misses and no in-flight entry is free.
- It misses and no request credit is held.
- It hits or merges while any data line already holds 7 pending copies.

The last rule is stricter than checking the line found, and it keeps the
count of the found line out of the stall path. A line at 7 copies belongs
to older reads, which drain without the waiting one. A speculative read
never waits. It is dropped when it hits, merges or finds no resources.

Three bypasses make each lookup see the state written at the edge before
it.

- The read that wins arbitration is compared with every in-flight entry in
  that cycle, and the result is registered with the lookup register. In
  lookup the result is qualified with the current valid and mergeable
  bits. An entry allocated again at the edge between the two stages is
  masked from the result, because it now holds another line.
- The tag entry written at the edge of each tag read is kept in a bypass
  register and replaces the macro data of its way in lookup. The way being
  written is not read at that edge. The line allocated by the previous
  lookup is therefore found through its tag in the next cycle, which gives
  the one-cycle merge with the allocation of the previous cycle.
- Line state, tag valid bits and replacement bits are flops, read directly.

A lookup register that stalls keeps its registered in-flight result up to
date and keeps its tag bypass, because no tag is written while it waits.

3.4 Critical paths
------------------

The lookup stage carries the longest logic. It starts at the tag macro
output and runs through the tag compare, the lookup decision and the stall
into the tag macro read enable, the line state, the tag valid bits and the
in-flight entries. The design keeps it short as follows.

- The in-flight compare is done in the arbitration cycle (section 3.3).
- The 7-copy rule uses a flag for all lines (section 3.3).
- The east request address and tag load on every valid lookup, so the send
  decision drives only the valid bit and the credit counter.
- The clock gates of in-flight entries and tracker slots enable the entry
  or slot that the next allocation would take, whether or not it is taken.
  A free entry or slot holds nothing, so loading it costs nothing but power.
- The line named by a replaced tag way is taken from the tag entry itself,
  not found by comparing every back pointer with the set.
- The event counters count the lookup events one cycle late.
- Stride training takes three cycles, the request being registered
  before the match, and the speculative candidate is registered
  (section 6).
- The scheduler choice is registered before the tracker acts on it.

4 Lookup
========

4.1 Outcomes
------------

A read is found when a mergeable in-flight entry holds its line address or
a valid tag of its set matches. Both point to the same data line, which an
assertion checks. The outcome of a lookup is given below.

=============  ===========  ================================================
Read           Found        Outcome
=============  ===========  ================================================
demand         yes          merge or hit: one pending copy is added to the
                            line, the line is marked demand-used
demand         no           allocate an entry, a data line and a tag way,
                            send east, one pending copy
speculative    yes          dropped
speculative    no           allocate as for demand with no pending copy,
                            send east
=============  ===========  ================================================

Every completed demand lookup writes the data line into the tracker row of
its slot, one masked row write per lookup. The pointers of the first 128 B
line also go straight into the slot flops.

4.2 In-flight table
-------------------

The table holds IFT_ENTRIES + 2 entries in flops, and the entry number is
the east tag. A read that allocates takes the lowest free entry. When no
entry is free, the entry whose second beat is written in the same cycle is
given out again at that edge. Its line is VALID from the same edge, so the
line is found either in the table or valid in the buffer, never in neither.

A return beat whose tag names no valid entry, or whose beat has already
landed, is dropped and counted in DROPPED_BEATS. It writes nothing. Every
beat, dropped or not, earns a return credit. A beat is matched in the
cycle after it was at the port, when the entry that the lookup of its own
cycle allocated is already valid but its read is only now at the port.
That entry is masked from the match, as in the merge compare, so such a
beat is dropped too, whether the entry was free or given out again at the
edge of its completion.

The table size follows from the round trip. Let R be the number of cycles
from the cycle in which ``e_req_valid`` is high to the first return beat
at the port, with the second beat in the next cycle. An entry taken by a
lookup in cycle T - 1 is at the port in cycle T, its beats are in cycles
T + R and T + R + 1, the second is written in cycle T + R + 2, and the
lookup of that cycle may take the entry again. One entry therefore serves
one read every R + 3 cycles. At the full rate of one 64 B read every two
cycles, ceil((R + 3) / 2) entries are needed. For R = 2 x IFT_ENTRIES this
is IFT_ENTRIES + 2, the size of the table, and the table still suffices
for R = 2 x IFT_ENTRIES + 1.

Of the 64 data lines, at most IFT_ENTRIES + 2 are PENDING for reads in
flight. The rest hold completed lines until their copies end, and
prefetched data.

4.3 Line holding and lifetime
-----------------------------

Data lines are allocated freely, not tied to a set, and the tag entry
names the data line. Each data line has the state below in flops.

==============  ===========================================================
Field           Meaning
==============  ===========================================================
busy, ready     FREE (busy 0), PENDING (busy 1, ready 0), VALID (busy 1,
                ready 1)
count           pending copies into staging, 0 to 7
demand-used     a demand read has used the line
tagged          a tag entry names the line
back pointer    set and way of that tag entry
==============  ===========================================================

A line is chosen for a new read in this order: the lowest FREE line, and
only when none is FREE, the lowest VALID line with count 0 that is not
demand-used. Reusing such a line invalidates the tag that names it. The
events that change a line are given below.

=======================  ==================================================
Event                    Effect on the line
=======================  ==================================================
allocation               PENDING, count 1 for a demand read and 0 for a
                         speculative one, tagged with its new set and way
demand hit or merge      count + 1, demand-used
second beat written      PENDING to VALID
copy of a half ends      count - 1. At 0 the line is FREE and its tag is
                         invalidated, so a repeated read goes east again
tag way replaced         untagged. An unused VALID line becomes FREE
flush                    untagged, every tag invalid. An unused VALID line
                         becomes FREE
memory test clear        FREE, count 0, untagged
=======================  ==================================================

Three cases where events meet in one cycle were settled by the lookup model
(Gauja-PFE Protocol Models, section 6). A demand hit or merge in the cycle
in which the line's last copy ends keeps the line, with count 1. A line
that is flushed or loses its tag at the edge where its second beat is
written becomes VALID, untagged and unused, and is reclaimed only by the
second rule of the line choice. A PENDING line whose tag way is replaced
behaves the same way when it completes.

A line with pending copies is never chosen, so a line that an older read
still needs is not overwritten. A demand read that finds no line waits,
and this cannot deadlock. Lookups take reads in order, so only the slot in
lookup can have reads still to look up. Every older slot has all of its
lines and drains, and the slot in lookup holds at most 8 lines.

4.4 Way choice
--------------

On a miss the way is the first invalid way of the set, else the way named
by the set's replacement bit. The bit is set to the other way after an
allocation or a demand tag hit. A tag way may be replaced while its line
is still PENDING or held. The line then keeps its count and state, and its
back pointer is cleared. A PENDING line stays reachable through its
mergeable in-flight entry until it completes.

5 Response path
===============

5.1 Order per ID
----------------

Each slot keeps the slot of the previous open request with the same ID.
It is found at allocation by comparing the new ID with every open slot
that has no successor yet. A slot whose predecessor is open is not a head,
and only heads are copied. A slot is freed when its last line is chosen,
and its successor becomes a head at the same edge. The lines of a slot are
copied in request order, one 128 B line at a time.

5.2 Line readiness
------------------

A slot is eligible when it is a head and both 64 B halves of its current
line are known and landed. The pointers of line 0 are written into the
slot flops by the lookups of halves 0 and 1. The pointers of a later line
are read from the tracker row once every lookup of the slot has been
written. A landed bit is set when the pointer is loaded if the line is
VALID or completes in that cycle, and otherwise by the completion of the
line. A line with a pending copy cannot be reused, so a landed bit never
falls.

5.3 Choice and copy
-------------------

The scheduler chooses among eligible slots in round-robin order, starting
above the slot chosen last, and registers its choice. The slot chosen last
is 0 after reset. A choice needs a free staging line and a copy engine that
will be free in the next cycle. The copy engine reads the rows line0 * 2,
line0 * 2 + 1, line1 * 2 and line1 * 2 + 1. The read of the second row of
each half ends that half's pending copy.

A request takes the lowest free slot, and a slot is freed when its last
line is chosen. The slot of a request, and with it the order between IDs,
therefore depends on the history of the block. The Gauja-PFE Interface
leaves that order free (section 2.3) and gives only the waiting bound that
the round robin guarantees (section 2.4). The bound is derived as follows.

- While a slot waits eligible, each choice takes the first eligible slot
  after the slot chosen last, and the waiting slot is one of them. Every
  choice therefore moves on towards the waiting slot, and each of the other
  63 slots is chosen at most once before it. A slot that is freed and taken
  by a new request in that time has already been passed.
- A line is reserved in staging when it is chosen, and staging is read in
  reservation order. A choice waits for a free staging line and an idle
  selection register, so at most 16 lines are reserved or selected when a
  slot becomes eligible.
- A slot is eligible within 5 cycles of the events that the interface
  names. A successor is a head one cycle after the last line of its
  predecessor is reserved. The pointers of line 0 are in the slot 2 cycles
  after their lookups. The pointers of a later line are in the slot 3
  cycles after the line before it is reserved, or 4 cycles after the last
  lookup of the slot, with one more cycle when two pointer fetches meet.
  The interface allows 8 cycles.

At most 16 + 63 = 79 lines of other requests are therefore sent ahead of an
eligible line.

5.4 Staging and response output
-------------------------------

The staging buffer holds 16 lines of 128 B. A staging line is reserved
when its slot is chosen and released when its last beat enters the
response register, so its descriptor (ID and last line of the request)
stays valid while it is sent. The read side leaves each staged row on the
macro output until the next read, so one beat waits there without a flop
stage. When staging is empty and the response register is free, a copied
row goes straight into the response register.

Configuration and error answers wait in a two-entry queue, and ingress
stops taking packets while it is full. An answer is sent only between
lines, so the four beats of a line are never separated. At a line boundary
a waiting answer goes before the next line.

6 Speculative reads
===================

Each of the 16 streams holds the address (in 128 B units) and length of
its last demand request, the predicted next address, a signed stride of 16
bits, a confidence from 0 to 3 and a count of speculative reads issued.
Each accepted read request trains the streams as given below.

===========================================  ==============================
Request                                      Training
===========================================  ==============================
equals the next address of a stream with a   confidence + 1, up to 3
nonzero stride
in the same 4 MB region as a stream's last   stride = difference,
address                                      confidence 1, or 0 for a zero
                                             stride
neither                                      the least recently used stream
                                             is replaced, confidence 0
===========================================  ==============================

When a request qualifies for more than one stream in the same row, which
of them is trained is free.

The request is registered before the match, the match is registered, and
the stream is written in the cycle after that, two cycles after the
request was taken. Because the splitter takes a request at most every
second cycle, the next request's match, one cycle after it is taken,
always sees the written stream.

A stream with confidence 3 is trained. It reads the 64 B lines of the
request it predicts, starting at its next address, at most
min(CTRL.depth, 2 x (length + 1)) of them, and it starts again at each
demand request of the stream. The lowest trained stream with reads left
gives the candidate, which is registered. A candidate is taken only in a
cycle with no demand read in the queue, while CTRL.prefetch_enable is 1
and no memory test is requested. It is withdrawn for one cycle after it is
taken, so at most one speculative read leaves every second cycle.

7 Flush and memory test
=======================

A write to FLUSH is decoded in cycle 1 of its packet and acts at the end
of cycle 2. Every tag valid bit is cleared, every in-flight entry is made
not mergeable, every unused VALID line is freed and every held line loses
its tag, so it is freed when its copies end. Reads decoded after the flush
packet are looked up after it acts. A tag written at the same edge as the
flush is kept, because its read is sent east after the flush.

While ``mbist_hold`` is high, ``w_req_ready`` falls in the next cycle and
no speculative read is taken. Open work drains. ``core_idle`` is a
register that is high when ``w_req_ready`` is low, the ingress buffer,
splitter, demand queue and lookup register are empty, no read is open, no
entry is in flight, and the copy engine, staging buffer, response register
and answer queue are empty. ``mbist_clear`` frees every line and clears the
tag valid bits, the tracker slots and the in-flight valid bits. The
staging pointers need no clear, because staging is empty when the core is
idle.

8 East port
===========

The east request register is loaded at the end of the lookup cycle, and
``e_req_valid`` is high for one cycle per read. The request credit counter
is 0 after reset, counts ``e_req_credit`` pulses while ``e_active`` is
high, and is decremented by every read sent. A read is sent only while the
counter is nonzero. A credit granted in one cycle can first be used by the
lookup of the next cycle.

The landing register takes a beat in every cycle in which ``e_ret_valid``
is high. The return credit logic pays one credit in every cycle in which
it owes one, from the cycle after ``e_active`` rises. It owes RET_CREDITS
credits at that point and one more for every landed beat, so a beat is
credited two cycles after it is at the port unless earlier credits are
still owed.

9 Configuration and events
==========================

Configuration packets are decoded in cycle 1 and answered through the
answer queue with the status codes of the Gauja-PFE Interface, section
2.2. A CTRL write takes effect at the end of cycle 1. DEMAND_READS and
BUFFER_HITS count demand lookups that complete, SPEC_READS counts
speculative reads sent east and DROPPED_BEATS counts dropped beats. These
four counters are updated one cycle after their event.

10 Clocking, reset and test
===========================

.. include:: test.rst

11 Floorplan
============

.. include:: floorplan.rst

12 Levels
=========

Gauja-PFE is hardened as one flat level, ``gauja_pfe``, with no partitions
and no hardened sub-blocks besides the 11 register-file macros. The
sign-off run times the whole block from its own extracted layout in every
mode and corner. Flat timing across a hierarchy therefore does not apply,
and the project has no script for it.
