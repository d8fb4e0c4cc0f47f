Piave-XCOR design plan
======================

Piave-XCOR is the exchange correlator of one 400GbE tap in the storage
protocol analyzer. It is a flat ASAP7 block of about 50,000 cells and sixteen
1R1W 128x64 SRAM macros, closed at 1.0625 GHz at the slow corner (SS, 0.63 V,
100 C, 5% OCV). Release 2.0 is a grade of the same design for 1.2 GHz, and
section 1.2 GHz grade gives what changes for it. What you see at the ports
and registers is specified in the interface document. This plan gives the
pipeline, the memories, the test logic, the clocking and the floorplan behind
it.

Pipeline
--------

The block accepts one descriptor per clock in aggregate and never stalls
inside the pipeline. Only the merge holds a descriptor back. A slot is one
clock of the pipeline, and it carries one descriptor or nothing. Stage Sk
names the clock in which a slot sits in the registers of stage k.

=====  ===========  =====================================================================
Stage  Unit         Work
=====  ===========  =====================================================================
S0     ingress      The input buffers (5 entries each) hold accepted descriptors.
S1     ingress      The merge picks a head, checks the record credit, and registers the
                    winner with its stream and its opcode class.
S2     psn, rkey    Drive the PSN read of the entry {stream, queue pair} and the map read
                    of all four ways of the R_Key set.
S3     psn, rkey    Register the read data after the collars, and the map tag matches.
S4     psn, rkey    Merge with in-flight updates. Decide the PSN verdict and the new
                    entry. Resolve the map hit or the insert way, and the exchange set.
S5     psn, rkey,   Write the PSN entry and the map insert. Drive the exchange read of all
       exch, ager   four ways of the set, or of the ager's set when the slot does not use
                    the table.
S6     exch         Register the read data and the tag matches.
S7     exch         Merge with in-flight updates, apply the event, decide the new entry,
                    the map free and the record.
S8     exch,        Write the exchange entry. Compute the three latencies and the status.
       record
S9     record       Pack the record and write the record FIFO.
S10    record       The FIFO head drives ``rec_tvalid`` and ``rec_tdata``.
=====  ===========  =====================================================================

A completion accepted at a port edge enters S0 on the next clock and reaches
the FIFO output ten clocks after the edge. The limit is 13.

Forwarding
~~~~~~~~~~

Each table is read two clocks before its update is decided, and an update is
written one clock after it is decided. A macro read that meets a write on the
same edge returns the old data. A lookup in its decision stage therefore
misses the writes presented in that clock and the two clocks before it, so
each table keeps a history of its last ``FORWARD_DEPTH`` writes (address,
data) and every lookup takes the newest match among them. The newest match is
taken per way, and it overrides the registered read data.

``FORWARD_DEPTH`` of 3 covers every hazard with no stall, as the pipeline
model confirms. With 2, the merge holds a descriptor for one clock when the
slot three clocks ahead of it updates a PSN entry, a map set or an exchange
set that it may use. A data descriptor's exchange set is not known before S4,
so it is held behind any slot that uses the exchange table, and throughput
falls to 597 descriptors per 1,000 clocks. Values above 3 add comparators
whose matches the newer ones always override.

The block is built with ``FORWARD_DEPTH`` 6, the top of the accepted range of
2 to 6 and above the planned 4, because it brings the block nearest its
planned size (36,672 synthesized cells at 6, against 32,655 at 3). Every
table's merge then picks the newest of six history entries and the macro
read data, which is the first known timing risk. The read data crosses the
collar's bypass mux and the per-way merge before its register, and
the routed design keeps that path well inside the period (the run records
give its slack for each table). The pipeline model passes at 6, and the
testbench runs at 6. Values 2 to 5 still build.

Map frees
~~~~~~~~~

Map frees are decided at S7 (completion, retirement, replacement, or a
command dropped for a full set) and reach the release queue from S8. The
queue writes one free a clock into the map, in any clock in which the S5
insert does not write the same way, since each way is one macro with one
write port. Every lookup at S4 treats a way named by a free as free and not
matching from the clock in which the free arrives at S8 until two clocks
after it has been written, so a free is seen by every descriptor that passed
the merge four or more clocks after the one that decided it. An insert into
a location whose free still waits cancels that free.

From release 3.3 the queue holds eleven frees and the merge pauses while it
holds six. The queue grows only in a clock in which a free arrives while the
S5 insert holds its head. Once it holds six, only the five slots between the
merge and S5 can still insert, so it holds at most 6 + 5 = 11. The longest
pause at the ports, 14 clocks, is the five clocks in which those inserts
hold the head while frees arrive, three in which frees still in flight
arrive, and the six writes that bring the queue from eleven back to five.
Releases 3.1 and 3.2 hold eight and pause at three, and releases 1.0 to 3.0
pause at two.

Also from release 3.3, a command takes the lowest free way of its set whose
way number no waiting or arriving free names, whatever the free's set, and
the lowest free way only where every free way is named. A mostly empty map
then sends its inserts and its frees to different macros. The choice is made
at S4 from registered values: the ways named by the queue, five encoders of
the preferred way (one for each way the S5 insert may write into the same
set, and one for none), and a late select by the S5 insert. It adds no logic
to the hit and command ID paths, and its path to ``s5_map_location`` keeps
138 ps at SS on the release 3.3 layout (265 ps in release 3.1). With the
dense storm of the testbench the queue held at most four frees, and a run of
replacements that sends every insert to the head's way fills all eleven (run
record 33).

Units
-----

====================  =========================================================
Module                Contents
====================  =========================================================
``xcor``              Top: reset registers, units, the 16 collars
``xcor_ingress``      Input buffers, merge, record credit counter, opcode class
``xcor_psn``          PSN lookup, forwarding and verdict (S2 to S5)
``xcor_rkey``         Map lookup, forwarding, insert, release queue, slot
                      registers S2 to S5
``xcor_exch``         Exchange lookup, forwarding, event, map free, record
                      request (S5 to S8)
``xcor_ager``         Set pointer, slot and credit taking, wait count
``xcor_record``       Latencies, record packing, record FIFO (S8 to S10)
``xcor_regs``         AXI4-Lite slave and control registers on ``reg_clk``,
                      event counters on ``clk``
``xcor_mbist``        Init sweep, March C- controller, fail bits, run length
``xcor_collar``       BIST muxes, compare, scan observe flops, scan bypass
``xcor_sram_128x64``  Macro and one clock gate for each of its clocks
``xcor_clock_gate``   Integrated clock gate cell with its scan enable
====================  =========================================================

Unit interfaces
~~~~~~~~~~~~~~~

All units run on ``clk`` except the AXI4-Lite side of ``xcor_regs``. Every
unit takes ``reset`` (active high, the registered core reset). Event outputs
are one-clock pulses into the counters.

