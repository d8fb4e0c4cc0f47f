Release 1.1: functional ECO of the ager
=======================================

Cause
-----

In release 1.0 the ager took every slot that the descriptor stream left free
of the exchange table, whatever the map's release queue held. While the
queue holds two frees the merge pauses, and every clock of a pause is a free
slot, so a run of stale mapped exchanges could add one free a clock and keep
the queue at its threshold. The release 1.0 specification stated a pause of
up to about 512 clocks with ``ready`` low on both streams. A tap at line rate
cannot hold its parser that long.

Change
------

The ager now visits only while the release queue is empty and none of its
earlier visits is in S6, S7 or a retirement in S8
(``release_empty & ~s6_ager & ~s7_ager & ~s8_aged`` in ``xcor_exch``,
interface specification, Ager). The change is the patch
``eco/ager_quiet.patch``, which make applies to a copy of the locked release
1.0 RTL under ``build/eco1/rtl``. It adds one port to ``xcor_exch`` and no
register. A visit that frees a map entry now allows the next one five clocks
later at the earliest.

Bench
-----

The new ``ager_storm`` run opens all 512 exchanges with map entries, ages
them with its first storm descriptor and has both streams offer in every
clock for 8,000 clocks with the workload run's mix (a light mix follows, 4,000
clocks). Every stale R_Key must insert again for a new command, which shows
that its map entry was freed. ``make storm-1v0`` runs the same case on the
release 1.0 RTL.

============================================  =============  =============  ===========  ===========
Figure                                        1.0, workload  1.1, workload  1.0, light   1.1, light
============================================  =============  =============  ===========  ===========
Descriptors per 1,000 clocks                  996            999            998          999
Longest run of ``ready`` low on both streams  4 clocks       1 clock        3 clocks     1 clock
Clocks to retire the 512 stale exchanges      3,851          6,630          574          2,757
Clocks free of the table                      13.0%          16.8%          90.0%        79.3%
Closest aged records                          1 clock        5 clocks       1 clock      5 clocks
============================================  =============  =============  ===========  ===========

The 1.1 figures are the sign-off bench's, the 1.0 figures those of ``make
storm-1v0``.

Release 1.0 fails the storm's bars (at least 997 per 1,000 clocks, ``ready``
low at most two clocks in a row). The storm alone did not show the long
pause on release 1.0: a command's insert takes an S5 slot and leaves a gap in
the ager's frees three clocks later, which lets the queue drain. The pause
lasts when descriptors in the pipeline add frees of their own, as in the
release queue storm of the collisions run, where a probe outside the
committed bench measured 137 clocks of pause on release 1.0 and 14 on release
1.1 (the 14 clocks come from the command burst itself).

Release 1.1 still loses a clock now and then. An ager free can meet a
completion's, a replacement's or a dropped command's free behind a queue
head that a command's insert holds, and the merge then pauses for one clock.
Over Verilator seeds 1 to 11 the workload mix cost 4 to 19 clocks in 8,000
(997 to 999 per 1,000), so the specification states at least 997 and the
sign-off goal holds it. The retirement time follows 512 x (4 + 1/p) clocks,
with p the share of clocks whose slot leaves the table free while the queue
is empty: p = 0.112 predicts 6,620 clocks against 6,630 measured, and p = 0.72
predicts 2,694 against 2,757.

The collisions run reaches the release queue's highest occupancy with
back-to-back replacements into one way at merge hold 3: 7 entries on both
RTLs, as the specification derives (two entries stop the merge, and only the
five descriptors between the merge and S5 can still hold the head). The
eighth entry is never used, and the seventh is filled after the last insert
that could cancel it. The case cancels entries 1 to 5 and shows by later data
that the new map entries survived. The figure is derived from the length of
the pause, since the bench does not reach inside the design. The cancel of a
free in the clock it arrives never fired in any run.

The workload run stays at 1,000 per 1,000 clocks and the completion-to-record
latency at 10 clocks (13 at merge hold 3) on both RTLs. The 1.0 runs pass on
both RTLs (``bench_10`` and ``bench_11`` outputs, 16 of 16 each).

Mutants and coverage on the patched RTL (sign-off, ``--only
design,bench,coverage,mutants``):

=======  ==========  ===============
Seed     All         Control logic
=======  ==========  ===============
default  29 of 30    19 of 20
1        27 of 30    20 of 20
2        27 of 30    18 of 20
3        27 of 30    18 of 20
4        28 of 30    18 of 20
=======  ==========  ===============

