33 Release 3.3: repairs of the ager's N and the release queue, new layout
=========================================================================

Release 3.3 is release 3.1 with two RTL repairs and the collar select timed
at speed, laid out anew in the die, pins and pin order of release 3.0 by
``make r33-final`` on 8 threads (about 7 minutes from synthesis to the final
report) and signed off by ``signoff/xcor_3v3.toml``.

The ager's N
------------

An ager visit took the ingress's ``newest_ts`` at S5, where it already held
the descriptors in S1 to S4, behind the visit's slot. With ``AGE_LIMIT`` at
1,000, exchange X (command at T) aged 951 at its completion (T+995) and an
ACK at T+1100 accepted at the same edge: the visit in the free slot one
ahead of the completion read N = T+1100, retired X with an aged record of
total latency 1,100, and the completion then found no exchange. The patch
``eco/ager_slot_time.patch`` has the ingress flag the S1 slot whose
descriptor raised the newest timestamp (``s1_newer``), carries the flag to
S5, and keeps at S5 the timestamp of the last slot that raised it, so a
visit's N counts its own slot and every slot ahead and none behind. It adds
53 flops, where a copy of the timestamp carried along S1 to S5 would take
192. Its age compare keeps +73.0 ps at SS on the release 3.3 layout.

The bench's ``ager_slot_time`` test places the visit of X's set in each of
ten clocks around the completion, a replacing command and held ACKs, and
checks each outcome and event time exactly. On release 3.1 it fails::

    completion, visit -1 clocks from its slot: X retired at an age of 951 against an AGE_LIMIT of 1000 ... total 1100 ... event 0x0031065c0868

A first draw of mutants left one of the ingress's timestamp update
(``pop[1] & newer_t2i`` inverted) alive, since t2i descriptors then stop
raising N and the reference model bounds an aged event time only from above.
Cases in which N must come from a t2i ACK, passed or waiting, now catch it.

The release queue
-----------------

Release 3.1 writes one free a clock into the map and holds its head while
the S5 insert writes the same way. Commands took the lowest free way, so in
a mostly empty map inserts and frees both went to way 0, and three
completions followed by three commands into empty sets paused the merge.
Four designs were measured with the bench's new runs before the choice
(dense storm seeds in brackets):

===================================================  ==========  ===========  ==================
Design                                               Directed    Small I/Os   Dense storm
===================================================  ==========  ===========  ==================
release 3.1                                          1 to 8 clk  991 to 997   996 to 999
inserts avoid the ways of waiting frees              no pause    1,000        998 to 999 (5)
the same, the queue writing off the insert's way     no pause    1,000        999 (5)
the first, with a queue of nine pausing at four      no pause    1,000        999 to 1,000 (12)
the first, with a queue of eleven pausing at six     no pause    1,000        1,000 (20)
===================================================  ==========  ===========  ==================

With the first change alone the dense storm, whose full map leaves each
insert one free way (the way that a free has just released, nearly always
way 0 there), still filled the queue to three. Writing any waiting free off
the insert's way helped in 8 of 123 blocked clocks, since all waiting frees
were on way 0, and cost about 310 cells and 150 ps at the macro write
address, so it was dropped. An instrumented copy of the RTL with a queue of
sixteen and no pause, not kept in the project, counted the queue's depth in
every clock of the storm run (about 28,500 clocks over its three mixes) and
of the small I/O run. With the first change the storm held three frees in 0
to 8 clocks and four in at most one, at seeds 1 to 10, and the small I/Os
never more than one. Without it the storm held three in 5 to 30 clocks and
four in up to 3, and the small I/Os three in about 20 clocks. A pause at six
with eleven entries keeps two frees of margin over the deepest queue seen,
and leaves the longest pause and the queue's bound as derived in the plan
(Map frees): the five slots behind the merge can add five frees, and
draining from eleven to five takes six writes, 14 clocks at the ports, as
for eight and three.

The choice of way adds a mask of the ways that waiting and arriving frees
name and five encoders of the preferred way, chosen late by the S5 insert.
Its path to ``s5_map_location`` keeps +138.1 ps at SS on the release 3.3
layout (+265.3 ps in release 3.1). The queue's three entries and the
encoders add about 230 cells.

