Port budgets, flow timing against sign-off
==========================================

Every port budget of the 1.2 GHz grade counts from a reference register,
the register whose clock arrival lies nearest the mean (``at_mean_arrival``).
Record 18 found that the layout tool reads the two BIST status pins below
sign-off by the early to late spread of that register's clock branch, and
release 2.1 restated those two pins alone, in a script of their own. This
record measures the same gap for every port group on the final design of
release 2.1, which is the state of the flow before release 3.0, and gives
release 3.0 a port timing check and an ECO stage and final report that read
every budget as sign-off does.

Cause
-----

The gap exists for output budgets only. The layout tool takes the reference
register of an output budget like a capture clock pin (early arrival for
setup, late for hold, with reconvergence credit for the tree that it shares
with the launching register), while sign-off takes it on the data path's
side (late for setup, early for hold, no credit). The gap is the spread of
the reference register's branch below the point where the launching
register's clock path leaves it. The reference register of an input budget
is the launch clock, and both timers take it on the launch side: the input
figures below are the same to 0.01 ps before and after the restatement, in
every group, mode and corner.

The gap differs a great deal between groups. Its SS and FF values on release
2.1 (setup, then hold, in ps):

======================  ==============  ==============
Outputs                 SS              FF
======================  ==============  ==============
Descriptor ready        42.5, 29.9      17.4, 24.6
Record stream           30.3, 30.3      13.9, 14.1
Register port           8.6, 10.9       4.4, 6.1
BIST status             14.9, 14.9      8.0, 8.0
Scan outputs (shift)    30.3, 24.1      14.1, 17.4
======================  ==============  ==============

The worst path of ``i2t_ready`` starts at ``u_regs.enable`` on ``reg_clk``,
whose tree shares nothing with the ``clk`` reference register, so the whole
spread of that register's clock path counts (40.6 ps at SS). The status
registers share the ``reg_clk`` trunk with their reference register, which
leaves only the branch below ``clkbuf_0_reg_clk``.

Fix
---

``flow/3v0/port_budgets.tcl`` reads each mode's budgets from the timer
(``write_sdc -mode``), and stops the session on any budget with a reference
register that is not one setup and one hold value on the rising edge of one
clock. It then restates them in one of two ways.

* A mode with one scene gets plain delays: each budget less (outputs) or plus
  (inputs) the reference register's arrival on the data path's side, read in
  that scene. Both timers read such a delay alike, so this form is exact.
* A mode with two scenes keeps the reference register. A plain delay holds
  one value for both corners, while the reference register arrives about
  100 ps later at SS than at FF. Each side of each output budget is eased by
  the least, over the two scenes, of the amount that brings the port's worst
  slack to the data-side reading. For a port with one launching register the
  ease is that register's gap, so it is the FF gap in practice.

The ECO stage and the final report time func, mbist and shift with a slow
and a fast scene each, so they take the second form. One mode for each
corner is not possible there. The loader makes the scenes ``slow`` and
``fast`` with ``define_corners``, both in one mode, and ``define_scene``
cannot move a scene to another mode (a second scene of the same name is
timed beside the first, STA-3539). You would have to change how the loader
names its corners.

``flow/3v0/eco.tcl`` and ``flow/3v0/final_report.tcl`` are the shared
scripts with ``restate_port_budgets`` after the parasitics are read, and
again after each ECO round's extraction. The budgets as stated are kept from
the first call, so a later call does not ease them twice.

``flow/3v0/port_timing.tcl`` times one corner and mode a session, reports
the worst setup and hold slack of each port group as stated and restated,
writes the paths behind them to ``ports_MODE_CORNER.rpt``, and fails on a
negative restated slack. Run it on the final design of release 3.0 with
``make r30-port-timing``, or on release 2.1 with::

    make r30-port-timing CHECK_ONLY=1 PORT_BUILD=build/2v1 PORT_DIR=build/h_ports/2v1

Before: release 2.1
-------------------

