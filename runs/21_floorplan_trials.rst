Release 3.0 floorplan trials
============================

Release 3.0 puts the netlist of release 2.1 into a die of at most
17,895 um2. Three floorplans were run to global route and judged there by
the global route's overflow and congestion, the worst paths at SS and the
layout picture, before any detailed route. Each ran from synthesis on
8 threads in ``build/3v0`` (``make r30-grt``), about 10 minutes each. The
plan (section Area-recovery derivative) derives the outline and the macro
rows.

=====  ===================================  =================================  ===============
Trial  Die and core                         Change                             Result
=====  ===================================  =================================  ===============
A      189.00 by 94.50 um, core 186.84 by   macro pairs 2 um apart, pins of    rejected by the
       92.34 um (1.08 um margins)           release 2.1 moved onto the edges,  floorplan check
                                            density 0.70
B      189.00 by 94.50 um, core 184.68 by   core 2:1 (2.16 um west and east)   spares too few
       92.34 um
C      as B                                 spare lattice 10 um instead of 12  chosen
=====  ===================================  =================================  ===============

Trial A
-------

The die is 2:1 and the core keeps the 1.08 um margins of the earlier
releases, so the core was 2.023 times as wide as tall. The floorplan check
of the placed design failed on it, and on the utilisation, which it still
compared with the 53% of the release 1.0 outline::

    check: FAIL utilisation: 65.9% of the core 186.840 x 92.340 um (plan 53%)
    check: FAIL aspect: core 2.023 times as wide as tall

The global route itself was clean. The one SS setup miss that the flow
reported was the BIST status pin ``mbist_done``, which the flow reads below
sign-off (record 18). The worst ``clk`` path with placement parasitics ended
at ``u_rkey.s5_exch_set[6]`` with +20.4 ps.

Fix: margins of 2.16 um west and east make the core 184.68 by 92.34 um, so
that both die and core are 2:1, and the settings give the plan's start
utilisation of 64% to the floorplan check.

Trial B
-------

Trial B routed as cleanly, but its spare grid gave only 51 groups, 72.9 um2
or 1.13% of the logic area at placement::

    xcor: spares: 51 groups (40 on the lattice), 72.9 um2, 1.13% of the logic area, every site within 17.8 um

Release 2.1's logic grew by 9.6% from this stage to its final layout, which
would leave the spares at about 1.03% against the floor of 1%. Fix: a 10 um
lattice (``SPARE_PITCH``), which gave 66 groups and 1.46% in trial C. The
reach and the group content stay those of release 2.1.

Trial C
-------

Trial C routed in detail with no violations and no antenna violations, and
is the floorplan of the release. Its placed layout and the global route's
congestion map (drawn by ``make congestion-picture``) are committed as
``doc/images/floorplan_3_0.png`` (cells at global route) and ``doc/images/congestion_3_0.png``.
The tightest tiles lie over the exchange macros, where only M5 and M7 run
north to south, as in release 2.1.

==================================  ============  ============  ============  ===========
Global route                        A             B             C             Release 2.1
==================================  ============  ============  ============  ===========
Overflow                            0             0             0             0
Usage, all layers                   26.0%         26.3%         26.3%         22.4%
Usage, M3 (worst)                   35.2%         35.6%         35.5%         30.1%
Tightest tile                       116%          115%          117%          113%
Die above 100%                      0.9%          0.8%          0.7%          0.6%
Wire length                         417,076 um    422,526 um    422,625 um    434,217 um
SS setup WNS, the flow's reading    -4.6 ps       -1.8 ps       -4.2 ps       +6.4 ps
Worst ``clk`` path, placement RC    +20.4 ps      +33.4 ps      +17.8 ps      n/a
Utilisation at global route         67.1%         67.8%         68.0%         57.0%
Spare groups                        55            51            66            96
==================================  ============  ============  ============  ===========

The SS setup WNS of each trial is the status pin ``mbist_done`` alone, as
the flow reads it. The worst ``clk`` paths were read with placement
parasitics on the global route database, so they are estimates: A's at
``u_rkey.s5_exch_set[6]``, B's at ``u_exch.s6_age_base[29]`` and C's at
``u_psn.s3_count[0]``. Global placement reached 61.5%, 62.7% and 62.8%
of the free rows against a density of 0.70.

The congestion map comes from the open global router, which the picture
script runs again on the DEF with the flow's layer adjustments. It reports
no overflow either, but its base for the share of a tile differs from the
flow's (no tile above 100%, against 0.7%), so the map shows where the
routing is dense and the table gives the flow's figures. What was not
checked: no trial was timed at TT, and trials A and B were not routed in
detail.
