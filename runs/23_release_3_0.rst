Release 3.0 layout and sign-off
===============================

Release 3.0 runs the flow of release 2.1 in the floorplan of trial C
(record 21), with the port budgets read as sign-off does in its ECO stage
and final reports (record 22). ``make r30-spare-views`` builds it from
synthesis to the views in ``build/3v0`` on 8 threads in about 12 minutes,
and ``signoff run signoff/xcor_3v0.toml`` signs it off in about 12 more.

First sign-off run
------------------

The first complete layout met timing in every mode and corner and passed
every sign-off check but one fault of the own checks, and the clock check
itself::

    ERROR faults       11 of 12 items passed, 132 s
            error clock_offset: the command fails without the fault: make[2]: *** [flow/checks.mk:49: check-clocks] Error 1
    clocks: FAIL slow: 1 clock drivers without parasitics, such as clkbuf_leaf_7_reg_clk/Y

On this die the tree builder gave the two BIST status registers a
``reg_clk`` leaf of their own beside the south pins. The grade's tree stage
then moved them to their early branch, which left ``clkbuf_leaf_7_reg_clk``
driving an empty net with no wire and no parasitics. In release 2.1 the two
registers shared their leaf with other registers, so it never arose.

Fix: the tree stage of release 3.0 (``flow/3v0/post_cts.tcl``) removes every
clock buffer without a load after the move, and repeats until none is left.
It removed the leaf buffer and its parent, ``clkbuf_2_1__f_reg_clk``, whose
only load the leaf was::

    xcor: clocks: 2 clock buffers without loads removed, clkbuf_leaf_7_reg_clk, clkbuf_2_1__f_reg_clk

Second run
----------

The flow's own figures of the final design::

    xcor: balance: 5 swaps, worst offset 1.5 ps (target 5 ps)
    xcor: eco: 0 setup, 0 hold and 0 limit violations on the routed design
    xcor: final: slow setup wns 5.1 tns 0.0 (0), hold wns 10.8 tns 0.0 (0)
    xcor: final: fast setup wns 20.8 tns 0.0 (0), hold wns 4.9 tns 0.0 (0)
    xcor: final: 45237 cells, area 11594 um2 with macros, utilisation 68.0%, Vt L 14.3%, R 75.3%, SL 10.3%

The detailed route ended with no violations. Sign-off with ``--record`` gave
``SIGNOFF PASS xcor-3v0: 31 passed; not applicable: antenna, levels,
record``, with its 12 faults caught, and wrote the figures to
``runs/signoff.csv``. Its slack, in ns:

===========  ========  ========  ========  ========  ========  ========
Mode         Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
===========  ========  ========  ========  ========  ========  ========
func, mbist  +0.0088   +0.0167   +0.0200   +0.0140   +0.0084   +0.0047
shift        +1.537    +1.792    +1.855    +0.0140   +0.0084   +0.0047
===========  ========  ========  ========  ========  ========  ========

The worst setup in func and mbist is the status pin ``mbist_done``, and the
worst hold the status pin ``mbist_fail``. Between registers the worst setup
at SS is +41.7 ps (``u_exch.s7_select[3][1]`` to
``u_exch.free_location[4]``), and the worst hold +8.8 ps at FF
(``s_axil_wdata[23]`` to ``u_regs.write_data[23]``).

=====================================  ===================================  ==================
Figure                                 Release 3.0                          Release 2.1
=====================================  ===================================  ==================
Die                                    189.00 x 94.50 um, 17,860 um2        21,053 um2
Utilisation, start / placed / final    63.9% / 66.8% / 68.9%                53.4% / 56.3% /
                                                                            58.1%
Static IR drop, VDD / VSS              1.91% / 1.44%                        1.29% / 1.94%
Power, workload at TT                  91.7 mW                              92.1 mW
Worst slew at SS (sign-off)            239.2 of 320 ps                      n/a
Slew and load margin (cell check)      22.2%, 49.5%                         19.5%, 59.9%
SLVT share                             10.3%                                11.4%
Barred low-drive cells                 0                                    0
``reg_clk`` minus ``clk`` mean         +1.4 ps SS, +0.4 ps FF               +3.1, -3.2 ps
M7 free, whole block / worst region    55.5% / 37.5%                        57.9% / 48.3%
Spare groups, share, reach             66, 1.34%, 17.31 um (18.41 um to     96, 1.94%, 17.93 um
                                       a group's farthest cell)
Scan chains                            16 of 632 to 633 flops               the same
MBIST                                  2,564 clocks, 8 macros at once       the same
Read data slack at SS (flow)           PSN +286.3, R_Key +135.4,            +311.7, +121.2,
                                       exchange +147.3 ps                   +145.3 ps
=====================================  ===================================  ==================

Every own check of release 2.1 passed on release 3.0 with its faults
retargeted: the floorplan check of the placed and the final design, route
usage, utilisation (at most 71%), clocks, path classes, cells, the scan,
reset and memory test simulations of the final netlist with the memory test
fault, equivalence of the final netlist with the RTL, the spare check and
its eight bad cases, and the port timing of record 22. The fill of each
region of the final layout (``scripts/region_fill.py``) is 70.0% in the
central band, 69.7% and 68.5% in the west and east bands, and 57.8 to 68.3%
in the pin channels.

Not checked: the metal-only ECO drill was not run on release 3.0 (it stays a
drill of release 2.1), and the number of hold buffers in each channel was
not counted.