The flow's figures below come from ``port_timing.tcl`` on the routed design
of release 2.1 (``make r30-port-timing CHECK_ONLY=1 PORT_BUILD=build/2v1``) with the views' SPEF (the flow's own extraction), and the
sign-off figures from its sign-off run (``sta.tsv`` of each mode and
corner, summed by group with ``scripts/port_group_slack.py``). Slacks are in
ps, in func mode. The mbist mode gives the same
figures in every column, and shift differs only in the setup period and in
the scan group.

SS:

====================  ================  ================  ================  ================  ================  ================
Group                 Setup stated      Setup restated    Setup sign-off    Hold stated       Hold restated     Hold sign-off
====================  ================  ================  ================  ================  ================  ================
Descriptor in         +80.99            +80.99            +82.79            +36.00            +36.00            +36.10
Descriptor out        +138.63           +181.10           +187.34           +129.83           +159.73           +159.36
Record in             +38.06            +38.06            +38.74            +57.58            +57.58            +56.60
Record out            +114.74           +145.05           +151.16           +64.20            +94.51            +94.55
Register in           +250.85           +250.85           +256.31           +30.08            +30.08            +30.57
Register out          +345.74           +354.34           +356.34           +106.76           +117.63           +115.48
BIST out              +5.04             +19.89            +19.67            -3.03             +11.82            +10.44
Reset in              +129.78           +129.78           +132.09           +47.86            +47.86            +48.70
Scan in (shift)       +1563.51          +1563.51          +1576.15          +38.92            +38.92            +37.56
Scan out (shift)      +1911.33          +1941.64          +1959.18          +136.24           +160.34           +158.75
====================  ================  ================  ================  ================  ================  ================

FF:

====================  ================  ================  ================  ================  ================  ================
Group                 Setup stated      Setup restated    Setup sign-off    Hold stated       Hold restated     Hold sign-off
====================  ================  ================  ================  ================  ================  ================
Descriptor in         +253.30           +253.30           +257.98           +10.61            +10.61            +11.47
Descriptor out        +294.91           +312.34           +313.83           +50.41            +75.00            +72.49
Record in             +166.24           +166.24           +167.78           +27.93            +27.93            +28.52
Record out            +226.83           +240.75           +242.40           +29.70            +43.78            +43.04
Register in           +443.71           +443.71           +445.66           +9.14             +9.14             +8.72
Register out          +497.10           +501.47           +502.38           +45.71            +51.82            +51.45
BIST out              +18.57            +26.58            +26.68            -5.09             +2.91             +2.87
Reset in              +236.77           +236.77           +238.31           +13.21            +13.21            +12.97
Scan in (shift)       +1931.36          +1931.36          +1935.61          +7.46             +7.46             +7.51
Scan out (shift)      +2157.04          +2171.12          +2177.22          +58.38            +75.80            +74.57
====================  ================  ================  ================  ================  ================  ================

The scan pins are untimed in func and mbist, where ``test_mode`` and
``scan_en`` are held low. The restated figures lie up to 6.2 ps below
sign-off's in func at SS (17.5 ps on the shift mode's 4 ns scan paths) and
up to 2.5 ps above them in hold (descriptor outputs at FF). That rest comes
from the extraction and the choice of reference register. With sign-off's
SPEF the same script lies within 1.0 ps of sign-off in every group of func
and shift at SS and FF, except the descriptor inputs at FF (see Not
checked). Each session picks its own reference registers
(``u_ingress.buffer[1].body[2][95]`` and ``u_regs.s_axil_rdata[12]`` at SS,
``u_record.buffer[6][110]`` and ``u_regs.write_address[5]`` at FF, against
``u_record.buffer[2][167]`` and ``u_regs.w_held`` in sign-off at SS).

