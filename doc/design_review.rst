Design review
=============

The plan was reviewed twice before design work by reviewers who had no part
in it, working concrete cases by hand. Each row gives the failing case, its
severity, the fix in the specification or the plan, and the test or run that
covers it. Testbench runs are named by their ``+test=`` plusarg, and the
models by their file in ``model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - READ responses and ACKs carry the requester's PSNs. A write with host
       PSNs from 1000 and target PSNs from 5000 sent responses 5000 and 5001
       on i2t, which resynchronised the i2t window, and host command 1001 was
       dropped as a duplicate.
     - high
     - Only SENDs, WRITEs and READ requests are checked, in the entry of the
       stream they arrive on. A READ request takes ceil(L / PMTU) PSNs.
     - ``xcor_messages.m``, run ``nvme``
   * - 2
     - After a reset every entry expected PSN 0, so a queue pair at 0x9A0000
       was dropped as a duplicate until the sequence wrapped.
     - high
     - A learned bit in each entry, cleared by the sweep. The first PSN on an
       entry that is not learned is accepted.
     - run ``psn`` (start PSNs above 2^23 and across the wrap, after each
       reset), run ``resets``
   * - 3
     - A direct-mapped R_Key map with blind frees let two exchanges whose
       R_Keys shared a slot overwrite and free each other's entries.
     - high
     - 128 sets of four ways. An insert takes a free way, the exchange
       records the entry it owns, and only the owner frees it.
     - run ``collisions``, ``xcor_messages.m``
   * - 4
     - A direct-mapped exchange table could not keep 512 open exchanges.
     - high
     - 128 sets of four ways. A full set drops the command and counts it.
     - run ``collisions`` (one set filled, counters read)
   * - 5
     - Data one or two clocks behind its command read the map before the
       command's insert was issued, and its bytes were lost.
     - high
     - The insert is decided at S4 and forwarded to later lookups from there.
       Data is checked at S7 against the exchange's owner bit and location.
     - ``xcor_pipeline.m`` (distances 1, 2, 3), run ``nvme``
   * - 6
     - A lone completion waited the whole merge timeout, which broke the
       13-clock record limit on a lightly loaded link.
     - high
     - The merge never holds a completion. Other lone heads wait at most
       ``merge_hold`` clocks from their arrival.
     - run ``latency`` (assertion on every uncontended completion, other
       stream idle)
   * - 7
     - The record listed the R_Key, which neither the exchange entry nor the
       completion holds.
     - medium
     - The R_Key is not in the record.
     - every run, through the reference model's record compare
   * - 8
     - The BIST start crossed as a toggle, so a reset of either domain alone
       could start an unrequested run or clear fail bits.
     - high
     - A one-cycle start pulse whose rising edge the core detects, ignored in
       reset and sweep. Fail bits live in the core. A core reset aborts a run,
       a register reset leaves it alone.
     - run ``mbist`` (each reset alone after and during a run)
   * - 9
     - The run ended with a sweep of all 16 macros at once, twice the test
       power cap.
     - medium
     - No sweep after the test. The idle group's clocks are stopped, and the
       reset sweep runs one group at a time.
     - assertion in ``xcor`` on the enabled macro count, runs ``mbist`` and
       ``resets``
   * - 10
     - ``scan_en`` was held by case analysis in shift, so its tree and the
       shift hold paths were never timed.
     - high
     - Shift holds only ``test_mode``. ``scan_en`` is a timed input with its
       own buffer tree.
     - sign-off timing in ``shift`` (sdc, constrained, hold at the fast
       corner)
   * - 11
     - Macro read data through collar, bank mux and forwarding merge into the
       PSN update needed about 15 levels after the macro's clock-to-output, and
       missed by 100 to 350 ps.
     - high
     - Read data is registered after the collars, and the merge runs in the
       next stage.
     - placed timing at the slow corner (``runs/``)
   * - 12
     - The macro view charges every clock edge, so the block reached about
       6 W/mm2 and a 7% static drop.
     - medium
     - A clock gate on each macro clock. Feed points on M9 on a 40 um grid.
     - sign-off power and IR drop on the workload run (``runs/``)
   * - 13
     - The south macro row left no room for the register block under its pins,
       and put the south read data far from the central band.
     - medium
     - South-row macros are MX and R180, the register block sits in the
       south-west corner.
     - floorplan check in CI, placed timing of the table reads

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A queue pair that reconnects with a start PSN 0x700000 behind the
       learned one was dropped as duplicates for millions of packets.
     - high
     - A PSN further behind than ``PSN_REWIND`` (default 4,096) resynchronises
       the entry and is counted. Nearer ones stay duplicates.
     - run ``psn``, ``xcor_messages.m``
   * - 2
     - Equal R_Keys on two queue pairs matched one map entry, and data of one
       host was credited to the other's exchange.
     - high
     - Map entries hold the queue pair, which is part of the match and of the
       set.
     - run ``collisions``, ``xcor_messages.m``
   * - 3
     - A retried READ response was counted again in the bytes moved, and
       counting requests and responses doubled every write.
     - high
     - Only WRITEs and READ requests that pass the PSN check add bytes.
       Responses update the data times only.
     - run ``nvme``, ``xcor_messages.m``
   * - 4
     - With ``merge_hold`` 2 and one stream idle, each head waited two clocks,
       so one-direction traffic ran at a third of the rate.
     - high
     - The hold counts from each descriptor's arrival, and each input buffer
       holds ``merge_hold`` + 2 = 5 descriptors.
     - run ``workload`` (one-stream phase), run ``latency``
   * - 5
     - A command that reused an open command ID left two ways with one key,
       or an orphaned map entry.
     - medium
     - The command replaces the open exchange in its way and counts it. The
       old map entry goes to the release queue, and the merge pauses while
       the queue fills.
     - run ``collisions``, ``xcor_pipeline.m``
   * - 6
     - Overlapped March reads and writes missed a coupling fault from row a
       into row a+1.
     - medium
     - One operation a clock, and a row's read and write finish before the
       next row is read. Two groups take 2,560 clocks plus the drain.
     - run ``mbist``, ``mbist_fault``

