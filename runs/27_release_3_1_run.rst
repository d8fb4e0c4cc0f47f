Release run of releases 1.0 to 3.1
==================================

Commit a80b068 was cloned into an empty folder beside the lock, with an
empty build folder and an empty home folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there on 8 threads. It rebuilt release 1.0
from the RTL to GDS and its views, the ECO of release 1.1 on that layout,
releases 2.0, 2.1 and 3.0 from the release 1.1 RTL and the metal-only ECO of
release 3.1 on the routed database of release 3.0, signed off each with the
release bars, ran the own checks of each final design and the storm over
seeds 1 to 20 on release 3.1, in 7,524 s. CI passed on its own clean clone
of the same commit in 806 s.

::

    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS xcor-eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-1g2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-2v1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-3v0: 32 passed; not applicable: antenna, levels
    signoff run signoff/xcor_3v1.toml --release
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  frozen       8 of 8 items passed, 141 s
    PASS  slack        54 of 54 items passed, 148 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1138 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS xcor-3v1: 32 passed; not applicable: antenna, levels
    storm sweep: PASS, 20 seeds

Every report has ``release`` true with nothing pending and no check left
out. Every own check of the six final designs passed, and those of release
3.1 are those of release 3.0 on its layout: floorplan and scan targets,
utilisation, both clock corners, the routing report, the cell check, path
classes, the spare check (66 groups, none used), the port timing of every
group in the three modes, the scan shift, reset and memory test simulations
with their fault runs, and equivalence with the patched RTL. The ``[frozen]``
figures of release 3.1 are 0 cells added, removed, resized and moved and 3
nets rerouted, and every sign-off figure of ``xcor-3v1`` equals that of
record 26.

All 75 checksums of the release notes equal the rebuilt files: the 62 of
releases 1.0 to 3.0, unchanged, and the 13 of release 3.1, byte for byte
those of the working build of record 26.

Later commits replay three traces of the pipeline model as bench cases
(``model_traces``) and correct the specification's pause length of
releases 1.0 to 3.0. They change the release 3.1 bench and its design file,
not its layout or views. On the working tree they passed ``signoff run
signoff/xcor_3v1.toml --only lock,design,bench,coverage,mutants,gatesim
--record`` (bench 16 of 16, lines and branches 100%, mutants 29 of 30 and
19 of 20, gate-level runs 24 of 24), and CI passed on a clean clone of
commit 4db2c62. The full release run was not repeated after them.

Not run here: the drill (``make drill``, record 19), which is not part of
``make signoff`` and gave its earlier DEF, GDS, netlist and SPEF byte for
byte after the changes to the ECO stage, and DRC beyond the sampled windows
of each sign-off run.
