Release 3.1 metal-only ECO and sign-off
=======================================

Release 3.1 makes the rule of record 25 (the merge pauses at three queued
frees) on the routed database of release 3.0, by metal alone. ``make
r31-handoff-views`` builds it on 8 threads: the patched RTL and its
synthesis take a minute, the patch step another, the layout stage and the
final report 92 s, and the GDS, netlist and views 41 s.

Patch
-----

The patched RTL changes one line: the merge pause takes the queue's third
occupancy register, ``u_rkey.queue_used[2]``, where it took the second. The
new synthesis differs from release 3.0's at 386 endpoints, the registers of
the input buffers and the merge that the pause enables. No routed net
carries their new values, so the drill's procedure would have rebuilt 386
cones from spares. The patch step now finds that the changed endpoints stop
reading one register and start reading another, and moves the loads of the
old value that lead only to changed endpoints::

    xcor: eco: 386 endpoints differ in 32768 random vectors or are new
    xcor: eco: rewire: the patch reads register u_rkey.queue_used[2]$_DFF_P_ QN in place of register u_rkey.queue_used[1]$_DFF_P_ QN
    xcor: eco: rewire: buffer rebuffer5231 takes pin u_rkey.queue_used[2]$_DFF_P_ QN for 2 pins beyond 30 um, and 6 pins that keep the old value move to its input
    xcor: eco: patched routed netlist equals the new synthesis at all 12761 shared endpoints, over 32768 random vectors
    xcor: eco: endpoints changed: 386, spares used: 0, pins rewired: 7

In release 3.0 the second occupancy register drives a repair buffer beside
it, ``rebuffer5231`` (BUFx3, SLVT), whose net runs 75 um west to the two
merge gates that read the pause (``_44240_``, ``_44264_``) and to six local
loads: three gates of the queue's shift logic, a gate of the free lookup
and the scan input of the next flop on its chain. The two merge gates lie
beyond the stage's 30 um reach from the third register, so the stage gives
the buffer the third register's output and moves the six local loads onto
the second register's own output. The scan input keeps the same register
ahead of it, so the chains and their order do not change.

=================================  ==========================================
Pin                                Net after the ECO
=================================  ==========================================
``rebuffer5231/A``                 ``u_rkey.queue_used[2]`` QN
``_40027_/A1``, ``_40027_/B1``     ``u_rkey.queue_used[1]`` QN
``_40033_/A2``, ``_40034_/A1``     ``u_rkey.queue_used[1]`` QN
``_52626_/D``                      ``u_rkey.queue_used[1]`` QN
``u_rkey.s2_qp[5]/SI``             ``u_rkey.queue_used[1]`` QN
=================================  ==========================================

Layout stage
------------

The layout stage of the drill (``eco/drill/layout.tcl``) ran unchanged on
the routed database of release 3.0 and rerouted the three nets::

    xcor: eco: 0 spares, 7 pins to rewire
    xcor: eco: first route: 3 nets routed again, 0 router violations
    xcor: eco: cells added: 0, removed: 0, resized: 0, moved: 0
    xcor: eco: spares used: 0, 0 of them hold buffers
    xcor: eco: nets rerouted: 3
    xcor: eco: router DRC count: 0

No touched path missed hold, so the stage's hold repair with spare buffers
did not run and has still never run. The scan input that lost the buffer
ahead of it keeps 39.6 ps of shift hold at FF (37.5 ps before).

The merge pause path lost 35.6 ps at SS. The third occupancy register now
drives its own five loads and the buffer (5.2 fF) where the second drove the
buffer alone (0.7 fF), so its clock to output grew from 83.4 to 122.8 ps,
and the lighter long net gave back 4.5 ps. The path keeps 161.3 ps, and a
spare buffer ahead of the long net was not needed. Worst slack of the paths
through the two occupancy registers, from ``make r31-final`` and the
timer on the final database and views (ps):

======================================  ===========  ===========  ==========  ==========
Path                                    3.0 SS       3.1 SS       3.0 FF      3.1 FF
======================================  ===========  ===========  ==========  ==========
Merge pause, setup (to the buffers)     +196.9       +161.3       +462.1      +449.5
``queue_used[1]`` loads, setup          +196.9       +308.3       +462.1      +561.7
``queue_used[1]`` loads, hold           +143.3       +166.3       +64.9       +71.5
``queue_used[2]`` loads, hold           +139.5       +144.3       +62.6       +65.0
======================================  ===========  ===========  ==========  ==========

Sign-off
--------

