1.2 GHz grade, design for 833 ps
================================

Record 14 showed one path class that decides the grade, the BIST status
pins, and the low-drive cells that the floorplan stage leaves. This record
gives the changes that followed, each from a read path or a sign-off report,
and what they gave. Runs are numbered as they were made on the grade's
build folder.

Don't-use list and reg_clk balance (run 2)
------------------------------------------

The grade applies the flow's don't-use list before the floorplan stage's
timing repair (``flow/1g2/floorplan_setup.tcl``) and in the ECO stage, whose
loader reads the libraries without it. The final layout holds no logic cell
of the barred kinds, where release 1.0 holds 1,277 (its ECO had nothing to
mend, so the change leaves release 1.0 as it was).

The tree stage balances ``reg_clk`` against ``clk`` on placement parasitics,
and routing moved it. A stage after routing (``flow/1g2/clock_balance.tcl``)
swaps the threshold voltage of the delay buffers at the ``reg_clk`` port,
which keeps their footprint and routing, until both corners are within
5 ps or no swap helps::

    xcor: balance: reg_clk mean arrival +26.1 and +7.4 ps from that of clk at slow and fast, 5 delay buffers
    xcor: balance: 5 swaps, worst offset 5.6 ps (target 5 ps)
    clocks: pass slow reg_clk mean arrival +5.5 ps from that of clk (at most 10 either way)
    clocks: pass fast reg_clk mean arrival +2.1 ps from that of clk (at most 10 either way)

Run 2 also timed the BIST status pins as two-cycle paths, and its layout
met the flow's own timing in every mode (+38.6 ps setup at SS).

test_mode tree (run 2, sign-off trial)
--------------------------------------

A sign-off run of the slack and electrical checks on run 2 passed every
slack item and failed slew::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 20 pins over; worst rebuffer3020/A 0.3685 ns (at most 0.32)

The pins lie on the ``test_mode`` tree, an ``INVx1`` driving 25 fF over
53 um. Every mode holds ``test_mode`` by case analysis, so no repair of the
flow sees that net, while the sign-off check reads the slew of held nets
too. Release 1.0 ended 1.7 ps inside the same limit. The grade repairs the
tree with ``test_mode`` free after the global route's own repairs
(``flow/1g2/global_route.tcl``) and repairs with 10% slew and capacitance
margin (``SLEW_MARGIN``, ``CAP_MARGIN``).

BIST status pins (runs 2 to 9)
------------------------------

The two-cycle exception of run 2 was withdrawn after the design review of
the grade: a core reset that aborts a run in its last clock, or a register
reset during a run, lets a pin hold a level for one ``reg_clk`` cycle, which
a reader on the second edge could miss. The pins are single-cycle outputs,
as in release 1.1.

The status registers then took a clock branch of their own, early on the
``reg_clk`` tree (useful skew, ``flow/1g2/post_cts.tcl``). A port register
may lie 5% of its period, 83 ps, from the mean arrival. The budget leaves
the pin between 8 and 39 ps after that mean, and the spread of the path
between its late and early delays takes nearly all of it:

====================================  ============  ============  ==============
Status registers, branch              Setup, SS     Hold, SS      Hold, FF
====================================  ============  ============  ==============
SDFHx1 on the tree (run 1, route)     -63.7 ps      met           met
SDFHx1, 51.5 ps early (run 5, tree)   -36.6 ps      met           met
SDFHx4 SLVT, 73.1 ps early (tree)     +22.4 ps      -19.4 ps      -14.8 ps
SDFHx4 SLVT, 46.3 ps early (tree)     -2.2 ps       +3.4 ps       -1.2 ps
====================================  ============  ============  ==============

A later branch trades setup for hold one for one at SS, a window of 3 ps
there on the flow's own placement parasitics, and the branch's lead shrinks
at FF to about 0.6 of its SS value. A minimum output delay below 0 ps was
tried and made the hold worse, and the limits allow none above 0 ps. The
flow keeps the 46 ps lead, the closest to both corners. The scan inputs that
follow the status registers on their chains saw the early data in shift
(hold -12.7 ps at FF) and now get a buffer of their own.

On the routed layout (run 9) the flow's own timing still read the two pins
at -1.1 ps of setup at SS and -2.5 ps of hold at FF, and the layout tool's
path report -0.4 ps on ``mbist_fail``. The sign-off run, with its own
extraction and the mean arrival of every corner, met them::

    setup/func/SS          0.01637 ns (at least 0), rec_tready to u_record.head[162]$_DFFE_PP_/D
    output_hold/func/FF    0.005586 ns (at least 0), u_regs.mbist_done$_DFF_P_/QN to mbist_done
    mbist_done setup, SS   +13.4 ps (setup.rpt)
    SIGNOFF PASS xcor-1g2: 31 passed; not applicable: antenna, levels, record

This was the third attempt at the class, after the plain flow and the
withdrawn exception. Its margins are the smallest of the grade, and the
flow's own timing does not see them closed, so the class is judged in
sign-off.

Final layout (run 9)
--------------------

=====================================  ===============  ===============
Figure                                 Trial (run 1)    Run 9, sign-off
=====================================  ===============  ===============
Setup, func and mbist, SS              -63.7 ps (GRT)   +13.1 ps
Hold, func and mbist, FF               met (GRT)        +5.6 ps
Hold, shift, FF                        met (GRT)        +5.6 ps
Barred low-drive cells                 1,243 (GRT)      0
SLVT share                             12.2% (GRT)      11.9%
Worst slew at SS                       not read         223.5 of 320 ps
``reg_clk`` mean arrival, SS and FF    not read         +3.7, +2.2 ps
Utilisation                            56.2% (GRT)      57.4%
Power, workload at TT                  not read         91.4 mW
IR drop, VDD and VSS                   not read         1.34%, 1.94%
=====================================  ===============  ===============

Not checked here: DRC beyond the sign-off run's sampled windows, and the
grade's own Murphi models (the RTL is that of release 1.1).
