=============================
Gauja-PFE Protocol Models
=============================

Two Murphi models check the rules that keep data, ownership and order
correct in Gauja-PFE where reads meet. The message model
(``model/pfe_messages.m``) follows the west requests and responses and the
east reads, return beats and credits of the Gauja-PFE Interface, including a
reset of the clk domain alone. The lookup model (``model/pfe_lookup.m``)
follows the lookup stage, the in-flight table, the prefetch buffer lines
and the copy into staging cycle by cycle, as the Gauja-PFE Specification
gives them in sections 3.3 and 4. Both are explicit-state models at the
smallest sizes at which reads collide on one address, one entry and one
line.

1 Runs
======

``make model`` runs ``model/Makefile`` outside CI. Each run sets the
model's constants, generates a verifier with rumur 2025.02.02, compiles it
with ``cc -O2 -mcx16`` into ``build/model/`` and runs it on 4 threads under
a limit of 300 s. A run passes only when the verifier reports no error. An
error, a crash, a time-out, a log without a result, a cover property that
is never reached or a constant that the Makefile cannot find fails it.
Deadlock detection is in the stuttering mode, so a state in which every
enabled rule leads back to the same state is an error.

The three checked runs gave the results below. Times are wall-clock on
4 threads.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 16 10

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
   * - messages
     - as in the file
     - 2,086,603
     - 12,687,450
     - 58 s
   * - lookup
     - FLUSH_RUN 1, LIVENESS_RUN 0
     - 1,468,238
     - 42,756,385
     - 178 s
   * - lookup_liveness
     - FLUSH_RUN 0, LIVENESS_RUN 1
     - 262,257
     - 7,784,422
     - 104 s

Every run also ends with its cover properties reached. The message model
reaches ``e_active`` high with reads from before the reset still out
(13,140 states), reads of two IDs merged onto one entry (210,816) and a
second half landed before the first (1,011,960). The lookup model reaches
the case of finding R1 of the Gauja-PFE Design Review, with P in flight, Q
of the same ID held on a VALID tagged line behind it and S missing on the
set (5,904 states in the lookup run and 468 in the liveness run).

The target ``faults`` then runs each model once for every fault that its
constant FAULT can inject (section 4). Such a run must fail, and with the
expected message, so each check is seen to catch the fault that it is
written for. These runs use one thread, so the search order and the first
error are fixed, except the liveness fault of the message model. The whole
of ``make model`` takes about 8 minutes.

2 Message model
===============

2.1 Contents
------------

The model has four agents: the host fabric, the block, the flit layer and
the far side. Each rule is one message or one internal step, and a rule
fires atomically. The messages are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Message
     - From, to
     - Content and rule
   * - west request
     - host, block
     - ID, line address and one or two 64 B reads. Taken while an open
       request slot is free and ``e_active`` is high.
   * - request credit
     - flit layer, block
     - one credit. Granted while ``e_active`` is high and the flit layer
       holds fewer than the pool size.
   * - east read
     - block, flit layer
     - tag (the entry number) and line address. Sent by a lookup that
       allocates, or by a speculative read, each using one credit.
   * - return beat
     - far side, block
     - tag, half and data. Either half of any read in flight may come next,
       while the flit layer holds a return credit.
   * - stray beat
     - far side, block
     - a beat whose tag names no entry of the block or whose half has
       already landed, with stray data. Sent at any time with a credit.
   * - return credit
     - block, flit layer
     - RET_CREDITS after ``e_active`` rises, then one for every beat taken,
       dropped or not.
   * - west response
     - block, host
     - both halves of one 64 B read, for the oldest open request of an ID.
   * - reset
     - host, block
     - clears the block, lowers ``e_active`` and marks every read at the
       far side as old.

The block looks reads up in acceptance order and in line order within a
request. A read whose line address is held by an in-flight entry merges
onto it. Otherwise it allocates a free entry when it holds a request
credit, and it waits in lookup with the reads behind it when it cannot. A
speculative read allocates an entry for any line address that is not in
flight, but only while no demand read waits. When both halves of an entry
have landed, every read merged onto it takes the data, the entry is freed
and its tag may be used again.

While ``e_active`` is low the flit layer sends no beat, and its request
and return credit pools are empty. It tells an old return from a new one
by tag and half alone, because that is all a beat carries. After
``e_active`` rises it grants no request credit until every old return has
reached it and been discarded (the Gauja-PFE Interface, section 3.3). The
host's open requests are lost at the reset and are never answered.

