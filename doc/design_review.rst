Design review
=============

The plan was reviewed twice before design work by reviewers who had no part
in it, working concrete cases by hand. Each row gives the failing case, its
severity, the fix in the specification or the plan, and the test or run that
covers it. Testbench runs are named by their ``+test=`` plusarg, and the
models by their file in ``model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - READ responses and ACKs carry the requester's PSNs. A write with host
       PSNs from 1000 and target PSNs from 5000 sent responses 5000 and 5001
       on i2t, which resynchronised the i2t window, and host command 1001 was
       dropped as a duplicate.
     - high
     - Only SENDs, WRITEs and READ requests are checked, in the entry of the
       stream they arrive on. A READ request takes ceil(L / PMTU) PSNs.
     - ``xcor_messages.m``, run ``nvme``
   * - 2
     - After a reset every entry expected PSN 0, so a queue pair at 0x9A0000
       was dropped as a duplicate until the sequence wrapped.
     - high
     - A learned bit in each entry, cleared by the sweep. The first PSN on an
       entry that is not learned is accepted.
     - run ``psn`` (start PSNs above 2^23 and across the wrap, after each
       reset), run ``resets``
   * - 3
     - A direct-mapped R_Key map with blind frees let two exchanges whose
       R_Keys shared a slot overwrite and free each other's entries.
     - high
     - 128 sets of four ways. An insert takes a free way, the exchange
       records the entry it owns, and only the owner frees it.
     - run ``collisions``, ``xcor_messages.m``
   * - 4
     - A direct-mapped exchange table could not keep 512 open exchanges.
     - high
     - 128 sets of four ways. A full set drops the command and counts it.
     - run ``collisions`` (one set filled, counters read)
   * - 5
     - Data one or two clocks behind its command read the map before the
       command's insert was issued, and its bytes were lost.
     - high
     - The insert is decided at S4 and forwarded to later lookups from there.
       Data is checked at S7 against the exchange's owner bit and location.
     - ``xcor_pipeline.m`` (distances 1, 2, 3), run ``nvme``
   * - 6
     - A lone completion waited the whole merge timeout, which broke the
       13-clock record limit on a lightly loaded link.
     - high
     - The merge never holds a completion. Other lone heads wait at most
       ``merge_hold`` clocks from their arrival.
     - run ``latency`` (assertion on every uncontended completion, other
       stream idle)
   * - 7
     - The record listed the R_Key, which neither the exchange entry nor the
       completion holds.
     - medium
     - The R_Key is not in the record.
     - every run, through the reference model's record compare
   * - 8
     - The BIST start crossed as a toggle, so a reset of either domain alone
       could start an unrequested run or clear fail bits.
     - high
     - A one-cycle start pulse whose rising edge the core detects, ignored in
       reset and sweep. Fail bits live in the core. A core reset aborts a run,
       a register reset leaves it alone.
     - run ``mbist`` (each reset alone after and during a run)
   * - 9
     - The run ended with a sweep of all 16 macros at once, twice the test
       power cap.
     - medium
     - No sweep after the test. The idle group's clocks are stopped, and the
       reset sweep runs one group at a time.
     - assertion in ``xcor`` on the enabled macro count, runs ``mbist`` and
       ``resets``
   * - 10
     - ``scan_en`` was held by case analysis in shift, so its tree and the
       shift hold paths were never timed.
     - high
     - Shift holds only ``test_mode``. ``scan_en`` is a timed input with its
       own buffer tree.
     - sign-off timing in ``shift`` (sdc, constrained, hold at the fast
       corner)
   * - 11
     - Macro read data through collar, bank mux and forwarding merge into the
       PSN update needed about 15 levels after the macro's clock-to-output, and
       missed by 100 to 350 ps.
     - high
     - Read data is registered after the collars, and the merge runs in the
       next stage.
     - placed timing at the slow corner (``runs/``)
   * - 12
     - The macro view charges every clock edge, so the block reached about
       6 W/mm2 and a 7% static drop.
     - medium
     - A clock gate on each macro clock. Feed points on M9 on a 40 um grid.
     - sign-off power and IR drop on the workload run (``runs/``)
   * - 13
     - The south macro row left no room for the register block under its pins,
       and put the south read data far from the central band.
     - medium
     - South-row macros are MX and R180, the register block sits in the
       south-west corner.
     - floorplan check in CI, placed timing of the table reads

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A queue pair that reconnects with a start PSN 0x700000 behind the
       learned one was dropped as duplicates for millions of packets.
     - high
     - A PSN further behind than ``PSN_REWIND`` (default 4,096) resynchronises
       the entry and is counted. Nearer ones stay duplicates.
     - run ``psn``, ``xcor_messages.m``
   * - 2
     - Equal R_Keys on two queue pairs matched one map entry, and data of one
       host was credited to the other's exchange.
     - high
     - Map entries hold the queue pair, which is part of the match and of the
       set.
     - run ``collisions``, ``xcor_messages.m``
   * - 3
     - A retried READ response was counted again in the bytes moved, and
       counting requests and responses doubled every write.
     - high
     - Only WRITEs and READ requests that pass the PSN check add bytes.
       Responses update the data times only.
     - run ``nvme``, ``xcor_messages.m``
   * - 4
     - With ``merge_hold`` 2 and one stream idle, each head waited two clocks,
       so one-direction traffic ran at a third of the rate.
     - high
     - The hold counts from each descriptor's arrival, and each input buffer
       holds ``merge_hold`` + 2 = 5 descriptors.
     - run ``workload`` (one-stream phase), run ``latency``
   * - 5
     - A command that reused an open command ID left two ways with one key,
       or an orphaned map entry.
     - medium
     - The command replaces the open exchange in its way and counts it. The
       old map entry goes to the release queue, and the merge pauses while
       the queue fills.
     - run ``collisions``, ``xcor_pipeline.m``
   * - 6
     - Overlapped March reads and writes missed a coupling fault from row a
       into row a+1.
     - medium
     - One operation a clock, and a row's read and write finish before the
       next row is read. Two groups take 2,560 clocks plus the drain.
     - run ``mbist``, ``mbist_fault``