Ingress to the pipeline, registered at S1: ``s1_valid``, ``s1_dir`` (0 i2t,
1 t2i), ``s1_class[2:0]``, ``s1_ts[47:0]``, ``s1_qp[7:0]``, ``s1_psn[23:0]``,
``s1_cid[15:0]``, ``s1_rkey[31:0]``, ``s1_length[23:0]``. The classes are 0
none, 1 command, 2 completion, 3 SEND first or middle, 4 WRITE, 5 READ
request, 6 READ response, 7 other. The ingress also gives ``s1_newer`` (the S1
slot's descriptor raised the newest timestamp that the merge passed; releases
1.0 to 3.2 give that timestamp itself, ``newest_ts[47:0]``), ``credit_free`` (at least one
record credit is left after this clock's merge), ``ingress_idle`` and the
accept pulses ``accept_i2t`` and ``accept_t2i``. It takes ``close`` (memory
test or sweep), ``release_hold`` (from the map), the S3 slot's table use
from the PSN, map and exchange units (``s3_psn_update``, ``s3_psn_entry``,
``s3_map_insert``, ``s3_map_set``, ``s3_exch_use``, ``s3_exch_set_known``,
``s3_exch_set``), from which it builds its own hold for ``FORWARD_DEPTH``
below 3, ``credit_take_ager``, ``credit_return_fifo`` and
``credit_return_slot``.

PSN to the pipeline, registered at S5: ``s5_psn_accept``, 1 for an accepted or
unchecked descriptor and 0 for a duplicate. Events ``event_duplicate`` and
``event_resync``.

Map to the exchange table, registered at S5: ``s5_valid``, ``s5_class``,
``s5_dir``, ``s5_ts``, ``s5_qp``, ``s5_cid`` (for data, the command ID of the
hit entry), ``s5_length``, ``s5_map_hit`` (data found its entry),
``s5_map_insert`` (the command inserted, to be qualified by
``s5_psn_accept``), ``s5_map_location[8:0]`` ({way, set} of the hit or the
insert), ``s5_no_map`` (the command found a full set or a live entry),
``s5_exch_set[6:0]`` and ``s5_exch_key[16:0]``. The map takes the free
request ``free_valid``, ``free_location[8:0]`` from the exchange table,
registered at S8, and gives ``release_hold``.

Ager and exchange table: the ager gives ``ager_set[6:0]`` and
``ager_enable``, and the exchange table returns ``ager_take`` (the S5 slot
does not use the table and a credit is free) combinationally. The ager moves
its pointer on ``ager_take`` and counts ``event_ager_wait`` when it is
enabled and gets no slot. The age limit goes to the exchange table, which
compares ages at S7. The exchange table carries ``s1_newer`` with the slot to
S5 and keeps the timestamp of the last slot that raised it, so that a visit's
N is the newest timestamp in or ahead of its own slot (interface
specification, Ager). Releases 1.0 to 3.2 take ``newest_ts`` at S5 instead.

Exchange table to the record builder, registered at S8: ``s8_record_valid``,
``s8_aged``, ``s8_qp``, ``s8_cid``, ``s8_event_ts[47:0]``, and the entry's
``s8_command_time[31:0]``, ``s8_first_data[20:0]``, ``s8_last_data[20:0]``,
``s8_bytes[23:0]``, ``s8_data_seen``, ``s8_no_map``. The exchange table gives
``credit_return_slot`` for a completion or ager visit that emits no record,
and the events opened, full, replaced, unmatched data, unmatched completion,
map missing, records and aged. The record builder gives
``credit_return_fifo`` when a record leaves on the port.

Memory ports
~~~~~~~~~~~~

Each table unit drives its macros through their collars with a read enable
and read address, a write enable, write address and write data, and gets the
read data back the clock after the read. The macro behind the collar returns
the old word when a read and a write meet on one row in the same clock. The
write mask is driven all ones.

===========  ======  ===========================  =======================================
Table        Macros  Collars                      Word
===========  ======  ===========================  =======================================
PSN windows  4       ``u_psn_mem0`` to ``3``      [0] learned, [24:1] expected PSN,
                     (bank = {stream, qp[7]})     [56:25] bitmap of E+1 to E+32
R_Key map    4       ``u_rkey_mem0`` to ``3``     [0] valid, [8:1] queue pair,
                     (one way each)               [40:9] R_Key, [56:41] command ID
Exchanges    8       ``u_exch_mem0`` to ``7``     128-bit entry, low half in mem 2w and
                     (way w: 2w low, 2w+1 high)   high half in mem 2w + 1
===========  ======  ===========================  =======================================

The PSN row is ``qp[6:0]``. Unused word bits are written 0. The exchange
entry is laid out as follows.

=========  =====================================================
Bits       Field
=========  =====================================================
0          valid
1          data seen
2          owns its map entry
3          no map (the command found a full set or a live entry)
20:4       key {qp[7], command ID}
29:21      map location {way, set}
61:30      command time, low 32 bits
82:62      first data, relative, saturating
103:83     last data, relative, saturating
127:104    bytes moved, saturating
=========  =====================================================

Memory test and sweep
---------------------

``xcor_mbist`` owns every collar's test port. The collar select, one register
(``bist_select``), switches all collars from the function to the test port
while the init sweep or a memory test runs. The sweep writes zero to every row
of group A and then group B, one row of eight macros in each clock, in 256
clocks. The test runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, r0) on each group with one operation a clock, so each group takes 1,280
clocks and a row's write lands before the next row is read. Both groups with
the start and the compare pipeline take 2,564 clocks with an idle pipeline,
and one more for each clock of drain, well below the 3,000 limit. Each collar compares the read data of its own macro with the expected
all-zero or all-one word in the clock after the read and reports a fail pulse,
and the controller keeps a sticky fail bit for each macro.

Scan and test
-------------

Scan uses muxed-D flops (ASAP7 SDFH, which have no reset, so every reset in
the RTL is synchronous) on 16 chains whose lengths differ by at most 10. A
chain that changes clock gets a lockup latch. Each macro clock gate takes
``scan_en`` on its test enable. In each collar, a 64-bit bypass register
captures the write data in every clock of test mode, and with ``test_mode``
high it replaces the read data toward the function. The enables and the two
addresses are compacted in pairs by XOR into 8 observe flops, so every macro
input is observed (the write mask is tied high). ``scan_out`` is driven
through an AND with ``test_mode``.

In a clock without a write, the write ports carry these words, which the
bypass registers take in test mode. The eight exchange macros share one
write word, the last entry built by a slot that read the table (a command,
a completion, data that hit the map or an ager visit, written or not). The
PSN table's write word is computed anew in every clock, bubbles included. A
way of the R_Key map carries 0 except in a clock in which it takes an
insert, and a free writes 0.

Clocking
--------

Both clocks come from the chip's clock controller. ``reg_clk`` is ``clk``
divided by two with its rising edges aligned to every other rising edge of
``clk``, so the constraints declare it as a generated clock of ``clk`` on its
own port. There are no asynchronous clocks and no crossings: the core reads
the control registers, and the register port reads the counters and the BIST
status, as single-cycle paths between the two clocks. The worst of these has
one ``clk`` period, 941 ps, from a ``clk`` edge to the next ``reg_clk`` edge.

========  ============  ==========================================================
Mode      Periods       Held by case analysis
========  ============  ==========================================================
func      941, 1882 ps  ``test_mode`` 0, ``scan_en`` 0, ``bist_select`` 0
mbist     941, 1882 ps  ``test_mode`` 0, ``scan_en`` 0, ``bist_select`` 1, and
                        free from release 3.3 on
shift     4, 4 ns       ``test_mode`` 1. ``scan_en`` is timed with its buffer tree
========  ============  ==========================================================

The collar select switches at speed when a core reset starts the init sweep,
when the sweep ends, and when a memory test starts or ends. At a reset and
in the clock in which a test's drain ends, it rises with the write enable
and address 0 of group A, which the collars must deliver to the macros and
their clock gates by the next edge. The func mode holds it at the function,
where it stays between those events. From release 3.3 the mbist mode leaves
it free, so its paths through the collar muxes to the macros, their clock
gates and the read flags must meet the period, and the muxes' functional
legs are timed there under the same constraints as in func. Releases 1.0 to
3.2 hold it in both at-speed modes, so their switch was timed only in shift,
at 4 ns. Timed at speed on their final layouts, the 1.2 GHz releases miss
setup at the slow corner (run record 32).

Every mode carries 28 ps of setup and 8 ps of hold uncertainty, 5% derates on
cells and nets, and 10% on the macro, whose timing view is typical only. Its
figures are therefore estimates.

Timing budget
~~~~~~~~~~~~~

At the slow corner the period of 941 ps loses 28 ps to uncertainty and about
45 ps to the derates on a 900 ps path, which leaves about 870 ps of flop to
flop logic and wire, or about 16 levels of ASAP7 LVT logic. The macro's read
path starts 218 ps after the clock (240 ps with the 10% derate) and crosses
the collar mux and up to 60 um of wire before its register, so it ends well
inside the period. The descriptor inputs arrive 330 ps after the clock and
reach the input buffers through one write enable mux, and the record outputs
leave the FIFO head registers and must arrive 470 ps before the next edge.

Own layout checks
~~~~~~~~~~~~~~~~~

The sign-off command times every mode and holds the clock slew and the port
registers near their clock's mean arrival, but it bounds neither the
utilisation nor the insertion delay, the skew over all sinks or the offset
between the two clocks. Two checks of the final design hold these figures.
``make check-utilisation`` reads the final DEF. ``make check-clocks`` reads
the routed database with the SPEF of the hand-off views, at the slow and the
fast corner, each in a session of its own with only that corner's Liberty
loaded (with both loaded, the fast corner was timed with slow cell delays). It
reads the ``func`` constraints with the tree marked built, so the clocks are
propagated. Both checks print every figure and fail where a bound is broken
or a figure cannot be measured.

=================================  ================  =========================
Figure                             Bound             Release 1.0, SS / FF
=================================  ================  =========================
Utilisation                        at most 60%       56.8%
Insertion delay, largest           at most 300 ps    clk 252.4 / 156.4 ps,
                                                     reg_clk 279.7 / 161.1 ps
Skew over all sinks of a clock     at most 47 ps     clk 15.4 / 15.6 ps,
                                                     reg_clk 6.6 / 4.2 ps
Worst pair skew (setup)            at most 150 ps    clk 127.9 / 88.2 ps,
                                                     reg_clk 111.9 / 76.9 ps
``reg_clk`` minus ``clk`` mean     within 39 ps      +31.0 / +9.7 ps
=================================  ================  =========================

The release 1.0 figures come from the clock and utilisation checks of the final
release 1.0 layout (record 08). The release run of record 11 passed the same
checks.

The utilisation is the area of the logic cells, tap cells and macros over the
core area. Fillers and decaps only close the rows and are left out. The
outline is drawn for 53%, and the previous design grew to 53.9% with the
taps, 55.0% when placed, 56.1% after the clock tree and 56.5% when routed. The
bound of 60% is the one that the floorplan check sets for the placed design,
and it leaves 3.5 points (about 680 um2, a tenth more standard cells) for
repair to grow into. A design above it has outgrown its outline, and the
outline should be drawn again, because signals have only M2 to M7 with a
third of M7 reserved.

Each sink's arrival is the midpoint of its early and late arrival of the
rising clock edge, which with the symmetric 5% derates is the tree's own
delay. The sinks are the flops, the lockup latches and both clock pins of
every macro. The means are taken over the registers alone, as the sign-off
command takes them, and on the previous design they agree with its figures
within 1.1 ps.