Seeds 1 to 3 ran before the capture-mode case below was added, and seed 4
after it (27 of 30 before). With the capture-mode case, lines and branches
are covered in full (801 of 801 and 343 of 343; before it 99.4% and 99.1%,
the misses being the collars' scan-mode code). Seed 4 first kept a mutant that freezes the age
of the t2i buffer's third entry. The hold races had never placed a head
there, so the latency run now races once in every entry of both buffers, and
the mutant is caught. The survivors of every draw were read in the RTL and
run through all twelve runs with a trace of every accept and record, which
equalled the trace without the mutant. They touch fields of empty slots,
extra memory-test writes of equal data, clock-gate scan pins, forwarding
positions that the macro read already covers at depth 6, the reset of a PSN
history bit that two reset clocks clear, and the release queue's eighth
entry. Three touched the collar bypass, which acts only while ``test_mode``
is high. The registers run now raises ``test_mode`` with ``scan_en`` low and
checks that a completion, read back through the bypass, gives the
functional record; this catches the inverted bypass bit of seed 4. The other
two (seeds 2 and 4) change the bypass word only in the first clock after
``test_mode`` rises, and a lookup at exactly that clock is not fixed by the
port timing, so they survive and are a listed weakness. Writing the case
showed that the specification gave the bypass word as the previous clock's
write data, where the register keeps the word of the previous test-mode
period in that first clock. The specification now says so, and the plan
gives each table's write word in a clock without a write.

Models
------

``make model`` ran every setting as expected in 23 min 35 s on 4 threads.
The pipeline model takes the 1.1 rule as ``AGER_QUIET`` and now queues a free
one clock after S8, as the RTL does. With two ager visits at depth 6 the 1.1
rule passes (16.6 M states) and the 1.0 rule fails on two ager frees in the
queue. New properties: no map entry stays valid after its exchange closed,
every open exchange keeps its entry, every decided free reaches the map, the
queue never holds two ager frees, and the merge pauses at most one clock.
Each was seen failing on a broken edit. Both models now credit the owner of a
map entry that another command ID meets, as the specification states, in
place of the shared mark. The model is small (one exchange set of two ways,
a four-entry queue, four descriptors), so it cannot show the 512-clock
storm, and its pause bound holds under both rules.

Layout ECO
----------

``eco/cones.py`` compares the release 1.0 and the patched synthesis endpoint
by endpoint: 24,418 endpoints, 19,563 equal in structure, and 46 that differ
on 32,768 random vectors. The rest agree on every vector and are taken as
unchanged; the equivalence checks below prove the whole. The register set
and all 506 clock gates are the same, so the ECO adds no flop and the 16 scan
chains stay as released (632 to 633 flops).

=================================================  =========
Changed endpoint                                   Cone
=================================================  =========
Enables of 10 clock gates of the S6 slot fields    23 gates
Enable of the clock gate of ``u_ager.ager_set``    24 gates
Enable of the clock gate of ``drain_count``        29 gates
Read clock gates and ``ren_in`` of the 8 exchange  29 gates
macros
``drain_count[3:0]``                               27 to 30
``u_ager.event_ager_wait``, ``u_exch.s6_ager``     25 gates
Observe flops of the 8 exchange macros             44 to 45
``u_ingress.credits[3:0]``                         176 to 181
=================================================  =========

The stage (``eco/layout.tcl``, ``make eco1-layout``) starts from the routed
database of release 1.0. It adds the 243 gates of the new cones, connects
the changed endpoints to them and removes the 55 gates and repair buffers
left without a load. It places the new cells with every start cell locked,
repairs with the start cells untouched, reroutes only the touched nets and
refills. It runs in under two minutes on 8 threads.

::

    xcor: eco1: endpoints changed: 46, cells added: 221, removed: 55, resized: 0, moved: 0
    xcor: eco1: nets rerouted: 391
    xcor: eco1: router DRC count: 0
    xcor: eco1: 0 setup, 0 hold and 0 limit violations left

The sign-off command's frozen check against the release 1.0 DEF gave cells
added 221, removed 55 (all listed under ``except``), resized 0, moved 0, nets
rerouted 476, and pins, pin order, outline and placement unchanged. It counts
more rerouted nets than the stage, which counts the nets whose wiring it
removed, because the router also moved neighbours.

Before and after
----------------

Both columns are from the release run below, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit e2f2e63, after CI in
the same build folder: release 1.0
(``build/signoff/xcor``) and release 1.1 (``build/signoff/xcor-eco1``). Runs
of the working tree before it gave the same figures.

=======================================  ==============  ==============
Figure                                   Release 1.0     Release 1.1
=======================================  ==============  ==============
Setup, func and mbist, SS / TT / FF      +28.9 / +171.5  +28.9 / +171.3
                                         / +201.1 ps     / +201.2 ps
Setup, shift, SS                         +1,599.4 ps     +1,600.1 ps
Hold, func and mbist, SS / TT / FF       +36.4 / +21.2   +36.4 / +21.2
                                         / +10.6 ps      / +10.6 ps
Hold, shift, SS / TT / FF                +20.7 / +13.4   +22.4 / +13.3
                                         / +6.2 ps       / +6.2 ps
Worst slew, SS                           318.2 ps        318.3 ps
IR drop, VDD / VSS                       1.34% / 1.71%   1.34% / 1.71%
Power, workload, TT                      80.72 mW        80.74 mW
Utilisation                              56.84%          56.91%
Logic cells placed                       43,792          43,958
Wire length                              330,776 um      332,610 um
M7 free, block / worst region            56.8% / 41.6%   56.7% / 42.0%
=======================================  ==============  ==============

No figure got worse by more than a rerun's noise. The shift hold at SS
gained 1.7 ps and the wire length grew by 0.6%, because the new cones are
copied whole (the four credit counter cones are the largest) and their nets
are routed afresh. Reusing existing nets that compute the same function
would make a smaller patch. It was not tried.

Own checks of the ECO layout
----------------------------

``make eco1-checks eco1-sims eco1-equiv`` in the release run:

::

    check: all passed      (floorplan and scan targets on the routed DEF, M7 by the routing report)
    route_usage: M7 free 56.7% over the block, worst region centre exchange east 42.0%
    utilisation: pass 56.9% (logic, taps and macros 11606.4 um2 of 20393.9 um2, at most 60%)
    clocks: pass slow reg_clk mean arrival +31.0 ps from that of clk (at most 39 either way)
    clocks: fast corner, all passed
    scan: PASS, 16 chains
    reset: PASS, 26 control outputs known in all 1599 samples over 400 clk cycles
    mbist: PASS, 16 of 16 macros pass, run length 2567 clocks (BIST_CYCLES 2564), at most 8 macros active in the test, record after 10 clocks
    equiv: PASS

The four memory fault runs each set their own macro's bit alone. The
equivalence checker proved the ECO netlist equal to the patched RTL in 8 s,
with ``scan_en`` held at 0,
and the sign-off command's equiv check proved it equal to the patched
synthesis. The floorplan check learned to read a routed design for this:
repair had renamed the chain-end AND gates, and a routed design has no M7
blockages.

The sign-off DRC deck samples windows of the layout. Besides the release
run's draw, three more draws of the ECO layout (``--only drc --seed`` 1, 2
and 3, working tree) were clean.