Changes after RTL freeze
------------------------

The forwarding window of 6 and the kept map entry changed the pipeline after
the reviews, and release 1.1 changed the ager's rule by a functional ECO. The
cases below were worked through the pipeline model and the testbench's
directed cases before each change landed. The tests of the
serious findings of both reviews are also planted as sign-off faults: a patch
in ``tests/faults/`` undoes each fix, and its covering run must fail.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A completion lost before the tap, then the command ID reused with the
       same R_Key: the new command found its old map entry live, opened with
       ``no_map``, and its data went unmatched.
     - high
     - The command keeps an entry of its own command ID and takes it over from
       the exchange that it replaces, which then frees nothing.
     - run ``nvme``, ``xcor_pipeline.m``
   * - 2
     - The same command ID and R_Key within three clocks after a completion:
       the kept entry has no owner left and its free is in flight.
     - medium
     - The command opens with ``no_map`` and the free goes ahead, as the
       specification states.
     - run ``nvme`` (1 to 5 and 40 clocks)
   * - 3
     - A command whose insert takes a way that a replaced exchange of its own
       key still owns would have freed its new entry.
     - high
     - A replacement frees nothing when the new exchange owns the same
       location, whether inserted or kept.
     - run ``collisions``, ``xcor_pipeline.m``
   * - 4
     - At ``FORWARD_DEPTH`` 6 a free must hide its way from lookups until the
       history no longer holds the insert. The case arose from the models'
       shared mark, whose map write stood in the history. The RTL has no such
       mark, and the models now credit the owner as the RTL does.
     - medium
     - A freed way is free for descriptors four or more clocks behind, at
       every depth from 3 to 6. A hide of two clocks after the write holds at
       every depth.
     - ``xcor_pipeline.m`` at 6, which fails with a hide of one clock; run
       ``collisions`` (freed insert sweep)
   * - 5
     - A run of ager retirements of mapped exchanges keeps the release queue
       at two or more entries, so the merge stays paused.
     - low
     - Release 1.1: the ager visits only while the release queue is empty and
       none of its own visits is in flight (interface specification, Ager).
     - run ``ager_storm`` on the patched RTL, with the 1.0 rule as a sign-off
       fault; ``xcor_pipeline.m`` with two ager visits at 6, which fails
       under the 1.0 rule; run ``collisions`` (release queue storm and depth)

1.2 GHz grade
-------------