The two clocks enter on ports of their own, so a path between ``clk`` and
``reg_clk`` shares no part of the tree and gets no reconvergence credit. The
derates then cost it 10% of the insertion delay: 30 ps at 300 ps, as much
again as the 28 ps setup uncertainty and nearly four times the 8 ps hold
uncertainty. The slow corner binds. ``reg_clk`` has the larger insertion
delay because its tree is delayed at the port to meet ``clk``.

The port budgets count from each clock's mean register arrival, and the
sign-off command accepts a port register within 5% of the ``clk`` period
(47 ps) of that mean. With all sinks of a clock within 47 ps of each other,
every register lies within 47 ps of the mean, wherever the port logic is
placed. The tree builder aims at 30 ps.

The worst pair skew is the timer's ``report_clock_skew`` figure, late launch
against early capture with the 28 ps setup uncertainty and the reconvergence
credit. On the previous design the worst pair of each clock, at both corners,
ends at a clock gate, whose clock pin sits about three buffer levels ahead of
the registers behind it (about 100 ps at the slow corner), so this figure
measures the depth of the tree below the gates. The bound leaves 28 ps above
the previous design's 122 ps, about one buffer level of this tree at the slow
corner.

The paths between the register port and the core have one ``clk`` period. A
late ``reg_clk`` is lost from the setup of paths into ``clk`` and from the hold
of paths into ``reg_clk``, and an early one from the other two. The bound of
39 ps is the 47 ps port allowance less the 8 ps hold uncertainty, so a hold
path between the clocks needs no more delay than a port path at the edge of
what the sign-off command accepts. The clock tree stage delays ``reg_clk`` at
its port until it is within 8 ps of ``clk`` with placement parasitics, and
routing moved it to +31.0 ps at the slow corner on the release 1.0 layout
(+9.7 ps at the fast corner).

By default the checks read the final design (``build/flow/xcor_final.def``,
the routed database of the last flow stage and ``build/views/xcor_slow.spef``
and ``xcor_fast.spef``) and remake what is missing. You can point them
elsewhere and remake nothing.

==================================================  ==========================================
Command                                             Checks
==================================================  ==========================================
``make check-utilisation UTILISATION_DEF=F.def``    the DEF ``F.def``
``make check-clocks CLOCK_ODB=F.odb``               the routed database ``F.odb``
``make check-clocks CLOCK_SPEF_SLOW=S.spef``        with other parasitics (``CLOCK_SPEF_FAST``
                                                    for the fast corner)
``make check-clocks CHECK_ONLY=1``                  the files as they stand, remaking nothing
==================================================  ==========================================

The sign-off command's own extraction (``build/signoff/RUN/parasitics/SS.spef``
and ``FF.spef``) gives the same figures within 2 ps. Each check also has a
fault in the sign-off configuration, which plants a bad case from
``tests/cases`` in a copy of the final design.

================================  ==========================================  ========================================
Bad case                          Damage                                      Failing line
================================  ==========================================  ========================================
``bad_utilisation.tcl``           top 15% of the core rows removed            ``utilisation: FAIL 66.4%``
``bad_clock_leaf.tcl``            both buffers of one ``reg_clk`` branch      ``clocks: FAIL slow reg_clk skew:
                                  (12 registers) made hold buffers            57.1 ps``
``bad_clock_root.tcl``            ``clk`` root buffer made a hold buffer      ``clocks: FAIL slow reg_clk mean
                                                                              arrival -98.6 ps``
================================  ==========================================  ========================================

Floorplan
---------

The outline follows from the synthesized area. The synthesized netlist at
``FORWARD_DEPTH`` 6 holds 6,305 um2 of cells, with its 10,123 flops counted at
the size of their scan twins, and the 16 macros take 4,494 um2 (8.36 by
33.6 um each). At the specified 53% starting utilisation the core needs
20,376 um2, and a rectangle twice as wide as tall, rounded up to whole rows
(0.27 um) and sites (0.054 um), gives the core below. Four rows of margin on
every side hold the pins.

=========  ======================  =========
Outline    Size                    Area
=========  ======================  =========
Core       201.96 by 100.98 um     20,394 um2
Die        204.12 by 103.14 um     21,053 um2
=========  ======================  =========

The macros stand in two rows of eight, flush with the north and south core
edges, so the central band of 33.78 um between the rows carries the pipeline
from west to east in the order in which the descriptors use the tables. Each
row holds four pairs with a 12 um channel inside a pair and 6 um between
pairs: the PSN pair, the R_Key pair and two exchange pairs. Every macro has
its pins on one M4 edge, so each pair is mirrored to face its channel, the
north row as MY and R0 and the south row as R180 and MX. The west band of
34.54 um takes the input buffers and the merge beside the descriptor pins,
and the east band of the same width takes the record builder and its FIFO
beside the record pins. Each macro is moved by less than half an M5 pitch, so
that its pins lie midway between two M5 tracks and on an M4 track, which the
router needs to reach the 24 nm pins beside the macro's own supply bars.

==========================================  =====  ======================================
Pins                                        Edge   Placement
==========================================  =====  ======================================
``i2t_*``, ``t2i_*`` (388)                  west   in bit order, one bus after the other
``rec_*`` (258)                             east   in bit order
Register port, scan, test, clocks, resets   south  beside the west band, up to 35.6 um
==========================================  =====  ======================================

The power grid has M1 and M2 rails, M5 straps every 5.4 um that cross the
macros' M4 supply pins, M8 straps every 7.2 um and M9 bundles every 40 um for
each rail, fed at the bumps of a 40 um grid. M6 carries no straps, so that it
stays free for the signals that crowd round the macros. On M7 the power
grid's vias leave small pads only, and one track in three over the whole
core is blocked for the chip's capture buses, clear of those pads.

1.2 GHz grade
-------------

Release 2.0 is a new implementation of the release 1.1 RTL (``rtl/`` with
``eco/ager_quiet.patch``), to be closed at 1.2 GHz (833.33 ps) at the slow
corner (SS, 0.63 V, 100 C, 5% OCV) in the func, mbist and shift modes. The
function and every figure counted in clocks are those of release 1.1. The
block takes one descriptor per clock, or 1.2 G descriptors per second, and a
completion shows as a record 10 clocks after it is accepted (the limit is 13).
Releases 1.0 and 1.1 stay as released. The rest of this plan holds for the
grade except where this section says otherwise.

The outline (die 204.12 by 103.14 um, core 201.96 by 100.98 um), the pins and
the pin order are those of release 1.1, and the ports, the register map and
the BIST status pins behave as in release 1.1. The grade therefore fits the
place of release 1.1 on a chip, but the chip still sees these differences:

* the clocks and the power
* the window of 20 ps between the two clock pins, which the grade tolerates
  where release 1.1 needs exact alignment (section Pin window)
