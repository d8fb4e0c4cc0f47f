Trial placement at 1.0625 GHz
=============================

The first synthesis of the full RTL at ``FORWARD_DEPTH`` 3 gave 39,589 cells
(9,295 registers), 6,294 um2 of cells counted at scan-flop size and
4,494 um2 of macros. At 53% the outline came to a core of 201.96 by
100.98 um. Scan swap and stitching gave 16 chains of 580 to 581 flops with
4 lockup latches.

Placement through detailed placement, with scan flops, clock gates, 5% OCV,
10% on the macros and 28 ps of uncertainty, met setup at the slow corner with
ideal clocks.

==================================  ==========
Figure                              Value
==================================  ==========
WNS, slow corner                    +39.3 ps
TNS                                 0
Utilisation, placed                 55.3%
SLVT share                          4.3%
Run time (8 threads)                36 s
==================================  ==========

The worst paths were the 32-bit increment of the event counters in the
register block (+39.3 ps), the record FIFO head (+41 to +45 ps), the macro
read data through the collar compare (+133.7 ps) and the ``rec_tdata``
outputs (+157 ps). An earlier snapshot of the RTL reached only +0.9 ps on the
exchange entry register ``u_exch.s8_entry``. The S7 logic was restructured
(separate way picks for data and ager, older forwarding hits resolved at S6,
the age test as one sum), which took that path to +40 ps or better.

Not checked in this run: the clock tree, hold, and the port budgets against
the propagated clock arrival.

Placed timing at the current commit
-----------------------------------

The flow's detailed placement report on the RTL with inferred clock gates
(the database that the routing run of record 03 continued from), slow corner,
ideal clocks::

    detailed place report_tns
    tns max 0.00
    detailed place report_worst_slack
    worst slack max 37.95
    Startpoint: u_regs.psn_rewind[0]$_DFFE_PP_
    Endpoint: u_psn.s4_behind_wrap$_DFF_P_
                                    834.96   data arrival time
                                    872.91   data required time

The worst path now runs from the ``PSN_REWIND`` register on ``reg_clk`` into
the rewind bound of the PSN check, which adds 24 bits at S3.