Release run
-----------

Commit e2f2e63 was cloned into an empty folder, with an empty build folder
and an empty home folder, and ``.ci/run`` and then ``make signoff
SIGNOFF_FLAGS=--release`` ran there on 8 threads. CI passed in 333 s. The
sign-off target rebuilt release 1.0 from the RTL to GDS and its views, signed
it off and ran its own checks, then built the ECO from the release 1.0
database, signed it off and ran its own checks, in 1,866 s. The build folder
held what CI had left, among it the placed DEF that the release 1.0
configuration's floorplan fault reads and that no prerequisite of the
sign-off target built at this commit. A run from a build folder that CI had
not touched stopped at that fault (record 13). A first release
run of commit 9b63945, before the capture-mode case and the bypass wording,
gave the same verdicts, checksums and figures, coverage apart, in 2,302 s.

::

    signoff run signoff/xcor.toml --release
    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, antenna, levels
    check: all passed
    clocks: slow corner, all passed
    clocks: fast corner, all passed
    scan: PASS, 16 chains
    mbist: PASS, 16 of 16 macros pass, run length 2567 clocks (BIST_CYCLES 2564), at most 8 macros active in the test, record after 10 clocks
    route_usage: PASS
    signoff run signoff/xcor_eco1.toml --release
    PASS  frozen       5 of 5 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       30 of 30 items passed
    SIGNOFF PASS xcor-eco1: 32 passed; not applicable: antenna, levels
    check: all passed
    route_usage: PASS
    utilisation: pass 56.9% (logic, taps and macros 11606.4 um2 of 20393.9 um2, at most 60%)
    clocks: slow corner, all passed
    clocks: fast corner, all passed
    scan: PASS, 16 chains
    reset: PASS, 26 control outputs known in all 1599 samples over 400 clk cycles
    mbist: PASS, 16 of 16 macros pass, run length 2567 clocks (BIST_CYCLES 2564), at most 8 macros active in the test, record after 10 clocks
    equiv: PASS

Both reports have no open item, and ``release`` is true with no check left
out. The GDS, netlist and SPEF of both releases equal those of the working
build byte for byte (release notes).

Not run or not checked: an ATPG pattern set, a bench case in scan shift
(the registers run raises ``test_mode`` with ``scan_en`` low, in capture
mode, and shift is covered by the gate-level scan simulation alone), the path
classes of the ECO layout, and the Murphi models in the release run (they ran
on the working tree, above).
