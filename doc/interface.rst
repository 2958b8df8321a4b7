=============================
Gauja-PFE Interface
=============================

Gauja-PFE takes 128 B to 512 B read requests from the host fabric on its
west edge, cuts them into 64 B reads, serves each read from its prefetch
buffer or from the remote die through the flit layer on its east edge, and
returns 128 B lines in order per ID. This document gives everything that is
seen at the ports and registers. All ports are sampled on the rising edge of
``clk`` unless the tables say otherwise, and every port is active high
unless its name ends in ``_n``.

1 Ports
=======

1.1 Port list
-------------

The block has the ports below. Directions are seen from the block.

=================  =====  =====  ==========================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================
clk                in     1      block clock, 900 MHz
rst_n              in     1      asynchronous reset of the clk domain
w_req_valid        in     1      request packet valid
w_req_ready        out    1      request packet accepted when valid
w_req_pkt          in     80     request packet (section 2.1)
w_rsp_valid        out    1      response beat valid
w_rsp_ready        in     1      response beat accepted when valid
w_rsp_data         out    256    response data, byte k on bits 8k+7 to 8k
w_rsp_id           out    8      ID of the answered packet
w_rsp_beat         out    2      beat number within the 128 B line
w_rsp_last         out    1      last beat of the answer
w_rsp_status       out    2      answer kind (section 2.2)
e_req_valid        out    1      east read request valid
e_req_addr         out    42     64 B line address (byte address bits 47:6)
e_req_tag          out    6      tag of the read
e_req_credit       in     1      one request credit granted by the flit layer
e_ret_valid        in     1      return beat valid
e_ret_data         in     256    return data, byte k on bits 8k+7 to 8k
e_ret_tag          in     6      tag of the read that the beat answers
e_ret_beat         in     1      half of the 64 B line (0: bytes 0 to 31)
e_ret_credit       out    1      one return credit granted by the block
e_active           out    1      clk domain out of reset
tck                in     1      test clock, 50 MHz
tms                in     1      TAP mode select
tdi                in     1      TAP data in
tdo                out    1      TAP data out, changes on the falling edge
trst_n             in     1      asynchronous TAP reset
test_mode          in     1      test clocking and reset bypass
scan_en            in     1      scan shift enable
scan_in            in     16     scan chain inputs
scan_out           out    16     scan chain outputs
=================  =====  =====  ==========================================

The west ports belong to the host fabric, the east ports to the flit layer,
and the north ports to the test equipment. ``test_mode`` and ``scan_en``
must be 0 in functional use.

1.2 Pin order
-------------

Pins are placed on M4 and M6, alternating between the two layers in the
order below. On the west edge the order runs from south to north.

=====  ===================================================================
Group  West edge pins, south to north
=====  ===================================================================
1      w_rsp_data[0] to w_rsp_data[255]
2      w_rsp_valid, w_rsp_ready, w_rsp_last, w_rsp_beat[0], w_rsp_beat[1]
3      w_rsp_status[0], w_rsp_status[1], w_rsp_id[0] to w_rsp_id[7]
4      w_req_valid, w_req_ready, w_req_pkt[0] to w_req_pkt[79]
=====  ===================================================================

The east edge is ordered to match the flit layer, also from south to north.

=====  ===================================================================
Group  East edge pins, south to north
=====  ===================================================================
1      e_ret_data[0] to e_ret_data[255]
2      e_ret_valid, e_ret_beat, e_ret_tag[0] to e_ret_tag[5], e_ret_credit
3      e_req_valid, e_req_tag[0] to e_req_tag[5], e_req_credit
4      e_req_addr[0] to e_req_addr[41], e_active
=====  ===================================================================

The north edge carries, from west to east: ``tck``, ``tms``, ``tdi``,
``tdo``, ``trst_n``, ``scan_in[0]`` to ``scan_in[15]``, ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, ``scan_out[0]`` to ``scan_out[15]``. ``clk``
and ``rst_n`` are at the centre of the edge.

2 West interface
================

2.1 Request packet
------------------