* a smaller share of the static IR drop for the chip, because the grade's
  own drop is larger (section Power and IR drop gives the estimate, and the
  grade's sign-off run the figure)
* the order of the flops on the scan chains, which are stitched anew

Clocks and margins
~~~~~~~~~~~~~~~~~~

==========================  ===========================  ===========================
Figure                      Releases 1.0 and 1.1         Release 2.0
==========================  ===========================  ===========================
``clk``                     1.0625 GHz (941.18 ps)       1.2 GHz (833.33 ps)
``reg_clk``                 531.25 MHz (1,882.35 ps)     600 MHz (1,666.67 ps)
Both clock ports in shift   250 MHz (4 ns)               250 MHz (4 ns)
Uncertainty in one clock    28 ps setup, 8 ps hold       28 ps setup, 8 ps hold
Uncertainty between clocks  28 ps setup, 8 ps hold       48 ps setup, 28 ps hold
Derates                     5% on cells and nets, 10%    5% on cells and nets, 10%
                            on the macro                 on the macro
==========================  ===========================  ===========================

At the slow corner the period of 833 ps loses 28 ps to uncertainty and about
40 ps to the derates on an 800 ps path, which leaves about 765 ps of flop to
flop logic and wire, or about 14 levels of ASAP7 LVT logic instead of 16. A
path inside one clock has 107.85 ps less than in release 1.0.

A path between the clocks has one ``clk`` period, from a ``clk`` edge to the
next ``reg_clk`` edge or back. It also pays the 20 ps of the pin window in
its uncertainty, and the offset between the two trees changes from the
31.0 ps by which ``reg_clk`` arrived late in release 1.0 to at most 10 ps
either way. A path from the core to a register (a counter or the BIST status
read into a ``reg_clk`` register) therefore has 833.33 - 48 - 10 = 775.3 ps
at worst, against 941.18 - 28 + 31.0 = 944.2 ps in release 1.0, which is
149 to 169 ps less. A path from a register to the core has the same 775.3 ps
at worst, against 941.18 - 28 - 31.0 = 882.2 ps, which is 87 to 107 ps less.

The table gives the worst setup slack of each class on the routed release
1.0 design at the slow corner, and what the same delays would leave at
833 ps. Each class whose slack was smaller than its loss needs faster logic.
The table read figures rest on the macro's typical-only view and are
estimates.

==============================  ===============  ============  =====================
Path class                      Release 1.0      Loss          Same delays at 833 ps
==============================  ===============  ============  =====================
PSN read data                   +431.6 ps        107.85 ps     about +324 ps
R_Key read data                 +189.9 ps        107.85 ps     about +82 ps
Exchange read data              +206.2 ps        107.85 ps     about +98 ps
Macro inputs (collar)           +194.1 ps        107.85 ps     about +86 ps
Record FIFO (S8 to S9)          +52.4 ps         107.85 ps     about -55 ps
``rec_tready`` into FIFO head   +55.9 ps         107.85 ps     about -52 ps
Record outputs                  +163.4 ps        107.85 ps     about +56 ps
Register to core                +28.7 ps         87 to 107 ps  about -78 ps
Core to register                +137.2 ps or     149 to        -32 ps or more
                                more             169 ps
==============================  ===============  ============  =====================

The release 1.0 report gives the core to register paths only together with
the paths inside the register block and its ports, whose worst was the
``mbist_fail`` port, so their own slack is known only to be no smaller. By
this estimate the known risk, the table read data, keeps a margin at 833 ps
without a change to the pipeline.

Port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay as they are in ps, and the limits lock them. They count
from the mean clock arrival at the registers, so a port leaves the block its
period less the budget and the 28 ps setup uncertainty. An input path must
also cover the setup time of its first register, and an output path starts at
the clock pin of its last one. For example, a descriptor input has
833 - 330 - 28 = 475 ps to its first register, less setup, and a record
output has 833 - 470 - 28 = 335 ps from the clock.

==================================  =============  ========  =================  ====================
Ports                               Clock          Budget    Left in 1.0, 1.1   Left in 2.0
==================================  =============  ========  =================  ====================
Descriptors and their ``ready``     ``clk``        330 ps    583 ps             475 ps
Records and ``rec_tready``          ``clk``        470 ps    443 ps             335 ps
AXI4-Lite                           ``reg_clk``    1,000 ps  854 ps             639 ps
``mbist_done``, ``mbist_fail``      ``reg_clk``    1.6 ns    254 ps             39 ps and the lead
``rst_n``                           ``clk``        470 ps    443 ps             335 ps
``reg_rst_n``                       ``reg_clk``    470 ps    1,384 ps           1,169 ps
Scan pins in shift                  ``clk``, 4 ns  1.6 ns    2,372 ps           2,372 ps, or
                                                                                2,352 ps to or from
                                                                                ``reg_clk`` flops
BIST status pins in shift           ``reg_clk``,   1.6 ns    2,372 ps           2,372 ps
                                    4 ns
==================================  =============  ========  =================  ====================

A port budget counts from the clock that the port is timed against, and the
pin window leaves it alone where the port's registers are on that clock. The
scan ports are timed against ``clk``, but in shift ``scan_en`` and
``scan_in`` also feed ``reg_clk`` flops, and a ``scan_out`` can come from a
``reg_clk`` flop. Those port paths cross the clocks and take the window too,
which leaves 4,000 - 1,600 - 48 = 2,352 ps for setup and asks 20 ps more hold
than a port path inside one clock.

The scan pins have 1.6 ns in every mode, more than the ``clk`` period, but in
func and mbist ``test_mode`` and ``scan_en`` are held low, ``scan_out`` is
gated low and no scan flop captures its scan input, so only the shift mode
times them.

Pin window
~~~~~~~~~~

The chip makes ``reg_clk`` by dividing ``clk`` and balances the two pins to
within 20 ps, not exactly. The grade is timed with ``reg_clk`` up to 20 ps
early or late against ``clk`` at the pins, for setup and hold, in both
directions, at both corners and in all three modes. The constraints add the
window to the uncertainty between ``clk`` and ``reg_clk`` in both directions
(section Clocks and margins). Paths inside one clock share its pin and keep
the plain uncertainty.

Hold between the clocks needs more delay than in release 1.1. At the fast
corner release 1.1 left ``reg_clk`` 9.7 ps late, which a path from
``reg_clk`` to ``clk`` gains, so its hold needed 8 - 9.7 ps. The grade allows
``reg_clk`` 10 ps early, so the same path needs 28 + 10 ps, up to 40 ps more
than in release 1.1. A path from ``clk`` to ``reg_clk`` needs 28 + 10 against
8 + 9.7 ps, about 20 ps more. The hold repair adds the delay.

Releases 1.0 and 1.1 assume that the two edges coincide at the pins, and
their integration notes ask the chip for exact alignment. That stays a known
weakness of those releases.

BIST status pins
~~~~~~~~~~~~~~~~

``mbist_done`` and ``mbist_fail`` are single-cycle outputs of two ``reg_clk``
registers in ``u_regs``, as in release 1.1, with the 1.6 ns budget of the
scan and BIST pins in every mode. At 1,667 ps the budget leaves
1,667 - 1,600 = 67 ps of the cycle. Less the 28 ps setup and 8 ps hold
uncertainty, each pin must change between 8 ps and 39 ps after the mean
``reg_clk`` arrival at the registers. The limits fix the minimum output delay
at 0 ps or less, so none of the hold can be given to the chip. With the 5%
derates, the clock branch, the register and the port buffer spread by most of
this window between their late delays, which set the setup check, and their
early delays, which set the hold check.

==========================================  ==================================================
Attempt                                     Result
==========================================  ==================================================
Plain flow, status registers on the tree    Setup -63.7 ps at SS at global route
Two-cycle exception on both pins            Withdrawn after the design review, because a pin
                                            can hold a level for one ``reg_clk`` cycle only
Useful skew and the strongest flop          Met in sign-off: setup +13.4 ps at SS, output
                                            hold +5.6 ps at FF
==========================================  ==================================================

The two status registers take the strongest SLVT scan flop (``SDFHx4`` in
SLVT) and a clock branch of their own from the ``reg_clk`` tree, which
arrives ``STATUS_CLOCK_EARLY`` (50 ps in the flow settings) before the mean
arrival of the ``reg_clk`` registers at the slow corner. The branch the tree
offers is 46 ps early. A port register may lie 5% of its period (83 ps) from
that mean. A later branch trades setup for hold one for one at SS, and the
branch's lead shrinks at FF to about 0.6 of its SS value, so the lead is
chosen between the setup at SS and the hold at FF. At the clock tree stage a
lead of 73 ps gave setup +22.4 ps and hold -19.4 ps at SS, and the lead of
46 ps setup -2.2 ps at SS and hold -1.2 ps at FF on placement parasitics. On
the routed layout the flow's own timing read -1.1 ps and -2.5 ps, and the
sign-off extraction gives the figures of the table. The class keeps the
smallest margin of the grade, so any change near the register block must be
judged on it.
The requirements give the scan and BIST pins 40% of the shift period, and the
limits apply the same 1.6 ns in func and mbist. A budget against the shift
clock alone, or a smaller budget in func and mbist, would close it. Either is
a change to the specification's limits, for the keeper of the limits to
decide, and the grade does not assume it.

Floorplan kept
~~~~~~~~~~~~~~

The grade keeps the floorplan of release 1.0: the outline, the macro places
and orientations, the pins, the power grid and the M7 reservation. A first
trial ran the release 1.1 flow with only the clocks changed, in the outline
and with the pins of release 1.1. Its netlist filled 53.4% of the core at the
size of the scan flops, and the layout reached 56.2% at global route, inside
the 60% bound.

======================  =====================================================
Stage                   Failing endpoints at the slow corner
======================  =====================================================
Placement               9: the two BIST status pins, and 7 record FIFO head
                        bits from ``rec_tready`` (-11.8 ps)
Clock tree              2: the BIST status pins (-53.9 ps)
Global route            2: the BIST status pins, no overflow
======================  =====================================================

Every other path met its timing at global route with the release floorplan.
The BIST status pins are not a matter of placement (section BIST status
pins). The trial ran without the pin window, which the later runs carry. The
floorplan stays that of release 1.0 unless a later run shows otherwise.

Clock tree and ``reg_clk`` balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 1.0, with the 30 ps skew target. The tree
stage delays ``reg_clk`` at its port until the two means meet with placement
parasitics (+2.4 ps at the slow corner in the first trial). Routing moves
them apart again, as it moved release 1.0 from within 8 ps to +31.0 ps.

A stage after routing therefore swaps the threshold voltage of the delay
buffers at the ``reg_clk`` port, one at a time, while a swap brings both
corners closer, until both are within 5 ps or no swap helps. Every Vt of a
buffer has the same footprint and pins, so nothing is routed again. On the
first routed layout five swaps took the offset from +26.1 and +7.4 ps (SS
and FF) to +5.5 and +2.1 ps.

The clock check of the final layout holds the figures below at SS and FF.
The bound on the offset is tight because the paths between the clocks
already carry the 20 ps of the pin window.

==========================================  =======================================
Figure                                      Bound in release 2.0
==========================================  =======================================
``reg_clk`` minus ``clk`` mean arrival      within 10 ps
Skew over all sinks of a clock              at most 41.7 ps, 5% of the ``clk``
                                            period, without the status registers
Status registers from the ``reg_clk`` mean  at most 83 ps, 5% of the ``reg_clk``
                                            period
Insertion delay, largest                    at most 300 ps
Worst pair skew (setup)                     at most 150 ps
==========================================  =======================================

The sign-off command accepts a port register within 5% of its clock's period
of that clock's mean. With the other sinks of each clock within 41.7 ps of
each other, every port register lies inside its clock's allowance wherever
the port logic is placed. The two status registers are clocked early on
purpose, so they are held to the allowance of ``reg_clk`` alone.

Cells and Vt
~~~~~~~~~~~~

The flow's don't-use list bars the low-drive cells (``*xp*`` and ``*x1p*``).
The grade applies it before the floorplan's first timing repair and again in
the ECO stage, so its layout holds none. The release 1.0 layout holds 1,277,
which the floorplan's repair placed before the stock scripts applied the
list.

SLVT cells may make up at most 35% of all cells. The repairs of the first
trial raised the SLVT share from 5.4% at placement to 9.3% after the clock
tree and 12.2% at global route, against 3.1% in the final release 1.0 layout.
The floorplan check holds the final share.

Electrical margins
~~~~~~~~~~~~~~~~~~

The repairs keep every slew and every load at least 5% inside its limit at the
slow corner, so the worst slew may reach 304 ps of the 320 ps limit, and the
load of each driver 95% of its maximum capacitance. The flow repairs with a
10% margin on both, because the sign-off extraction reads some nets a few
percent above the flow's own. Release 1.0 ended with one net at 318.3 ps.

Every mode holds ``test_mode`` by case analysis, so no timing repair sees the
slew of its tree, while the sign-off check reads the slew of held nets too.
The first routed layout had an inverter on that tree at 368 ps against the
320 ps limit at sign-off. The grade therefore repairs the ``test_mode`` tree
once more with ``test_mode`` free, after the global route's own repairs.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power check gives the whole block's power at the typical corner on the
sustained workload. It takes the power of every cell, the macros' Liberty
power included, from the workload's activity, and adds the limits' charge for
each macro on top. The ir check draws that same power. The charge is 1.5 mW a
macro in release 1.0 and 1.7 mW in the grade, the 1.5 mW of the requirements
scaled with the clock. The release 1.0 figure of 80.7 mW thus holds 24 mW of
charge and 2.1 mW of leakage.

The estimate for the grade scales the rest of that power by
1.2 / 1.0625 = 1.129, at the same activity per clock, keeps the leakage and
takes the charge at 1.7 mW. The grid and the feed points are those of release
1.0, so the drop is scaled with this total, which has the same basis as the
drop. The estimate misses the leakage of the grade's added SLVT cells and any
change in where the current is drawn. Every release 2.0 figure below is an
estimate, to be replaced by the figure of the grade's sign-off run.

======================================  ==================  ==================  =====
Figure                                  Release 1.0         Release 2.0,        Limit
                                                            estimate
======================================  ==================  ==================  =====
Power on the sustained workload, TT     80.7 mW             about 91 mW
In the macros, with the charge          60.5 mW             about 68 mW
Static IR drop, VDD                     1.34% (9.4 mV)      about 1.51%         3%
                                                            (10.6 mV)
Static IR drop, VSS                     1.71% (12.0 mV)     about 1.93%         3%
                                                            (13.5 mV)
======================================  ==================  ==================  =====

What stays as in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, ``FORWARD_DEPTH`` 6, the pipeline, the memories and the register map
are those of release 1.1. The memory test still takes 2,564 clocks
(``BIST_CYCLES`` with an idle pipeline, below the 3,000 limit), or 2.14 us at
1.2 GHz, and runs at most 8 macros at once. Scan keeps 16 chains whose
lengths differ by at most 10 flops, stitched anew on the new placement. The
reset lengths, the init sweep and the ager's rate are counted in clocks and
do not change. Signals still route on M1 to M7 with a third of the M7 tracks
kept for the chip's capture buses.

Spare cells and metal-only ECO
------------------------------

Release 2.1 is release 2.0 with spare cells in its base layers, so that a fix
found after the base layers are made can be done on the metal layers alone.
It implements the same RTL at the same 833.33 ps, keeps the function, the
throughput and the latency in clocks, and keeps the outline, the pins and the
pin order of releases 1.1 and 2.0. Releases 1.0, 1.1 and 2.0 stay as
released.

Group content
~~~~~~~~~~~~~

The content of a group follows the cell kinds that the release 2.0 netlist
uses most. Its 45,135 logic cells (fill, decap and tap cells and the macros
aside) are 74.3% RVT, 14.1% LVT and 11.6% SLVT, and fall into these kinds
(the thirteen largest, 38,354 cells):

==============================  =======  =======
Kind (every drive and Vt)        Cells    Share
==============================  =======  =======
Inverter                         11,264   25.0%
Scan flop (``SDFH``)             10,123   22.4%
Buffer                            4,672   10.4%
``AO32``                          4,630   10.3%
``OA332``                         2,336    5.2%
``AO21``                          2,009    4.5%
Tie-high                          1,024    2.3%
``AND2``                            605    1.3%
``NAND2``                           512    1.1%
``NOR2``                            441    1.0%
``XOR2`` and ``XNOR2``              400    0.9%
``OAI21``                           262    0.6%
``AOI21``                            76    0.2%
==============================  =======  =======

A group holds the cells below, all RVT, in two abutting rows about 3.3 um
wide. The drives are those the netlist uses most for each function (``INVx1``
9,962 of 11,264 inverters, ``BUFx2`` 2,807 of 4,672 buffers, ``SDFHx1``
10,116 of 10,123 flops), and no kind is one of the barred low-drive cells
(``*xp*``, ``*x1p*``). ``AO32`` and ``OA332`` are left out. Each serves one
wide function only, while the simple kinds serve any, and an ECO that needs
one builds it from spares: an ``AO32`` from five or six (two ``NAND2``, an
``AOI21`` and inverters), an ``OA332`` from about nine, which takes the
``NOR2`` cells of more than one group.

==========================  =======================  =====  ==========================================================
Instance                    Cell                     Count  Inputs tied to
==========================  =======================  =====  ==========================================================
``spare_gNN_inv0``, ``1``   ``INVx1_ASAP7_75t_R``    2      ``spare_gNN_low``
``spare_gNN_buf0``, ``1``   ``BUFx2_ASAP7_75t_R``    2      ``spare_gNN_low``
``spare_gNN_nand0``, ``1``  ``NAND2x1_ASAP7_75t_R``  2      ``spare_gNN_high``
``spare_gNN_nor0``, ``1``   ``NOR2x1_ASAP7_75t_R``   2      ``spare_gNN_low``
``spare_gNN_aoi0``          ``AOI21x1_ASAP7_75t_R``  1      ``spare_gNN_high``
``spare_gNN_oai0``          ``OAI21x1_ASAP7_75t_R``  1      ``spare_gNN_low``
``spare_gNN_xor0``          ``XOR2x2_ASAP7_75t_R``   1      ``spare_gNN_low``
``spare_gNN_flop0``         ``SDFHx1_ASAP7_75t_R``   1      D, SI and SE on ``spare_gNN_low``, CLK on the ``clk`` tree
``spare_gNN_tiehi``         ``TIEHIx1_ASAP7_75t_R``  1      drives ``spare_gNN_high``
``spare_gNN_tielo``         ``TIELOx1_ASAP7_75t_R``  1      drives ``spare_gNN_low``
==========================  =======================  =====  ==========================================================

``NN`` is the group's number. A group takes 1.43 um2. Each spare input is
tied through its own group's tie cells, so that an ECO frees an input by
cutting one short wire, and every output is left open. The flop's QN is
open and it stays off the scan chains.

Spare flops take a leaf of the ``clk`` tree. The tree builder connects them
like any other sink, so a change that needs a register gets one that is
already clocked and balanced. A tied clock would have left an unclocked
register, which the sign-off timing check reports, and every ECO that uses
a flop would have had to wire a clock to it. The tree of ``clk`` reaches
10,067 registers, latches and macro clock pins, that of ``reg_clk`` 168.

A new register behind a clock gate moves its spare flop's clock pin to the
gated net of an existing gate with the same enable, which is a metal change
that adds one sink to that branch. Where no gate has that enable, the spare
register holds its value by a feedback select on the enable (``D`` takes the
new value while the enable is high and the register's own output
otherwise), built from spare gates: two ``NAND2`` and an inverter, or an
``AOI21`` and an inverter. Sign-off's equivalence check proves clock gates
as enables, so either form matches the synthesized register. A change in the ``reg_clk`` domain cannot be
built this way, because no ``clk`` signal marks the edges of ``reg_clk``,
which the chip divides outside the block. It rewires the spare flop's clock
pin to the nearest leaf net of the ``reg_clk`` tree, also a metal change.
That adds one sink to a branch of the register clock, so the ECO's own
clock check must show the ``reg_clk`` mean arrival still within 10 ps of
that of ``clk``, and the spares near the register block are the ones to
use. A flop rewired to a gated ``clk`` net takes the same check.

Grid and placement
~~~~~~~~~~~~~~~~~~

Groups are placed after the scan stitch and before the second global
placement (``flow/2v1/spares.tcl``, settings ``SPARE_PITCH`` and
``SPARE_REACH``), so the placer works round them and the stitch never sees a
spare flop. Their centres lie on a staggered lattice whose first row is
6 um above the core's lower left corner, rows 12 um apart and 24 um between
centres in a row, with every other row shifted by 12 um. A lattice point
inside a macro and its 2 um halo gets no group. Groups are then added at the
worst covered site until every free row site lies within 18 um (x plus y)
of a group centre. Each group takes the legal place nearest its point,
clear of tap cells and macros, and the run is repeatable from these
settings. Groups are numbered in the order they are placed, with three
digits from the hundredth on.

The 20 um reach is measured from the centre of a placed logic cell to the
centre of the group's bounding box. The spare check also measures it to the
farthest cell of the best group, which is the distance that an ECO's wire
to any of the group's cells can take. Both stay within 20 um on the final
layout (17.93 and 19.63 um). Near the die's edges and in the narrow
channels between the macros only one group lies within reach, so a second
change there, or a second flop, takes a group further away.

On the release 2.1 layout this gives 96 groups, 48 of them on the lattice
and 48 in the channels between and beside the macros, with 137.2 um2 of
cells, 1.94% of the 7,056 um2 of logic on the final layout. Every group is
placed with a fixed status. The gates, the tie cells and the tie nets are
marked don't-touch, so no repair resizes, buffers or removes them. The
flops are not, because the tree builder must connect their clock pins.
Their fixed status keeps them in place, and the spare check compares every
spare of the final layout with the placed one, so a resized or moved flop
fails it. The own spare check (``scripts/check_spares.py``) reads the
final layout and holds the count, the content of each group, the 20 um
reach, the area share of 1% to 3%, the Vt, the ties, the open outputs, the
fixed status, the chains and that comparison. It writes the spare table
(instance, kind, group, x, y) that the integration notes hand over.

Sign-off needs no entry for the spares. Its structure check reports no
unloaded output, and the spares' tie nets and constant inputs are neither
a constant output nor an unread input. Its equivalence check finds no
compare point behind a spare flop, whose output is open. Its constraint
check finds no unclocked register and no untimed endpoint, because each
spare flop is clocked and the timer holds a tied input as a constant.
Release 2.1's sign-off power is 92.1 mW at the workload, 0.7 mW above
release 2.0's, and its cell area 7,193 um2 against 7,045 um2.

Metal-only ECO
~~~~~~~~~~~~~~

A change is made on the routed database of release 2.1 in these steps:

#. The patched RTL is synthesized as the release was, and every register
   and output whose next state differs from the release netlist is found.
#. Each changed endpoint is built from nets of the routed netlist that
   carry the values it needs, found by their signatures over random vectors
   (registers and ports keep their names, inner nets are matched by
   function), so only what is new takes spares.
#. The new gates are mapped onto the spare kinds (inverter, buffer,
   ``NAND2``, ``NOR2``, ``AOI21``, ``OAI21``, ``XOR2`` and the scan flop),
   and each is bound to the nearest free spare of its kind, or of a kind
   that stands in with a pin on its tie (an ``AOI21`` as a ``NOR2``, say),
   within 30 um (x plus y) of the place of its inputs (``DRILL_REACH``). The
   20 um reach of the groups leaves 10 um for a second or third group to
   serve. When the spares near a cone cannot implement it, the stage stops
   and names the kind, the count and the place that it could not find.