Release 2.0 changes the clocks and the timing budgets of the block, so the
grade's sections of the plan and the specification were reviewed after its
first layout runs. The reviewer had no part in the grade and got only the
requirements, the specification, the plan and the grade's limits. Each row
gives the failing case and the fix now in the plan, the specification or the
flow.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The BIST status pins were timed as two-cycle paths, on the premise that
       each pin holds every level for two ``reg_clk`` cycles. A core reset
       that aborts a run in its last clock, a register reset during a run, or
       a core reset right after a register reset leaves a level for one cycle
       only, and a reader on the second edge could then read done 1 with fail
       0 for a failing macro.
     - high
     - The rule, its exception and the order of starts and resets that it
       asked of readers are dropped. The pins are single-cycle outputs with
       the 1.6 ns budget, as in release 1.1, met by an early clock branch of
       the two status registers.
     - the grade's sign-off run (setup at SS, output hold at FF), the clock
       check on the grade's final layout
   * - 2
     - The plan said that a chip can take either grade. A chip that keeps for
       itself the share of the 3% static drop that release 1.1 leaves goes
       over the limit with the grade, whose own drop is larger, and the
       clocks, the pin window and the power differ too.
     - medium
     - The plan and the integration notes list what differs for the chip: the
       clocks and the power, the 20 ps pin window that the grade tolerates,
       the smaller share of the drop and the scan flop order.
     - the grade's sign-off run (outline, pins and pin order of release 1.1),
       the grade's floorplan check, the sign-off ir check
   * - 3
     - The path-class budget had no row for the core to register paths, the
       counters and the BIST status read into ``reg_clk`` registers. They
       lose the window and the 31 ps by which ``reg_clk`` arrived late in
       release 1.0 as well, 149 to 169 ps in all, not 108 ps.
     - medium
     - A row in the path-class budget, with the time of a path between the
       clocks derived for both directions.
     - the grade's sign-off run (setup in func and mbist at the slow corner)
   * - 4
     - The plan asked 20 ps more hold between the clocks. At the fast corner a
       path from ``reg_clk`` to ``clk`` gained from ``reg_clk`` arriving late
       in release 1.1, and in the grade ``reg_clk`` may arrive 10 ps early,
       so it needs up to 40 ps more.
     - medium
     - The plan gives the hold of each direction, and the hold repair works
       against the raised uncertainty between the clocks.
     - the grade's sign-off run (hold at the fast corner)
   * - 5
     - The own clock check bounds the skew over all sinks of a clock by the
       port register allowance. The two status registers are clocked 50 ps or
       more ahead of the ``reg_clk`` mean on purpose, so the check would fail
       on the tree as planned, or a bound widened for them would let every
       register drift.
     - medium
     - The bound stays at 5% of the ``clk`` period over the other sinks, and
       the status registers are held to the 83 ps port register allowance of
       ``reg_clk``.
     - the clock check on the grade's final layout
   * - 6
     - The plan said that every port is timed against its own clock, so the
       pin window leaves the port budgets alone. In shift ``scan_en`` and
       ``scan_in`` also feed ``reg_clk`` flops and a ``scan_out`` can come
       from one, so these port paths cross the clocks and take the window.
     - medium
     - The plan gives those port paths 2,352 ps for setup and 20 ps more
       hold, in the text and in the port budget table.
     - the grade's sign-off run (shift at both corners)
   * - 7
     - The power and drop estimates did not say which power the drop rests
       on. The ir check draws the cells' power from the workload activity
       with the limits' 1.7 mW added for each macro, and a drop scaled with a
       power of another basis is wrong by the difference.
     - low
     - The plan states the basis, scales each part of the same power, and
       marks every 1.2 GHz power and drop figure as an estimate until the
       grade's sign-off figures replace it.
     - the sign-off ir check
   * - 8
     - The plan let a script correct the ``reg_clk`` port delay after routing
       without saying how. A buffer added or removed on the routed design
       needs new routing, which moves the offset again, as routing moved
       release 1.0 from within 8 ps to 31 ps.
     - medium
     - A stage after routing swaps the threshold voltage of the delay buffers
       at the ``reg_clk`` port, which keeps their footprint and the routing,
       until both corners are within 5 ps or no swap helps. On the first routed layout five
       swaps took the offset from +26.1 and +7.4 ps to +5.5 and +2.1 ps.
     - the clock check on the grade's final layout
   * - 9
     - Every mode holds ``test_mode`` by case analysis, so no timing repair
       sees the slew of its tree, while sign-off reads slew on held nets. The
       first routed layout had an inverter on that tree at 368 ps against the
       320 ps limit.
     - high
     - The ``test_mode`` tree is repaired with ``test_mode`` free after the
       global route's own repairs, and the repairs keep a 10% margin on slew
       and capacitance.
     - the grade's sign-off run (slew at the slow corner)

