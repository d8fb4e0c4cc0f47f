BIST status pins, flow timing against sign-off
==============================================

Release 2.0 clocks the two BIST status registers about 43 ps before the
``reg_clk`` mean arrival, so that ``mbist_done`` and ``mbist_fail`` fit their
1.6 ns budget against the 1,666.67 ps ``reg_clk`` period (record 15). The
flow's final report read the two pins at -1.1 ps of setup at SS and -2.5 ps
of output hold at FF, and the layout tool's path report read -0.4 ps on
``mbist_fail``. The sign-off run met them by +13.1 ps and +5.6 ps. This
record finds the term that differs and gives a script with which the flow
reads the class as sign-off does. The cause was found on the routed database
of release 2.0, which is left as released, and the script is the flow's
judgement of the class in release 2.1.

Cause
-----

Both analyses agree on every delay of the path to within 0.05 ps once they
read the same parasitics. They differ in one term, the clock arrival at the
reference register of the port budget. Each port budget counts from the
register whose ``reg_clk`` arrival lies nearest the mean arrival
(``at_mean_arrival``, a procedure that the sign-off command provides), given to
``set_output_delay`` as ``-reference_pin``. The layout tool times that
register like a capture clock pin. It takes its early arrival for setup and
its late arrival for hold, and credits clock reconvergence for the tree that
it shares with the status registers. OpenROAD's timer, which sign-off runs,
takes the arrival on the side of the data path, late for setup and early for
hold, so the shared tree cancels and no credit arises.

The two readings differ by the spread between the early and the late arrival
on the reference register's own branch, below ``clkbuf_0_reg_clk``. At SS
that branch takes 80.9 ps late and 67.6 ps early (13.3 ps), and at FF
48.9 ps late and 41.0 ps early (7.9 ps). The 5% derates give about 7.7 ps of
the SS spread. The rest comes from the layout tool's early reading of the
branch's loads, which takes clock pins at the low end of their Liberty
capacitance range (1.39 fF against 2.07 fF on the clock gate ``ICGx2``).
With every derate set to 1, a gap of 5.9 ps remains at SS.

Setup of ``mbist_fail`` at SS, with sign-off's SPEF and its reference
register (``u_regs.age_limit[14]``) in both timers, in ps:

=============================================  ============  ===========
Term                                           Layout tool   Sign-off
=============================================  ============  ===========
Clock latency to ``u_regs.mbist_fail`` (late)  217.13        217.15
Clock to Q, ``SDFHx4_ASAP7_75t_SL``            46.40         46.40
Inverter ``_38905_``                           7.18          7.18
Output buffer ``output2042``                   17.92         17.93
Wire to the pin                                0.48          0.48
Data arrival                                   289.11        289.14
Reference register arrival                     228.78 early  263.53 late
Clock reconvergence credit                     21.43         0
Uncertainty                                    -28.00        -28.00
Output delay                                   -1,600.00     -1,600.00
Required time                                  288.87        302.19
Slack                                          -0.24         +13.05
=============================================  ============  ===========

Output hold of ``mbist_done`` at FF reads alike: the data arrival is
153.02 ps in both, the reference register (``u_regs.s_axil_rdata[21]``)
arrives at 159.70 ps late less 12.34 ps of credit in the layout tool and at
139.45 ps early in sign-off, and the slacks are -2.33 and +5.59 ps.

The other terms are small. Sign-off's extraction (with its via resistance)
moves the pins by at most 0.44 ps against the flow's SPEF. The final report
picks one reference register for both corners in one session, which costs
0.77 ps at SS and 0.15 ps at FF against a session for each corner. The
uncertainty (28 and 8 ps), the derate settings and the slews are the same in
both. The table steps from the flow's figure to sign-off's, one term a row
(slacks in ps, func mode, ``mbist_done`` then ``mbist_fail``):