#. The patched routed netlist is simulated against the new synthesis at
   every shared endpoint before anything is written.
#. The spares' inputs are taken off their tie nets and wired to the cone,
   the endpoint is moved to the new cone's output, and the old cone stays
   in place with its output unloaded.
#. The wires of every touched net are removed, and the router routes them
   again incrementally. No cell is added, removed, moved or resized, and the
   fill stays as it was.
#. The DEF, netlist, SPEF and GDS are written, and sign-off compares the
   result with the release: its frozen check holds the base layers (cells
   and their places, fill too), the pins, the pin order, the outline and
   the power layers.

A path through a spare 20 um from its cone adds up to 20 um of M2 to M4
wire on the way in and again on the way out. The wire in loads a driver
that the ECO may not resize, and together the two cost some 30 to 50 ps at
SS, so a cone takes the spares nearest its inputs and a path with less
slack than that is not changed by spares. A decomposed cone also has more,
slower stages than the cells that synthesis would pick. Hold is repaired
with spare buffers as delay, some 10 ps each at FF, never with new cells.
A spare flop that an ECO uses is a functional register off the scan chains,
so it is neither controlled nor observed in test, and the ECO's record
lists it for the chip's pattern generation.

The drill (``make drill`` and ``make drill-signoff``, record 19) runs this
procedure on ``tests/cases/drill_record_queued.patch``, which is not
shipped. It stands for a late fix that a downstream trigger block needs: two
record status flags (record bits 189 and 190) that say whether a record
waited in the FIFO behind another or left a full FIFO. The flags sit at the
record FIFO head in the east band, about 90 um from the die's centre, and
take two spare flops and eight spare gates of four kinds. A change inside a
wide multiplexer, such as a new bit of a register read, is beyond the
stage: synthesis rebuilds the whole multiplexer and no routed net carries
its inner values, so it needs far more spares than a group holds.