Spare cells and metal-only ECO
------------------------------

Release 2.1 adds spare cells and a metal-only ECO procedure to the 1.2 GHz
grade. The plan's section on them was reviewed after the first placement
with spares by a reviewer who got only the requirements, the specification,
the plan and the release's limits, and who worked the cases below through
it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The reach was measured three ways (site to group centre when
       placing, logic cell in the check, cone pins in the ECO), and a group's
       farthest cell lies up to 1.9 um from its centre, so a cell 19.9 um
       from a centre can be over 20 um from the cell it would use.
     - medium
     - The plan defines the reach from a logic cell's centre to the group's
       centre, and the spare check also measures it to the farthest cell of
       the best group. Both are held to 20 um.
     - the spare check on the final 2.1 layout (17.93 and 19.63 um)
   * - 2
     - Near the die's edges and in the narrow channels only one group is in
       reach, so a second change there, or a used flop, leaves the ECO
       without a spare, and the plan gave no capacity or fallback.
     - medium
     - The plan states where only one group is in reach. The ECO binds
       spares up to 30 um away, so that a second and third group can serve,
       and otherwise stops with the kind, count and place it lacks.
     - the drill's bad input, which stops the stage with that message
       (10 flops missing within 30 um)
   * - 3
     - A change in the ``reg_clk`` domain cannot use a feedback select on a
       ``clk`` flop, since no ``clk`` signal marks ``reg_clk`` edges, and its
       port paths would miss by 215 ps without an exception. The plan also
       counted the ``reg_clk`` registers wrongly (33).
     - high
     - A ``reg_clk`` change rewires a spare flop's clock pin to the nearest
       ``reg_clk`` leaf, and the ECO's clock check must keep the mean
       arrival within 10 ps. The counts are those of the tree (10,067 and
       168 sinks).
     - the plan; the own clock check that any such ECO runs
   * - 4
     - For a register behind a clock gate the plan did not name the select
       net, nor say that the equivalence check must see the feedback as the
       gate's enable, nor what rewiring a clock pin does to skew.
     - medium
     - A new register takes the gated net of an existing gate with the same
       enable, or else a feedback select on that enable; sign-off proves
       clock gates as enables; a rewired clock pin takes the clock check.
     - the drill's sign-off run (two flags on gated clock nets: equiv,
       clocks)
   * - 5
     - Only one of the two wires to a distant spare was priced, on an input
       that the ECO cannot resize, and a decomposed cone has more stages.
       Flow-control paths have the least slack.
     - high
     - The plan prices both wires (30 to 50 ps at SS) and keeps spares off
       paths with less slack. The drill's record gives the slack of the
       changed endpoints by mode and corner.
     - the drill's sign-off run (setup at SS, TT and FF)
   * - 6
     - Hold repair by spare buffers had no count, a group has two buffers,
       and a long link or a loaded driver could break slew or capacitance.
     - medium
     - Hold buffers come from the nearest groups at about 10 ps each at FF,
       and the drill's sign-off holds slew, capacitance and hold.
     - the drill's sign-off run (hold at FF, electrical)
   * - 7
     - The structure check might flag the 1,152 unloaded spare outputs and
       their constant inputs, and listing ``spare_*`` there would be a
       waiver.
     - high
     - No listing: the structure check reports no unloaded output, and the
       tie nets are neither constant outputs nor unread inputs. The plan
       states this with the run.
     - the 2.1 sign-off run (structure, with only the release 2.0 entries)
   * - 8
     - The equivalence check might count 96 spare flops as unmatched, and
       after an ECO the new register carries a spare's name and may hold an
       inverted value.
     - high
     - The spare flops' open outputs leave no compare point. The drill's
       equivalence run against the resynthesized patched RTL shows how the
       used spare flop is matched.
     - the 2.1 sign-off run (equiv, rtl) and the drill's (equiv, rtl)
   * - 9
     - The spare flops' tied D, SI and SE could read as unconstrained
       endpoints, and the flops count in the clock mean and skew.
     - low
     - The timer holds tied inputs as constants; the spare flops are in the
       clock check's figures.
     - the early sign-off run in CI (constrained) and the own clock check
   * - 10
     - The plan said an ``AO32`` or ``OA332`` is built from an ``AOI21`` and
       ``NAND2`` pair, which is false (five to nine spares), and gave no
       basis for the chosen drives.
     - medium
     - The plan gives the spare cost of those kinds and the counts behind
       each chosen drive.
     - the plan
   * - 11
     - Cutting a cone at registers and ports alone rebuilds the whole logic
       in front of an endpoint, far more than a group holds.
     - high
     - The ECO matches the patched netlist's inner nets to the routed
       netlist's by function and takes only what is new.
     - the drill's record (cells used against the change)
   * - 12
     - The binding order was stated two ways, "within 20 um of the cone's
       pins" was undefined, and greedy binding can take a flop that a later
       change needs.
     - low
     - One order: the cone's cells from its inputs on, each to the nearest
       free spare of its kind; the drill's log gives order and distances.
     - the drill's record
   * - 13
     - A used spare flop is a functional register off the chains, neither
       controlled nor observed in test, and has no reset.
     - medium
     - The ECO record lists used flops for the chip's pattern generation,
       and a patch must give a new register its reset where it needs one.
     - the plan; the drill's record
   * - 14
     - Removing a touched net's wires changes timing of loads that the fix
       never touched, and long new wires can break DRC or antenna rules,
       with no diode allowed.
     - medium
     - Only touched nets are rerouted and the count of rerouted nets is
       given; the drill's sign-off runs the routing and DRC checks (the kit
       has no antenna rules).
     - the drill's sign-off run (frozen nets_rerouted, routing, drc)
   * - 15
     - The frozen check was described by places only, and the ECO's
       sign-off checks and configuration were not named.
     - medium
     - The drill's configuration keeps base layers (cells, kinds and places,
       fill too), pins, pin order, outline and the power-only layers, and
       runs logic, layout, timing and decks.
     - the drill's sign-off run
   * - 16
     - The spare flops are not don't-touch, so a later repair could resize
       or move them, found only at the end.
     - low
     - The spare check compares every final spare with the placed table
       (kind, group and place).
     - the spare check on the final 2.1 layout (1,344 of 1,344 unchanged)
   * - 17
     - No power, drop or utilisation figure was given for the spares.
     - low
     - The plan quotes release 2.1's sign-off power and area beside release
       2.0's.
     - the 2.1 sign-off run (power, ir, placement)
   * - 18
     - The hand-off did not say which mask layers an ECO may change, that
       the LEF and pins stay, each spare's clock and orientation, nor how the
       lattice origin is fixed.
     - low
     - The integration notes give the layers, the spare table and the
       views that change; the plan fixes the lattice origin.
     - the integration notes; the spare table under the views

