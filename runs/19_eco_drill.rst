Release 2.1: metal-only ECO drill
=================================

The drill implements an RTL change on the routed database of release 2.1 by
rewiring spare, tie and existing cells alone, reroutes the touched nets and
signs off the result. The change is a test input and is not shipped.

Change
------

The patch ``tests/cases/drill_record_queued.patch`` applies to the release
1.1 RTL, after ``eco/ager_quiet.patch``. It gives the record two status
flags, both taken from the record FIFO with every load of the head register:

==========  ==========  =========================================================
Record bit  Status bit  Meaning
==========  ==========  =========================================================
189         5           ``queued``: the record waited in the FIFO behind an
                        earlier one (the buffer was not empty when it reached
                        the head)
190         6           ``full``: the record reached the head from a full FIFO
                        (11 records in the buffer), while the merge held
                        completions back for want of credits
==========  ==========  =========================================================

It stands for a fix that the trigger block needs. The block freezes its
capture ring on a record and relies on the 13-clock completion-to-record
bound, which holds only without backpressure on the records. It sees its
own hold of the FIFO head but not the time a record spent queued behind
others, so it cannot tell which records came late. The flags live beside the
head register in ``xcor_record``, in the east band next to the record pins,
about 90 um east of the die's centre. Both are new ``clk`` registers behind
the clock gates of the head register, so the patch needs two spare flops.
The workload run takes every record at once, so both flags stay 0 there.

Stage
-----

``make drill`` (``flow/2v1/drill.mk``, ``DRILL_PATCH`` names the patch,
``DRILL_BUILD`` the build folder, default ``build/drill``) runs four steps.

1. The patched RTL is built under ``build/drill/rtl`` and synthesized with the
   grade's synthesis script and constraints.
2. ``eco/drill/patch.py`` compares that netlist with the release's own
   synthesis endpoint by endpoint, with the classes of ``eco/cones.py``.
   Registers are compared by their next state, with the enables of their
   clock gates folded in, because the resynthesis gated the clocks of 620
   ingress bits differently in one trial. Each changed endpoint is built from
   nets of the routed netlist that carry the same value, found by signature
   over 32,768 random vectors with seven shares of ones at the inputs, and
   the gates that remain are mapped onto INV, BUF, NAND2, NOR2, AOI21, OAI21
   and XOR2. Each
   cell is bound to the nearest free spare of its kind, or of a kind that
   stands in with a pin on its tie, within 30 um (x plus y) of its place. The
   patched routed netlist is simulated against the new synthesis at every
   shared endpoint before anything is written.
3. ``eco/drill/layout.tcl`` runs in the flow variant ``drill`` of
   ``build/drill/orfs``. It opens the routed database, starts an incremental
   global route, rewires the pins, destroys the wires of every net whose pins
   changed, ends the global route and runs the detailed router. It then
   extracts, times the touched paths, and delays a new path that misses hold
   with spare buffers (none was needed). It stops if a cell was added,
   removed, moved or resized, if the router left a violation, or if a touched
   path misses setup.
4. The flow's own final report, GDS merge (``do-gds``) and netlist writer
   give ``build/drill/xcor_final.def``, ``.gds``, ``.v`` and ``.spef``.

::

    xcor: drill: registers: 10123 kept, 2 added (u_record.head_full$_DFFE_PP_, u_record.head_queued$_DFFE_PP_)
    xcor: drill: 12777 endpoints, 5290 equal in structure, 7487 to compare
    xcor: drill: 4 endpoints differ in 32768 random vectors or are new
    xcor: drill: patch: 10 cells (2 BUF, 2 FLOP, 3 INV, 1 NAND2, 2 NOR2) for 4 endpoints
    xcor: drill: new register u_record.head_full$_DFFE_PP_ takes the gated clock of u_record.head[53]$_DFFE_PP_
    xcor: drill: new register u_record.head_queued$_DFFE_PP_ takes the gated clock of u_record.head[112]$_DFFE_PP_
    xcor: drill: patched routed netlist equals the new synthesis at all 12763 shared endpoints, over 32768 random vectors
    xcor: drill: endpoints changed: 4, spares used: 10 (2 BUF, 2 FLOP, 3 INV, 1 NAND2, 2 NOR2), pins rewired: 25
    xcor: drill: cells added: 0, removed: 0, resized: 0, moved: 0
    xcor: drill: nets rerouted: 23
    xcor: drill: router DRC count: 0

The changed endpoints are the two new registers and the output ports
``rec_tdata[189]`` and ``rec_tdata[190]``, which tie cells held low before.

Spares used
-----------