Area-recovery derivative
------------------------

Release 3.0 is release 2.1 in a die of at most 85% of its area. It implements
the release 1.1 RTL at 1.2 GHz (833.33 ps) with the spare cells of release
2.1, and keeps the function, the throughput and the latency in clocks, the
pin edges and the pin order. Only the outline and what follows from it are
new. Every bar of release 2.1 holds, and the limits of release 3.0 add the
die area. Three trial runs reached global route: the first with a wider
core, the second with the outline below and the 12 um spare lattice of
release 2.1, and the third with the settings as they stand (a 10 um lattice).
The figures of a named stage are those of the third trial unless stated, with
timing as the flow reads it, at SS unless stated. Every other figure is
derived below or marked as an estimate.

Outline
~~~~~~~

The die may take 0.85 x 21,053 = 17,895 um2. As in the earlier releases the
core is a 2:1 rectangle of whole rows (0.27 um) and sites (0.054 um), and
the die keeps 1.08 um above and below it. With 2.16 um west and east the die
is 2:1 as well, 2 x (0.27 n + 2.16) um by 0.27 n + 2.16 um for n rows. That
is 17,860.5 um2 at 342 rows, and 17,962.7 um2 at 343 rows, which is over the
limit.

=========  =========================================  ============  ============
Outline    Size                                       Area          Release 2.1
=========  =========================================  ============  ============
Die        189.00 by 94.50 um                         17,860.5 um2  21,052.9 um2
Core       184.68 by 92.34 um, 3,420 sites, 342 rows  17,053.4 um2  20,393.9 um2
=========  =========================================  ============  ============

The die is 84.8% of that of release 2.1. Keeping 1.08 um on every side, as
releases 1.0 to 2.1 do, would allow 344 rows and a core of 185.76 by
92.88 um (17,253.4 um2, 1.2% more), but the die would then be 187.92 by
95.04 um, 1.98:1. The first trial ran a core of 186.84 by 92.34 um
(17,252.8 um2, 2.02:1) in the same die, which the floorplan check rejects.
With the wider west and east margins both the die and the core are 2:1, and
the west and east pins get 2.16 um of margin for their access.

The netlist is that of release 2.1, 37,898 cells and 10,123 flops, with
10,890.8 um2 of cells and macros at scan size. The outline therefore sets the
utilisation, and the specified start of 53% cannot be met in 85% of the
area.

==========================================  ===========  ===========  ============================
Utilisation (cells, taps and macros)        Release 3.0  Release 2.1  Source
==========================================  ===========  ===========  ============================
Start, synthesis at scan size               63.9%        53.4%        10,890.8 um2 over the core
Detailed placement                          66.8%        56.3%        placed database
Global route, the flow's figure             68.0%        57.0%        global route stage
Final                                       about 68.9%  58.1%        estimate, see below
==========================================  ===========  ===========  ============================

Release 2.1 grew from 10,890.8 um2 at synthesis to 11,848.9 um2 (58.1% of
its core) in its final layout, by 8.8%. The same growth, less the 42.9 um2
of spares and the 52.0 um2 of tap cells that the smaller die does not hold,
gives 11,754.0 um2, or 68.9% of the new core. The global route stage agrees
(11,595 um2 in the flow's count, which leaves out the 111.5 um2 of tap and
46.6 um2 of tie cells, 68.9% with them). The floorplan check takes 64% as
the plan and accepts 63% to 71% when placed. The own utilisation check must
take 71% for this release in place of 60%, which leaves 2.1 points (about
354 um2) for an ECO.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

The macros stand as in release 2.1, two rows of eight flush with the north
and south core edges, each pair mirrored to face its 12 um pin channel (north
MY and R0, south R180 and MX), in the order PSN, R_Key, exchange, exchange
from west to east. The pairs now stand 2 um apart back to back instead of
6 um. No pin lies on a back edge, and the 2 um row halos of the two macros
cover the whole gap, so it holds no rows. The 6 um gap of release 2.1 held a
2 um strip of them. The 12 um saved at the three gaps keeps the west and east
bands within 2.7 um of their width in release 2.1, and all of the 8.64 um of
lost height comes out of the central band.

=============  ===============================  ===========================  ==========
Table          North row (y 59.808 um)          South row (y 1.080 um)       Channel x
=============  ===============================  ===========================  ==========
PSN            mem0 34.024 MY, mem1 54.360 R0   mem2 34.024 R180,            42.384 to
                                                mem3 54.360 MX               54.360
R_Key          mem0 64.744 MY, mem1 85.080 R0   mem2 64.744 R180,            73.104 to
                                                mem3 85.080 MX               85.080