=========================================================  ===============  ===============
Analysis                                                   Setup at SS      Hold at FF
=========================================================  ===============  ===============
Flow final report, both corners in one session, flow SPEF  -0.70, -1.14     -2.48, -2.23
Layout tool, one corner a session, flow SPEF               +0.07, -0.37     -2.33, -2.09
The same with sign-off's SPEF                              +0.44, +0.07     -2.31, -2.09
The same with sign-off's reference register                +0.13, -0.24     -2.33, -2.12
OpenROAD's timer, flow SPEF                                +13.54, +13.09   +5.64, +5.88
Sign-off run (OpenROAD's timer, its own SPEF)              +13.42, +13.05   +5.59, +5.80
=========================================================  ===============  ===============

The sign-off lines::

    slack  max  output setup  0.013051  mbist_fail  u_regs.mbist_fail$_DFF_P_/QN   (func/SS)
    slack  max  output setup  0.013423  mbist_done  u_regs.mbist_done$_DFF_P_/QN   (func/SS)
    slack  min  output hold   0.005586  mbist_done  u_regs.mbist_done$_DFF_P_/QN   (func/FF)
    slack  min  output hold   0.005798  mbist_fail  u_regs.mbist_fail$_DFF_P_/QN   (func/FF)

and the layout tool's required time on the same path::

    1895.44 ^ u_regs.age_limit[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -28.00 1867.44   clock uncertainty
      21.43 1888.87   clock reconvergence pessimism
   -1600.00  288.87   output external delay

Fix
---

``flow/2v1/final_timing.tcl`` times the status pins at one corner in a
session of its own, as sign-off does. It reads the corner's libraries, the
final database, its SPEF and the mode's SDC, and reports the pins as the SDC
states them. It then restates each pin's budget as a plain output delay: the
setup budget less the reference register's late arrival, and the hold
budget less its early arrival. The layout tool then has no reference
register to read on the capture side, and reads the pins as sign-off does.
Both forms go to ``status_slow.rpt`` or ``status_fast.rpt``.
``make r21-status-timing`` runs it for each corner and mode on the final
design of release 2.1, with the views' SPEF, and fails on a negative slack.
It is one of the own checks that ``make signoff`` runs after release 2.1's
sign-off run.

It is a script of its own and not a hook after ``flow/final_setup.tcl``,
because the final report times both corners in one session with one SDC a
mode. A plain output delay holds one value a side for both corners, so a
hook would read the pins' setup at FF and hold at SS from the other
corner's arrivals.

On the release 2.0 database with the flow's own SPEF (slacks in ps,
``mbist_done`` then ``mbist_fail``)::

    status: mbist_done slow   setup  +12.99 ps, hold  +14.41 ps (reference register on the data side)
    status: mbist_fail slow   setup  +12.55 ps, hold  +14.86 ps (reference register on the data side)
    status: mbist_done fast   setup  +22.61 ps, hold   +5.56 ps (reference register on the data side)
    status: mbist_fail fast   setup  +22.38 ps, hold   +5.81 ps (reference register on the data side)

==========================================  ===============  ===============
Analysis                                    Setup at SS      Hold at FF
==========================================  ===============  ===============
Flow final report (release 2.0)             -0.70, -1.14     -2.48, -2.23
``final_timing.tcl``, flow SPEF             +12.99, +12.55   +5.56, +5.81
``final_timing.tcl``, sign-off's SPEF       +12.15, +11.78   +5.59, +5.81
Sign-off run                                +13.42, +13.05   +5.59, +5.80
==========================================  ===============  ===============

Every figure lies within 1.3 ps of sign-off's, and within 0.5 ps with the
flow's own SPEF. The mbist mode gives the same figures. The largest gap comes
from the reference register. ``at_mean_arrival`` picks it by its own search in each
timer (``u_regs.pmtu[2]`` against ``u_regs.age_limit[14]`` at SS with
sign-off's SPEF), and the registers' arrivals differ by up to 1.3 ps.

Release 2.1
-----------

On the final design of release 2.1 (record 17) the flow's final report read
the pins at -3.0 ps of hold at SS and -5.1 ps at FF, and the status timing
reads them as sign-off does (slacks in ps, ``mbist_done`` then
``mbist_fail``, func mode; mbist gives the same figures)::

    status: func mbist_done slow   setup  +20.19 ps, hold  +11.82 ps (reference register on the data side)
    status: func mbist_fail slow   setup  +19.89 ps, hold  +12.18 ps (reference register on the data side)
    status: func mbist_done fast   setup  +26.66 ps, hold   +2.91 ps (reference register on the data side)
    status: func mbist_fail fast   setup  +26.58 ps, hold   +3.05 ps (reference register on the data side)

=================================  ===============  ===============  ===============  ===============
Analysis                           Setup at SS      Hold at SS       Setup at FF      Hold at FF
=================================  ===============  ===============  ===============  ===============
Status timing (flow)               +20.19, +19.89   +11.82, +12.18   +26.66, +26.58   +2.91, +3.05
Sign-off run                       +19.92, +19.67   +10.44, +10.76   +26.74, +26.68   +2.87, +2.98
=================================  ===============  ===============  ===============  ===============

Every figure lies within 1.4 ps of sign-off's, inside the 5 ps asked of the
flow.

Not checked
-----------

* The sign-off timing check was not run again. OpenROAD's timer on the
  sign-off database and SPEF gave its four figures to 0.01 ps.
* TT, and the other output budgets with a reference register (record stream, register port, ready and scan outputs).
  By the same reading, the flow's figures for all of these lie below
  sign-off's by their reference branch's spread, but none was measured.
  Input budgets with a reference register were not compared.
* The ECO stage and the final report still read the pins in the reference
  register form, so the ECO stage of release 2.1 still spent rounds on them
  (3 rounds, 3 cells resized), as release 2.0's did.
* The layout tool's reading is the more pessimistic of the two by the
  branch's spread. This record takes sign-off's as the judge of the class.
