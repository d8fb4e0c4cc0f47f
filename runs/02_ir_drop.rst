Static IR drop
==============

The first estimate on the placed database used the analysis tool's default
activity, 3 mW for each macro and the 30 M9 feed points of the integration
notes. It gave 354 mW and a worst drop of 8.4% on VDD and 9.9% on VSS,
against the 3% limit. The figure could not be reproduced later: the same
placement gave 108 mW with the constraints' default activity, and 78.5 mW
with a drop of 4.7% and 2.4% with the testbench's workload activity. The
first estimate had most nets toggling in every clock.

Two changes followed. Synthesis now infers clock gates for register groups
that share an enable (363 gates over 4,936 of the 9,295 registers, each with
its test enable on ``scan_en``), and the drop is judged as the sign-off
command judges it: on the routed design, with the workload run's activity at
the typical corner and 1.5 mW added to each macro. The grid then had to
change for DRC, since the deck allows no M9 wider than 2 um.

=========================================  ========  ==========  =======  =======
Sign-off power and ir checks, routed       Power     Sequential  VDD      VSS
=========================================  ========  ==========  =======  =======
No inferred gates, 12 um M9                85.5 mW   13.2 mW     1.29%    1.32%
Inferred gates, 12 um M9 (breaks DRC)      80.3 mW   8.7 mW      1.78%    1.37%
Four 1.6 um M9 straps, M8 every 10.8 um    80.6 mW   8.7 mW      2.47%    1.73%
Four 1.6 um M9 straps, M8 every 7.2 um     80.7 mW   8.8 mW      1.89%    1.15%
=========================================  ========  ==========  =======  =======

The macros take 62.6 mW of the 81 mW, so the drop follows the grid over the
macro rows. The macro power comes from its typical-only view, so these
figures are estimates. The integration notes now say that each bump must
cover a rail's four-strap M9 bundle.
