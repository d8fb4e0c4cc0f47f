Piave-XCOR interface
====================

The correlator takes the parsed RoCEv2 descriptors of both directions of one
400GbE link, follows each NVMe-oF command through its RDMA transfers to its
completion, and emits one 256-bit record for each exchange. This document gives
what you see at the ports and registers, fully enough to write a reference
model. The pipeline and the memories behind it are described in the design
plan.

Clocks and resets
-----------------

=============  ==============  ====================================================
Port           Frequency       Use
=============  ==============  ====================================================
``clk``        1.0625 GHz      Descriptors, records, tables, memory test
``reg_clk``    531.25 MHz      AXI4-Lite registers, ``mbist_done``, ``mbist_fail``
``rst_n``      on ``clk``      Core reset, active low, synchronous
``reg_rst_n``  on ``reg_clk``  Register reset, active low, synchronous
=============  ==============  ====================================================

The frequencies are those of releases 1.0 and 1.1, and section 1.2 GHz grade
gives those of release 2.0 and the window that it allows between the two
edges. ``reg_clk`` is ``clk`` divided by two, and each of its rising edges
coincides with a rising edge of ``clk``. Both resets are sampled once by a
register on their own clock before they reach any logic. Counted in edges of
its own clock, a reset acts from the edge after the one at which it is first
sampled low, and ends at the edge after the one at which it is first sampled
high.

Minimum reset lengths:

* ``rst_n`` must be held low for at least 4 ``clk`` cycles. This spans two
  ``reg_clk`` cycles, so a BIST start pulse that is in flight is discarded.
* ``reg_rst_n`` must be held low for at least 2 ``reg_clk`` cycles (4 ``clk``
  cycles), which clears a pending write or read on the register port.

The two resets can be asserted in any order, alone or together.

What a core reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``i2t_ready``, ``t2i_ready`` and ``rec_tvalid`` are low from the first clock
  at which the reset acts until it ends. Descriptors in the input buffers and
  the pipeline, and records in the record FIFO, are discarded.
* Every table entry is cleared by the init sweep. The sweep starts when the
  reset ends and lasts 256 clocks, and both ``*_ready`` outputs stay low
  during it. The first descriptor can be accepted at the 257th ``clk``
  edge after the one at which ``rst_n`` is first sampled high
  (``STATUS.busy`` reads 0 from then on).