Area-recovery derivative
------------------------

The plan's section on release 3.0 was reviewed after the first floorplan
trials by a reviewer who got only the requirements, the specification, the
plan and the release's limits, and who worked the cases below through it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At global route the flow read the BIST status pins at -4.2 ps setup
       (SS) and -5.2 ps output hold (FF), and an earlier status clock trades
       one against the other, so the plan rested on a flow-to-sign-off gap
       larger than the 5 ps allowed.
     - high
     - The ECO stage and final reports of release 3.0 read every port
       budget as sign-off does, and the port timing check restates them
       exactly, so the gap is no longer spent on repair.
     - sign-off (setup +8.8 ps SS, output hold +4.7 ps FF);
       ``make r30-port-timing`` (+8.6 and +4.5 ps, record 22)
   * - 2
     - The clock tree table mixed bases (tree latencies against port mean
       arrivals), so the ``reg_clk`` offset, the swaps it needs and the
       insertion against the 300 ps bound did not add up, and a status leaf
       shared with other registers would break their skew.
     - high
     - The plan gives the clock check of the final layout. The tree stage
       removes the leaf buffers that the status move leaves without loads.
     - ``make r30-check-clocks`` (+1.4 / +0.4 ps, insertion 258.4 ps,
       skew without the status registers 10.3 ps); balance log (5 swaps)
   * - 3
     - The central band's placed fill of 68.1% was compared with the final
       density, and its row area was overstated, so it could end above 0.70.
     - medium
     - The fill of each region is measured on the final layout.
     - ``scripts/region_fill.py`` on the final DEF (central band 70.0%,
       west 69.7%, east 68.5%, channels 57.8 to 68.3%)
   * - 4
     - No read data slack of any table was given for the new distances, and
       the plan stated the macro's read delay the wrong way round.
     - medium
     - The plan gives 218 ps from the Liberty (240 ps with the 10% derate).
     - ``make r30-path-classes`` (PSN +286.3, R_Key +135.4, exchange
       +147.3 ps at SS); sign-off slack
   * - 5
     - The macro inputs need about 50 ps of hold, and the fuller channels
       may leave no room for the hold buffers.
     - medium
     - None needed: hold is repaired by the flow and met at every corner.
       The number of hold buffers per channel was not counted.
     - sign-off hold (worst +4.7 ps FF, on a status pin);
       ``scripts/region_fill.py`` (channels at most 68.3%)
   * - 6
     - In the channels and corners only the channel's own groups lie within
       the ECO stage's 30 um, so a second change there runs out of spares.
     - medium
     - The spare check reports the logic cells with fewer than two
       complete groups within 30 um. The weakness stays open.
     - ``make r30-check-spares`` (12 of 45,511 cells; release 2.1: 0)
   * - 7
     - Neither the density scaling nor the uniform grid model bounds the
       drop where the macros draw their current, and VDD has 51 feed points
       against 60 on VSS.
     - medium
     - The sign-off ir check on the routed layout, with the macros' charge
       and the 51 and 60 feed points of the release, gives the figure.
     - sign-off ir (VDD 1.91% at ``u_exch_mem0``, VSS 1.44%)
   * - 8
     - The hand-off for the integrator was missing: die, pin coordinates,
       feed points, spare table and the departure from the 53% start.
     - medium
     - The integration notes (section Release 3.0) give them, and the views
       hold the pin table with coordinates.
     - integration notes; ``views/3.0/xcor_pins.csv``
   * - 9
     - Over a macro the M7 supply was counted at two thirds twice (58 for
       87 tracks).
     - low
     - The plan gives 87 M7 tracks and 243 in all, 77% used.
     - sign-off routing and drc (0 violations)
   * - 10
     - One track in three reserved does not by itself leave a third free in
       every region.
     - low
     - The routed layout's free M7 share is measured by region.
     - ``make r30-route-usage`` (worst region 37.5% free)
   * - 11
     - No FF hold figure was given for the descriptor, record, register and
       reset ports.
     - low
     - The port timing check reports each group at FF.
     - ``make r30-port-timing``; sign-off by group (record 22, register
       inputs +8.8 ps the smallest)
   * - 12
     - The utilisation bound rose from 60% to 71% and the start from 53% to
       63.9%, which the plan did not set against the specification.
     - low
     - The die limit of release 3.0 sets the start. The bound keeps the
       rule of release 1.0 (the plan's start plus 7 points), and the README
       lists the departure from the 53% start.
     - ``make r30-check-utilisation`` (68.9%, at most 71%)

Release 3.1 merge pause
-----------------------

The rule of release 3.1 (the merge pauses at three queued frees) was
reviewed before its RTL patch by a reviewer who got only the requirements,
the specification and the plan's sections on spare cells, the metal-only
ECO and release 3.1. The reviewer worked five cases clock by clock: the
highest occupancy with the cancel of the last entry that can fill, a command
that reuses a key whose free waits, a memory test with frees queued, a core
reset in mid-storm and the ager's rate. The occupancy bound of eight, the
unreachable cancel of the eighth entry, the reset and the ager's rate held.
Testbench runs are named as in the design file of release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A command that reuses its key 4 or more clocks after the completion,
       while the key's free still waits behind a held head, got ``no_map``
       by the R_Key map section and a mapping by Where requests meet.
     - medium
     - The R_Key map section counts the window in merge clocks: below four
       the way is taken, from four on it reads as free however long the
       free waits, and an insert into it cancels the free.
     - ``+test=nvme,map_reuse`` (distances 3, 4, 6 and 9, own and other
       command ID, 8 cases)
   * - 2
     - The four-clock rule had no reference clock for a free of the ager's,
       whose visit never passes the merge.
     - medium
     - A retirement counts from the slot in which the ager visited, and the
       Merge section gives when an insert holds the head and when a free
       reaches the queue.
     - ``+test=nvme,map_reuse`` (1 to 5 clocks after the visit's slot)
   * - 3
     - The specification did not say whether the ager goes on visiting while
       a memory test waits for the pipeline.
     - medium
     - The test stops the ager. A visit in flight finishes, and open
       exchanges, stale ones too, are lost without a record.
     - ``+test=psn,mbist_traffic`` (start in each clock of a visit cycle,
       and with ``rec_tready`` low)
   * - 4
     - Descriptors already in the input buffers at a test's start could be
       passed, held or dropped.
     - medium
     - They pass the pipeline before the test.
     - ``+test=psn,mbist_traffic`` (full buffers behind waiting
       completions)
   * - 5
     - Where requests meet waited for the pipeline alone, the Memory test
       section for the release queue too. Its test then showed that a start
       behind full input buffers and a queue of eight runs to 2,596 clocks,
       past the 2,590 stated since release 1.0.
     - low
     - Both sections wait for the queue. The run length is derived again:
       2,564 clocks once empty, at most 2,620 with ``rec_tready`` high (the
       limit of the requirements is 3,000).
     - ``+test=psn,mbist_traffic`` (queue at eight, starts 1 to 16 clocks
       after the last insert)
   * - 6
     - The Ager section said that the ager never adds a free while the queue
       holds one, but a descriptor's free in flight at the visit can reach
       the queue first.
     - low
     - The ager visits only while the queue is empty and adds at most one
       free each time it empties.
     - ``+test=collisions,release_meetings`` (descriptor's free 1 to 3
       clocks ahead of the ager's)
   * - 7
     - The plan said that the function stays as in release 3.0, but a head
       whose ``merge_hold`` limit runs out in a clock that release 3.0
       paused now passes, so the merge order can differ for one input
       timing.
     - low
     - The plan and the Merge section say that the rules stay and the order
       can differ.
     - every bench run checks the records of release 3.1 against the
       reference model in its own merge order

Release 3.2 stuck-at test
-------------------------

The fault model and test protocol of the stuck-at engine were reviewed
against the release 3.1 netlist and its chain file by a reviewer who had no
part in the engine, with a netlist reader, a three-valued capture simulator
and a shift simulator of the reviewer's own. The reviewer worked six cases
on named instances: a fault on the macro read data side of a collar bypass
mux (all 1,024 muxes built alike, AU as they should be), faults on the
lockup latches, on ``scan_en`` buffers of both polarities (every scan flop
and clock gate sees ``scan_en`` without inversion), a path from a ``reg_clk``
flop to a ``clk`` flop in capture (``u_regs.age_limit[10]`` to
``u_exch.s6_age_base[10]``, safe by +43.1 ps of hold in the shift mode at
FF), the tied inputs of the spare cells (all unused) and the inverting scan
path. A shift simulation of the netlist matched every strobe of the STIL for
the chain test, two pattern loads and the last unload, pad bits included,
and the capture simulation matched the engine's expected values for five
patterns and its classes for 300 detected and 60 possibly detected faults.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The 474 clock gate test inputs stuck at 0 are counted as not
       detected, but each gate has a shift cycle with its enable low and a
       gated flop due to change, and a shift simulation of ``clockgate$_1``
       saw 127 strobes of pattern 0's unload differ.
     - low
     - None in this release. The engine does not simulate shift, so the
       faults stay not detected, 0.14 points of test coverage.
     - ``make atpg-faults`` injects a sample of them into the gate-level
       simulation and reports where the chain test shows them
   * - 2
     - A lockup latch clock stuck at its open level (``scan_lockup_0_0``
       ``CLK`` at 0, and the 6 clock buffers that drive only lockups) was
       counted as detected by the chain test, but the open latch shifts as a
       good one does.
     - low
     - These 20 faults are ATPG untestable (lockup latch clock held open).
     - ``make atpg-unit`` (case ``lockup``), ``make atpg-faults``
   * - 3
     - The register named beside a fault was the first one found, not the
       nearest, so ``_52830_`` ``B1`` stuck at 1 was put toward the bypass
       register though it shows only at ``u_exch.s7_read_entry``, and clock
       gate pins toward a register that the gate does not clock.
     - low
     - Each fault is put toward the register or port that its cell's
       output reaches through the fewest gates, and a clock gate's pins
       toward the flops behind it.
     - ``make atpg-views``, held by sign-off against
       ``views/3.2/xcor_atpg_summary.txt``
   * - 4
     - 442 buffers and inverters stand between the collars' taps and the
       macro pins (``wdata_in`` among them), so their 1,768 faults reach only
       the macros.
     - low
     - None in this release. The run record names taking the bypass
       register and observe flops after those buffers as a design change.
     - ``make atpg``, structure "reaches only macros or non-scan cells"

Release 3.3 repairs
-------------------

The three changes of release 3.3 (the ager's N, the insert's way with the
release queue of eleven, and the collar select left free in mbist) were
reviewed against the specification, the plan, the RTL patches and the
constraints by a reviewer who had no part in them. The reviewer ran the
bench's memory test, queue and ager runs, rebuilt a copy of the RTL in which
a free names only a way of its own set, and checked the memory test's wait
with an abstract model of the queue and merge timing outside the project
(1.44 million reachable states). Every fault was in the documents: the RTL
matched the intent in each case worked. The reviewer found the ager's
carried flag and timestamp, the queue bound of eleven, the 14-clock pause,
the cancels in the first ten entries, the latency bounds and the select's
paths as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Eleven replacements back to back, each freeing way 0 of its own map
       set while new R_Keys go to empty sets. A free names a way number in
       any set, so the inserts avoid way 0 and the merge never pauses. A
       copy in which a free names only a way of its own set paused it for 8
       clocks. The specification said "the lowest way that no free names"
       and left the set open, and R_Key map left out the arriving free.
     - medium
     - R_Key map and Merge say that a free names a way number, whatever its
       set, because each way is one macro with one write port, and name the
       free that arrives in the clock of the lookup.
     - ``+test=release_any_way`` (eleven replacements), fault
       ``lowest_way`` of ``xcor-3v3``
   * - 2
     - The plan's section Map frees still gave a queue of eight that pauses
       at two frees, and nothing of the choice of way, its logic or its
       timing at S4.
     - medium
     - Map frees derives the queue of eleven and the 14-clock pause, and
       gives the choice at S4 and its slack on the release 3.3 layout.
     - run record 33
   * - 3
     - A memory test started as the queue reaches six, with every slot in
       flight and every buffered descriptor a replacement whose only free
       way is the head's: the wait is 41 clocks, a run of 2,605. The
       specification's terms (ten descriptors, 14 clocks, eight clocks)
       added to 2,596, not to its 2,620, and left out the descriptor that
       leaves the merge in the start clock and the queue's tail.
     - low
     - Memory test derives 2,605 clocks for release 3.3 from its terms and
       keeps the bound of 2,620 for every release.
     - ``+test=psn,mbist_traffic`` (a start in the clock the queue
       reaches six)
   * - 4
     - The same case on releases 1.0 to 3.0 pauses the merge twice, 28
       clocks in all, and takes 2,612 clocks, not "up to five clocks" over
       the 2,590 that they stated.
     - low
     - Memory test gives 2,612 for releases 1.0 to 3.0.
     - the reviewer's model only, no run of the project
   * - 5
     - A t2i descriptor at 5,000,000, a core reset, then an i2t command at
       4,000,000 with ``AGE_LIMIT`` 500,000: the design clears N at the
       reset and retires nothing, which the specification did not say.
     - low
     - Ager says that N starts from 0 at a core reset and is kept through
       a memory test.
     - ``+test=ageing,ager_slot_time`` (a visit after a core reset that
       follows a newer timestamp)
   * - 6
     - The head written in the clock of a lookup still counts as named, so
       an insert can fall back to a way that the next head names, though a
       free way was no longer named.
     - low
     - Merge says that the queue as it stands in the clock of the lookup
       counts, the head written then included. It costs throughput only.
     - ``+test=ager_storm`` (dense mix), ``make storm-sweep
       STORM_RELEASE=3.3``
   * - 7
     - Release 3.2 carries the design of release 3.1, but the documents
       said "releases 1.0 to 3.1" for the old N and the held select.
     - low
     - The documents say releases 1.0 to 3.2.
     - none needed
   * - 8
     - The select's reset value puts the collars on the test path, so it
       rises at every core reset, in function, with the write enable and
       row 0 of group A. The func constraints said that it never switches
       in function, and the plan named only the sweep's end and a test.
     - low
     - The constraints and the plan name the reset too. Its paths are
       those of the rise at a test's start, timed in mbist.
     - ``make r33-select-timing``, sign-off slack in mbist