Changes after RTL freeze
------------------------

The forwarding window of 6 and the kept map entry changed the pipeline after
the reviews, and release 1.1 changed the ager's rule by a functional ECO. The
cases below were worked through the pipeline model and the testbench's
directed cases before each change landed. The tests of the
serious findings of both reviews are also planted as sign-off faults: a patch
in ``tests/faults/`` undoes each fix, and its covering run must fail.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A completion lost before the tap, then the command ID reused with the
       same R_Key: the new command found its old map entry live, opened with
       ``no_map``, and its data went unmatched.
     - high
     - The command keeps an entry of its own command ID and takes it over from
       the exchange that it replaces, which then frees nothing.
     - run ``nvme``, ``xcor_pipeline.m``
   * - 2
     - The same command ID and R_Key within three clocks after a completion:
       the kept entry has no owner left and its free is in flight.
     - medium
     - The command opens with ``no_map`` and the free goes ahead, as the
       specification states.
     - run ``nvme`` (1 to 5 and 40 clocks)
   * - 3
     - A command whose insert takes a way that a replaced exchange of its own
       key still owns would have freed its new entry.
     - high
     - A replacement frees nothing when the new exchange owns the same
       location, whether inserted or kept.
     - run ``collisions``, ``xcor_pipeline.m``
   * - 4
     - At ``FORWARD_DEPTH`` 6 a free must hide its way from lookups until the
       history no longer holds the insert. The case arose from the models'
       shared mark, whose map write stood in the history. The RTL has no such
       mark, and the models now credit the owner as the RTL does.
     - medium
     - A freed way is free for descriptors four or more clocks behind, at
       every depth from 3 to 6. A hide of two clocks after the write holds at
       every depth.
     - ``xcor_pipeline.m`` at 6, which fails with a hide of one clock; run
       ``collisions`` (freed insert sweep)
   * - 5
     - A run of ager retirements of mapped exchanges keeps the release queue
       at two or more entries, so the merge stays paused.
     - low
     - Release 1.1: the ager visits only while the release queue is empty and
       none of its own visits is in flight (interface specification, Ager).
     - run ``ager_storm`` on the patched RTL, with the 1.0 rule as a sign-off
       fault; ``xcor_pipeline.m`` with two ager visits at 6, which fails
       under the 1.0 rule; run ``collisions`` (release queue storm and depth)
