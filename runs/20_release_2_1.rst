Release run of releases 1.0 to 2.1
==================================

Commit aa7d73d was cloned into an empty folder beside the lock, with an
empty build folder and an empty home folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there on 8 threads with no CI run before it.
It rebuilt release 1.0 from the RTL to GDS and its views, the ECO of release
1.1 on that layout, release 2.0 and release 2.1 from the release 1.1 RTL,
signed off each with the release bars and ran the own checks of each final
design, in 3,954 s. CI ran on its own clean clone of the same commit, with the release 2.1
targets, and passed in 538 s.

::

    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS xcor-eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-1g2: 32 passed; not applicable: antenna, levels
    signoff run signoff/xcor_2v1.toml --release
    PASS  rebuilt      9 of 9 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       30 of 30 items passed
    SIGNOFF PASS xcor-2v1: 32 passed; not applicable: antenna, levels
    spares: unchanged: 1344 of 1344 spares as in build/2v1/checks/xcor_spares_placed.csv
    spares: PASS 96 groups, 1344 cells, coverage 17.93 um, area 1.94%, Vt R, chains 632 to 633 flops
    status: func mbist_done fast   setup  +26.66 ps, hold   +2.91 ps (reference register on the data side)
    status: func mbist_fail fast   setup  +26.58 ps, hold   +3.05 ps (reference register on the data side)
    clocks: pass slow reg_clk mean arrival +3.1 ps from that of clk (at most 10 either way)
    clocks: pass fast reg_clk mean arrival -3.2 ps from that of clk (at most 10 either way)
    cells: pass barred cells: 0 of 45348 logic cells match *xp*, *x1p*
    cells: pass slew margin: 19.5% at rebuffer3043/A, 257.5 of 320.0 ps (at least 5%, 189005 pins)
    equiv: PASS

Every report has ``release`` true with nothing pending and no check left
out. Every own check of the four final designs passed: floorplan and scan
targets, utilisation, both clock corners, the routing report, the scan
shift, four-state reset and memory test simulations with their fault runs,
and equivalence with the RTL (releases 1.1, 2.0 and 2.1); releases 2.0 and
2.1 also passed their cell check and path classes at 833 ps, and release 2.1
its spare check and status pin timing.

All 36 checksums of releases 1.0, 1.1 and 2.0 in the release notes equal
the rebuilt files. The release 2.1 views equal those committed under
``views/2.1``, its GDS, netlist and SPEF equal the working build from which
the record 17 figures came, and every sign-off figure of ``xcor-2v1`` but
the simulator's run time equals that run's. The release notes give the 2.1
checksums.

Not run here: the drill (``make drill``, record 19), which is not part of
``make signoff``, and DRC beyond the 47 sampled windows of each sign-off
run.
