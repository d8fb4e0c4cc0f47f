Release sign-off from an empty build folder
===========================================

Cause
-----

The release runs of records 11 and 12 ran CI first in the same build
folder, and CI's targets left the placed DEF (``build/flow/xcor_placed.def``)
there. The floorplan fault of the release 1.0 configuration reads that DEF,
and no prerequisite of ``make signoff`` built it. From a build folder that CI
had not touched, the release 1.0 run stopped at its faults check::

    ERROR faults       10 of 11 items passed, 79 s
            error floorplan_targets: the command fails without the fault: [ERROR ORD-0003] build/flow/xcor_placed.def does not exist.
    SIGNOFF FAIL xcor (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Fix
---

``signoff-1.0`` now builds the placed DEF (``early-def``) and the stitch
report (``build/flow/scan_chains.txt``), which the scan fault and the scan
simulations read and which only the first global placement writes. The
stitch report now has a make rule that names that stage. Every other fault
and own check of both configurations was read for the same dependence: the
clock faults read the base and ECO databases and the views' SPEF files, the
reset, scan and utilisation faults the final netlist and DEF, and the
release 1.1 checks the ECO's own files and the release 1.0 stitch report,
all of which the two sign-off targets build.

Run
---

Commit e1bc0c0 was cloned into an empty folder beside the lock, with an
empty build folder and an empty home folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there on 8 threads with no CI run before it.
It took 1,826 s.

::

    signoff run signoff/xcor.toml --release
    PASS  rebuilt      8 of 8 items passed
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, antenna, levels
    check: all passed
    utilisation: pass 56.8% (logic, taps and macros 11592.7 um2 of 20393.9 um2, at most 60%)
    scan: PASS, 16 chains
    mbist: PASS, 16 of 16 macros pass, run length 2567 clocks (BIST_CYCLES 2564), at most 8 macros active in the test, record after 10 clocks
    signoff run signoff/xcor_eco1.toml --release
    PASS  frozen       5 of 5 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS xcor-eco1: 32 passed; not applicable: antenna, levels
    equiv: PASS

Every own check of both final designs passed: the floorplan and scan
targets, utilisation, both clock corners, the routing report, the scan shift,
four-state reset and memory test simulations with their four fault runs, and
the equivalence of the release 1.1 netlist. The GDS, netlist and both SPEF
files of both releases equal the checksums of the release notes, and the
committed views equal their rebuild.

=============================  ===============  ================
Figure                         Records 11, 12   This run
=============================  ===============  ================
Build folder at the start      CI's products    empty
Release 1.0 faults check       11 of 11         11 of 11
Time of ``make signoff``       1,866 s          1,826 s
Checksums of the release       as listed        as listed
=============================  ===============  ================

Not run here: CI (it ran separately on the same commit) and the Murphi
models.
