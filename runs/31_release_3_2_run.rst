31 Release run of releases 1.0 to 3.2
=====================================

Commit 3b79baf was cloned into an empty folder, with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran
there on 8 threads. It rebuilt releases 1.0 to 3.1 as in record 27, and
before the release 3.1 sign-off the stuck-at patterns of release 3.2, their
coverage view and their STIL file. Five configurations passed. The sixth,
``xcor-3v1``, failed on one item of its record check:

::

    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS xcor-eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-1g2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-2v1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-3v0: 32 passed; not applicable: antenna, levels
    PASS  faults       15 of 15 items passed, 981 s
    FAIL  record       32 of 33 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_record_latency_ahead_max
    SIGNOFF FAIL xcor-3v1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The workload run of release 3.1 has printed the latency figure with
descriptors ahead since record 28, but its row was never added to
``runs/signoff.csv``, and the record check fails on any figure without a
row. Commit e57770a adds the row with the value that the run measured (18
clocks). Everything else of ``xcor-3v1`` passed, the two planted faults of
the stuck-at patterns among its 15 faults, so ``make signoff-3.1`` was run
again in the same clone at e57770a, with the build folder of the first run.
It rebuilt nothing, and ran the sign-off of release 3.1, its own checks, the
storm sweep and the checks of release 3.2:

::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  faults       15 of 15 items passed, 1152 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS xcor-3v1: 32 passed; not applicable: antenna, levels
    storm sweep: PASS, 20 seeds
    atpg: PASS, 3266 patterns and the chain test, 0 mismatches
    atpg: PASS, 500 sampled faults agree with the engine's classes
    atpg unit: PASS, 8 cases
    atpg unit: PASS, the damage was seen in 14 faults

The stuck-at engine ran in 156 s in the clean clone, and wrote the same
patterns as in record 29 (checksum 57848e4a) and the same coverage view,
which the ``rebuilt`` check held against ``views/3.2``. The first pass took
7,664 s and the second 2,283 s. The stuck-at work in them took about 13
minutes on 8 threads: the engine 156 s, the STIL file about 15 s, the
pattern check 70 s (6 runs), the fault check 203 s (500 faults, 6 runs) and
the unit tests about 40 s, and the two planted faults ran inside the 1,152 s
of the sign-off's fault check. The fault check gave the result of record 30
again, class by class.

Every report has ``release`` true with nothing pending and no check left
out. The own checks of releases 1.0 to 3.0 passed in the first pass, and
those of release 3.1 (floorplan and scan targets, utilisation, clocks, the
routing report, cells, path classes, spares, port timing, the scan, reset
and memory test simulations with their fault runs, equivalence) in the
second.

All 78 checksums of the release notes equal the files of the clone: the 75
of releases 1.0 to 3.1 unchanged, and the coverage view, the protocol and
the STIL file of release 3.2.

After the run, the gate-level memory test bench
(``tests/mbist/xcor_mbist_tb.sv``) was tightened from the old 2,590 clocks of
``BIST_CYCLES`` to the specification's 2,564. Its five runs (the memory test
and its four fault runs) on the final netlists of all six releases in the
same clone gave 2,564 and passed, 30 runs in all, and with the limit set to
2,563 the first run failed (``BIST_CYCLES 2564, expected 2560 to 2563``).

CI passed on a clean clone of e57770a in 888 s with the machine to itself,
and in 1,550 s and 1,435 s on clones of 3b79baf and e57770a beside the
release run.

Not done: the whole run was not repeated from an empty build folder after
commit e57770a. Its first pass had rebuilt every release from an empty
folder, and the second changed only the figure table that the record check
reads.
