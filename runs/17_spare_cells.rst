Spare cells in the 1.2 GHz grade
================================

Release 2.1 runs the grade's flow with one added step: after the scan stitch
of the first global placement, ``flow/2v1/spares.tcl`` places the spare
groups with a fixed status and ties their inputs, and the second global
placement works round them. Every other setting and script is that of
release 2.0, and the grade's own build (``build/1g2``) was not touched: its
stage digests and committed views stayed as they were.

The first run met every bar, so no second attempt was needed. The flow took
about 8 minutes on 8 threads from synthesis to the routed, balanced and
mended design. Its log::

    xcor: spares: 96 groups (48 on the lattice), 137.2 um2, 2.13% of the logic area, every site within 18.0 um
    xcor: final: slow setup wns 5.0 tns 0.0 (0), hold wns -3.0 tns -5.6 (2)
    xcor: final: fast setup wns 18.5 tns 0.0 (0), hold wns -5.1 tns -10.1 (2)
    xcor: eco: 3 rounds, 0 cells added, 3 resized, 0 removed
    xcor: balance: 2 swaps, worst offset 3.2 ps (target 5 ps)

The two hold endpoints of the flow's report are the BIST status pins, which
the flow's own timing reads about 8 ps below sign-off at FF (record 18);
sign-off meets them. Half of the groups sit on the lattice and half fill the
channels between the macros and the strips beside them, where lattice points
fell inside a macro.

Spare check on the final layout::

    spares: 96 of 96 groups complete
    spares: Vt R on 33049 of 45262 logic cells, 0 spares in another Vt
    spares: 1344 of 1344 spares FIXED
    spares: coverage: worst 17.93 um (limit 20), rebuffer4331 at 137.54 86.00 um
    spares: coverage to every cell of a group: worst 19.63 um (limit 20), rebuffer4331
    spares: area: 137.17 um2 of spares, 7056.11 um2 of logic, 1.94%
    spares: tie-off: 2208 spare inputs on their own group's tie cells, 96 flop clocks on the clk tree
    spares: open outputs: 1152 spare outputs open, 192 tie nets
    spares: chains: 16 of 632 to 633 flops, 0 spares on them
    spares: unchanged: 1344 of 1344 spares as in build/2v1/checks/xcor_spares_placed.csv

Each of the eight bad cases of the check (``make r21-spare-cases``: a spare
unfixed, moved, wired to logic, untied, tied to another group, missing from
its group, on a chain, or clocked from a tie) fails it with its own message.

Two own checks of release 2.0 counted every scan flop as one that must sit
on a chain, and failed on the 96 spare flops in the first sign-off run of
release 2.1 (its faults ``placed_floorplan`` and ``final_pin_edge`` failed
on the clean copy: ``check: FAIL scan flops: 10123 of 10219 scan flops on
chains``). The floorplan check and the scan chain file now take the spare
flops' name pattern, count them apart, and fail if one is on a chain::

    check: pass scan flops: 10123 of 10123 scan flops on chains, 0 flops without scan, 96 spare flops
    scan_chain_file: 96 spare flops (spare_*) on no chain

Sign-off takes no entry for the spares. The structure check passed with the
entries of release 2.0 alone, the equivalence and rtl checks found no
compare point behind a spare flop, and the constraint check found every
endpoint timed, in the early run on the placed design and in the final one.

=====================================  ===============  ===============
Figure (sign-off unless named)         Release 2.0      Release 2.1
=====================================  ===============  ===============
Setup, func and mbist, SS / TT / FF    +13.1 / +19 /    +19.7 / +24.3 /
                                       +22 ps           +26.7 ps
Setup, shift, SS                       +1,569 ps        +1,576 ps
Hold, every mode, SS / TT / FF         +14 / +9 /       +10.4 / +5.8 /
                                       +5.6 ps          +2.9 ps
Power, workload at TT                  91.4 mW          92.1 mW
IR drop, worst rail                    1.94%            1.94%
Cell area                              7,045 um2        7,193 um2
Utilisation (own check)                57.4%            58.1%
SLVT share (own check)                 11.9%            11.4%
Worst slew at SS (own check)           226.5 ps         257.5 ps
``reg_clk`` mean arrival, SS / FF      +3.7 / +2.2 ps   +3.1 / -3.2 ps
Spare groups, cells                    none             96, 1,344
=====================================  ===============  ===============

The worst hold, +2.9 ps at FF on the status pins, is the smallest margin of
release 2.1; the flow's own status timing reads it at +2.9 and +3.1 ps.
Not checked here: DRC beyond the sign-off run's sampled windows.
