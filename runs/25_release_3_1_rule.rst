Release 3.1 rule: the merge pauses at three frees
=================================================

In release 3.0 the ager visits only while the map's release queue is empty,
but its free, which reaches the queue four clocks after the visit, can still
meet a completion's, a replacement's or a dropped command's free while an
insert into the same way holds the queue head. The queue then holds two
frees, and the merge pauses for one clock. With every way of the exchange
table stale and both streams offering the workload's mix, that cost 1 to 3
descriptors per 1,000 clocks.

Rule
----

Two rules were weighed. Holding the ager's free in a register of its own
until its way's head is free needs a valid bit and a 9-bit location, a
compare with the head's way, and a place in the free lookup and the cancel,
about ten flops and forty gates, more than two spare groups hold. Pausing
the merge at three frees needs no gate: the pause takes the queue's third
occupancy register instead of the second. The queue grows only while an
insert holds its head, each growth uses up one of the five inserts between
the merge and the map, and the merge stops once three are queued, so the
queue holds at most 3 + 5 = 8 frees, its size, and the eighth fills only
after the last insert that could cancel it. The RTL already looks up and
cancels all eight entries. The rule was written into the interface
specification (Merge, Where requests meet, Ager, R_Key map, Memory test)
before the RTL patch ``eco/release_pause_three.patch``, which changes one
line of ``xcor_rkey.v``.

Storm sweep
-----------

``make storm-sweep STORM_RELEASE=3.0`` runs the locked bench on the RTL of
releases 1.1 to 3.0 over seeds 1 to 20 against that release's bars (997 and
2 clocks), and ``make storm-sweep STORM_RELEASE=3.1`` the patched bench on
the patched RTL against 1,000 and 0::

     seed  milli  both  retire  i2t  t2i  milli  both  retire  i2t  t2i     (3.0)
        6    998     2    6629    3    3    999     1    2703    2    2
       10    997     1    6623    3    3   1000     0    2692    1    1
     storm sweep: PASS, 20 seeds

     seed  milli  both  retire  i2t  t2i  milli  both  retire  i2t  t2i     (3.1)
        5   1000     0    7054    1    1   1000     0    2735    1    1
       17   1000     0    7278    1    1   1000     0    2739    1    1
     storm sweep: PASS, 20 seeds

==================================  ========================  ========================
Seeds 1 to 20                       RTL of release 3.0        RTL of release 3.1
==================================  ========================  ========================
Workload mix, per 1,000 clocks      997 to 999                1,000 at every seed
Longest run of ready low on both    1 clock (2 at seed 6)     0
Light mix, per 1,000 clocks         999 to 1,000              1,000 at every seed
Clocks to retire 512 exchanges      6,121 to 6,989            6,310 to 7,278
==================================  ========================  ========================

The ager's time to retire every stale exchange stays within the 8,000
clocks that the storm test holds. The Ager section of the specification
now calls that bound measured, since it needs a share of usable slots of
0.086 or more that no rule guarantees. The sweep script fails below its
bars: on the 3.0 RTL with the 3.1 bars (1,000 and 0) it reported 41 faults
in 11 seeds.

Tests
-----

The patch ``eco/release_pause_three_tests.patch`` changes the locked bench
for release 3.1. The storm holds both mixes to 1,000 and to no clock with
``ready`` low on both streams. The release queue depth case now runs eleven
replacements back to back, and the merge stops 11 clocks after the first,
so the queue held three when it stopped. The five inserts behind it fill
the queue to eight, the pause lasts 2 x 11 - 8 = 14 clocks, and the
eleventh command's insert cancels the seventh entry's free, which its later
data still finds. Four new tests ride in existing runs, since the sign-off
command takes at most 12:

===================================  =================================================  ==============  ==============
Test (run)                           Cases                                              3.1 RTL         3.0 RTL
===================================  =================================================  ==============  ==============
``release_meetings``                 an ager free against a completion's, a             28 cases, no    fails: each
(``collisions,release_meetings``)    replacement's and a dropped command's free,        pause           case pauses one
                                     descriptor's free first at 1 to 3 clocks, the                      clock
                                     ager's first at 1 to 3 (completion) and 1 to 8
                                     (replacement, dropped command)
``map_reuse``                        a key reused at 3, 4, 6 and 9 clocks while its     13 cases pass   13 cases pass
(``nvme,map_reuse``)                 free waits behind a held head, own and other
                                     command ID; a way freed by a retirement, 1 to 5
                                     clocks after the visit's slot
``mbist_traffic``                    a memory test started in each clock of an ager     passes          fails: the
(``psn,mbist_traffic``)              visit cycle, with ``rec_tready`` low, behind                       stimulus of the
                                     full input buffers, and behind a queue of eight                    queue of eight
