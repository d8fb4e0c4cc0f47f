34 Release run of releases 1.0 to 3.3
=====================================

Commit e5001f1 was cloned into an empty folder, with an empty build folder
and an empty home folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran
there on 8 threads. At that commit the target still ran the metal-only ECO
of release 3.1 and the stuck-at patterns of release 3.2, so it rebuilt and
signed off every release from 1.0 to 3.3. The clone lies outside the
project's own folder, so the sign-off command found no lock to compare and
gave the lock check as not applicable. The run shared the machine with CI
and the pipeline model.

::

    SIGNOFF PASS xcor: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS xcor-eco1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS xcor-1g2: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS xcor-2v1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS xcor-3v0: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS xcor-3v1: 31 passed; not applicable: lock, antenna, levels
    storm sweep: PASS, 20 seeds
    atpg: PASS, 3266 patterns and the chain test, 0 mismatches
    atpg: PASS, 500 sampled faults agree with the engine's classes

Every own check of releases 1.0 to 3.1 passed, with the ECO route check of
``flow/eco.tcl`` and ``flow/3v0/eco.tcl`` in place, and all 78 checksums of
the release notes of that commit (releases 1.0 to 3.2) equal the files of
the clone. The run had taken about 2 h 20 min to this point, with CI, the
pipeline model and the main tree's release 3.3 sign-off running beside it.

The later commits change only documents, the pipeline model and the
Makefile, which no longer runs the release 3.1 ECO and the release 3.2
patterns from ``make signoff``.

Not done: the last part of the run, the build and sign-off of release 3.3
in the clone, had started and not ended when the work of this record was
committed, so it is not part of this record. The release 3.3 sign-off with
the release bars, its own checks and its storm sweep passed on the main
tree's build of the same files (record 33), whose views the release notes
give.