The runs that fail on release 3.1 (release 3.1 RTL with the release 3.3
bench):

==============================================  ============================================  ============
Run                                             Release 3.1                                   Release 3.3
==============================================  ============================================  ============
``release_any_way``, 3+3, 3+6, 4+3, 11          paused 1, 4, 3 and 8 clocks                   no pause
``small_io``, 8,000 clocks, seeds 1 to 20       991 to 997 per 1,000, both low 9 to 26 clk    1,000, 0
``ager_storm`` dense mix, seeds 1 to 20         996 to 999 per 1,000, both low up to 5 clk    1,000, 0
==============================================  ============================================  ============

The bench runs ``small_io`` at seed 1. Seeds 1 to 20 were run by hand on
both releases, with the bench built as sign-off builds it, and the dense
mix by ``make storm-sweep STORM_RELEASE=3.3`` and its script on a bench
built from the release 3.1 RTL.

The depth cases of the release 3.1 bench now fill ways 1 to 3 of their sets
first, so that every insert must take way 0: the queue reaches eleven and
the merge pauses 14 clocks. A memory test started behind that queue, with
ten replacements and completions buffered behind it, ran 2,601 clocks,
which the bench holds to the specification's derived 2,605. The planted
faults ``ager_time_3v1``, ``pause_at_three`` and ``lowest_way`` of
``xcor-3v3`` put back each rule of release 3.1, and each fails its run.

The collar select
-----------------

``constraints/xcor_3v3_mbist.sdc`` leaves ``u_mbist.bist_select`` free, so
the flow's repairs (from the clock tree stage on) and sign-off time its
1,328 paths to the macros, their clock gates and the read flags at speed.
At placement the select missed by 534 ps at SS (951 endpoints): it leaves a
scan flop of drive 1 through a tree that nothing had timed. The clock tree
stage's repairs brought it to +75 ps and the final layout keeps +28.5 ps
(``make r33-select-timing``, which fails on the release 3.1 layout at
-56.9 ps and on constraints that hold the select, the fault
``select_held``). Releases 1.0 to 3.2 are in run record 32.

Layout and sign-off
-------------------

==========================  ========================  ========================
Figure                      Release 3.1               Release 3.3
==========================  ========================  ========================
Synthesized cells           37,469                    38,177
Placed cells (utilisation)  46,435                    46,689
Utilisation                 68.9%                     69.4% (at most 71%)
Setup at SS                 +8.8 ps                   +11.8 ps
Hold, worst                 +4.7 ps                   +1.9 ps (shift at FF)
Power                       91.7 mW                   92.0 mW
IR drop VDD, VSS            1.91%, 1.44%              1.91%, 1.55%
SLVT share                  10.3%                     13.6%
Scan chains                 632 to 633 flops          638 to 639 flops
M7 free, worst region       55.3%, 37.5%              53.8%, 39.0%
Throughput, workload        1,000                     1,000
Storm, seeds 1 to 20        1,000                     1,000 in all three mixes
==========================  ========================  ========================

The flow's final report gave +5.9 ps of setup at SS and +6.5 ps of hold at
FF in func and mbist, and the ECO stage found nothing to mend. A first
sign-off run with ``--release`` failed only on the committed views, which
did not exist yet, and on the missing figure rows, and passed every other
check with its 15 faults caught. The views were then written to
``views/3.3``, and a run with ``--record`` wrote the figures. The own checks
passed: floorplan and scan targets, utilisation, clocks (``reg_clk`` mean
+2.9 ps at SS, +2.0 ps at FF), cells, route usage, path classes, spares (66
groups, 16.88 um), port timing (every restated budget met), the scan, reset
and memory test simulations with their fault runs, equivalence of the final
netlist with the patched RTL, the select timing and the storm sweep over
seeds 1 to 20.

Not done
--------

The stuck-at patterns were not generated for the release 3.3 netlist. The
2,612 clocks derived for releases 1.0 to 3.0 and the bound of 2,605 for
release 3.3 were checked with the review's abstract model of the queue and
merge timing, outside the project; the bench reaches 2,601.