``model_traces``                     three traces of the pipeline model: two            one pause of    passes with
(``collisions,release_meetings,      replacements and a retirement, the two-clock       one clock,      ``+pause_frees=2``:
model_traces``)                      pause of 3.0, a cancelled head                     where the       pauses of 3, 2
                                                                                        queue reaches   and 1 clocks
                                                                                        three
===================================  =================================================  ==============  ==============

``mbist_traffic`` first failed on both releases: a start behind full input
buffers and a deep queue ran to 2,596 clocks (3.0: 2,595), past the 2,590
that the specification had stated since release 1.0. The specification now
derives the run length (2,564 clocks once the pipeline and the queue are
empty, at most 2,620 with ``rec_tready`` high), and the test holds it to
that. Every test of release 1.1 passes on the patched RTL, the workload at
1,000 per 1,000 clocks and the latency at 10 clocks (13 at merge hold 3).
A fault that reverts the patch (``tests/faults/r31_pause_at_two.patch``)
is caught by the storm run.

Coverage and mutants on the patched RTL, ``signoff run
signoff/xcor_3v1.toml --only lock,design,bench,coverage,mutants,gatesim,goals
--record``: lines 801 of 801, branches 343 of 343, mutants 29 of 30 and 19
of 20 caught, and every gate-level run passes on the synthesized and the
final netlist. The two survivors are those of every release since 1.0: the
load enable of ``u_ingress.s1_dir`` (the register is read only with
``s1_valid``, which is low whenever the enable is) and a collar write enable
in the first clock after ``test_mode`` rises, so no test at the ports can
tell them apart. The goals check of that run failed only because a run
with ``--only`` measures no die area.

Review
------

One reviewer, given the requirements, the specification and the plan's
ECO sections, worked five cases clock by clock and found seven faults
(four medium, three low), all in the specification or the plan's wording,
none in the rule. The design review table (section Release 3.1 merge pause)
gives each with its fix and the test that covers it.

Model
-----

``model/xcor_pipeline.m`` takes the pause threshold as a constant
(``PAUSE_THRESHOLD``, 3, and 2 for releases 1.0 to 3.0), holds the queue to
the eight entries of the RTL with an overflow as an error, and adds three
checks: the queue count plus the commands that may still insert between the
merge and the map write stays within the threshold plus the five insert
stages, no insert cancels a live free in the entry that the bound fills
last, and no insert meets the free that joins the queue in its own clock.
``make model`` passes as a whole in about 27 minutes on 4 threads, each
setting under five minutes:

=====================================  =====================  ==============================
Setting                                Result                 States, time
=====================================  =====================  ==============================
``pipeline_depth_3`` (3.1)             pass                   3,358,810, 29 s
``pipeline_depth_6_ager_pair`` (3.1)   pass                   16,644,741, 162 s
``pipeline_release_3_0_depth_3``       pass                   3,358,886, 30 s
``pipeline_queue_reach`` (at most 1)   counterexample, as     35,651, 0 s
                                       expected
``pipeline_open_exchanges_reach``      counterexample, as     3,331,895, 42 s
(3.1, at most 2)                       expected
``pipeline_kept_entry_freed``          counterexample, as     2,255,063, 63 s
                                       expected
=====================================  =====================  ==============================

At the model's size (one exchange set of two ways, four descriptors, one
ager visit) the queue holds at most two frees under either threshold, so
the 3.1 pause is never taken there and the bound's sum reaches 4 of 8. A
larger setting (three exchanges open at the start, three ways, three
command IDs, four R_Keys) fills a third entry: under 3.1 the merge then
pauses for one clock and every check passes (29,104,070 states in 436 s,
run by hand since it exceeds five minutes, so ``make model`` only shows
that the third entry fills). Under the 3.0 threshold the same setting holds
the merge for two clocks in a row, which the specification had not said;
it now states one clock per meeting, or two where a third free joins behind
the held head. The bound and the cancel limit are checked well short of
where they bind, so their must-fail settings change the checks' own limits
rather than the rule. Three of the model's traces (a 3.1 pause from two
replacements and a retirement, the two-clock pause of 3.0, and a cancelled
head at the model's size) are the bench's ``model_traces`` cases. The
bench places the retirement of the first trace in the slot before the two
replacements, so that the ager's free joins the queue first, as it does in
the model, with the specification's timing of frees.

Not run or not checked
----------------------

* A third free behind a held head still pauses release 3.1. The storm
  seeds and the bench never produced one outside the depth case, and no
  run looked for the rarest such meeting.
* ``map_reuse`` passes on release 3.0 as well, as the specification
  predicts, so it shows the rule of the map and not the difference between
  the releases. Whether a free really waited is not visible at the ports
  with fewer than three frees queued.