Data is a ghost value, the line address times two plus the half, so that
each beat names the read and the half that it belongs to. Stray beats
carry a value of their own. Free slots, free entries and far-side slots
and every field that is not in use are undefined.

2.2 Sizes
---------

The sizes below are the smallest at which two IDs meet on one line, two
reads share one entry, a tag is reused, and a reset leaves reads in flight
while new ones wait for credits.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Model
     - Design
   * - IDs
     - 2
     - 256
   * - line addresses
     - 2
     - 2 to the power 42
   * - in-flight entries, so tags
     - 2
     - IFT_ENTRIES + 2
   * - open requests
     - 2
     - 64
   * - 64 B reads per request
     - 1 or 2
     - 2 to 8
   * - request credit pool
     - 2
     - up to 64
   * - RET_CREDITS
     - 2
     - 8
   * - resets of the clk domain
     - 1
     - any number

One reset is enough, because once the old returns have drained the state
is the start state again. It is also needed by the liveness check, since a
reset would otherwise reach the idle state trivially by losing every open
request.

2.3 Checks
----------

The checks of the message model are given below.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Check
     - Kind
     - Meaning
   * - return beat taken as data of another address
     - assertion
     - ownership. A beat that the block takes carries its entry's line
       address.
   * - dropped beat taken as data
     - assertion
     - a stray or repeated beat is never written.
   * - a dropped beat changed the block's state
     - assertion
     - a stray beat leaves every request and entry exactly as it was. Only
       its credit is paid.
   * - response carries data of another address
     - assertion
     - ownership at the host.
   * - response data is not its own half
     - assertion
     - data. Each half holds the data of that half.
   * - response out of order for its ID
     - assertion
     - order. A response belongs to the oldest open request of its ID and
       to its next line.
   * - response for an ID with no open request
     - assertion
     - a response that the host does not expect.
   * - read sent without a request credit, tag reused while its read is in
       flight
     - assertion
     - east reads that the flit layer does not expect.
   * - return beat while e_active is low, more beats than return credits,
       return credit beyond the flit layer's pool
     - assertion
     - beats and credits that their receiver does not expect.
   * - a waiting read holds an entry of its own address, one entry per line
       address
     - invariant
     - block consistency.
   * - request credits agree across the link, return credits are conserved,
       no return beat waits while e_active is low
     - invariant
     - credit accounting and the flit layer's reset duties.
   * - every accepted request is answered
     - liveness
     - from every reachable state a state with no open request can be
       reached. With stuttering deadlock detection this is the deadlock
       check.

2.4 Left out
------------

The message model leaves out configuration packets and their answers,
malformed packets, flush, the prefetch buffer (a completed line is not kept
and a later read of it goes east again), the 128 B grouping of response
beats (one response carries one 64 B read), ``w_rsp_ready`` back-pressure,
the value of DROPPED_BEATS, cycle timing and the memory test. The lookup
model covers the prefetch buffer and flush.

3 Lookup model
==============

3.1 Contents
------------

One firing of a clock rule is one ``clk`` cycle. Every register is updated
from the state at the start of the cycle, so a lookup sees the
allocation, the tag valid bits and the line state written at the edge
before it and nothing written in its own cycle. These are the bypasses of
the Gauja-PFE Specification, section 3.3. Each cycle takes three inputs:
the next read into the lookup register (a demand read for an ID and
address, a speculative read for an address, or none), a return beat
written in this cycle (entry and half, or none), and the ID whose copy
starts when more than one could.

The model holds the state below, in the units of the design.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - State
   * - lookup register
     - valid, demand or speculative, ID, line address
   * - in-flight table
     - per entry: valid, mergeable, line address, data line, beats landed
   * - tag ways
     - one set's two ways: valid, line address, data line. The set's
       replacement bit.
   * - data lines
     - per line: busy, ready, count, demand-used, tagged, back pointer, and
       the ghost data of its two rows
   * - split tracker
     - per ID, the data lines of its reads past lookup, in order
   * - copy engine
     - the read whose copy ends in this cycle
   * - configuration
     - a FLUSH due in this cycle, and FLUSH done

