Sign-off from a clean checkout
==============================

``.ci/run`` and then ``make signoff`` ran on a fresh clone of commit 685ea15
with an empty build folder and an empty home folder. The flow rebuilt the
design from the RTL to GDS and views, and the sign-off command compared its
figures with ``runs/signoff.csv``.

::

    ci: all checks passed
    SIGNOFF PASS xcor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    check: all passed
    scan: PASS, 16 chains
    reset: PASS, 26 control outputs known in all 1599 samples over 400 clk cycles

The whole run took 14 minutes on 8 threads. The figures are those of record
04, since the flow rebuilds the same layout.

Later commits changed only the testbench, the documents and the list of
checks that CI runs. The bench, coverage and mutants checks pass on them
(``make bench``); the layout was not rebuilt for them.