A packet is transferred in a cycle in which ``w_req_valid`` and
``w_req_ready`` are both high. The host may lower ``w_req_valid`` or change
the packet in any cycle before the transfer. ``w_req_ready`` does not depend
on ``w_req_valid``. The packet fields are given in the table below.

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
1:0        opcode        0 read, 1 configuration write, 2 configuration
                         read, 3 reserved
3:2        length        read: number of 128 B lines minus one (128 B to
                         512 B)
11:4       id            request ID, returned with every answer
59:12      address       read: byte address, 128 B aligned
19:12      register      configuration: register offset (section 4)
51:20      write data    configuration write: value written
79:60      reserved      must be zero
=========  ============  ====================================================

For a configuration packet the length field and packet bits 59:52 are
ignored, and bits 51:20 are ignored by a configuration read.

A packet is malformed if any of the following holds. It is then answered
with status 3 and one beat, and nothing else happens.

- The opcode is 3.
- Reserved bits 79:60 are not all zero.
- A read's address bits 6:0 are not zero.
- A configuration packet names an offset that is not in the register table,
  or is not a multiple of 4, or writes a read-only register.

A read's address arithmetic wraps modulo 2^48, so a request that runs past
the top of the address space continues at address 0.

2.2 Response beats
------------------

A beat is transferred in a cycle in which ``w_rsp_valid`` and
``w_rsp_ready`` are both high. Once ``w_rsp_valid`` is high it stays high,
with every response output unchanged, until the beat is transferred. The
status codes are given below.

======  ===================  ===============================================
Status  Answer               Beats
======  ===================  ===============================================
0       read data            4 beats per 128 B line
1       configuration write  1 beat, data zero
2       configuration read   1 beat, register value on w_rsp_data[31:0],
                             the rest zero
3       error                1 beat, data zero (malformed packet)
======  ===================  ===============================================

Read data comes in 128 B lines. Beat ``b`` of a line carries bytes
``32b`` to ``32b + 31`` of that line, and ``w_rsp_beat`` gives ``b``. The
four beats of a line are always sent on four consecutive transfers in
ascending order of ``b``. The lines of a request are sent in request order,
from its address upwards, so a request that runs past the top of the
address space (section 2.1) sends its lines from address 0 last.
``w_rsp_last`` is high on beat 3 of the last line of the
request and on every single-beat answer. ``w_rsp_id`` and ``w_rsp_status``
are the same on every beat of an answer, and ``w_rsp_beat`` is 0 on a
single-beat answer.

2.3 Order
---------

The ordering rules are:

- Read requests with the same ID are answered in the order in which they
  were accepted. No beat of a later read with that ID is sent before the
  last beat of an earlier one.
- Read requests with different IDs are answered in an order that the
  block chooses, and their lines may interleave, one whole line at a time.
  The choice depends on state that the ports do not show, so a host must
  not rely on it. Section 2.4 bounds how long a line can wait.
- Answers to configuration packets and to malformed packets are not ordered
  with read data, even for the same ID. They are sent between lines, never
  inside one. Such answers are sent in the order in which their packets were
  accepted. A host that needs order between a configuration answer and read
  data uses a different ID or waits for the read data.

The block holds at most 64 open read requests. When all 64 are open,
``w_req_ready`` is low until one completes.

2.4 Waiting between IDs
-----------------------

The block queues a line when it chooses that line for the response port.
At most 16 lines are queued at a time, and they are sent in the order in
which they were queued. A line is ready once all of the following have
held for 8 cycles:

- Every earlier read request with the same ID has had its last line
  queued.
- The line before it in its request, if there is one, has been queued.
- Every 64 B read of its request has been looked up, and both halves of
  the line are in the prefetch buffer.

From the cycle in which a line is ready until its first beat is sent, the
read lines sent are at most 16 lines that were already queued, followed by
at most one line of each other read request and at most 63 such lines in
all. Requests accepted after the line became ready are included. A ready
line therefore waits behind at most 79 lines of other requests, and no read
request is starved while the host takes response beats and the flit layer
answers every read.

