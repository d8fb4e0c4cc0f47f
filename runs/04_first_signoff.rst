First full sign-off
===================

The sign-off command ran every check on the routed design of the flow at
commit 3d4cf52 (the run folder is ``build/signoff/full``). A first run
failed only in ``structure``, on the scan lockup latches, the reserved zero
bits of the record and the unused offset field of the descriptors. Each was
listed under ``[[allow]]`` with its reason, and the second run, with
``--record``, passed.

::

    PASS  slack        54 of 54 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 583 s
    PASS  drc          3 of 3 items passed, 562 s
    PASS  lvs          7 of 7 items passed, 93 s
    PASS  ir           2 of 2 items passed, 520 s
    SIGNOFF PASS xcor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===========================
Figure                         Value
=============================  ===========================
Setup slack, worst             +30.1 ps (func and mbist, SS)
Hold slack, worst              +10.4 ps (shift, FF)
Clock skew, latency            30.3 ps, 279 ps
Port skew                      14.2 ps
Clock slew at TT               27.8 ps
Power, workload                80.7 mW (62.6 mW macros)
IR drop                        1.89%
Synthesized and placed cells   32,655 and 39,261
Utilisation                    56.5%
DRC markers                    0 (26,005 stock markers)
Mutants                        90% of 30, 95% of 20 in control
=============================  ===========================

The scan shift simulation (16 chains, 580 to 581 flops, each with the
expected polarity), the four-state reset simulation (26 control bits known
for 400 clocks after both resets) and the floorplan check on the placed
design also passed.

Not checked by this run: the run used the flow's build in the working
folder, not a rebuild from a clean checkout; the DRC deck covers 88 of the
220 windows of the die; antennas (the kit has no rules); macro figures rest
on a typical-only view and are estimates.