The lookup decision, the line and way choice, the line events and the tag
clears are those of the Gauja-PFE Specification, section 4. A demand read
that finds no line or no entry waits in lookup, and a speculative read that
finds none is dropped. A hit or merge waits while any line holds COUNT_MAX
pending copies. The entry whose second beat is written in a cycle may be
allocated again in that cycle. A new tag written at the edge of a flush
is kept. The copy engine chooses the oldest read of an ID whose line is
VALID, and in the next cycle it reads both rows of the line and ends the
copy, which takes one pending copy off the line.

Each row holds a ghost value, the line address that was read and whether
the east read left after the remote data changed. The remote write and the
FLUSH write that software must follow it with are one step, and the flush
acts in the next cycle. Every demand read that enters lookup after that
cycle must be copied with new data.

3.2 Sizes
---------

The sizes below are the smallest at which design review finding R1 occurs,
with three line addresses of one set, and at which a tag can be replaced while
its line is still held, which needs more data lines than ways.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Model
     - Design
   * - IDs
     - 2
     - 256
   * - line addresses, all in one set
     - 3
     - 2 to the power 37 per set
   * - tag ways
     - 2
     - 2 per set, 32 sets
   * - data lines
     - 3
     - 64
   * - in-flight entries
     - 2
     - IFT_ENTRIES + 2
   * - demand reads open, per ID and in all
     - 2 and 2
     - 64
   * - pending copies per line, COUNT_MAX
     - 2
     - 7
   * - remote writes with FLUSH
     - 1
     - any number

With three demand reads open, an earlier form of the run with FLUSH took
9.45 million states and 1215 s, so the model was cut to two. The run with
FLUSH also leaves out the liveness check (section 3.4).

3.3 Checks
----------

The checks of the lookup model are given below.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Check
     - Kind
     - Meaning
   * - copy reads data of another address
     - assertion
     - data and ownership at the copy into staging.
   * - copy reads data from before the flush
     - assertion
     - a read that enters lookup after the flush acts gets no data fetched
       before it.
   * - copy out of order for its ID
     - assertion
     - order. Copies of an ID follow its lookup order.
   * - copy reads a line that is not VALID, a data row is read and written
       in one cycle
     - assertion
     - line state at the copy.
   * - in-flight table and tag name different lines
     - assertion
     - a read found in both places is found on one line.
   * - a read in flight holds a PENDING line of its own address, a PENDING
       line has its read in flight
     - invariant
     - ownership. No line is reused while a read in flight depends on it.
   * - a read waiting for its copy holds a line of its own address, a line's
       count equals the copies that depend on it
     - invariant
     - ownership. No line is reused while a copy depends on it (design
       review finding R1).
   * - a valid tag names a busy line of its own address, one valid tag per
       address, one mergeable entry per address
     - invariant
     - tag and table consistency.
   * - a stalled demand read waits on a read in flight or a pending copy
     - invariant
     - progress. A demand read that waits for a line waits on something
       that drains.
   * - every demand read is copied
     - liveness
     - from every reachable state, a state with no open demand read can be
       reached. Checked in the run without FLUSH.

3.4 Left out
------------

The lookup model leaves out the items below, each for the reason given.

- Request credits. A read that waits for a credit behaves as a read that
  enters lookup later, which the free choice of input already gives. The
  message model checks the credits.
- The landing register. A beat is written in the cycle in which it is
  chosen, which is the same as an earlier arrival.
- Stray and repeated beats. The lookup model chooses only beats of valid
  entries whose half has not landed, so it cannot show a beat taken by an
  entry that the lookup of the beat's own cycle at the port allocated. The
  testbench places such beats (Gauja-PFE Verification, section 7.6).
- The 128 B grouping of copies. Each 64 B read is chosen and copied on its
  own, in two cycles from choice to the end of its copy. In the design a
  choice reads four rows, the second and fourth ending a copy, so a held
  line waits longer but is held by the same count.
- The 7-copy stall in practice. With two demand reads open no line reaches
  COUNT_MAX, so the rule is in the model but never taken.
- The stride detector. A speculative read may name any address in any
  cycle with a free lookup register, which includes every stream.
- The tag macro read and its bypass register. Tags are flops that the next
  lookup sees, which is what the bypass gives.
- Staging space, ``w_rsp_ready``, MBIST clear and reset.
- The liveness check in the run with FLUSH. rumur proves liveness in one
  thread after the search. In the run without FLUSH this pass takes about
  70 of the 104 s for 262,257 states, so at 1,468,238 states the run would
  not end within 5 minutes. The progress invariant and deadlock detection
  are checked in both runs.