Lines behind the BIST row at FF, as stated and restated::

    ports: func  fast bist       out setup +18.57 ps, hold  -5.09 ps (as stated)
    ports: func default: 218 budgets from u_regs.write_address[5]$_DFFE_PP_/CLK at 142.65 ps early, 163.66 ps late
    ports: func  fast bist       out setup +26.58 ps, hold  +2.91 ps (restated)

     0.43  163.66 ^ u_regs.write_address[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -13.00  158.66   clock reconvergence pessimism
     0.00  158.66   output external delay
            -5.09   slack (VIOLATED)

     0.00    8.00   clock reconvergence pessimism
   142.65  150.65   output external delay
             2.91   slack (MET)

and sign-off's::

    slack  min  output hold   0.002868  mbist_done  u_regs.mbist_done$_DFF_P_/QN   (func/FF)
    slack  max  output setup  0.187343  i2t_ready   u_regs.enable$_DFFE_PP_/QN     (func/SS)
    slack  max  output setup  0.313825  i2t_ready   reset$_DFF_P_/QN               (func/FF)

ECO stage and final report
--------------------------

With both corners in one mode the eased budgets read as follows, with the
difference from the exact one-corner restatement on the same design and SPEF
in brackets (outputs, func; inputs are unchanged):

================  ================  ================  ================  ================
Group             Setup SS          Hold SS           Setup FF          Hold FF
================  ================  ================  ================  ================
Descriptor out    +156.78 (-24.3)   +148.54 (-11.2)   +314.49 (+2.2)    +71.27 (-3.7)
Record out        +136.85 (-8.2)    +75.74 (-18.8)    +242.91 (+2.2)    +40.05 (-3.7)
Register out      +347.74 (-6.6)    +110.77 (-6.9)    +501.42 (0.0)     +51.68 (-0.1)
BIST out          +13.29 (-6.6)     +4.95 (-6.9)      +26.52 (-0.1)     +2.78 (-0.1)
================  ================  ================  ================  ================

In these sessions a restated output therefore reads below the exact figure
by at most the difference of its gap between the corners (up to 24 ps at
SS, on the ready outputs, whose worst paths at SS and FF start at registers
with different gaps), and at most 2.2 ps above it. The 2.2 ps comes from the
reference register that the two-corner session picks for both corners
(``u_psn.history[1].word[7]``, 2.2 ps later at FF than the one-corner
choice). Against sign-off the FF figures lie between 0.7 ps above and
3.0 ps below it, and the SS figures below it.

On the routed design of release 2.1 the final report with
``flow/3v0/final_report.tcl`` reads::

    xcor: final: slow setup wns 13.1 tns 0.0 (0), hold wns 5.1 tns 0.0 (0)
    xcor: final: fast setup wns 26.6 tns 0.0 (0), hold wns 2.9 tns 0.0 (0)

against ``hold wns -3.0 (2)`` and ``-5.1 (2)`` in the release's own report,
and the ECO stage with ``flow/3v0/eco.tcl`` finds nothing to mend::

    xcor: eco: 0 setup, 0 hold and 0 limit violations on the routed design

where the shared script counts 12 hold violations, all on the status pins.
On a copy of that design with the cells of its four worst paths moved to RVT
(``tests/cases/eco_slow_paths.tcl``), both ECO scripts stopped after two
rounds with violations left: 4 with the restated budgets (``mbist_done`` at
-20.7 ps and one register endpoint) and 12 with the budgets as stated
(-28.6 ps). The case slows the status registers themselves, so these are
misses of the case and not of the restatement.

Bad cases::

    make r30-port-timing CHECK_ONLY=1 PORT_BUILD=build/2v1 PORT_DIR=build/h_ports/cases/bad_status_budget \
        PORT_RUNS=func:slow PORT_CASE_SDC=tests/cases/bad_status_budget.sdc
    ports: func slow bist out setup slack -39.81 ps: FAIL

    make r30-port-timing CHECK_ONLY=1 PORT_BUILD=build/2v1 PORT_DIR=build/h_ports/cases/bad_port_budget \
        PORT_RUNS=func:slow PORT_CASE_SDC=tests/cases/bad_port_budget.sdc
    Error: port_timing.tcl, 73 port budgets: func: cannot restate set_output_delay 0.0000 -clock [get_clocks {clk}]
        -rise -min -add_delay -reference_pin [get_pins {u_ingress.buffer[1].body[2][95]$_DFFE_PP_/CLK}] [get_ports {rec_tvalid}]

Both exit with an error, as they must.

After: release 3.0
------------------

Release 3.0 ran its ECO stage and final reports with the eased budgets from
the start (record 23). Its ECO stage found nothing to mend, and its final
report read the status pins met at both corners::

    xcor: eco: 0 setup, 0 hold and 0 limit violations on the routed design
    xcor: final: slow setup wns 5.1 tns 0.0 (0), hold wns 10.8 tns 0.0 (0)
    xcor: final: fast setup wns 20.8 tns 0.0 (0), hold wns 4.9 tns 0.0 (0)

The port timing of the final design (``make r30-port-timing``) and the
sign-off run of ``signoff/xcor_3v0.toml`` read each group as follows, in ps,
func mode (mbist gives the same figures). The flow's figures use the views'
SPEF.

SS:

====================  ============  ============  ============  ============  ============  ============
Group                 Setup stated  Setup flow    Setup         Hold stated   Hold flow     Hold
                                                  sign-off                                  sign-off
====================  ============  ============  ============  ============  ============  ============
Descriptor in         +67.83        +67.83        +80.06        +43.27        +43.27        +42.51
Descriptor out        +182.78       +220.94       +225.34       +104.41       +134.73       +134.95
Record in             +43.30        +43.30        +46.38        +61.67        +61.67        +59.75
Record out            +116.84       +143.68       +147.07       +78.45        +105.29       +103.16
Register in           +238.78       +238.78       +241.67       +34.01        +34.01        +34.16
Register out          +281.65       +282.24       +286.54       +106.17       +113.69       +113.08
BIST out              +1.10         +8.62         +8.78         +6.57         +14.10        +13.96
Reset in              +119.76       +119.76       +121.61       +64.03        +64.03        +63.20
Scan in (shift)       +1528.88      +1528.88      +1537.32      +33.95        +33.95        +32.72
Scan out (shift)      +1848.25      +1875.09      +1900.87      +122.61       +149.45       +147.44
====================  ============  ============  ============  ============  ============  ============

FF:

====================  ============  ============  ============  ============  ============  ============
Group                 Setup stated  Setup flow    Setup         Hold stated   Hold flow     Hold
                                                  sign-off                                  sign-off
====================  ============  ============  ============  ============  ============  ============
Descriptor in         +243.32       +243.32       +247.42       +14.28        +14.28        +13.32
Descriptor out        +313.82       +335.47       +339.12       +42.81        +63.54        +63.44
Record in             +166.99       +166.99       +166.50       +31.25        +31.25        +29.65
Record out            +223.85       +239.21       +241.56       +36.03        +51.38        +51.43
Register in           +436.04       +436.04       +437.53       +8.58         +8.58         +8.77
Register out          +458.21       +465.26       +466.96       +42.87        +49.93        +49.87
BIST out              +13.08        +20.14        +19.95        -2.56         +4.50         +4.66
Reset in              +229.21       +229.21       +229.08       +18.41        +18.41        +17.75
Scan in (shift)       +1933.44      +1933.44      +1934.87      +9.41         +9.41         +10.76
Scan out (shift)      +2125.99      +2141.35      +2152.79      +57.88        +69.40        +69.43
====================  ============  ============  ============  ============  ============  ============

The BIST status pins, the smallest margins of the release, read within
0.2 ps of sign-off at SS and FF. As stated, the flow would have read their
output hold at FF 7.2 ps below sign-off, as a violation. The other groups
read within 4.4 ps of sign-off in func setup and within 2.2 ps in hold, except the
descriptor inputs at SS (12.2 ps below, in setup only), and the scan outputs
in shift (25.8 ps below, with 1.8 ns of slack). Both are below sign-off, so
no figure of the flow is optimistic by more than 1.9 ps.

Not checked
-----------

* TT, and the layout tool's early reading of clock pin loads (record 18),
  which lies inside the 1.0 ps found with sign-off's SPEF.
* Sign-off's input figures are taken from the worst path of each register
  endpoint, so they bound the group from above. That is why the descriptor
  inputs lie above the flow even with sign-off's SPEF.
* The ECO round after a repair was run only on the slowed case of release
  2.1, since release 3.0's ECO stage had nothing to mend, and the eased
  budgets were checked there only by their count and worst slack.
* The ECO stage and the final report of release 3.0 keep the reference
  register and ease each budget by the smaller of its two corners' gaps, so
  they can read an output up to the difference of its gaps below the exact
  figure (24 ps on the ready outputs of release 2.1). Only the port timing
  check restates the budgets exactly.