===================  =============================  =====  =============
Instance             Serves as                      Group  Place (um)
===================  =============================  =====  =============
``spare_g32_flop0``  flop ``head_full``             32     193.37, 55.08
``spare_g23_flop0``  flop ``head_queued``           23     199.31, 43.20
``spare_g32_nor1``   NOR2 of the count bits         32     191.59, 55.08
``spare_g32_aoi0``   NOR2, A2 on its high tie       32     191.92, 55.08
``spare_g32_nand0``  NAND2                          32     192.46, 54.81
``spare_g32_inv1``   INV before D of ``head_full``  32     191.75, 54.81
``spare_g32_nor0``   INV, B on its low tie          32     193.10, 54.81
``spare_g32_nand1``  INV, B on its high tie         32     192.78, 54.81
``spare_g37_buf1``   buffer of ``rec_tdata[189]``   37     200.39, 67.23
``spare_g37_buf0``   buffer of ``rec_tdata[190]``   37     200.12, 67.23
===================  =============================  =====  =============

``head_queued`` takes ``~buffer_empty`` from an existing gate
(``_39941_``), and ``head_full`` the count of 11 from the QN of
``buffer_count[0]``, two repair buffers of the count bits and one existing
gate. Each new flop moves its clock pin from its ``clk`` leaf to the gated
clock net of a head register, because the new synthesis puts both flags
behind the head's clock gates. The two tie cells that held the ports low
(``xcor_20``, ``xcor_21``) stay in place with their outputs open.

Nets rewired and rerouted
-------------------------

The stage rewired 25 pins and rerouted 23 nets, each from new guides after
its wiring was destroyed:

===========================================  =====
Nets                                         Count
===========================================  =====
New nets of the patch                        8
Port nets ``rec_tdata[189]``, ``[190]``      2
Tapped data nets that gained a load          5
Gated clock nets that gained a spare flop    2
``clk`` leaf nets that lost a spare flop     2
Spare tie nets that lost a load              4
===========================================  =====

Sign-off's frozen check counted ``nets_rerouted`` 23, ``cells_added`` 0,
``cells_moved`` 0, ``cells_resized`` 0 and ``cells_removed`` 2. The two
removed cells are the tie cells with their outputs now open, which the
netlist comparison no longer counts. The ``base_layers`` item found 0
changes, so every cell, filler included, stands where it stood. The router
left no violation. The signal wire length grew by 104 um (340,364 to
340,468 um) and the via count by 62. The two gated clock nets were routed
again whole, and the clock figures of sign-off did not move (skew 73.5 ps,
port skew 46.8 ps, insertion 258.8 ps, slew 29.7 ps).

Timing
------

The flow's own timing after the drill's extraction, for the paths through
the five tapped nets and the paths to the patch's own endpoints (ps):

=============  ===========  ===========  ===========  ============  ============
Mode, corner   Tapped nets  Tapped nets  New paths    New paths     Whole design
               setup        hold         setup        hold          setup / hold
=============  ===========  ===========  ===========  ============  ============
func SS        157.6 to     78.3 to      74.0         112.0         5.5 / -2.9
               156.7        79.1                                    unchanged
func FF        247.4 to     31.6 to      212.6        45.1          18.7 / -5.0
               246.8        31.9                                    unchanged
shift SS       3,324.2 to   46.0 to      3,240.6      112.0         1,559.2 / -2.9
               3,323.3      46.1                                    unchanged
shift FF       3,414.1 to   18.5 to      3,379.2      45.1          1,863.2 / -5.0
               3,413.5      18.3                                    unchanged
=============  ===========  ===========  ===========  ============  ============

mbist gives the figures of func. The flow's hold figures of the whole design
are the two BIST status pins, which the flow reads below sign-off (record
18). The worst new path for setup runs from the ``head_queued`` flop in
group 23 through its inverter in group 32 and its port buffer in group 37 to
``rec_tdata[189]``, with 74.0 ps left of the 470 ps output budget at SS. The
worst for hold ends at ``rec_tdata[190]``, 45.1 ps at FF, and the two flops'
D pins keep 52.2 and 73.3 ps of hold at FF.

Sign-off, before (``xcor-2v1`` on the same final DEF, GDS and synthesis) and
after (``xcor-2v1-drill``), worst slack in ps:

==============  ============  ===========  ===========  ==========
Mode, corner    Setup before  Setup after  Hold before  Hold after
==============  ============  ===========  ===========  ==========
func, mbist SS  +19.7         +19.7        +10.4        +10.4
func, mbist TT  +24.3         +24.3        +5.8         +5.8
func, mbist FF  +26.7         +26.7        +2.9         +2.9
shift SS        +1,576.1      +1,578.0     +10.4        +10.4
shift TT        +1,809.3      +1,809.5     +5.8         +5.8
shift FF        +1,862.9      +1,862.9     +2.9         +2.9
==============  ============  ===========  ===========  ==========