4 Injected faults
=================

Each fault below is injected by the model's constant FAULT, and the target
``faults`` checks that the named check stops it. The states column is the
number searched until the error.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 34 10

   * - Model
     - FAULT
     - Fault
     - Caught by
     - States
   * - messages
     - 1
     - The flit layer grants request credits after ``e_active`` rises
       without waiting for the old returns.
     - return beat taken as data of another address
     - 40,789
   * - messages
     - 2
     - The block takes a half that has already landed.
     - dropped beat taken as data
     - 4,231
   * - messages
     - 3
     - The block pays no credit for a dropped beat.
     - return credits are conserved
     - 98
   * - messages
     - 4
     - The flit layer keeps its return credits over a reset.
     - no return beat waits while e_active is low
     - 99
   * - messages
     - 5
     - The flit layer never counts an old return as discarded, so it grants
       no credit after a reset.
     - every accepted request is answered
     - 2,133,903
   * - lookup
     - 1
     - A VALID line with pending copies may be reused (design review
       finding R1).
     - a line's count equals the copies that depend on it
     - 3,089
   * - lookup
     - 2
     - The end of a line's last copy frees it although a hit adds a copy
       in the same cycle.
     - a read waiting for its copy holds a line of its own address
     - 2,672
   * - lookup
     - 3
     - FLUSH leaves in-flight entries mergeable.
     - copy reads data from before the flush
     - 29,324
   * - lookup
     - 4
     - The scheduler copies any VALID read of an ID, not the oldest.
     - copy out of order for its ID
     - 5,311
   * - lookup
     - 5
     - The end of a line's last copy does not free it.
     - a stalled demand read waits on a read in flight or a pending copy
     - 64,582
   * - lookup
     - 6
     - Lookup does not see the tag and entry allocated in the previous
       cycle.
     - one valid tag per address
     - 36

With the progress invariant removed, lookup fault 5 is reported by
deadlock detection after 105,422 states.

5 Counterexamples as testbench cases
====================================

The checked runs found no error. Each counterexample of section 4 is given
below as the model produced it and as a testbench case at the ports. Port
cycles follow the Gauja-PFE Specification, section 3, where a read looks up
3 cycles after its ``w_req`` transfer, a line completes 1 cycle after its
second beat is at the port, and the rows of a chosen line are read from
4 cycles after that beat, with the copy of half 0 ending at cycle 5 and of
half 1 at cycle 7.

5.1 Old return taken after a reset
----------------------------------

The model's trace for messages fault 1 runs as follows.

1. A read of line A is sent east with tag 0.
2. The clk domain is reset. The read of A is old, and the flit layer will
   discard the next beat 0 and beat 1 that it sees with tag 0.
3. ``e_active`` rises, the flit layer grants a credit at once, and a read of
   line B is sent with tag 0.
4. The far side returns B's beat 0 first. The flit layer takes it for the
   old one and discards it.
5. A's old beat 0 arrives, is passed on as tag 0 beat 0, and the block
   writes it as B's data.

The testbench case (``test=reset``) does not replay this trace step by
step. It resets the clk domain ten times from random traffic, with
``rst_n`` low for 4 cycles in the first four rounds and for 5 to 40 cycles
after that. After each release the host sends one read of one to four lines
with a random ID in the first cycle that ``w_req_ready`` allows, and the
scoreboard checks its response. The flit-layer model waits out the return
time of every read that was out at the reset before it grants a request
credit, and its credit check fails if a credit comes earlier. With the rule
kept, the model sends none of the old beats, so that old and new beats of
one tag never meet in this run.

