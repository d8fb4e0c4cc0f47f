Release 3.1 bench: latency behind other descriptors, memory test length
=======================================================================

The review of release 3.1 found two loose ends in its bench. The workload
run showed completions up to 15 clocks to their records while the bench
called them uncontended, and up to 18 clocks behind the other stream, but
the specification bounded only a completion with nothing ahead (13 clocks)
and the workload checked no latency at all. The memory test with nothing
ahead was still held to the 2,590 clocks stated since release 1.0, although
the specification now gives 2,564.

Bound
-----

The bound was derived from the input buffers and the merge hold, then
written into the interface specification (Latency and order) before the
bench was changed. A completion waits one clock at the merge for each
descriptor that passes ahead of it. When it is accepted, its own buffer
holds at most four others and the i2t buffer five, and the merge passes one
of these nine in that clock unless it pauses or holds a lone head, which
means that the other buffer was empty. A held lone head waits at most
``CTRL.merge_hold`` clocks from its own acceptance, and the t2i descriptors
behind it were accepted a clock apart, so the hold overlaps the wait behind
them. That gives 10 + max(a, merge_hold) + b clocks for a t2i and b i2t
descriptors still ahead, with a + b at most 8, so 18 clocks. An older i2t
descriptor accepted after the completion and each clock of a merge pause add
one.

A trace of the merge in a scratch copy of the RTL, not kept, gave each
completion's wait at the merge in the ten runs of the bench that emit
records. Every latency without backpressure equalled 10 plus that wait, and
none exceeded the bound with its additions. Most of the workload's
completions wait behind four t2i and four i2t descriptors, since both
streams offer in every clock and both buffers stay full:

====================  =====  ==  ==  ==  ==  =====
Latency (clocks)      13     14  15  16  17  18
====================  =====  ==  ==  ==  ==  =====
Workload completions  13     6   2   2   2   1,656
====================  =====  ==  ==  ==  ==  =====

The longest latency in any run is in ``collisions,release_meetings,
model_traces``: 23 clocks, behind two t2i and five i2t descriptors and six
clocks of a pause behind the release queue. In no run was an older i2t
descriptor accepted after a waiting completion.

Tests
-----

``eco/release_pause_three_tests.patch`` now holds every completion of the
workload run that meets no backpressure to 18 clocks, plus one for each
older i2t descriptor accepted after it and one for each clock with
``ready`` low on both streams, which is how a merge pause shows at the ports
while both streams offer in every clock. The run prints the figure
``record_latency_ahead_max``. A memory test started with the pipeline and
the release queue empty is held to 2,564 clocks, and one started behind
descriptors or an ager visit to the 2,620 of the specification. Both new
checks fold into existing runs, so the bench keeps 12.

``signoff run signoff/xcor_3v1.toml --only lock,design,bench`` before and
after, and with each bound one lower in a temporary copy of the patch::

    FAIL  bench        15 of 16 items passed, 41 s
            fail run/test=workload: BENCH FAIL (1656 errors), after: ERROR [295] record of qp 40
            cid 0xfb2a shown 18 clocks after its completion, limit 17 behind other descriptors
            (0 older i2t accepted later, 0 clocks with both streams held)

    FAIL  bench        12 of 16 items passed, 45 s
            fail run/test=psn,mbist_traffic: BENCH FAIL (1 errors)
            fail run/test=mbist: BENCH FAIL (5 errors), after: ERROR [10303] BIST_CYCLES 2564, expected 2560 to 2563
            fail run/test=mbist_fault,fault_macro=u_exch_mem3: BENCH FAIL (2 errors)
            fail run/test=mbist_fault,fault_macro=u_rkey_mem2,fault_coupling: BENCH FAIL (2 errors)

=================================================  ======================  ======================
Figure                                             Before                  After
=================================================  ======================  ======================
Workload completions held to a latency bound       none                    1,681, up to 18 of 18
``bench_record_latency_ahead_max``                 not printed             18
Bound 17 in place of 18                                                    workload fails (1,656)
Memory test with nothing ahead, 10 tests           2,564 of 2,590          2,564 of 2,564
Bound 2,563 in place of 2,564                                              10 tests in 4 runs fail
Memory test behind traffic, 6 tests of ``mbist``   2,571 to 2,576 of       2,571 to 2,576 of
                                                   2,590                   2,620
Bench, coverage, mutants                           16 of 16, 100%, 100%,   16 of 16, 100%, 100%,
                                                   29 of 30, 19 of 20      29 of 30, 19 of 20
=================================================  ======================  ======================

The final run, with coverage and mutants, gave SIGNOFF PARTIAL with every
selected check passing, and the two survivors are those of record 25.

Not run or not checked
----------------------

* The gate-level runs of the bench and the full sign-off run were not
  repeated. The RTL, the layout and the views did not change.
* No run reaches the additions for a pause or for a late older i2t
  descriptor, so those terms of the check never act. A pause while the
  buffers are not full would not show as ``ready`` low on both streams,
  which is why the check runs in the workload alone.
* The runs behind traffic are held to 2,620 clocks, 30 more than before,
  since that is the specification's figure. Its derivation (2,564 clocks, the
  ten buffered descriptors, a pause of up to 14 clocks and eight clocks of
  drain) adds up to 2,596, the longest run measured, and not to 2,620.
* The gate-level memory test simulation (``make mbist-sim``) still holds
  ``BIST_CYCLES`` to 2,590.
