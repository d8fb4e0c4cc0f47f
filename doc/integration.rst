Piave-XCOR integration notes
============================

Piave-XCOR is a flat ASAP7 hard block of 204.12 by 103.14 um (189.00 by
94.50 um in releases 3.0, 3.1 and 3.3). It holds about 45,000 logic cells and the 16 SRAM
macros of its tables, runs its core at 1.0625 GHz (1.2 GHz from release 2.0
on) and has 792 signal pins on its west, east and south edges. The ports and registers are defined in the interface
specification (Piave-XCOR interface), and the pipeline, test logic and
floorplan in the design plan.

Release 3.3
-----------

Release 3.3 is release 3.1 with two repairs of its function and the memory
test's select timed at speed, in new base layers. Its outline, pins, pin
order and feed points are those of release 3.0, and its LEF abstract and pin
table are those of release 3.0 byte for byte, so a chip can take it in place
of release 3.0 or 3.1, with its own netlist, GDS, SPEF, Liberty, SDC and
scan chain file (``views/3.3``). The register map, the latency and every
other figure in clocks are those of release 3.1.

An aged record's event time and the ager's age compare now use the newest
timestamp among the descriptors that passed the merge in or ahead of the
visit's slot (interface specification, Ager). Releases 1.0 to 3.2 could
retire an exchange whose completion had already passed the merge a clock
behind the visit, so that its record was lost and ``UNMATCHED_COMPLETION``
counted the completion. The storm of stale exchanges takes a little longer
to retire them (6,182 to 6,924 clocks at seeds 1 to 20).

The merge no longer pauses under ordinary traffic. In releases 3.1 and 3.2,
with both streams offering in every clock, sustained small NVMe I/Os passed
991 to 997 descriptors in their worst 1,000 clocks, so the parser ahead of
the block had to buffer. Release 3.3 passes one descriptor a clock in those
runs and in the storms of the bench, but six waiting frees still pause the
merge, for up to 14 clocks at the ports, so the parser must still be able to
wait while ``ready`` is low.

The memory test select of releases 1.0 to 3.2 was never timed at speed. On
the layouts of releases 2.0 to 3.1 it misses setup by up to 57 ps at the
slow corner, and the first write of group A could then fail a good die's
memory test at 1.2 GHz there (run record 32). If you use one of those
releases at the slow corner, run its memory test with ``clk`` at most 1.12
GHz (890 ps), which covers the worst miss by the flow's parasitics. Release
3.3 meets it at 1.2 GHz, and its ``views/3.3/xcor_mbist.sdc`` leaves the
select free.

Release 3.1
-----------

Release 3.1 is release 3.0 with one rule changed: the merge pauses while the
R_Key map's release queue holds three frees, not two (interface
specification, Merge). A free of the ager's that meets a descriptor's free
behind a held queue head no longer pauses the merge, and the storm runs of
seeds 1 to 20 passed one descriptor per clock. A third free that joins them
behind the same head still pauses the merge, for up to 14 clocks at the
ports, so the parser ahead of the block must still be able to wait while
``ready`` is low. The function, the register map, the latency and every
other figure in clocks are those of release 3.0.
The merge order, and with it the records, can still differ from release
3.0's for the same input timing where a head passes on its
``CTRL.merge_hold`` limit in a clock that release 3.0 paused.