The credit check was seen to fail once, with the flit-layer model granting
while old reads were out (Gauja-PFE Verification, section 9, row "flit
layer rule (S2)").

The fault itself is run as ``test=reset`` with the plusarg
``+flit_rule_off`` added, which makes the flit-layer model break the rule
as in the trace above (Gauja-PFE Verification, section 3). The model then
grants request credits after ``e_active`` rises without waiting for the old
reads, and the beats of the old reads still come back. On a tag that an old
read shares with a new one, the old beat 1 comes first and is discarded,
but the old beat 0 is held back until the new read's beat 0 has come. The
model discards that beat in place of the old one and passes the old beat 0
on as the new read's data. The credit check prints its message
once after each reset and does not end the run. The run must fail, so it is
not an entry of the run table.

With seed 1 the run ended in the first reset round with the lines below.
The request sent through the reset (ID 249) reads line 0x028000012f6, and
its first beat carries beat 0 of line 0x004c0000002, which was read with
tag 0 before the reset. No check other than the credit check fired before
the scoreboard's. Without the plusarg the run passes.

::

   flit: flit model granted a request credit before the old reads were discarded (cycle 190, rule off)
   flit: tag 0 beat 0 of old line 0x004c0000002 passed on for line 0x028000012f6, data 0x3255f220a01f7349 (cycle 292)
   BENCH FAIL: model: ID 249 address 0x0a000004bd80 line 0 beat 0: data 0x3255f220a01f7349, expected 0x4e0371b843fcf595 (version 0 to 0) (cycle 305, 339000)

5.2 Repeated half and stray tag
-------------------------------

Messages fault 2 takes a second copy of a half, and fault 3 leaves a
dropped beat without its credit. The testbench case (``test=returns``) is
as follows.

1. One read is sent east with tag t. Its beat 0 is returned.
2. A second beat 0 with tag t and different data is returned in the next
   cycle, then beat 1.
3. A beat with a tag that names no read in flight is returned.
4. Check that the response carries the first beat 0, that DROPPED_BEATS
   reads 2, and that ``e_ret_credit`` pulses once for each of the 4 beats,
   at most 2 cycles after it.
5. Return 20 more stray beats one by one, each as its credit comes back,
   then read a new line. Check that it completes, so no credit leaked.

5.3 Credits over a reset
------------------------

Messages faults 4 and 5 break the flit layer's duties, so their cases
check the bench's own flit-layer model and the block's credit outputs in
``test=reset``.

1. With 8 return credits held by the flit-layer model, ``rst_n`` is low for
   4 cycles.
2. Check that ``e_ret_credit`` and ``e_active`` are low during the reset,
   that exactly 8 pulses of ``e_ret_credit`` follow in the 8 cycles after
   ``e_active`` rises, and that the model's pool never exceeds 8.
3. Check that the model grants request credits again once the old returns
   are discarded, and that every read accepted after the reset is
   answered before the test's time limit.

5.4 Line reused while a copy depends on it
------------------------------------------

The model's trace for lookup fault 1 runs as follows, one line per cycle.

1. ID 1 reads X. The read enters lookup.
2. Lookup misses on X and takes line 0, way 0 and entry 0 (count 1). ID 1
   reads X again.
3. The second read hits X's PENDING line through its tag (count 2). Beat 0
   of entry 0 is written. A speculative read of Y enters lookup.
4. Beat 1 of entry 0 is written, so line 0 is VALID and entry 0 free. The
   speculative read misses and takes line 1, way 1 and entry 1. A
   speculative read of Z enters lookup.
5. Z misses and takes line 2, way 0 and entry 0, so X's tag is replaced and
   line 0 is held untagged. The copy of ID 1's first read is chosen. A
   speculative read of X enters lookup.
6. The first copy ends (count 1). X misses and no line is FREE. Entry 1,
   whose second beat is written in this cycle, is given out again, and the
   faulty choice takes line 0 although ID 1's second read still needs it.

The design review's form of the same fault is a testbench case
(``test=random`` with a directed phase) as follows.

1. Train a stream so that the buffer holds prefetched line Y of set s.
2. ID 5 sends P, a read of line X of set s that misses, then Q, a read of
   line Y that hits. Hold the returns of P.
3. Hold ``w_rsp_ready`` low and send reads of other IDs until no data line
   is FREE, which the bench sees as a demand read waiting in lookup.
4. Another ID sends S, a read of line Z of set s that misses.
5. Release the returns and ``w_rsp_ready``. Check that ID 5 receives X's
   data and then Y's, that S is answered with Z's data, and that S was not
   sent east before a line became free.

5.5 Hit in the cycle of the last copy
-------------------------------------

The model's trace for lookup fault 2 runs as follows.

1. ID 1 reads X, which misses and takes line 0 (count 1).
2. Both beats are written, and line 0 is VALID.
3. The copy of ID 1's read is chosen, and ID 0's read of X enters lookup.
4. The copy ends and ID 0's read hits line 0 in the same cycle. The line
   must stay VALID with count 1. The faulty line is freed while ID 0's read
   points to it.

The testbench case (``test=random`` with a directed phase) is as follows.

1. ID 1 reads 128 B at X, and the bench returns its four beats.
2. ID 2 sends a read of 128 B at X with its ``w_req`` transfer 2 cycles
   after the cycle of the last of those beats, so that the lookup of half 0
   falls in the cycle in which the copy of half 0 ends. Check that neither
   half is sent east and that BUFFER_HITS rises by 2.
3. Repeat with the transfer 3 cycles after the last beat, so that the
   lookup of half 1 falls in the cycle in which the copy of half 1 ends.
   Half 0 now misses, because its line was freed 1 cycle before. Check
   that only half 0 is sent east and that BUFFER_HITS rises by 1.
4. In both, check that ID 2 receives X's data and that a later read of X
   is sent east again.

5.6 Merge after FLUSH
---------------------

The model's trace for lookup fault 3 runs as follows.

1. ID 1 reads X, which misses and is sent east as entry 0.
2. The remote data of X changes and FLUSH is written.
3. The flush acts, clearing X's tag and making entry 0 not mergeable.
   Beat 0 of entry 0 is written. ID 0's read of X enters lookup.
4. ID 0's read must miss and go east again. The faulty one merges onto
   entry 0 and receives the data from before the change.

The testbench case (``test=config``) is as follows.

1. ID 1 reads X. The bench holds the return.
2. The bench changes the remote data at X and writes FLUSH.
3. After the FLUSH answer, ID 2 reads X.
4. The bench returns ID 1's read with the old data. Check that a second
   ``e_req`` for X is sent after the FLUSH answer and that ID 2 receives
   the new data.

5.7 Order within an ID
----------------------

Lookup fault 4 copies a later read of an ID first. In the model's trace a
speculative read brings Y in flight, ID 0 then reads X (a miss) and Y (a
merge), and Y's line completes first. The testbench case is as follows.

1. ID 3 reads 128 B at X and then 128 B at Y.
2. The bench returns Y's beats first and X's beats 50 cycles later.
3. Check that every beat of X's line is sent before the first beat of Y's.

5.8 Lines that are never freed
------------------------------

Lookup fault 5 leaks a line at the end of its last copy, and the buffer
fills until a demand read waits for ever. The testbench case is as
follows.

1. Send 200 reads of 128 B at distinct addresses from 4 IDs with the
   remote round trip at its smallest, so that each line is used once.
2. Read one of the first addresses again.
3. Check that every read is answered, that the repeated read is sent east
   again, and that STATUS reads no read in flight and no open request at
   the end.

5.9 Allocation of the previous cycle
------------------------------------

Lookup fault 6 hides the previous cycle's allocation from lookup. In the
model's trace ID 1 reads X twice in consecutive lookup cycles, and the
second read allocates a second tag and entry for X. In the design two
lookups of one line in consecutive cycles come from a speculative read
followed by a demand read, which the ports cannot time exactly. The case is
therefore a check and a coverage point in every run.

1. The scoreboard asserts that no two ``e_req`` with the same address are
   outstanding at once unless a FLUSH answer was sent between them.
2. Coverage records a lookup that merges onto an entry allocated in the
   cycle before, and the random runs must reach it.

6 Decisions
===========

The models forced the decisions below, which the specification and the
interface do not state. The prefetch buffer RTL already behaves as the
first three rows say. The last column gives where the text should state
each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Decision in the models
     - Place to state it
   * - A demand hit or merge on a line in the cycle in which its last copy
       ends.
     - The line is kept. Its count stays 1 and it stays VALID and tagged.
       Freeing it loses the hit's data (lookup fault 2).
     - Specification, section 4.3, event table.
   * - A flush or a tag replacement at the edge at which a line's second
       beat is written, with no pending copy.
     - The line becomes VALID, untagged and not demand-used. It is not
       FREE, but the second choice rule takes it when no line is FREE, so
       it is not lost.
     - Specification, section 4.3.
   * - A line whose tag is replaced, or flushed, while it is PENDING with
       no pending copy.
     - As above once it completes. While PENDING it stays reachable
       through its entry, unless the flush made the entry not mergeable.
     - Specification, sections 4.3 and 4.4.
   * - Read requests open when the clk domain alone is reset.
     - They are lost and never answered, and a response cut by the reset
       is not completed. The host must send them again.
     - Interface, section 6, which says only that a transfer accepted
       before the reset is lost.