Exchange west  mem0 95.464 MY, mem1 115.800 R0  mem4 95.464 R180,            103.824 to
                                                mem5 115.800 MX              115.800
Exchange east  mem2 126.184 MY,                 mem6 126.184 R180,           134.544 to
               mem3 146.520 R0                  mem7 146.520 MX              146.520
=============  ===============================  ===========================  ==========

Rows keep 2 um from each macro's sides and 1.08 um from its top and bottom,
and the power grid keeps a 1 um halo round each macro. The fill below is the
cell area over the row area of each region in the placed database.

=======================  ========================  =============  =============  =============
Region                   Size                      Rows           Fill, 3.0      Fill, 2.1
=======================  ========================  =============  =============  =============
West band                31.86 by 92.34 um         2,803 um2      65.1%          51.2%
                         (2.1: 34.53)
Central band             120.86 by 25.13 um        2,819 um2      68.1%          60.2%
                         (2.1: 132.86 by 33.77)
East band                31.96 by 92.34 um         2,809 um2      64.9%          48.1%
                         (2.1: 34.58)
Pin channels, each of 8  11.98 by 33.60 um         267 um2        56.8 to 66.6%  39.4 to 60.6%
Gaps between pairs, 6    2.02 by 33.60 um          none           none           11.5 to 50.0%
                         (2.1: 6.01)
=======================  ========================  =============  =============  =============

Routing supply
~~~~~~~~~~~~~~

Each macro has 210 signal pins on its M4 pin edge, 0.144 um apart (64 read
data, 64 write data, 64 write mask, two 7-bit addresses, two enables and two
clocks), so each channel receives 420. The collars end most of them in the
channel. Read data, write data, addresses and enables, 144 for each macro or
288 for each channel, continue to the table logic in the central band. The
descriptors enter on 388 pins and end in the input buffers of the west band.
The merged slot (157 bits at S1) runs east to the PSN and R_Key columns, the
map's slot (138 bits at S5) to the exchange columns, and the exchange entry
and event (174 bits at S8) to the record builder, whose FIFO drives the 258
record pins. The eight exchange macros share their write words, so the
exchange columns also carry the write data from one pair to the next.

The supply is counted in tracks of each preferred direction: M2 six a row
(the seventh lies under the rail), M3 0.036 um, M4 and M5 0.048 um, M6 and
M7 0.064 um. The M5 straps take 0.504 um of every 5.4 um with their
spacing, about 10% of the M5 tracks, and one M7 track in three is reserved.
Macros block M1 to M4, so over a macro only M6 runs west to east and only
M5 and M7 north to south. Demand is the number of nets whose pins lie on
both sides of a line, counted on the placed database.

=====================================  =============  =============
West to east, across a macro column    Release 3.0    Release 2.1
=====================================  =============  =============
Central band height                    25.13 um       33.77 um
M2 in the band                         558            750
M4 in the band                         524            704
M6 in the band                         393            528
M6 over both macro rows                1,050          1,050
Total                                  2,525          3,032
Nets across, worst column              1,041          1,177
(exchange east)
Share                                  41%            39%
Nets across, west band edge            545            814
Nets across, east band edge            700            670
=====================================  =============  =============

===================================  ==============  =================  ===============
North to south, across a row edge    Pin channel     Gap between pairs  Over one macro
                                     (11.98 um)      (2.02 um)          (8.36 um)
===================================  ==============  =================  ===============
M3                                   333             56                 none
M5, less the straps                  224             38                 156
M7, two thirds                       125             21                 87
Total                                682             115                243
Nets across, worst                   320 (PSN,       6                  188 (exchange
                                     north)                             mem6)
===================================  ==============  =================  ===============

The west edge gives the descriptors 774 M4 tracks along the 37.15 um of
their pins (every second track is a pin), and the east edge gives the
records 514 along 24.67 um. Each channel mouth needs 288 of its 682 tracks
by the count above, and at most 320 (47%) by the placed count, which adds
the memory test, scan and clock gate nets. The central band loses a quarter
of its tracks, but the worst macro column stays at 41% of its supply, because
M6 over the macros carries as much as the band did. The tightest place is
over the exchange macros, where only M5 and M7 run north to south and the
placed count reaches 188 of 243 tracks (77%), as in release 2.1. The global route
reads as follows.

===================  ===========  ===========
Global route         Release 3.0  Release 2.1
===================  ===========  ===========
M2                   17.5%        14.5%
M3                   35.5%        30.1%
M4                   33.4%        29.4%
M5                   27.4%        23.3%
M6                   23.1%        20.3%
M7                   12.2%        8.6%
All layers           26.3%        22.4%
Tightest tile        117%         113%
Die above 100%       0.7%         0.6%
Wire length          422,625 um   434,217 um
===================  ===========  ===========

The tightest tile lies over ``u_exch_mem6`` (131.1 to 133.4 by 21.7 to
23.9 um), and release 2.1's over the same macro. The M7 reservation blocks 962 of the 2,885 M7 tracks over the whole
core (33.3%), one in three, so every region keeps about a third of its
tracks free by construction. The route usage report of the routed layout
gives the figure (release 2.1: 48.3% free in its worst region). The detailed
route of the third trial ended with no violations and no antenna
violations.

Pins on the shorter edges
~~~~~~~~~~~~~~~~~~~~~~~~~

Each edge keeps the pins, shapes, layers, pitch and order of release 2.1, and
its group moves as one by whole tracks. The west and east groups keep their
share of the die height. The south group keeps its share of the width
unless that brings it within 2 um (the row halo) of the first macro, as it
does here, so it ends 2.04 um before the PSN macros at 34.024 um.

=====  =====================  =====  ======  ===================  ===================  ===========
Edge   Pins                   Layer  Pitch   Release 2.1          Release 3.0          Move
=====  =====================  =====  ======  ===================  ===================  ===========
West   388, ``t2i_valid``     M4     0.096   y 13.164 to 50.316   y 10.524 to 47.676   -2.640 um,
       to ``i2t_data[191]``                                                            55 tracks
East   258, ``rec_tvalid``    M4     0.096   y 45.900 to 70.572   y 41.004 to 65.676   -4.896 um,
       to ``rec_tdata[255]``                                                           102 tracks
South  146, ``test_mode``     M5     0.096   x 8.364 to 35.532    x 4.812 to 31.980    -3.552 um,
       to ``scan_out[15]``                                                             74 tracks
=====  =====================  =====  ======  ===================  ===================  ===========

The west group's centre moves from 31.74 um to 29.10 um, 30.8% of the height
in both dies, and the east group's from 58.24 um to 53.34 um (56.5%). The
pin check of the placed design finds all 792 pins on their edges.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is that of release 2.1. Its M9 bundles every 40 um and its feed
points on the 40 um grid, three rows of them in this height as before, give
60 points on VSS and 51 on VDD, where the last VDD bundle keeps only its
westmost strap inside the core. Each VDD point serves 334 um2 of core
(release 2.1: 340) and each VSS point 284 um2.

The netlist, clock and workload are those of release 2.1, so the power stays
about 92 mW, but the core is 16.4% smaller and the power density rises from
4.52 to 5.40 mW per 1,000 um2. At a fixed feed pitch the drop grows with the
current density, so scaling release 2.1's drops by 1.196 gives a simple
estimate. The layout tool's grid analysis of the placed databases of both
releases, with the same uniform activity and the same resistance taken for
M8 and M9, gives 1.11 times the VDD drop of release 2.1 and 0.76 times the VSS
drop. The sign-off ir check on the routed layout gives the figure.

===================  ================  ==============================  =====
Rail                 Release 2.1       Release 3.0, estimate           Limit
===================  ================  ==============================  =====
VDD                  1.29% at 92.1 mW  1.43% by the grid model, 1.54%  3%
                                       by density
VSS                  1.94% at 92.1 mW  1.48% by the grid model, 2.32%  3%
                                       by density
===================  ================  ==============================  =====

Clock trees
~~~~~~~~~~~