The specification now also bounds the record of a completion that finds
descriptors ahead of it in the input buffers: 18 clocks with no backpressure
on the records, plus one for each older i2t descriptor accepted after it and
each clock in which the merge pauses (interface specification, Latency and
order). The bound holds for every release, since the merge is the same. Note
that while both streams offer in every clock the input buffers stay full,
and nearly every record then comes 18 clocks after its completion (1,656 of
1,681 in the bench's workload), later than the 13 clocks for which the
trigger block's capture ring holds.

The change is made on the metal layers alone. It moves seven pins of three
nets next to the queue's occupancy registers, adds, removes, moves and
resizes no cell, and uses no spare cell, so every spare group of release 3.0
is still free. The section Release 3.0 holds for release 3.1 unchanged, and
its views are kept under ``views/3.1``.

=========================================  ========================================================
Item                                       Release 3.1 against release 3.0
=========================================  ========================================================
Masks that change                          M2 to M7 and V1 to V6, 12 layers, each with 0.001 to
                                           3.6 um2 of shapes drawn or removed
Masks that stay                            every base layer, V0, M1, V7, M8, V8 and M9
LEF abstract, pin table, SDC of each mode  the same files, byte for byte
Scan chain file, spare table               the same files, byte for byte
Liberty, SS and FF                         new files, no figure more than 0.05 ps from release 3.0
Netlist, SPEF, GDS                         new files (release notes give their checksums)
Die, pins, grid, feed points, power        as release 3.0
=========================================  ========================================================

The memory test's run length is stated anew for every release: 2,564 clocks
once the pipeline and the release queue are empty, and at most 2,620 clocks
from the start with ``rec_tready`` high. Releases 1.0 to 3.0 stated 2,590,
which a start behind full input buffers and a queue of seven or eight frees
exceeds by up to five clocks. The requirements' 3,000 clocks hold in every
release.

Release 3.0
-----------

Release 3.0 is release 2.1 in a die of 85% of its area. It implements the
same RTL at the same 1.2 GHz with its spare cells, and keeps the function,
the register map, the memory test, the scan structure, the resets, every
figure counted in clocks, the pin edges and the pin order. It is a new
outline, so it does not fit the place of the earlier releases on a chip: the
die, the pin positions, the power feed points, the M7 tracks kept for the
capture buses and the spare places are new. The section Release 2.1 holds for
it except as given here. Its views are kept under ``views/3.0``, the same set
as for release 2.1.

Die and pins
~~~~~~~~~~~~

The die is 189.00 by 94.50 um (17,860.5 um2), with its origin at the lower
left corner, and the core is 184.68 by 92.34 um from (2.16, 1.08) um. The
pins keep the layers, shapes, pitch and order of release 2.1, and each
edge's group is moved as one. The pin table ``views/3.0/xcor_pins.csv``
gives every pin's centre, and the LEF abstract its shape.

=====  ====================================  =====  ======  =======================  ==================
Edge   Pins, in order                        Layer  Pitch   Span                     Against 2.1
=====  ====================================  =====  ======  =======================  ==================
West   ``t2i_valid``, ``t2i_ready``,         M4     0.096   x 0.042, y 10.524 to     2.640 um lower
       ``t2i_data[0:191]``, then the same           um      47.676 um
       of ``i2t``
East   ``rec_tvalid``, ``rec_tready``,       M4     0.096   x 188.958, y 41.004 to   4.896 um lower
       ``rec_tdata[0:255]``                         um      65.676 um
South  test, clock, reset, register, BIST    M5     0.096   x 4.812 to 31.980 um,    3.552 um further
       and scan pins, as in release 2.1             um      y 0.042                  west
=====  ====================================  =====  ======  =======================  ==================

The south group ends 2 um west of the first macro. ``i2t_valid`` starts at
y 29.148 um and ``clk`` stands at x 7.884 um, ``reg_clk`` at x 22.860 um.

Power and feed points
~~~~~~~~~~~~~~~~~~~~~

The grid is that of release 2.1 on the new core: M9 bundles of four 1.6 um
straps every 40 um for each rail, fed at three rows of points at y 7.25,
47.25 and 87.25 um. The VDD bundles stand at x 26.16 to 38.16, 66.16 to
78.16, 106.16 to 118.16 and 146.16 to 158.16 um, with one more strap at
186.16 um, and the VSS bundles at x 6.16 to 18.16, 46.16 to 58.16, 86.16 to
98.16, 126.16 to 138.16 and 166.16 to 178.16 um. That gives 51 feed points on
VDD and 60 on VSS, which the sign-off configuration lists. Your bumps must
meet the bundles, so place the block on the chip's bump grid with a VSS bump
column over x 12.16 um and a VDD column over x 32.16 um of the block (the
bundles' centres) and the bump rows over y 7.25, 47.25 and 87.25 um. The
last VDD bundle lies mostly beyond the core, which is why VDD has fewer
points. The block draws 91.7 mW on the sustained workload at TT,
as release 2.1, and its own static drop is 1.91% on VDD (at
``u_exch_mem0``) and 1.44% on VSS, which leaves the chip 1.09% of the 3% on
VDD.

Spare cells
~~~~~~~~~~~

The block holds 66 spare groups of the kind of release 2.1 (924 cells,
94.3 um2, 1.34% of the logic area). Every logic cell lies within 17.31 um
(x plus y) of a group's centre and 18.41 um of its farthest cell, but 12
logic cells have only one complete group within the 30 um that the ECO stage
binds, so a second change there can run short. The spare table
``views/3.0/xcor_spares.csv`` gives every spare, and the metal-only ECO
procedure of release 2.1 applies unchanged.

.. figure:: images/spares_3_0.svg

   Spare groups (red) among the macros (grey) of release 3.0, with the 20 um
   reach of each group drawn around it.

What else differs
~~~~~~~~~~~~~~~~~

* The BIST status pins have their smallest margins here: setup +8.8 ps at
  SS and output hold +4.7 ps at FF (release 2.1: +19.7 and +2.9 ps).
* The M7 tracks kept for the capture buses are one in three over the new
  core, so their positions differ from release 2.1's. The routed layout
  leaves 37.5% of the M7 tracks free in its fullest region.
* The specified start utilisation of 53% cannot hold in 85% of the area:
  release 3.0 starts at 63.9% and ends at 68.9%.
* The scan chains are stitched on the new placement, so take their order
  from ``views/3.0/xcor_scan_chains.txt``.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in its base layers. It is a new
layout of the same RTL at the same 1.2 GHz, with the same function, register
map, memory test, scan chains, resets and clock counts, and the same LEF
abstract and pin table as releases 1.1 and 2.0, so it drops into their place
on a chip. The section Release 2.0 holds for it except as given here. Its
views are kept under ``views/2.1``, which adds the spare table
(``xcor_spares.csv``) to the set of release 2.0.

Spare cells
~~~~~~~~~~~

The block holds 96 groups of spare cells, 1,344 cells and 137.2 um2 in all.
Every logic cell lies within 20 um (x plus y) of a complete group. Each
group sits in two abutting rows, about 3.3 um wide, and holds:

==========================  =======================  =====  ==================================
Instance                    Cell                     Count  Inputs
==========================  =======================  =====  ==================================
``spare_gNN_inv0``, ``1``   ``INVx1_ASAP7_75t_R``    2      tied low
``spare_gNN_buf0``, ``1``   ``BUFx2_ASAP7_75t_R``    2      tied low
``spare_gNN_nand0``, ``1``  ``NAND2x1_ASAP7_75t_R``  2      tied high
``spare_gNN_nor0``, ``1``   ``NOR2x1_ASAP7_75t_R``   2      tied low
``spare_gNN_aoi0``          ``AOI21x1_ASAP7_75t_R``  1      tied high
``spare_gNN_oai0``          ``OAI21x1_ASAP7_75t_R``  1      tied low
``spare_gNN_xor0``          ``XOR2x2_ASAP7_75t_R``   1      tied low
``spare_gNN_flop0``         ``SDFHx1_ASAP7_75t_R``   1      D, SI, SE tied low, CLK on ``clk``
``spare_gNN_tiehi``         ``TIEHIx1_ASAP7_75t_R``  1      drives ``spare_gNN_high``
``spare_gNN_tielo``         ``TIELOx1_ASAP7_75t_R``  1      drives ``spare_gNN_low``
==========================  =======================  =====  ==================================

Each input is tied through its own group's tie cells and every output is
left open. The spare flops hang on leaves of the ``clk`` tree and are on no
scan chain, so the chains are those of release 2.0. Every spare is placed
with a fixed status. The spare table gives each instance with its cell, its
group and the lower left corner of its place in um, and the design plan
(section Spare cells and metal-only ECO) says how the groups were placed.

.. figure:: images/spares_2_1.svg

   Spare groups (red) among the macros (grey) of release 2.1, with the 20 um
   reach of each group drawn around it.

Metal-only ECO
~~~~~~~~~~~~~~

A fix found after the base layers are made is done on the routed database
of release 2.1 by rewiring spare cells, tie cells and existing cells. No
cell is added, removed, moved or resized, so the masks below M1 stay as
they are, and the fill too. The routed M1 shapes, the vias from V1 up and
the metal layers from M2 up may change on the rerouted nets. The grid on
M8 and M9 does not change. After such an ECO you receive a new netlist,
Liberty models, SPEF and GDS. The LEF abstract, the pin table and the scan
chain file stay as released, and a used spare flop is a functional register
off the chains, which the ECO's record names for your pattern generation.

The procedure is scripted. ``make drill`` runs it on a test patch, which is
not shipped, and ``make drill-signoff`` signs off the result (run record 19
gives the spares used, the nets rerouted and the slack before and after).
The stage runs these steps:

#. The patched RTL is synthesized as the release was, and the changed
   registers and outputs are found.
#. The new cells of each changed cone are mapped onto the spare kinds and
   bound to the nearest free spares within 30 um. If the spares near a cone
   cannot implement it, the stage stops and names the kind, count and place
   it lacks.
#. The spares' inputs are moved from their tie nets onto the cone, the
   endpoint onto the new cone's output, and the touched nets alone are
   routed again.
#. The DEF, netlist, SPEF and GDS are written, and sign-off runs its logic,
   layout, timing and DRC checks with the base layers, pins, pin order,
   outline and power layers held against release 2.1.

Release 2.0
-----------

Release 2.0 is a 1.2 GHz grade of release 1.1, a new layout of the same RTL.
The function, the register map, the memory test, the scan structure, the
resets and every figure counted in clocks are unchanged. The block still
takes one descriptor per clock, now 1.2 G descriptors per second, and shows
a record 10 clocks after its completion. What changes for you is given
below. Releases 1.0 and 1.1 stay as released, and the other sections of
these notes describe them.

Pin compatibility
~~~~~~~~~~~~~~~~~

The outline, the pins with their layers and positions, and the pin order are
those of release 1.1, so release 2.0 fits the place of release 1.1 on a chip.
The macro places, the power grid with its M9 feed points and the M7 tracks
kept for the capture buses come from the same scripts in the same outline.
The ports, the register map and the BIST status pins behave as in release
1.1. The chip must still allow for the following differences:

* the clocks, with a window of 20 ps between the two clock pins that release
  2.0 tolerates and release 1.1 does not
* the power, and a smaller share of the static IR drop for the chip
* the order of the flops on the 16 scan chains, which are stitched on the new
  placement, so take it from the grade's own chain file
* the timing views

Clocks and pin window
~~~~~~~~~~~~~~~~~~~~~

============================  ===========================  ===========================
Clock                         Release 1.1                  Release 2.0
============================  ===========================  ===========================
``clk``                       1.0625 GHz (941.18 ps)       1.2 GHz (833.33 ps)
``reg_clk``                   531.25 MHz (1,882.35 ps)     600 MHz (1,666.67 ps)
Both clock ports in shift     250 MHz (4 ns)               250 MHz (4 ns)
============================  ===========================  ===========================

You must deliver each rising edge of ``reg_clk`` to its pin within 20 ps of
the matching rising edge of ``clk`` at its pin, early or late, at the slow
and the fast corner and in all three modes. Release 2.0 is timed for any
offset inside this window, for setup and hold and in both directions, which
its SDC views express as a raised uncertainty between the two clocks. An
offset beyond 20 ps is not covered. Releases 1.0 and 1.1 need the two edges
exactly aligned (section Clocks), which a chip can only approach, and this
stays a known weakness of those releases.

Inside the block the mean arrival of the ``reg_clk`` registers is held
within 10 ps of that of the ``clk`` registers at the slow and the fast corner
on the final layout.

The port budgets are unchanged in ps (section Ports and pins), so the
parser, the trigger block and the register master keep the same external
delays at the faster clock. The time left inside the block shrinks with the
period, as the design plan derives (section 1.2 GHz grade).

BIST status pins
~~~~~~~~~~~~~~~~

``mbist_done`` and ``mbist_fail`` are single-cycle outputs of ``reg_clk``
registers, as in release 1.1, with a budget of 1.6 ns in every mode. At
1,667 ps that leaves a registered output little of the cycle, so release 2.0
clocks the two status registers about 46 ps before the other ``reg_clk``
registers (design plan, section BIST status pins). The pins can then change
up to that much earlier after a ``reg_clk`` edge than the other
``reg_clk`` outputs, still within the budget's 0 ps minimum delay, which the
grade meets by 5.6 ps at the fast corner.

The memory test takes the same 2,564 clocks as in release 1.1 (2.14 us at
1.2 GHz) and runs at most 8 macros at once. Each macro draws about 13% more
power at the faster clock (an estimate scaled with the clock), which the
chip's test power budget must allow for.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 2.0 draws more power than release 1.1, and its own static drop is
larger. The 3% limit per rail is shared with the chip as before (section
Power), so less of it is left for the chip: about 1.07% on VSS by the
estimate of the design plan (section 1.2 GHz grade, Power and IR drop),
against 1.29% for release 1.1. The power and drop figures of release 2.0 are
estimates until the grade's sign-off run measures them on the sustained
workload.

Hand-off views
~~~~~~~~~~~~~~

The text views of release 2.0 are kept under ``views/2.0``, the same set as
for release 1.1: the LEF abstract, the Liberty models at the slow and the fast
corner, an SDC file for each mode, the pin order table and the scan chain
file. They replace those of release 1.1 for timing the top. The GDS, the
netlist and the SPEF are rebuilt and not kept, as for the earlier releases.

Release 1.1
-----------

Release 1.1 is a functional ECO of release 1.0 that changes only when the
ager may visit the exchange table (interface specification, Ager). For
integration it changes the following:

* The inputs no longer pause for a run of ager retirements. Under a storm of
  stale exchanges the block accepts at least 997 descriptors per 1,000 clocks,
  and ``ready`` is never low on both streams for more than two clocks in a
  row. Release 1.0 could hold ``ready`` low for up to about 512 clocks.
* The ager retires at most one exchange every four clocks, and one with a map
  entry every five, so 512 stale mapped exchanges take about 512 x (4 + 1/p)
  clocks with a share p of free slots, at most 8,000 clocks with the
  workload's mix. Aged records leave at least four clocks apart.
* ``AGER_WAIT`` now also counts the clocks in which the ager waits for the
  release queue or for its own visits in flight, so it counts more than in
  release 1.0 for the same traffic.
* The ports, pins, pin order, outline, macro places, scan chains, memory
  test and register map are unchanged. The LEF abstract and the scan chain
  file are equal to those of release 1.0, and the pin order table too.
* The Liberty models and SDC files of release 1.1 are in ``views/1.1``, and
  they replace those of release 1.0 for timing the top. The block's worst
  setup and hold slacks are those of release 1.0 within 0.1 ps.
* The GDS, netlist and SPEF of release 1.1 have their own checksums in the
  release notes.

Views
-----

The text views of the final design are kept under ``views/``. They are the
LEF abstract, the Liberty models at the slow corner (SS, 0.63 V, 100 C) and
the fast corner (FF, 0.77 V, 0 C), an SDC file for each of the modes
``func``, ``mbist`` and ``shift``, the pin order table and the scan chain
file. The GDS, the final netlist and the SPEF of each corner are built by
``make views`` into ``build/views`` and are not kept in the repository. Their
checksums are given in the release notes. The last section lists the targets.
The Liberty models time the ``func`` mode of the routed design. Paths through
the macros rest on a typical-only macro view with a 10% derate, so their
figures are estimates.

Clocks
------

The SDC views of releases 1.0 and 1.1 define ``clk`` on its port with a period
of 941.18 ps in the ``func`` and ``mbist`` modes and 4 ns in ``shift``.
``reg_clk`` is a clock generated from the ``clk`` port on its own port,
divided by 2 (by 1 in ``shift``). You must drive ``reg_clk`` at half the rate
of ``clk`` from the same source, with each rising edge of ``reg_clk`` on a
rising edge of ``clk``. The block times every path between the two clocks as
synchronous, and its sign-off assumes that the edges at the two ports
coincide, so the chip must deliver both ports aligned. An offset between them
is not covered by the block's timing. Release 2.0 accepts an offset of up to
20 ps (section Release 2.0). In the ``shift`` mode both ports carry the same
250 MHz clock. Every mode has 28 ps of setup and 8 ps of hold uncertainty and
5% derates on cells and nets. ``make check-clocks`` measures the trees of the
routed design, whose sinks include the 32 clock pins of the macros.

====================================================  =============  =============  ======
Figure                                                Slow           Fast           Bound
====================================================  =============  =============  ======
``clk`` insertion delay                               237 to 252 ps  141 to 156 ps  300 ps
``reg_clk`` insertion delay                           273 to 280 ps  157 to 161 ps  300 ps
``clk`` skew over all sinks                           15.4 ps        15.6 ps        47 ps
``reg_clk`` skew over all sinks                       6.6 ps         4.2 ps         47 ps
``reg_clk`` mean register arrival after ``clk``'s     31.0 ps        9.7 ps         39 ps
====================================================  =============  =============  ======

The port budgets count from each clock's mean arrival at the registers, and
the SDC views give each port delay against a register's clock pin at that
mean. Sign-off found every port register within 8.5 ps of its clock's mean.

Resets
------

``rst_n`` resets the core on ``clk`` and ``reg_rst_n`` resets the register
port on ``reg_clk``. Both are active low and synchronous, and each is
registered once on its own clock before it reaches any logic. ``rst_n`` must
be held low for at least 4 ``clk`` cycles and ``reg_rst_n`` for at least 2
``reg_clk`` cycles (interface specification, section Clocks and resets). You
can assert them in any order, alone or together.

A core reset alone discards the descriptors in flight and the records in the
record FIFO, clears the event counters, and aborts a running memory test with
its results. After it, the init sweep clears every table in 256 clocks, and
the first descriptor can be accepted at the 257th ``clk`` edge after the one
at which ``rst_n`` is first sampled high.
The control registers and the register port are not disturbed. A register
reset alone returns the control registers to their reset values and drops an
AXI4-Lite transaction in progress without a response, while the core keeps
running. The interface specification gives the details in sections What a
core reset alone does and What a register reset alone does.

No port accepts a transfer while the logic behind it is in reset.
``i2t_ready``, ``t2i_ready`` and ``rec_tvalid`` are low during a core reset,
and the ready outputs stay low through the init sweep. The AXI4-Lite ready
and valid outputs, ``mbist_done`` and ``mbist_fail`` are low during a
register reset.

Ports and pins
--------------

A budget is the external delay of a port, with a minimum of 0. In sign-off
every input is driven by a ``BUFx4`` cell and every port is loaded with 4 fF
(8 fF on the records). The scan and BIST pins have 40% of the 4 ns shift
period in every mode.

=====================================================  =====  ===========  ===========  =========
Ports                                                  Edge   Clock        ``func``,    ``shift``
                                                                           ``mbist``
=====================================================  =====  ===========  ===========  =========
``i2t_*``, ``t2i_*`` (descriptors)                     west   ``clk``      330 ps       470 ps
``rec_*`` (records)                                    east   ``clk``      470 ps       470 ps
``s_axil_*`` (AXI4-Lite)                               south  ``reg_clk``  1,000 ps     470 ps
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  south  ``clk``      1.6 ns       1.6 ns
``mbist_done``, ``mbist_fail``                         south  ``reg_clk``  1.6 ns       1.6 ns
``rst_n``                                              south  ``clk``      470 ps       470 ps
``reg_rst_n``                                          south  ``reg_clk``  470 ps       470 ps
=====================================================  =====  ===========  ===========  =========

The pin order table (``views/xcor_pins.csv``) gives each port bit its edge,
layer, centre coordinate in um from the lower left corner of the block, and
position along the edge, counted from the south end of the west and east
edges and from the west end of the south edge. The west edge holds 388 pins
on M4 (``t2i_*`` from the south end, then ``i2t_*``) from y = 13.164 to
50.316 um, the east edge 258 pins on M4 from y = 45.900 to 70.572 um, and the
south edge 146 pins on M5 from x = 8.364 to 35.532 um. No pin is on the north
edge.

Power
-----

The grid has M1 and M2 rails, M5 straps every 5.4 um, M8 straps every
7.2 um, and on M9 a bundle of four 1.6 um straps every 40 um for each rail.
A bundle is 13.6 um wide, and VDD and VSS bundles alternate every 20 um. M6
carries no straps. The M9 straps are the supply pins of the abstract.

The IR drop figure assumes 60 feed points for each rail on M9, one on each
strap of a bundle at each point of a 40 um grid centred on the core (rows at
y = 11.57, 51.57 and 91.57 um). The power grid stage writes them to
``build/flow/power_sources.toml``, and the ``[power]`` table of the sign-off
configuration lists them. The chip must feed the whole bundle at each point.

The figures below are those of release 1.0, and section Release 2.0 says how
the 1.2 GHz grade differs.

================================================  ================================  =====
Figure                                            Result                            Limit
================================================  ================================  =====
Power on the sustained workload, typical corner   80.7 mW, 60.5 mW in the macros
Static IR drop, VDD                               1.34% (9.4 mV)                    3%
Static IR drop, VSS                               1.71% (12.0 mV)                   3%
================================================  ================================  =====

Sign-off adds 1.5 mW to each macro beyond its Liberty power, and the macro
power rests on that model alone, so both figures are estimates. The drop is
computed with ideal supplies at the feed points. The chip's own drop up to
those points adds to it, and the 3% limit is shared between the two levels,
so 1.29% is left for the chip on the worse rail (VSS).

Routing over the block
----------------------

The block routes its signals on M1 to M7, and M8 and M9 carry power only. On
M7, which runs north to south, one track in three over the whole core is
kept from the block's router for the chip's capture buses (1,053 of 3,156
tracks). Where a supply pad takes a track, the reservation moves to the next
free one, so take the track positions from the abstract. The abstract blocks
M1 to M9 over the whole block except the pins and the reserved M7 tracks.
The routed design leaves 56.8% of the M7 tracks free of metal over the whole
core height, and 41.6% in the worst region, the central band beside the
eastern exchange macros.

Memory test
-----------

The memory test runs March C- on both ports of every macro at the core clock.
It needs no test pin, because ``test_mode`` and ``scan_en`` stay low and both
clocks run at their functional rates. It is started and read through the
register port (interface specification, sections Registers and Memory test).

=======  ===============  ====  =====  ===========================================
Offset   Register         Type  Reset  Fields
=======  ===============  ====  =====  ===========================================
0x010    ``BIST_CTRL``    WO    0      [0] start, write 1 to start a test
0x014    ``BIST_STATUS``  RO    0      [0] done, [1] running, [2] fail
0x018    ``BIST_FAIL``    RO    0      [15:0] one fail bit for each macro
0x01C    ``BIST_CYCLES``  RO    0      Core clocks from the start to done
0x020    ``STATUS``       RO    none   [0] busy in a core reset, the init sweep or
                                       a test
=======  ===============  ====  =====  ===========================================

To run the test:

1. Wait until ``STATUS.busy`` reads 0. A start during a core reset, the init
   sweep or a test is ignored.
2. Write 1 to ``BIST_CTRL.start``.
3. Poll ``BIST_STATUS`` until ``done`` reads 1, or wait for ``mbist_done``.
4. Read ``BIST_FAIL`` and ``BIST_CYCLES``.

The test closes both descriptor inputs, waits until the pipeline has drained,
and then tests group A (the eight exchange macros) and group B (the four PSN
and four R_Key macros) in turn. The clocks of the idle group are stopped, so
at most 8 macros are enabled in any clock, against up to 10 in function. The
test ends with every row at zero, so the tables are empty afterwards and the
open exchanges and PSN windows are lost. The inputs open again by themselves
when the test is done.

``running`` is 1 during the run and ``done`` is set at its end. After
``done``, ``fail`` is the OR of ``BIST_FAIL``, whose bit for a macro is set
when a read of that macro returned a wrong word (both can rise during the
run). The pins ``mbist_done`` and ``mbist_fail`` show ``done`` and ``fail``
for a tester that does not use the register port. A new start clears the
results, a core reset aborts a test and clears them, and a register reset
leaves a test alone.

The macro instances are named ``<collar>.u_sram.u_macro``.

========  ===================================  ============  ==========================  =====
Bits      Collars, in bit order                Table         Position                    Group
========  ===================================  ============  ==========================  =====
0 to 7    ``u_exch_mem0`` to ``u_exch_mem7``   Exchanges     Way w, low half in bit 2w,  A
                                                             high half in bit 2w + 1
8 to 11   ``u_psn_mem0`` to ``u_psn_mem3``     PSN windows   Banks 0 to 3                B
12 to 15  ``u_rkey_mem0`` to ``u_rkey_mem3``   R_Key map     Ways 0 to 3                 B
========  ===================================  ============  ==========================  =====

``make mbist-sim`` runs the test from the register port on the final routed
netlist, at gate level in four states and without delays. The paths of the
test at speed are covered by the ``mbist`` mode of sign-off. ``BIST_CYCLES``
grows by one for each clock that the pipeline takes to drain.

=====================================================  ===========  =====================
Figure                                                 Result       Limit
=====================================================  ===========  =====================
Macros passing                                         16 of 16
Reads and writes at each macro                         640 and 640
``BIST_CYCLES`` with an idle pipeline                  2,564        2,590 (specification)
``clk`` cycles from the start write to ``mbist_done``  2,567        under 3,000
Most macros enabled in one clock                       8            8
=====================================================  ===========  =====================

``make mbist-sim-faults`` plants one fault in the macro model for each run.
A run passes only if the faulty macro's bit alone is set in ``BIST_FAIL`` and
``fail`` and ``mbist_fail`` are 1, and all four pass.

========================  ===============  ==================================  =============
Target                    Macro            Fault                               ``BIST_FAIL``
========================  ===============  ==================================  =============
``mbist-fault-psn``       ``u_psn_mem2``   Row 0 bit 0 stuck at 0              0x0400
``mbist-fault-rkey``      ``u_rkey_mem1``  Row 127 bit 63 stuck at 1           0x2000
``mbist-fault-exch``      ``u_exch_mem5``  Row 37 bit 5 stuck at 1             0x0020
``mbist-fault-coupling``  ``u_exch_mem2``  A rising write of row 37 bit 5      0x0004
                                           sets row 38 bit 5
========================  ===============  ==================================  =============

Scan
----

With ``test_mode`` high the block is 16 scan chains from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` is high in shift and low in capture, and its
buffer tree is timed in the ``shift`` mode. Both clock ports run at 250 MHz,
and capture is timed at that rate only, so the scan test is not at speed.
``scan_out`` is gated by ``test_mode`` and stays low in function.

==============  ==============================================
Figure          Value
==============  ==============================================
Chain length    632 flops (5 chains) or 633 flops (11 chains)
Scan flops      10,123 (9,955 on ``clk``, 168 on ``reg_clk``)
Lockup latches  6, two each on chains 2, 3 and 6
==============  ==============================================

The chain file (``views/xcor_scan_chains.txt``) lists each chain from
``scan_in`` to ``scan_out`` with the instance and clock of every flop and the
lockup latches where they stand. The flops are ASAP7 SDFH cells, and as the
file notes, each flop's QN drives the next scan input, so the data inverts at
every flop. A chain of 633 flops therefore delivers its input inverted at
``scan_out``, and a chain of 632 delivers it true. ``make scan-sim`` shifts
through every chain of the final netlist and finds this polarity on each.

In each collar a 64-bit bypass register captures the macro write data in
every clock of test mode and replaces the macro read data toward the
function, so capture never sees the macro output. The enables and the two
addresses of the macro are compacted in pairs by XOR into 8 observe flops on
the chains, and the write mask is tied high. The macros are not tested by
scan, only by the memory test, and since their outputs are not observed in
test mode an ATPG tool can treat them as black boxes.

Stuck-at patterns
-----------------

Release 3.2 delivers a stuck-at pattern set for the release 3.1 netlist, in
STIL (``xcor.stil``, whose checksum the release notes give). The project's
own engine (``atpg/``) writes it, and ``make atpg atpg-stil`` rebuilds it
byte for byte. Apply it as ``views/3.2/xcor_test_protocol.rst`` says: with
``test_mode`` high, shift at 250 MHz with ``scan_en`` high, then force the
inputs, measure the outputs and pulse both clock ports once with ``scan_en``
low. One instance takes 2,078,443 tester cycles, 8.314 ms, for 3,266
patterns and the chain test.

==========================  ===================================================
Figure                      Value
==========================  ===================================================
Faults                      374,818 stuck-at faults on every pin of every cell
                            but the macros (288,969 after collapsing)
Test coverage               96.251% (98% required, see below)
Fault coverage              89.267%
Patterns                    3,266, and the chain test
Test time, one instance     8.314 ms at 250 MHz
==========================  ===================================================

``views/3.2/xcor_atpg_summary.txt`` gives the faults by class and by the
register that each reaches. Test coverage counts detected faults and half the
possibly detected ones over all faults but the undetectable ones (unused,
tied, blocked by a tie cell or redundant). The 1.75 points that the block
misses against the 98% of the target are almost all in the memory collars.
While ``test_mode`` is high, the collar's bypass register loads the macro
write data in every clock and the bypass mux passes that register, so the
register's hold path, the macro read data side of the mux and the logic that
feeds only the macros cannot be tested by scan (11,798 faults). The other
263 of the 12,061 faults that are ATPG untestable under the protocol are
the ``test_mode`` inputs of the ``scan_out`` gates and the lockup latches'
clocks held open. The memory test reads the macros through the same mux and
covers its read data side, which the figures do not count. The
run record of release 3.2 names the design change that would recover the
rest.

The patterns test neither the macros nor delay faults nor bridges. The
memory test covers the macros. Capture runs at the 250 MHz of shift, so no
transition or path delay test is possible as delivered. An at-speed test
would need launch and capture pulses at the core clock from the chip's clock
controller on both clock ports, with ``scan_en`` timed to settle between the
last shift and the launch pulse, and a transition fault model in the pattern
generation.

Limits of the correlation
-------------------------

The block sees each packet once, at the tap, and some traffic cannot be
correlated. The interface specification lists these cases in section Limits
of the correlation. The most important for a user are these. The hosts must
give their outstanding commands distinct R_Keys, or data is credited to the
first command that holds the R_Key. A completion accepted ahead of a gap in
the target's PSNs closes its exchange, and the data in the gap is then
unmatched. A reconnect whose start PSN lies within ``PSN_REWIND`` behind the
old expected PSN is taken for a retry, and its packets are dropped until the
window catches up.

View list
---------

Each target writes into ``build/views``. ``make handoff-views`` runs all
three, copies the committed views to ``views/`` and prints the sha256 of
every view. The sign-off run compares each committed view with a rebuild.
The views of release 1.1 are written into ``build/eco1/views`` by the
``eco1-`` targets of the same names, and ``make eco1-handoff-views`` copies
them to ``views/1.1``.

======================  ================================  ==========================  =========
View                    Files                             Written by                  Committed
======================  ================================  ==========================  =========
LEF abstract            ``xcor.lef``                      ``make views``              yes
Liberty models          ``xcor_slow.lib``,                ``make views``              yes
                        ``xcor_fast.lib``
SDC for each mode       ``xcor_func.sdc``,                ``make views``              yes
                        ``xcor_mbist.sdc``,
                        ``xcor_shift.sdc``
Pin order table         ``xcor_pins.csv``                 ``make pin-order``          yes
Scan chain file         ``xcor_scan_chains.txt``          ``make scan-chain-file``    yes
GDS                     ``xcor.gds``                      ``make views``              no
Final netlist           ``xcor.v``                        ``make views``              no
SPEF                    ``xcor_slow.spef``,               ``make views``              no
                        ``xcor_fast.spef``
======================  ================================  ==========================  =========
