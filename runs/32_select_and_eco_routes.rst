32 Collar select at speed and the ECO routes of releases 1.0 to 3.1
===================================================================

The memory test's select register, ``u_mbist.bist_select``, switches at
speed when the init sweep after a reset ends and when a test starts or ends.
In the clock in which a test's drain ends it rises with the write enable and
address 0 of group A, and the collars must deliver them to the macros and
their clock gates by the next edge. The constraints of releases 1.0 to 3.1
hold its output by case analysis in both at-speed modes, 1 in func and 0 in
mbist, so that switch was timed only in shift, at 4 ns.

``make select-timing`` reads each release's final database and the flow's
parasitics with the release's own mbist constraints, frees the select, and
reports the worst setup and hold path from it, one corner a session
(``scripts/select_timing.tcl``). All six layouts were built from an empty
build folder on this machine, and the release notes' 77 checksums of their
views were reproduced before the run.

=======  ======  =============  =============  ============  ============
Release  Period  Setup at SS    Hold at SS     Setup at FF   Hold at FF
=======  ======  =============  =============  ============  ============
1.0      941 ps  +46.3 ps       +221.4 ps      +438.1 ps     +78.1 ps
1.1      941 ps  +34.7 ps       +230.0 ps      +440.9 ps     +82.5 ps
2.0      833 ps  -30.0 ps       +148.6 ps      +354.9 ps     +41.8 ps
2.1      833 ps  -49.4 ps       +151.0 ps      +362.3 ps     +44.7 ps
3.0      833 ps  -56.9 ps       +124.8 ps      +350.6 ps     +33.0 ps
3.1      833 ps  -56.9 ps       +124.8 ps      +350.6 ps     +33.0 ps
=======  ======  =============  =============  ============  ============

The worst path of release 3.1, at the slow corner::

    253.7  253.7   clock network delay (propagated)
    139.7  393.3 v u_mbist.bist_select$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     78.7  472.1 ^ _38909_/Y (INVx4_ASAP7_75t_R)
     99.2  571.3 v rebuffer2309/Y (INVx4_ASAP7_75t_R)
    127.0  698.3 v rebuffer2312/Y (BUFx3_ASAP7_75t_R)
     50.8  749.1 v _39167_/Y (AO21x1_ASAP7_75t_R)
     65.0  814.1 ^ _42622_/Y (INVx1_ASAP7_75t_R)
    ...
      6.8 1054.0 v u_exch_mem4.u_sram.u_macro/wdata_in[58] (fakeregfile_128x64)
           997.1   data required time
           -56.9   slack (VIOLATED)

The select leaves a weak scan flop and fans out to about 1,300 mux pins
through a tree that no at-speed repair ever saw. The 1.0625 GHz releases
meet the switch by chance. The 1.2 GHz releases miss it by up to 57 ps at
SS, which would leave the first write of group A (the w0 of row 0 of the
exchange macros) on the functional word at the slow corner, and a good die
could fail its memory test. These figures rest on the flow's extraction,
not on sign-off's, and on the macro's typical-only view, so they are
estimates. The released layouts stay as they are. Release 3.3 leaves the
select free in mbist (``constraints/xcor_3v3_mbist.sdc``), so the flow's
repairs and sign-off time its switch (run record 33).

ECO routes
----------

The ECO stages of releases 1.0 to 2.1 (``flow/eco.tcl``) and 3.0
(``flow/3v0/eco.tcl``) wrote the router's report after ``detailed_route``
and went on without reading it. They now pass the router again where
violations are left, as the main route does, and stop on any that remain.
The same rebuild read the counts:

=======  =========================================  ===========================
Release  ECO rounds                                 Router violations left
=======  =========================================  ===========================
1.0      none, the routed design met every target   no route
2.0      1 round, 360 nets routed again             0
2.1      3 rounds, 2, 0 and 0 nets routed again     0 after each round
3.0      none, the routed design met every target   no route
=======  =========================================  ===========================

Release 2.1's rounds left two hold paths of the ECO's own view (-2.9 ps at
SS, -5.0 ps at FF), which its sign-off run timed at +2.9 ps. The ECO stages
of releases 1.1 and 3.1 already stopped on a violation. With the new check
every layout and view of releases 1.0 to 3.1 came out byte for byte as
released.