The trees are built as in release 2.1, and the smaller die shortens them a
little. The tree stage's own figures, on placement parasitics, mixed two
bases (the tree report's latencies below its root against the mean arrivals
from the port), so the table gives the clock check of the final layout of
each release (``make r30-check-clocks``, SS and FF with the views' SPEF).

=============================================  ==================  ==================  ========
Final layout, SS / FF                          Release 3.0         Release 2.1         Bound
=============================================  ==================  ==================  ========
``clk`` insertion, largest                     258.4 / 156.3 ps    266.3 / 163.2 ps    300 ps
``clk`` skew over all sinks                    26.1 / 16.7 ps      22.5 / 14.7 ps      41.7 ps
``reg_clk`` insertion, largest                 250.3 / 152.3 ps    262.4 / 155.3 ps    300 ps
``reg_clk`` skew, status registers aside       10.3 / 5.8 ps       6.6 / 5.3 ps        41.7 ps
Status registers from the ``reg_clk`` mean     -44.1 / -25.4 ps    -46.3 / -27.0 ps    83.3 ps
``reg_clk`` minus ``clk`` mean                 +1.4 / +0.4 ps      +3.1 / -3.2 ps      10 ps
=============================================  ==================  ==================  ========

After the tree stage the ``reg_clk`` registers' mean lay 9.2 ps after that of
the ``clk`` registers at SS, where release 2.1 lay 2.3 ps before. Routing
took the offset to +22.0 ps at SS and +5.7 ps at FF, and the balance stage
swapped five of the six delay buffers of ``reg_clk`` to SLVT, about 4 ps
each at SS, ending at +1.5 ps (release 2.1 needed two swaps). A die smaller
still would leave one swap in hand, and beyond that the delay chain itself
would have to be shortened.

On this die the tree builder gave the two status registers a ``reg_clk``
leaf of their own beside the south pins. Their move to the early branch left
that leaf buffer and its parent driving nothing, so the release 3.0 tree
stage removes clock buffers without loads after the move.

``STATUS_CLOCK_EARLY`` stays at 50 ps. The branch comes from a leaf net of the
``reg_clk`` tree at 239.7 ps, 48.4 ps before the mean of 288.1 ps. The status
pins lie 3.55 um further west but still beside the register block. At
global route the flow reads their setup at -4.2 ps (SS) and their hold at
-2.5 ps (SS) and -5.2 ps (FF). At the same stage release 2.1 read setup
+6.4 ps and hold -4.4 ps (SS) and -6.4 ps (FF), and its sign-off gave setup
+19.7 ps and output hold +2.9 ps. The flow reads these pins 8 to 13 ps below
sign-off. The status pin timing of the routed layout must show them met as
sign-off reads them, and their setup margin is about 10 ps smaller than in
release 2.1 at this stage. The second trial read -1.8 ps and +3.0 ps there.

Spare grid
~~~~~~~~~~

The spares are placed by the rules of release 2.1 (``SPARE_REACH`` 18 um),
after the scan stitch, on the staggered lattice and then at the worst covered
sites. The lattice of release 2.1, rows 12 um apart and 24 um between centres
in a row, gives one point to 288 um2 of core, and fewer of them fall outside
the macros in the smaller core. The gaps between pairs hold no rows, so far
fewer groups are added between the macros.

=================================  =================  =================  =================
Spare groups at placement          3.0, 10 um         3.0, 12 um         2.1, 12 um
                                   lattice            lattice            lattice
=================================  =================  =================  =================
Groups                             66 (55 on the      51 (40 on the      96 (48 on the
                                   lattice)           lattice)           lattice)
West band, central band, east      18, 18, 14         12, 10, 14         15, 20, 18
band
Between and beside the macros      16                 15                 43
Area                               94.3 um2           72.9 um2           137.2 um2
Share of logic at placement        1.46%              1.13%              2.13%
Share of logic, final              about 1.34%        about 1.04%        1.94%
                                   (estimate)         (estimate)
Worst free site to a group         17.6 um            17.8 um            18.0 um
=================================  =================  =================  =================

The final share follows from release 2.1's fall from 2.13% to 1.94%, or from
the final logic area of release 2.1 with this release's spares (about
7,013 um2 with the 10 um lattice). The 12 um lattice would have left two
groups above the 1% floor (49 groups at 1.43 um2) and three above the 48
groups of the rule. The settings therefore take a 10 um lattice
(``SPARE_PITCH`` 10), one point to 200 um2. It leaves 17 groups above the
floor and 18 above the rule, for 21.4 um2 more cells. Every logic cell must
still lie within 20 um of a group on the final layout, which the spare check
measures.

Placement density and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free rows (the core less the macros, their halos and the fixed cells)
fall from 13,176 um2 in release 2.1 to 10,359 um2, so the 6,504 um2 of cells
at global placement fill 62.8% of them instead of 49.4%. The placement repair
added 190 um2, and release 2.1 grew by about 370 um2 from placement to its
final layout, which would take the free rows to about 68%.
``PLACE_DENSITY`` is therefore 0.70, where release 2.1 had 0.62. That is the
least that holds the final cells with 2 points to spare. A higher density
would pack the central band, already the fullest region, tighter still.

The repair settings of release 2.1 stay: 10% slew and capacitance margins,
20 ps setup and 10 ps hold margins, the global route's -20 ps bound, the
don't-use list from the floorplan's first repair on, and the 5 ps balance
target. At detailed placement the record FIFO head (from ``rec_tready``)
read -7.5 ps, and the clock tree stage's repair closed it. At global route
only the two status pins fail, as in release 2.1 at that stage.

If the die were smaller still, placement room would run out first, and in
the central band first. The macros fix 67.2 um of the core's 92.34 um
height, so every row less of die height (0.57% of its area) takes 1.1% of
the band's rows and tracks, and the band is already the fullest region at
68.1%. Its cells reach the 0.70 density with 2.8% fewer rows, or two to three
rows less of die height (about 1.5% of its area). The final cells would fill
the free rows to 0.70 with 270 um2 fewer of them, about three rows. The
band's tracks, the channel mouths and the IR drop keep more margin. The
north-south tracks over the exchange macros are the tightest routing today,
but their supply does not shrink with the die. With the 12 um lattice the 1%
spare share would have gone even sooner, since the second trial lost four
groups against the first for 1.2% less core.

=====================================  ====================  ========================
Resource                               Release 3.0           Margin
=====================================  ====================  ========================
Central band rows, placed fill         68.1%                 1.9 points to 0.70
Free rows, final fill                  about 68% (estimate)  2 points to 0.70
Utilisation, final                     about 68.9%           2.1 points to 71%
                                       (estimate)
Spare share, final                     about 1.34%           17 groups to 1%
                                       (estimate)
Spare groups                           66                    18 groups to 48
Worst macro column, tracks used        41%                   59%
Worst channel mouth, tracks used       47%                   53%
Over an exchange macro, north to       188 of 243 nets by    global route tile at
south                                  the count             117%
Static IR drop, VSS                    2.32% by density      0.68 points to 3%
                                       (estimate)
=====================================  ====================  ========================

Other bars
~~~~~~~~~~

The scan stitch gives 16 chains of 632 to 633 flops with 8 lockup latches,
as in release 2.1. The spares are placed after the stitch, so no spare flop
is on them. SLVT cells are 10.3% of all
cells at global route (release 2.1: 11.4% final). The memory test, its 2,564
clocks and its eight macros at once, the reset lengths and the pipeline are
counted in clocks and do not change. The slew and capacitance margins, the
barred cells, setup and hold in every mode and corner and the BIST status
pins are held by the repair settings above and judged on the routed layout.

Release 3.1 merge pause
-----------------------

Release 3.1 is a metal-only ECO on the routed layout of release 3.0. It
keeps a free of the ager's that meets a descriptor's free from pausing the
merge, and a third free behind the same held head still pauses it. In
release 3.0 the merge pauses while the map's release queue holds two frees.
The ager adds a free only to an empty queue, but its free can still meet a
completion's, a replacement's or a dropped command's free while an insert
into the same way holds the queue head. Each such meeting pauses the merge for one clock, and
the storm of the interface specification loses 1 to 3 descriptors per 1,000
clocks (997 to 999 over seeds 1 to 20).

Rule
~~~~

From release 3.1 the merge pauses at three queued frees. Two candidates were
weighed:

=========================================  ======================================  ==========================
Rule                                       Logic                                   Spares
=========================================  ======================================  ==========================
Pause at three frees                       The pause takes the third occupancy     none
                                           flag of the queue instead of the
                                           second. Both registers exist.
Hold the ager's free until its way's       A register for the held free (valid     about 10 flops and 40
head is free                               and 9-bit location), its compare with   gates, more than two
                                           the head's way, and its place in the    groups hold
                                           lookup and the cancel
=========================================  ======================================  ==========================

The queue grows only in a clock in which a free arrives while an insert into
the head's way holds the head. Once it holds three, the merge stops, and
only the five descriptors between the merge and the map's insert (S1 to S5)
can still hold the head. Each growth uses up one of them, so the queue
holds at most 3 + 5 = 8 frees, which is its size, and the eighth entry is
filled only after the last insert that could cancel it. The RTL already
looks up and cancels all eight entries, so nothing else changes. The rules
of every unit, the latency and every other figure in clocks stay as in
release 3.0, and the ager keeps its rule of release 1.1. The merge order
can still differ from release 3.0's for the same input timing, since a head
whose ``CTRL.merge_hold`` limit runs out in a clock that release 3.0 paused
now passes in that clock.

Mapping onto the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the routed layout the second occupancy register drives one repair buffer
beside it. The buffer drives the pause, 75 um west to two gates of the
merge, and six local loads: the queue's shift logic, the free lookup and the
scan input of the next flop on its chain. The ECO gives the buffer the third
occupancy register's output instead, and moves the six local loads onto the
second register's own output. Seven pins change on three nets, no cell is
added, and no spare is used. The pause keeps its buffer and its long wire,
but the third register now drives five more loads, so the pause path loses
35.6 ps at SS and keeps 161.3 ps. The local loads lose the buffer's delay,
which helps their setup. The scan input of the next flop keeps 39.6 ps of
shift hold at FF, so the stage's hold repair with spare buffers is not
needed. The chains and their order stay as they are.

The stage finds this rewiring itself. It looks for a routed cell whose
output, with one input moved to another routed net, carries a value of the
new synthesis that no routed net carries, and it checks the rewired netlist
against the new synthesis at every endpoint. Where the new value's driver is
farther than the stage's reach from the moved pins, and the old value
reaches them through a buffer, the buffer takes the new value and its other
loads move to its input net.
