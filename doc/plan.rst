Piave-XCOR design plan
======================

Piave-XCOR is the exchange correlator of one 400GbE tap in the storage
protocol analyzer. It is a flat ASAP7 block of about 50,000 cells and sixteen
1R1W 128x64 SRAM macros, closed at 1.0625 GHz at the slow corner (SS, 0.63 V,
100 C, 5% OCV). What you see at the ports and registers is specified in the
interface document. This plan gives the pipeline, the memories, the test
logic, the clocking and the floorplan behind it.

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
command dropped for a full set) and wait in an 8-entry release queue. The
queue writes its head into the map in any clock in which the S5 insert does
not write the same way. Every lookup at S4 treats a way named by a free as
free and not matching from the clock in which the free arrives at S8 until
two clocks after it has been written, so a free is seen by every descriptor
that passed the merge four or more clocks after the one that decided it. An
insert into a way whose free still waits cancels that free. The merge pauses
while the queue holds two or more entries, which leaves room for the slots
in flight behind it. The testbench's storm of frees fills 7 of the 8
entries.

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
request, 6 READ response, 7 other. The ingress also gives ``newest_ts[47:0]``
(the newest timestamp that the merge passed), ``credit_free`` (at least one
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
enabled and gets no slot. The age limit and ``newest_ts`` go to the exchange
table, which compares ages at S7.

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
mbist     941, 1882 ps  ``test_mode`` 0, ``scan_en`` 0, ``bist_select`` 1
shift     4, 4 ns       ``test_mode`` 1. ``scan_en`` is timed with its buffer tree
========  ============  ==========================================================

Every mode carries 28 ps of setup and 8 ps of hold uncertainty, 5% derates on
cells and nets, and 10% on the macro, whose timing view is typical only. Its
figures are therefore estimates.

Timing budget
~~~~~~~~~~~~~

At the slow corner the period of 941 ps loses 28 ps to uncertainty and about
45 ps to the derates on a 900 ps path, which leaves about 870 ps of flop to
flop logic and wire, or about 16 levels of ASAP7 LVT logic. The macro's read
path starts 240 ps after the clock (218 ps with the 10% derate) and crosses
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
