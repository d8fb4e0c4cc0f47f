Release run of releases 1.0 to 3.0
==================================

Commit fa1af9b was cloned into an empty folder beside the lock, with an
empty build folder and an empty home folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there on 8 threads with no CI run before it.
It rebuilt release 1.0 from the RTL to GDS and its views, the ECO of release
1.1 on that layout, releases 2.0, 2.1 and 3.0 from the release 1.1 RTL,
signed off each with the release bars and ran the own checks of each final
design, in 5,335 s. CI ran on its own clean clone, with the release 3.0
targets, and passed in 759 s (commit a6c99a6, which builds the same files;
the later commits change the documents and add a report line to the spare
check).

::

    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS xcor-eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-1g2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS xcor-2v1: 32 passed; not applicable: antenna, levels
    signoff run signoff/xcor_3v0.toml --release
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  frozen       1 of 1 items passed, 132 s
    PASS  slack        54 of 54 items passed, 142 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 114 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS xcor-3v0: 32 passed; not applicable: antenna, levels
    clocks: pass slow reg_clk mean arrival +1.4 ps from that of clk (at most 10 either way)
    clocks: pass fast reg_clk mean arrival +0.4 ps from that of clk (at most 10 either way)
    spares: PASS 66 groups, 924 cells, coverage 17.31 um, area 1.34%, Vt R, chains 632 to 633 flops
    ports: func slow: every restated port budget is met
    ports: func fast: every restated port budget is met
    equiv: PASS

Every report has ``release`` true with nothing pending and no check left
out. Every own check of the five final designs passed: floorplan and scan
targets, utilisation, both clock corners, the routing report, the scan
shift, four-state reset and memory test simulations with their fault runs,
and equivalence with the RTL (releases 1.1 to 3.0); releases 2.0 to 3.0
also passed their cell check and path classes at 833 ps, release 2.1 its
spare check and status pin timing, and release 3.0 its spare check and the
port timing of every group in the three modes.

All 62 checksums of the release notes equal the rebuilt files: the 49 of
releases 1.0, 1.1, 2.0 and 2.1, and the 13 of release 3.0, whose GDS,
netlist and SPEF are byte for byte those of the working build of record 23.
Every sign-off figure of ``xcor-3v0`` but the simulator's run time equals
that of record 23.

Not run here: the drill (``make drill``, record 19), which is not part of
``make signoff``, and DRC beyond the sampled windows of each sign-off run.