Configuration and error answers are not counted in these figures. Any
number of them may be sent between two lines, so a host that sends
configuration packets without a break can hold read data back.

3 East interface
================

3.1 Read requests and request credits
-------------------------------------

The block sends one 64 B read per cycle at most. A read is sent in a cycle
in which ``e_req_valid`` is high, and there is no ready signal. The block
sends a read only while it holds a request credit, and each read uses one.
The flit layer grants one credit with each cycle in which ``e_req_credit``
is high. A credit granted in one cycle can first be used by the read at the
port two cycles later. The block holds no credit after a reset, and it
ignores ``e_req_credit`` while ``e_active`` is low. The flit layer must never hold
more than 64 granted and unused credits.

The tag of a read is the number of its in-flight entry. A tag is not reused
until both return beats of its read have landed. Tags lie in the range 0 to
IFT_ENTRIES + 1.

3.2 Return beats and return credits
-----------------------------------

Each read is answered by two 256-bit beats, ``e_ret_beat`` 0 and 1, which
may arrive in either order and interleaved with beats of other reads. The
block takes a beat in every cycle in which ``e_ret_valid`` is high and has
no back-pressure. The flit layer sends a beat only while it holds a return
credit, and each beat uses one.

A read is in flight from the cycle in which it is sent until both of its
beats have landed.

The block grants return credits with ``e_ret_credit``, one per cycle in
which it is high. It grants one credit in every cycle in which it owes one,
from the cycle after ``e_active`` rises. It owes 8 (the parameter
RET_CREDITS) at that point and one more for every beat that it takes, so a
beat is credited 2 cycles after it is at the port unless earlier credits
are still owed.

A beat is dropped, counted in DROPPED_BEATS and still credited if its tag
names no read in flight, or if its half has already landed for that read.

3.3 e_active and reset of the clk domain
----------------------------------------

``e_active`` is low while the clk domain is in reset and rises at the
``clk`` edge given in section 6. While ``e_active`` is low the flit layer
must send no return beats, discard the returns of every read issued before the
reset, and clear both credit pools.

After ``e_active`` rises, the flit layer must grant no request credit until
every read that the block issued before the reset has returned to it and
been discarded. The block reuses tags from 0 after a reset, so a return of
an old read with the tag of a new one would otherwise be taken as the new
read's data. The round trip has no upper bound, so no reset length can take
the place of this rule.

4 Configuration registers
=========================

Registers are 32 bits wide and are reached by configuration packets. The
register offsets are given below. Bits not named read as zero and are
ignored on write. Every register returns to its reset value when the clk
domain is reset.

======  =============  ====  ============  ==================================
Offset  Name           Type  Reset         Fields
======  =============  ====  ============  ==================================
0x00    CTRL           RW    0x0000_0041   [0] prefetch enable, [7:4]
                                           prefetch depth (64 B reads ahead,
                                           0 to 15, above 8 acts as 8)
0x04    FLUSH          WO    0             writing any value invalidates
                                           the prefetch buffer
0x08    STATUS         RO    0             [6:0] request credits held,
                                           [13:8] in-flight entries in use,
                                           [22:16] open requests
0x0C    PARAMS         RO    see text      [7:0] IFT_ENTRIES, [15:8]
                                           RET_CREDITS, [31:16] 0x4750
0x10    DEMAND_READS   RO    0             64 B demand reads looked up
0x14    BUFFER_HITS    RO    0             demand reads served from a line
                                           already in the buffer or in
                                           flight
0x18    SPEC_READS     RO    0             speculative reads sent east
0x1C    DROPPED_BEATS  RO    0             return beats dropped
0x20    MALFORMED      RO    0             packets answered with status 3
======  =============  ====  ============  ==================================

The CTRL reset value gives prefetch enabled with a depth of 4. PARAMS
reads 0x4750_0830 with the default sizes (IFT_ENTRIES 48, RET_CREDITS 8),
so a host or testbench can find the in-flight count that sets the full-rate
round trip. Event counters are 32 bits and wrap. A read of FLUSH returns
zero.