* All event counters read 0.
* A memory test that is running is aborted, and its results are cleared
  (``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` read 0).
* The control registers keep their values, and the register port keeps
  working. A write of ``BIST_CTRL.start`` during the reset or the init sweep is
  ignored.

What a register reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low, and
  ``s_axil_bvalid`` and ``s_axil_rvalid`` are low, from the first ``reg_clk``
  cycle at which the reset acts until it ends. A transaction in progress is
  dropped without a response.
* The control registers return to their reset values (table below). The core
  uses the new values from the next clock on. A write whose response is taken
  at the ``reg_clk`` edge at which the reset acts is not applied, so a start
  written then starts no test.
* ``mbist_done`` and ``mbist_fail`` are low during the reset and show the
  core's BIST status again from the edge at which the reset ends.
* The core is not disturbed: descriptors, records, tables, counters and a
  memory test in progress continue. A register reset never starts a test.

1.2 GHz grade
~~~~~~~~~~~~~

Release 2.0 is the same block at 1.2 GHz. Apart from the clocks in the table
and the window below, everything in this specification holds for both
grades, and every figure counted in clocks is the same in both.

=================================  ===========================  =====================
Clock                              Releases 1.0 and 1.1         Release 2.0
=================================  ===========================  =====================
``clk``                            1.0625 GHz (941.18 ps)       1.2 GHz (833.33 ps)
``reg_clk``                        531.25 MHz (1,882.35 ps)     600 MHz (1,666.67 ps)
Both clock ports in scan shift     250 MHz (4 ns)               250 MHz (4 ns)
=================================  ===========================  =====================

In release 2.0 a rising edge of ``reg_clk`` may reach its pin up to 20 ps
before or after the rising edge of ``clk`` that it belongs to, in every mode.
The block is timed for any offset inside this window.

Ports
-----

======================  =====  ========  ===================================================
Port                    Dir    Clock     Description
======================  =====  ========  ===================================================
``i2t_valid``           in     clk       Initiator-to-target descriptor valid
``i2t_ready``           out    clk       Descriptor accepted when valid and ready are high
``i2t_data[191:0]``     in     clk       Descriptor (layout below)
``t2i_valid``           in     clk       Target-to-initiator descriptor valid
``t2i_ready``           out    clk       Accepted when valid and ready are high
``t2i_data[191:0]``     in     clk       Descriptor
``rec_tvalid``          out    clk       AXI4-Stream record valid
``rec_tready``          in     clk       Record taken when valid and ready are high
``rec_tdata[255:0]``    out    clk       Record (layout below)
``s_axil_aw*``          in     reg_clk   AXI4-Lite write address: ``awvalid``, ``awready`` (out), ``awaddr[11:0]``
``s_axil_w*``           in     reg_clk   Write data: ``wvalid``, ``wready`` (out), ``wdata[31:0]``, ``wstrb[3:0]``
``s_axil_b*``           out    reg_clk   Write response: ``bvalid``, ``bready`` (in), ``bresp[1:0]``
``s_axil_ar*``          in     reg_clk   Read address: ``arvalid``, ``arready`` (out), ``araddr[11:0]``
``s_axil_r*``           out    reg_clk   Read data: ``rvalid``, ``rready`` (in), ``rdata[31:0]``, ``rresp[1:0]``
``scan_en``             in     clk       Scan shift enable, 0 in function
``test_mode``           in     clk       Scan test mode, 0 in function
``scan_in[15:0]``       in     clk       Scan chain inputs
``scan_out[15:0]``      out    clk       Scan chain outputs, low while ``test_mode`` is 0
``mbist_done``          out    reg_clk   ``BIST_STATUS.done``
``mbist_fail``          out    reg_clk   ``BIST_STATUS.fail``
======================  =====  ========  ===================================================

The descriptor and record streams follow the AXI4-Stream rules: a source
holds valid and data stable until ready is seen high, and ready may depend on
nothing but the block's own state. ``i2t_ready`` and ``t2i_ready`` are low in
a core reset, during the init sweep, during a memory test, and while
``CTRL.enable`` is 0.

Descriptor
----------

=========  =========================================
Bits       Field
=========  =========================================
47:0       Timestamp, in the parser's ticks
55:48      Queue pair index (0 to 255)
79:56      PSN
87:80      BTH opcode
103:88     NVMe command ID
135:104    R_Key
167:136    Offset (not used by the block)
191:168    Length in bytes
=========  =========================================

Each stream must carry non-decreasing timestamps. The block does not check
this, and the merge order is undefined for a stream that breaks it.

Opcode classes
~~~~~~~~~~~~~~

The class of a descriptor depends on its opcode and, for a SEND, on the stream
that carries it. The PSN column says whether the descriptor is checked against
its PSN window, and how many PSNs it takes.

==========================  ==========================  ============  ===========================================
Opcodes (hex)               Class                       PSN           Effect on the exchange
==========================  ==========================  ============  ===========================================
02 03 04 05 16 17 on i2t    command                     1             Opens an exchange
02 03 04 05 16 17 on t2i    completion                  1             Closes the exchange and emits its record
00 01                       SEND first or middle        1             None
06 07 08 09 0A 0B           RDMA WRITE                  1             Data: adds its length and updates data times
0C                          RDMA READ request           ceil(L/PMTU)  Data: adds its length and updates data times
0D 0E 0F 10                 RDMA READ response          not checked   Data: updates data times only
all others (ACK 11 too)     other                       not checked   None
==========================  ==========================  ============  ===========================================

A READ request of length L takes ceil(L / PMTU) PSNs, and one if L is zero.
The PMTU comes from ``CTRL.pmtu``.

PSN window
----------

Each queue pair has two PSN entries, one for each stream, and a checked
descriptor uses the entry of the stream that it arrives on. An entry holds a
learned bit, the expected PSN E (24 bits) and a bitmap of the 32 PSNs
E+1 to E+32 that have been seen ahead of it. All PSN arithmetic is modulo
2^24. For a descriptor with PSN p that takes n PSNs, let d = (p - E) mod 2^24
and b = 2^24 - d, the distance behind E. The first rule that applies decides:

=================================  =========  ========================================================
Case                               Verdict    New entry
=================================  =========  ========================================================
Entry not learned                  accept     learned, E = p + n, bitmap clear
d = 0                              accept     E moves to the first PSN at or after p + n that is not
                                              marked, and the bitmap moves with it
1 <= d <= 32, PSN p not marked     accept     PSNs p to p + n - 1 that lie in E+1 to E+32 are marked
1 <= d <= 32, PSN p marked         duplicate  unchanged
b <= ``PSN_REWIND``                duplicate  unchanged
otherwise                          resync     learned, E = p + n, bitmap clear; ``PSN_RESYNC`` counts
=================================  =========  ========================================================

A duplicate is dropped: it has no effect on the exchange table or the R_Key
map, and ``PSN_DUPLICATE`` counts it. A resync is accepted. ``PSN_REWIND``
defaults to 4,096, so a queue pair that reconnects with an unrelated start PSN
is followed from its first packet, while a retry of up to 4,096 PSNs is still
dropped. Accepted and unchecked descriptors go on to the exchange table.

R_Key map
---------

The map ties an R_Key to the command that advertised it. It holds 512
entries as 128 sets of four ways. An entry holds a valid bit, the queue pair,
the R_Key and the command ID. The set of a queue pair Q and an R_Key R is::

    set = R[6:0] ^ R[13:7] ^ R[20:14] ^ R[27:21] ^ {3'b000, R[31:28]} ^ Q[6:0]

A lookup matches a valid entry whose queue pair and R_Key both equal the
descriptor's. The same R_Key on two queue pairs is therefore two entries.

* An accepted command with a length other than zero inserts its queue pair,
  R_Key and command ID into a free way of its set: the lowest whose way
  number no free names that waits in the release queue or reaches it in the
  clock of the lookup, in whatever set, and the lowest free way where every
  free way is so named (see Merge). If a valid entry
  of another command ID already matches, or the set is full, nothing is
  inserted, the exchange is opened without a mapping (record status
  ``no_map``) and ``MAP_MISSING`` counts it. A command with length zero
  does not use the map: it inserts and keeps nothing, its record never has
  ``no_map``, ``MAP_MISSING`` does not count it, and the entry of an
  exchange that it replaces is freed.
* A command whose queue pair and R_Key match a valid entry that holds its own
  command ID keeps that entry, and inserts nothing. This is the case of a
  command ID reused after its completion was lost ahead of the tap. If the
  command replaces an open exchange of its key that owns the entry, the new
  exchange takes the entry over: it is not freed, and later data that hits it
  goes to the new exchange. If no open exchange of its key owns the entry
  (its exchange closed less than four clocks before the command passed the
  merge, so the free has not yet reached the release queue), the command
  opens with ``no_map``, ``MAP_MISSING`` counts it, and the free goes ahead.
  From four clocks on the way reads as free, however long its free then
  waits in the queue, and the command inserts like any other.
* Data looks up its queue pair and R_Key. A hit gives the command ID, and the
  data then goes to the exchange of that queue pair and command ID. A miss
  makes the data unmatched.
* An entry is freed only by the exchange that owns it, when that exchange
  completes, is retired by the ager, or is replaced. A command that is dropped
  because its exchange set is full frees the entry that it inserted.

Exchange table
--------------

The table holds 512 open exchanges as 128 sets of four ways. The set and the
key of queue pair Q and command ID C are::

    set = Q[6:0] ^ C[6:0]        key = {Q[7], C[15:0]}

An entry holds the state bits, the key, the location of the map entry that it
owns, the low 32 bits of the command's timestamp, the first-data and
last-data times relative to the command (21 bits each, saturating at
2^21 - 1), and the bytes moved (24 bits, saturating at 2^24 - 1).

==================  ==========================================================================
Event               Outcome
==================  ==========================================================================
command, key open   The open exchange is replaced in its way by the new one, ``EXCH_REPLACED``
                    counts it, and its map entry is freed unless the new command keeps it.
                    No record is emitted for the old exchange.
command, new key    Takes the lowest free way of its set. ``EXCH_OPENED`` counts it.
command, set full   Dropped, ``EXCH_FULL`` counts it, and its map entry (if any) is freed.
data, matched       The exchange is open and owns the map entry that the data hit. The first
                    data sets the first-data time. Every data sets the last-data time.
                    WRITE and READ request add their length to the bytes moved.
data, unmatched     ``UNMATCHED_DATA`` counts it. Nothing else changes.
completion, open    A record is emitted, the exchange is closed and its map entry is freed.
                    ``RECORDS`` counts it.
completion, none    ``UNMATCHED_COMPLETION`` counts it. No record.
==================  ==========================================================================

Times relative to the command are (T - command time) mod 2^32 for the low 32
bits T of the descriptor's timestamp, saturated to 21 bits. A READ response
that misses the map, like other data that misses, is unmatched.

Ager
~~~~

The ager walks the 128 sets in order with its own pointer. It may visit a
set in a clock whose descriptor does not use the exchange table (a bubble, a
duplicate, a SEND first or middle, an ``other`` opcode, or data that missed
the map), only while a record credit is free, and only while the map's
release queue is empty and none of its earlier visits is still in flight. A
visit is in flight for three clocks, and for a fourth if it retired an
exchange, and the free of a retired map entry joins the release queue four
clocks after the visit. The ager therefore never visits while the queue
holds a free, and it adds at most one free each time the queue empties, so
its frees cannot keep the merge paused. Descriptors' frees can still reach
the queue ahead of the ager's. In a visit, the lowest way whose exchange is
older than ``AGE_LIMIT`` is retired: an aged record is emitted, the exchange
is closed, its map entry is freed and ``AGED`` counts it. Age is measured as
(N - command time) mod 2^32 on the low 32 bits, where N is the newest
timestamp among the descriptors that passed the merge in or ahead of the
visit's slot, and an exchange is older when its age is greater than
``AGE_LIMIT``. A descriptor that passes the merge behind the slot never
counts, even where it has passed by the time the visit reads the table.
N starts from 0 at a core reset and is kept through a memory test. Releases
1.0 to 3.2 take N in the clock in which the visit reads the table, so it
also counts up to four descriptors behind the slot. At most one
exchange is retired in each visit, and the pointer moves to the next set
after every visit. ``AGE_LIMIT`` of 0 stops the ager. ``AGER_WAIT`` counts
the clocks in which the ager was enabled and did not visit.

These rules set the ager's rate. With every slot free of the exchange table,
the ager visits once every three clocks while it retires nothing, every four
clocks while it retires exchanges without a map entry, and every five while
it retires mapped ones, since the queue writes the free in the clock after it
arrives. Each stale exchange needs a visit of its own, so 512 stale mapped
exchanges take 512 visits, or 2,560 clocks with every slot free. Under
traffic, let p be the share of clocks whose slot leaves the table free while
the release queue is empty. Each visit then waits about 1/p clocks for such a
slot once its four clocks have passed, and 512 stale mapped exchanges take
about 512 x (4 + 1/p) clocks. With the workload's mix and both streams
offering in every clock, p is about 0.11, and the table takes about 6,600
clocks. The bound of 8,000 clocks that the storm test holds needs p of
0.086 or more, which nothing above guarantees, so it is a measured bound. In
release 3.3 the storm runs of seeds 1 to 20 took 6,182 to 6,924 clocks, and in
release 3.1 6,310 to 7,278.

Release 1.0 lets the ager visit in every free slot, whatever the release
queue holds. While descriptors still in the pipeline add frees of their own,
its retirements can then keep the queue at its pause threshold, about one
clock per retirement, and hold ``ready`` low on both streams for up to about
512 clocks.

Records
-------

=========  ======================================================================
Bits       Field
=========  ======================================================================
31:0       Command time (low 32 bits of the command's timestamp)
63:32      Total latency: event time minus command time, mod 2^32
95:64      Command to first data: first-data time, 0 without data
127:96     Last data to event: total latency minus last-data time, 0 without data
159:128    Bytes moved (24 bits, upper bits 0)
167:160    Queue pair
183:168    Command ID
191:184    Status (below)
239:192    Event time: the completion's timestamp, or for an aged record N of its
           visit (see Ager)
255:240    0
=========  ======================================================================

==========  ===========================================================
Status bit  Meaning
==========  ===========================================================
0           ``aged``: retired by the ager, not completed
1           ``data``: at least one data descriptor matched
2           ``no_map``: the command found no map way (full set or a live entry)
3           ``time_saturated``: a relative data time reached 2^21 - 1
4           ``bytes_saturated``: the byte count reached 2^24 - 1
7:5         0
==========  ===========================================================

Latency and order
~~~~~~~~~~~~~~~~~

A completion accepted at a port edge, with no backpressure on the records and
no other descriptor ahead of it, shows on ``rec_tvalid`` ten clocks later. The
limit, which the trigger block needs, is 13 clocks. Records leave in the order
in which their completions and ager visits passed the pipeline. The record
FIFO holds 12 records. While it is full, ``rec_tready`` low holds back
completions at the input, so the pipeline never drops a record.

Descriptors that pass the merge ahead of a completion delay it by a clock
each. Count a, the t2i descriptors, and b, the i2t descriptors, that still
wait ahead of it in the input buffers in the clock after it is accepted. With
no backpressure on the records it then shows on ``rec_tvalid`` at most
10 + max(a, ``CTRL.merge_hold``) + b clocks after it is accepted. A hold does
not add to the wait behind the t2i descriptors, because a lone head is held
only while the i2t buffer is empty, for at most ``CTRL.merge_hold`` clocks
from its own acceptance, and each t2i descriptor behind it was accepted at
least a clock after the one ahead of it.

When the completion is accepted, its own buffer holds at most four other
descriptors and the i2t buffer at most five (see Merge). The merge passes one
of these nine in that clock unless it pauses, which the second item below
counts, or holds a lone head. A lone head means that the other buffer was
empty, so that a is 0 or b is at most 1. In every case a + b is at most 8
and b at most 5, and with ``CTRL.merge_hold`` at most 3 a completion with
descriptors ahead of it shows on ``rec_tvalid`` at most 18 clocks after it is
accepted, with no backpressure on the records. Two things add to both
bounds, one clock each:

* an i2t descriptor accepted after the completion with a timestamp at or
  before its own, which passes the merge ahead of it, and
* a clock, from the one in which the completion is accepted until it passes
  the merge, in which the merge pauses (see Merge).

Merge
-----

Each input buffer holds 5 descriptors. In each clock the merge passes at most
one descriptor, and the heads are chosen as follows:

1. With both heads present, the one with the smaller timestamp passes. On a
   tie the i2t head passes.
2. With one head present, it passes if it is a completion, if the other
   stream's newest accepted timestamp is at least its own, or once it has
   spent ``CTRL.merge_hold`` clocks in the buffer (0 to 3, counted from the
   clock after it was accepted).
3. A completion passes only when a record credit is free, and holds the
   other head back while it waits if it is older.

The merge also pauses while the map's release queue holds six or more
entries, and, with ``FORWARD_DEPTH`` below 3, for one clock in front of a
descriptor that would otherwise meet an update outside the forwarding window.
With the plan's parameters the merge passes one descriptor per clock while
both streams offer, and also while only one stream offers, unless six frees
wait in the release queue as described below.

The release queue holds eleven frees and writes one a clock into the map.
Counted from the clock in which a descriptor passes the merge, a command's
insert can hold the queue head four clocks later, and a free of the
descriptor's reaches the queue seven clocks later and waits there from the
eighth. Counted in the same way, the merge pauses in each clock that comes
two clocks after one in which the queue holds six or more frees, a free
counting from the clock in which it reaches the queue. An ager visit takes
the slot of a descriptor that leaves the table free, and its free keeps that
slot's timing. The queue grows only in a clock in which a free arrives while
a command's insert into the same way holds its head back. Once it holds
six, the merge stops, and only the five descriptors already between the
merge and the map's insert can still hold the head, so the queue never holds
more than eleven. Each clock in which it grows uses up one of those inserts,
so the eleventh entry is filled only after the last insert that could cancel
it, and a free is cancelled (see Limits of the correlation) only in the
first ten. The longest pause, behind eleven frees while the last inserts
still hold the head, is 14 clocks at the ports.

A command inserts into the lowest free way of its set whose way number no
free in the queue names, nor the free that reaches the queue in the clock of
its lookup, whatever the free's set, since each way is one macro with one
write port. It takes the lowest free way only where every free way is named.
The queue as it stands in the clock of the lookup counts, the head written
in that clock included, so an insert can still meet the next head. An insert
and a waiting free otherwise meet on one way only where the insert's set has
no other free way. The queue grows past a few frees only where such inserts
follow each other while frees keep arriving, as in a map whose sets are full
but for the ways that frees have just released. The ager visits only while
the queue is empty (see Ager), so a run of retirements cannot hold the
pause, and a free of the ager's that meets a completion's, a replacement's
or a dropped command's free behind a held head waits in the queue while the
merge goes on. Six waiting frees still pause the merge, so one descriptor
per clock is measured, not guaranteed. With both streams offering in every
clock, these runs passed 1,000 descriptors in every 1,000 clocks with
``ready`` never low on both streams at once:

* sustained small NVMe I/Os, each a command with a length and a fresh R_Key,
  at most one data descriptor and a completion;
* the storm with every way of the exchange table holding a stale mapped
  exchange and the workload's mix, at seeds 1 to 20;
* the same storm with 60% commands on i2t and 60% completions on t2i, at
  seeds 1 to 20.

Release 3.3 brought in the choice of way and the queue of eleven. In
releases 3.1 and 3.2 a command inserts into the lowest free way, and the
queue holds eight frees and pauses the merge from three. The inserts and the
frees of a mostly empty map then meet on way 0, whose macro has one write
port, and ordinary traffic pauses the merge: three completions followed by
three commands into empty map sets pause it for a clock, the sustained small
I/Os above passed 991 to 997 descriptors in their worst 1,000 clocks at
seeds 1 to 20, with ``ready`` low on both streams in 9 to 26 of 8,000
clocks, and the storm's dense mix passed 996 to 999 per 1,000 clocks.
Releases 1.0 to 3.0 pause the merge at two frees. A head that passes on its
``CTRL.merge_hold`` limit can pass in a clock in which an earlier release
paused, so the merge order, and with it the records, can differ from an
earlier release's for the same input timing. The queue of releases 1.0 to
3.0 holds at most seven frees and cancels a free only in the first six, and
each meeting of an ager free with a descriptor's free behind a held head
pauses their merge for as long as two frees wait. Under the storm with the
workload's mix they pass at least 997 descriptors per 1,000 clocks.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The pipeline processes descriptors strictly in merge order, and every
descriptor sees the effect of every descriptor ahead of it, with the exception
given for map frees.

===========================================  ===========================================================
Requests                                     Outcome
===========================================  ===========================================================
Same queue pair and stream, back to back     PSN verdicts in merge order, each seeing the previous one
Same exchange key, back to back              Events apply in merge order (command, then data, then
                                             completion, with no gap needed)
Data one clock behind its command            Finds the command's map entry and exchange
Command and completion on one map set        A map entry freed by a completion, retirement, replacement
                                             or dropped command is free for descriptors that pass the
                                             merge 4 or more clocks later. A command closer than that
                                             sees the way as taken. Data can never match it. For a
                                             retirement the clock is that of the slot in which the ager
                                             visited.
Ager against a descriptor                    The ager uses only clocks that the descriptor stream leaves
                                             free of the exchange table, so it never meets one.
Ager against the release queue               The ager visits only while the queue is empty and none of
                                             its own frees is in flight. Its free can still meet a
                                             descriptor's free behind an insert that holds the queue's
                                             head. Both wait in the queue, and the merge goes on
                                             (releases 1.0 to 3.0 pause it for as long as two
                                             frees wait).
Two streams at one timestamp                 i2t first
Register write against a core update         Control values apply from the clock after the register
                                             write completes. Counters are never written.
Memory test against traffic                  A test closes the inputs and stops the ager. Descriptors
                                             already accepted and a visit in flight pass the pipeline,
                                             and the test waits until it and the release queue are
                                             empty. Open exchanges, stale ones too, and PSN windows are
                                             lost without a record.
===========================================  ===========================================================

Registers
---------

The register port is AXI4-Lite with a 12-bit byte address and 32-bit data.
Write address and write data may arrive in either order. The slave accepts
one transaction of each kind at a time. Reads of unmapped or unaligned
addresses return 0 with ``rresp`` SLVERR (2), and writes to read-only,
unmapped or unaligned addresses are ignored and answered with SLVERR. Writes
honour ``wstrb``.

=======  ==========================  ====  =============  ====================================================
Offset   Name                        Type  Reset          Fields
=======  ==========================  ====  =============  ====================================================
0x000    ``ID``                      RO    0x58434F52     Constant
0x004    ``CTRL``                    RW    0x00040201     [0] enable, [9:8] merge_hold, [18:16] pmtu
0x008    ``AGE_LIMIT``               RW    0              Age limit in ticks, 0 stops the ager
0x00C    ``PSN_REWIND``              RW    0x001000       [23:0] duplicate distance behind E
0x010    ``BIST_CTRL``               WO    0              [0] start: write 1 to start a memory test, reads 0
0x014    ``BIST_STATUS``             RO    0              [0] done, [1] running, [2] fail
0x018    ``BIST_FAIL``               RO    0              [15:0] one bit for each macro (table below)
0x01C    ``BIST_CYCLES``             RO    0              Core clocks from start to done
0x020    ``STATUS``                  RO    -              [0] busy: core reset, init sweep or memory test
0x040    ``DESC_I2T``                RO    0              Descriptors accepted on i2t
0x044    ``DESC_T2I``                RO    0              Descriptors accepted on t2i
0x048    ``PSN_DUPLICATE``           RO    0              Duplicates dropped
0x04C    ``PSN_RESYNC``              RO    0              Entries resynchronised
0x050    ``EXCH_OPENED``             RO    0              Exchanges opened in a free way
0x054    ``EXCH_FULL``               RO    0              Commands dropped for a full set
0x058    ``EXCH_REPLACED``           RO    0              Exchanges replaced by a command with their key
0x05C    ``UNMATCHED_DATA``          RO    0              Data with no open exchange
0x060    ``UNMATCHED_COMPLETION``    RO    0              Completions with no open exchange
0x064    ``MAP_MISSING``             RO    0              Commands opened without a map entry
0x068    ``RECORDS``                 RO    0              Completion records emitted
0x06C    ``AGED``                    RO    0              Aged records emitted
0x070    ``AGER_WAIT``               RO    0              Clocks in which the ager waited for a slot
=======  ==========================  ====  =============  ====================================================

Bits that the table does not name read 0, and writes to them are ignored.
``CTRL.pmtu`` selects 256, 512, 1024, 2048 or 4096 bytes with the codes 0 to 4,
and codes 5 to 7 also select 4096. The counters are 32 bits wide, wrap, and
are cleared only by a core reset. A core value is read as it was in the core
clock before the read data is registered, with no other synchronisation.

Memory test
-----------

Writing 1 to ``BIST_CTRL.start`` starts a March C- test of every macro, on
both ports, unless a core reset, the init sweep or a test is in progress.
The test closes both inputs and stops the ager. Descriptors already accepted
and an ager visit in flight pass the pipeline, and the test waits until the
pipeline and the release queue are empty. It then runs two groups in turn:
group A (the eight exchange macros) and group B (the four PSN and the four
R_Key macros). The clocks of the other group are stopped, so at most eight
macros are enabled in any clock. Each read and each write takes one clock,
and each row's read and write finish before the next row is read. The run
ends with every row at zero, the state that the init sweep leaves, so the
tables are empty afterwards.

``BIST_STATUS.running`` is 1 during the run. At the end ``done`` is set,
``fail`` is the OR of ``BIST_FAIL``, and ``BIST_CYCLES`` holds the run
length, counted from the clock at which the start is seen to the clock at
which done is set. Once the pipeline and the release queue are empty, a run
of both groups takes 2,564 clocks. Before it, the wait passes the descriptor
that leaves the merge in the start clock and the ten that the input buffers
can hold, with the merge's pauses behind the release queue, and then waits
until the pipeline and the queue are empty. In release 3.3 the worst case is
a 14-clock pause (see Merge), eleven descriptors, nine clocks until the last
of their frees reaches the queue and seven more until the queue is empty, 41
clocks in all, so with ``rec_tready`` high a run takes at most 2,605 clocks.
While a completion waits for a record credit the wait grows by that time.
The specification holds every release to 2,620 clocks with ``rec_tready``
high. In releases 1.0 to 3.0, whose merge pauses at two frees, the worst
case pauses the merge twice and takes up to 2,612 clocks, more than the
2,590 that they stated. A new start clears the previous results.

========  ==========================================
Bits      Macros
========  ==========================================
7:0       Exchange table, way w low half (2w) and high half (2w + 1)
11:8      PSN windows, banks 0 to 3
15:12     R_Key map, ways 0 to 3
========  ==========================================

Status pins
~~~~~~~~~~~

``mbist_done`` and ``mbist_fail`` are registered on ``reg_clk``. Each shows
its ``BIST_STATUS`` bit from the first ``reg_clk`` edge after the ``clk``
edge at which the bit changes in the core.

Scan
----

With ``test_mode`` high the block is a set of 16 scan chains from
``scan_in[i]`` to ``scan_out[i]``, shifted while ``scan_en`` is high, on both
clocks at 250 MHz. The chain lengths differ by at most 10 flops. Each macro's
inputs are compacted into observe flops on the chains. A bypass register
beside each macro takes the word on the macro's write port in every clock of
test mode, whether the macro is written or not, and while ``test_mode`` is
high the macro's read data is replaced by that register. In the first clock
after ``test_mode`` rises the register still holds the word of the last
clock of the previous test-mode period. The design plan (Scan and test)
gives the word on each table's write port in a clock without a write.
``scan_out`` is low while ``test_mode`` is 0.

Limits of the correlation
-------------------------

The block sees each packet once, at the tap, and cannot see what the hosts
and targets drop or repeat behind it. The protocol models found the cases
below, and the block's outcome for each is fixed here.

* The queue pairs' hosts must give their outstanding commands distinct
  R_Keys, as per-command memory registration does. With one R_Key shared by
  several outstanding commands on a queue pair, the command whose insert
  holds the map entry owns it, the others open with ``no_map``, and data is
  credited to the owner. The owner is not always the first command: a first
  command that is dropped for a full exchange set frees its insert, and a
  later command with the same R_Key then takes the entry.
* At most 33 PSNs of one direction of a queue pair may be unacknowledged at
  once, a READ request counting all its PSNs, and a retry must go back no
  further than ``PSN_REWIND``. Beyond these bounds a packet can be counted
  twice or resynchronise the entry.
* A connection's first packet must pass the tap. If it is lost before the
  tap, the entry learns the next PSN and the retried first packet is dropped
  as a duplicate.
* A reconnect whose start PSN lies within ``PSN_REWIND`` behind the old
  expected PSN is taken for a retry, and its packets are dropped until the
  window catches up.
* A completion is checked like any SEND. A completion accepted ahead of a
  gap in the target's PSNs closes its exchange before the data in the gap is
  seen, and that data is then unmatched. This is a limit of a passive tap
  with a bounded record latency. To credit the late data, the block would
  have to hold such a completion, with its exchange open, until every PSN
  before it has passed or the transport has given up its retries. That is up
  to 33 completions for each of the 256 queue pairs, held for as long as the
  local ACK timeout times the retry count (about 470 ms at the common timeout
  code of 14 with 7 retries, or 5 x 10^8 clocks), while the trigger block
  needs the record within 13 clocks of the completion.
* A command that reuses its command ID and R_Key within three clocks after
  its exchange closed finds the map entry still waiting to be freed, and
  opens with ``no_map``.
* An open exchange whose host reconnected keeps its map entry until the ager
  retires it, and data of a new command that reuses the R_Key on that queue
  pair is credited to the old exchange.
* An insert into a way that waits in the release queue cancels the free, so
  a delayed free never clears a newer entry.
* With ``FORWARD_DEPTH`` 2 the ager also gives up a slot whose third follower
  may use the exchange table.
