Runs
====

Each row is a run that decided something. The records beside this file give
the paths, the cause and the fix.

========================  =============  ===========  ==========  ==========  ========  =====  ===========
Run                       Stage reached  WNS          TNS         Hold WNS    Overflow  DRC    Cell area
========================  =============  ===========  ==========  ==========  ========  =====  ===========
01 trial placement        placement      +39.3 ps     0           n/a         n/a       n/a    6,294 um2
02 IR drop                routed         n/a          n/a         n/a         0         n/a    n/a
03 routing                GDS            +23.7 ps     0           +12.4 ps    0         0      6,219 um2
04 first sign-off         sign-off       +30.1 ps     0           +10.4 ps    0         0      6,265 um2
05 clean checkout         sign-off       +30.1 ps     0           +10.4 ps    0         0      6,265 um2
06 depth 6 trial          global route   +33.1 ps     0           +10.3 ps    1         n/a    n/a
07 final flow             GDS            +23.8 ps     0           +6.3 ps     0         0      6,935 um2
08 closure by class       sign-off       +28.9 ps     0           +6.2 ps     0         0      6,935 um2
09 path classes           report         +28.7 ps     0           n/a         n/a       n/a    n/a
10 memory test, gates     simulation     n/a          n/a         n/a         n/a       n/a    n/a
11 release 1.0            sign-off       +28.9 ps     0           +6.2 ps     0         0      6,935 um2
12 release 1.1 ECO        sign-off       +28.9 ps     0           +6.2 ps     0         0      6,949 um2
13 empty build folder     sign-off       +28.9 ps     0           +6.2 ps     0         0      6,949 um2
14 grade trial            global route   -63.7 ps     -113.7 ps   +10.1 ps    0         n/a    n/a
15 grade design           sign-off       +13.1 ps     0           +5.6 ps     0         0      7,045 um2
16 release 2.0            sign-off       +13.1 ps     0           +5.6 ps     0         0      7,045 um2
17 spare cells            sign-off       +19.7 ps     0           +2.9 ps     0         0      7,193 um2
18 status pins            report         n/a          n/a         n/a         n/a       n/a    n/a
19 ECO drill              sign-off       +19.7 ps     0           +2.9 ps     0         0      7,193 um2
20 release 2.1            sign-off       +19.7 ps     0           +2.9 ps     0         0      7,193 um2
21 3.0 floorplan trials   global route   -4.2 ps      -4.2 ps     -5.2 ps     0         0      n/a
22 port budgets           report         n/a          n/a         n/a         n/a       n/a    n/a
23 release 3.0            sign-off       +8.8 ps      0           +4.7 ps     0         0      7,152 um2
24 release 3.0 run        sign-off       +8.8 ps      0           +4.7 ps     0         0      7,152 um2
25 3.1 rule, storm sweep  simulation     n/a          n/a         n/a         n/a       n/a    n/a
26 release 3.1 ECO        sign-off       +8.8 ps      0           +4.7 ps     0         0      7,152 um2
27 release 3.1 run        sign-off       +8.8 ps      0           +4.7 ps     0         0      7,152 um2
28 3.1 bench bounds       simulation     n/a          n/a         n/a         n/a       n/a    n/a
29 3.2 stuck-at patterns  patterns       n/a          n/a         n/a         n/a       n/a    n/a
30 3.2 pattern checks     simulation     n/a          n/a         n/a         n/a       n/a    n/a
31 release 3.2 run        sign-off       +8.8 ps      0           +4.7 ps     0         0      7,152 um2
32 select, ECO routes     report         -56.9 ps     n/a         n/a         n/a       0      n/a
33 release 3.3            sign-off       +11.8 ps     0           +1.9 ps     0         0      7,227 um2
34 release run to 3.1     sign-off       +8.8 ps      0           +4.7 ps     0         0      7,152 um2
========================  =============  ===========  ==========  ==========  ========  =====  ===========

Runs 01 to 05 are of the design at ``FORWARD_DEPTH`` 3, and runs 06 on of
the design at 6. Run 12 is the functional ECO of release 1.1 on the layout of
release 1.0, and its row gives the release 1.1 sign-off. WNS and hold are at the slow and fast corners, from the
flow's own timing up to run 07 and from the sign-off command from run 08 on.
Runs 14 to 16 are of the 1.2 GHz grade, at 833 ps: run 14 from the flow's
own timing, runs 15 and 16 from the sign-off command. Runs 17 to 20 are of
release 2.1, the grade with spare cells: run 18 compares the flow's timing
of the BIST status pins with sign-off's, and run 19 is the metal-only ECO
drill on the release 2.1 layout, which is not a release. Runs 21 to 24 are
of release 3.0, the grade with spare cells in a smaller die: run 21 gives
the flow's own figures of its chosen floorplan at global route (its detailed
route's DRC count beside them), and run 22 compares the flow's reading of
every port budget with sign-off's on releases 2.1 and 3.0. Runs 25 to 28
are of release 3.1, the metal-only ECO of release 3.0: run 25 gives the
storm over seeds 1 to 20 and the tests of the new rule, run 26 the ECO on
the routed database and its sign-off, run 27 the release run of all
six releases from a clean checkout, and run 28 the bench's bounds on the
latency behind other descriptors and on the memory test length. Run 32
times the collar select at speed on the layouts of releases 1.0 to 3.1 (its
WNS is the worst, release 3.0 and 3.1 at SS) and reads the router's count
after their ECO routes. Run 33 is release 3.3, a new layout of release 3.1
with its repairs, and run 34 the release run of commit e5001f1 from a clean
checkout, whose row gives release 3.1. ``signoff.csv`` holds the
figures of the last full sign-off run of each configuration (``xcor`` for
release 1.0, ``xcor-eco1`` for release 1.1, ``xcor-1g2`` for release 2.0,
``xcor-2v1`` for release 2.1, ``xcor-3v0`` for release 3.0, ``xcor-3v1``
for release 3.1, ``xcor-3v3`` for release 3.3),
written by the sign-off command with ``--record``.