``signoff run signoff/xcor_3v1.toml --record`` on the working tree, 1,894 s::

    PASS  frozen       8 of 8 items passed, 175 s
    PASS  slack        54 of 54 items passed, 192 s
    PASS  faults       13 of 13 items passed, 1069 s
    SIGNOFF PASS xcor-3v1: 31 passed; not applicable: antenna, levels, record

The ``[frozen]`` check compares with the final DEF of release 3.0: base
layers, pins, pin order, outline, M8, V7, V8 and M9 unchanged, and its
figures are 0 cells added, removed, resized and moved, and 3 nets rerouted.
The 13 faults are the 11 own-check faults of release 3.0 retargeted to
``build/3v1``, the ager rule of release 1.0, and the release 3.0 rule of
the pause (``tests/faults/r31_pause_at_two.patch``), which the storm run
catches at 999 of the bar of 1,000. The gate-level runs of the bench pass on
the synthesized and the final netlist, the storm among them. The bench was
extended after this run (record 25), and its checks were run again with
``--only lock,design,bench,coverage,mutants,gatesim,goals --record``.

The equivalence check of the final netlist against the patched RTL passes
in 9 s (``make r31-equiv``). The same check of the final netlist of release
3.0 against the patched RTL fails at ``i2t_ready`` and ``t2i_ready`` and
10,202 other points.

Release 3.0 against release 3.1
-------------------------------

=========================================  ==========================  ==========================
Figure (ps unless named)                   Release 3.0                 Release 3.1
=========================================  ==========================  ==========================
Setup, func and mbist, SS / TT / FF        +8.8 / +16.7 / +20.0        the same
Setup between registers, SS / TT / FF      +41.7 / +126.2 / +166.5     +41.7 / +126.0 / +166.9
Hold, func and mbist, SS / TT / FF         +14.0 / +8.4 / +4.7         the same
Hold between registers, SS / TT / FF       +34.2 / +16.0 / +8.8        the same
Setup, shift, SS / TT / FF                 +1,537.3 / +1,791.5 /       +1,536.3 / +1,791.3 /
                                           +1,855.3                    +1,855.2
Hold, shift, SS / TT / FF                  +14.0 / +8.4 / +4.7         the same
BIST status pins, setup SS, hold FF        +8.8, +4.7                  the same
Slew, capacitance margin at SS             22.2%, 49.5%                the same
Static IR drop, VDD / VSS                  1.91% / 1.44%               the same
Power on the workload at TT                91.74 mW                    the same
Utilisation, final                         68.9%                       the same
M7 free, block / worst region              55.5% / 37.5%               55.3% / 37.5%
Signal wire length                         330,447 um                  330,478 um
Spare groups complete                      66 of 66                    66 of 66
Logic cells with one group in 30 um        12                          12
Scan chains                                16 of 632 to 633 flops      the same
=========================================  ==========================  ==========================

The worst setup and hold of func and mbist, and the worst hold of shift,
are the BIST status pins in both releases. The largest move is the shift
setup at SS, 1.0 ps, on a path of ``scan_en`` that the ECO did not touch,
which is within a rerun's noise of extraction. The M7 share fell by 5
tracks where the rerouted net crosses the central band. The port timing of
``make r31-port-timing`` reads every group within 0.04 ps of release 3.0,
the status pins at +8.62 ps setup (SS) and +4.5 ps output hold (FF)
restated.

Masks
-----

``make r31-masks`` compares the GDS of the two releases layer by layer,
flattened::

    mask_diff: layer 20/0 differs, 0.0304 um2 in 15 shapes
    mask_diff: layer 40/0 differs, 1.1724 um2 in 20 shapes
    mask_diff: layer 60/0 differs, 3.5604 um2 in 12 shapes
    mask_diff: layer 70/0 differs, 0.1876 um2 in 9 shapes
    mask_diff: 12 of 42 layers differ

The 12 layers are M2 to M7 and V1 to V6. Every base layer, V0, M1 and the
grid layers V7, M8, V8 and M9 are equal. The LEF abstract, the SDC of each
mode, the pin table, the scan chain file and the spare table are byte for
byte those of release 3.0, and the Liberty views differ by at most 0.05 ps.

Not run or not checked
----------------------

* The hold repair with spare buffers did not trigger, so it remains
  untested, and the stage used no spare, so the binding of spares on this
  layout did not run either. The drill on release 2.1 (record 19) is the
  only run of the binding.
* Sign-off's DRC deck ran on 38 of the die's 190 windows. Whether one of
  them covers the rerouted nets was not looked up.
* The spare check passes with every spare unused, as in release 3.0.