A configuration write takes effect within two cycles of its packet being
decoded, and always before its answer is sent. Reads accepted after the write
see the new value. Reads accepted before it may see either value, except
for FLUSH as given in section 5.3.

5 Behaviour where requests meet
===============================

5.1 Reads of one line
---------------------

The outcome where two reads meet on one 64 B line is as follows.

======================================  ====================================
Case                                    Outcome
======================================  ====================================
Same line from two IDs, the second      The second read merges onto the
looked up while the first is in         first's in-flight entry or its line.
flight or not yet copied                One east read serves both, and each
                                        ID gets the data.
Demand read on an in-flight             The demand merges onto the entry. No
speculative read                        second east read is sent.
Speculative read on a line in the       The speculative read is dropped.
buffer or in flight
Demand hit on a valid line that a       The hit adds a pending copy to the
victim choice could take                line, so the line is not replaced
                                        until that copy ends.
Demand read when no line is free        The read waits in lookup until a
                                        line is free. Later reads wait
                                        behind it.
Speculative read when no line is free   The speculative read is dropped.
======================================  ====================================

5.2 Lifetime of buffered data
-----------------------------

Every return beat is written into the prefetch buffer. A line that has
served a demand read is invalidated when its last pending copy to the
response path ends, so a later read of the same address is sent east
again. A line brought in by a speculative read stays valid until a demand
read uses it, a flush, or its replacement. The block does not snoop, so
data changed at the remote die after a speculative read is not seen until
that line is used or flushed.

5.3 Flush
---------

A write to FLUSH invalidates every line of the prefetch buffer and marks
every read in flight as not mergeable. Lines with copies still pending are
kept until those copies end and are then freed. After the flush answer has
been sent, no read accepted later is served from data that was in the
buffer or in flight before the flush. Software must write FLUSH after data
at the remote die changes and before it reads that data again, when an
earlier read or a prefetch of the same addresses may have brought the old
data in.

5.4 Returns out of the ordinary
-------------------------------

A beat with a stray tag, or a second copy of a half that has already
landed, is dropped, counted and credited, and changes no state. The other
beats of the same read are taken as usual. The flit layer must not send a
copy of a half from the cycle in which its tag is sent with a new read,
because the block would take it as that read's data.

5.5 MBIST requested during traffic
----------------------------------

A memory test requested through the TAP while traffic is open closes
``w_req_ready`` and stops speculative reads, then waits until the block is
idle. Idle means that no read request is open, no read is in flight, the
response output, staging buffer and copy path are empty, and no demand or
speculative read is waiting or in lookup. The test then runs, the buffer
state is cleared, and the ports open again. If the host holds
``w_rsp_ready`` low, the test waits, and the TAP status reads as running
until it has completed.

6 Reset
=======

The reset requirements are given below.

========  ===============  ===============================================
Reset     Minimum length   Effect
========  ===============  ===============================================
rst_n     4 clk cycles     clears the clk domain, aborts a memory test
trst_n    20 ns            puts the TAP in Test-Logic-Reset
========  ===============  ===============================================

``rst_n`` may be asserted at any time. Both its assertion and its release
are synchronized to ``clk``, so the clk domain enters reset within 3 cycles
of ``rst_n`` falling. ``e_active`` and ``w_req_ready`` rise at the third
rising edge of ``clk`` after ``rst_n`` rises, or at the fourth when
``rst_n`` rises within the setup window of an edge and that edge misses
it. A transfer accepted before the clk domain enters reset is lost. Read
requests open at the reset are never answered, and a response cut off by
the reset is not completed afterwards. While the clk domain is in reset,
``w_req_ready``, ``w_rsp_valid``, ``e_req_valid``, ``e_ret_credit`` and
``e_active`` are low. A reset of the clk domain alone leaves the TAP as it
is, and a memory test that it aborts reads as aborted in the TAP status.
``trst_n`` alone leaves the clk domain as it is, and a memory test that it
interrupts is aborted. Both resets together leave no test running, and the
aborted bit of the memory test status may then read either way.