The worst paths of the design are not among the touched ones, so no figure
of func or mbist moved. The worst shift path at SS and TT gained 1.9 and
0.2 ps. The power on the workload went from 92.089 to 92.085 mW, and the
static drop stayed 1.94% (13.6 mV) on the worse rail.

Sign-off checks
---------------

``signoff run signoff/xcor_2v1_drill.toml --only logic,layout,timing,decks
--out build/signoff/drill`` on 4 cores, in 1,611 s::

    SIGNOFF PARTIAL xcor-2v1-drill (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

=============  =======  ====================================================
Check          Verdict  Note
=============  =======  ====================================================
size           pass     37,363 of 100,000 planned cells
equiv          pass     against the resynthesized patched netlist, with
                        ``scan_en`` and ``test_mode`` at 0
rtl            pass     against the patched RTL; 1,153 of 34,192 compare
                        points rest on random cycles, none of them the
                        patch's
structure      pass     with the entries of release 2.1, less the two
                        record bits that the drill drives
crossings      pass
frozen         pass     8 of 8: base layers, pins, pin order, outline, M8,
                        V7, V8, M9 unchanged
placement      pass
macros         pass
grid           pass
routing        pass     0 router violations
antenna        n/a      ASAP7 has no antenna rules
power          pass     92.085 mW
ir             pass     1.94%
drc            pass     47 of 231 windows, one of them over the drill's
                        cells; a second draw (``--seed 1``) was clean too
lvs            pass
corners        pass
parasitics     pass
slack          pass     54 of 54
clocks         pass
electrical     pass
sdc            pass
constrained    pass
exceptions     pass
=============  =======  ====================================================

The ``[frozen]`` table holds M8, M9 and the cuts V7 and V8. Signal routing
ends at M7 and its highest via is VIA67 (cut V6), while the grid's M7 to M8
and M8 to M9 vias are the only shapes on V7 and V8, so these four layers
carry the grid alone. M7 and V6 hold grid pads as well as signals and are
not held.

Bad input
---------

``tests/cases/drill_bad_sequence.patch`` numbers the records with a 16-bit
count in bits 255:240. ``make drill-patch DRILL_PATCH=tests/cases/drill_bad_sequence.patch
DRILL_BUILD=build/drill/bad`` stops before the layout::

    xcor: drill: patch: 203 cells (24 AOI21, 16 BUF, 16 FLOP, 41 INV, 43 NAND2, 63 NOR2) for 32 endpoints
    xcor: drill: FAIL, missing spares: the change needs 16 SDFHx1 flop within 30 um of (188.3, 48.3) um, by spare group 32, and only 6 free spares there can serve, so 10 SDFHx1 flop are missing

Run times
---------

From an empty build folder, on 4 threads, the stage gave the same DEF, GDS,
netlist and SPEF byte for byte as the run that was signed off. A clean clone of commit 1b27123, whose build folder held only CI's
placement of release 2.1, ran ``make drill`` on 8 threads in 378 s, the rest
of the release 2.1 flow included, and gave the same four files byte for
byte.

==============================================  ======
Step                                            Time
==============================================  ======
Patched RTL and its synthesis                   6 s
Comparison, mapping and binding                 40 s
Layout stage and final report                   34 s
GDS merge and netlist                           13 s
Bad input, to its stop                          35 s
Sign-off, ``--only logic,layout,timing,decks``  1,611 s
Second DRC draw                                 357 s
==============================================  ======

First choice of change
----------------------

A sticky bit in ``STATUS[1]``, set when a command is dropped for a full set,
was tried first. Resynthesis rebuilt the whole read multiplexer of bit 1 of
the register port, and the stage found no routed net with the value of any
of its inner gates, so the patch came to 144 cells and stopped for want of
AOI21 spares (18 missing within 30 um of the register block). The stage
reuses only nets that carry a needed value, and it does not move a change to
an inner net of the release, so a change inside a wide multiplexer is beyond
it.

Not run or not checked
----------------------

* The bench, coverage, mutants and gate-level simulations describe the
  released function and were not run on the drill, nor were the faults,
  goals, rebuilt views and run record of release 2.1.
* The own checks of the release (floorplan and scan targets, clocks, cells,
  spare check, the scan, reset and memory test simulations and the
  equivalence flow) were not run on the drill's layout. The spare check would
  fail by design, since ten spares now carry logic.
* The two new flops are on no scan chain. Their scan inputs and enables stay
  on their tie nets, so scan does not observe them.
* The hold repair with spare buffers did not trigger, so that part of the
  stage is untested.
* Each of the two DRC draws sampled one window at or beside the drill's
  cells.
