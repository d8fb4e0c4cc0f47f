# Piave-XCOR

Piave-XCOR is the RoCEv2 NVMe-oF exchange correlator of one 400GbE tap in a
storage protocol analyzer. It merges the parsed descriptors of both link
directions by timestamp, checks each against its queue pair's PSN window,
ties RDMA transfers to their NVMe command through an R_Key map, and emits one
256-bit AXI4-Stream record per exchange with its latencies and bytes moved. It
is a flat ASAP7 block of about 38,000 synthesized cells and sixteen 1R1W
128x64 SRAM macros, with memory BIST and scan, signed off in the func, mbist
and shift modes: releases 1.0 and 1.1 at 1.0625 GHz, releases 2.0 and 2.1 at
1.2 GHz in the same die and pins, release 3.0 at 1.2 GHz in a die of 85%
of that area, release 3.1, a metal-only ECO of release 3.0, and release 3.2,
the design of release 3.1 with a stuck-at pattern set. This is release 3.3,
a new layout of release 3.1 in the die and pins of release 3.0, with repairs
of the ager's age time, of the merge pauses behind the R_Key map's release
queue and of the memory test select's timing at speed.

![Routed layout of release 3.3, cells coloured by unit](doc/images/layout_3_3.png)

## Release 3.3

Release 3.3 repairs four faults of release 3.1 and is laid out anew from
synthesis, at 1.2 GHz in the outline, pins and pin order of release 3.0,
so a chip can take either. It has no new feature.

- An ager visit now ages exchanges against, and gives its aged record the
  event time of, the newest timestamp among the descriptors that passed the
  merge in or ahead of its own slot (interface specification, Ager). Release
  3.1 took the newest timestamp in the clock of the visit, which counts up
  to four descriptors behind the slot, so a visit just ahead of a
  completion could retire its exchange and lose its record. The patch
  `eco/ager_slot_time.patch` carries a flag with the slot and keeps the
  timestamp of the last slot that raised it (53 flops).
- A command now inserts into the lowest free way of its R_Key map set whose
  way number no waiting free names, and the release queue holds eleven frees
  and pauses the merge from six (`eco/release_any_way.patch`). In release
  3.1 the inserts and frees of a mostly empty map met on way 0, whose macro
  has one write port, and ordinary traffic paused the merge: sustained small
  I/Os passed 991 to 997 descriptors in their worst 1,000 clocks. Release
  3.3 passes 1,000 in every 1,000-clock window of that run, in the storm
  with the workload's mix and in the storm with a dense mix of commands and
  completions at seeds 1 to 20, with `ready` never low on both streams
  (record 33). Six waiting frees still pause the merge, so one descriptor
  per clock is measured, not guaranteed.
- The collar select is left free in the mbist mode
  (`constraints/xcor_3v3_mbist.sdc`), so its switch at a reset and at the
  start and end of a memory test is timed and repaired at speed. Releases
  1.0 to 3.2 hold it in both at-speed modes. Timed on their layouts, the
  1.2 GHz releases miss it by 30 to 57 ps at SS (record 32). Release 3.3
  meets it with +28.5 ps at SS.
- The ECO stages of releases 1.0 to 3.0 now stop on any violation that the
  router leaves, as the main route does. The rebuilt ECO routes of releases
  2.0 (one round, 360 nets) and 2.1 (three rounds) left none, and every view
  of releases 1.0 to 3.1 came out byte for byte as released (record 32).

The metal-only ECO of release 3.1 (`flow/3v1/eco.mk`, `eco/drill/`) and
the stuck-at patterns of release 3.2 on its netlist are not needed by the
new layout. They stay in the tree as `make signoff-3.1`, outside `make
signoff` and CI, and run with the rest at commit e5001f1 (record 34).

The tests of the repairs are the patch `eco/repairs_3_3_tests.patch` of the
bench, and each fails on release 3.1. The RTL patches apply after those of
release 3.1 to a copy under `build/3v3`, and `flow/3v3/` runs the flow of
release 3.0 on it. Release 3.3 passes sign-off with +11.8 ps of setup and
+1.9 ps of hold, against +8.8 and +4.7 ps for release 3.1, at 92.0 mW
against 91.7 mW and 69.4% utilisation against 68.9% (record 33).

## Release 3.2

Release 3.2 adds the stuck-at test of the release 3.1 netlist: a STIL
pattern file, the test protocol and the coverage by class and structure
(`views/3.2`). The GDS, netlist, SPEF and the views of `views/3.1` stay byte
for byte. The project's own engine (`atpg/`, `make atpg`) reads the final
netlist, the chain file and the kit's Liberty, and writes 3,266 patterns
that take 8.314 ms per instance at 250 MHz shift. They reach 96.251% test
coverage and 89.267% fault coverage of 374,818 uncollapsed faults (288,969
collapsed), short of the 98% target, because the memory collars keep their
bypass and observe registers loading and the macros unseen while
`test_mode` is high (record 29). Every pattern, shifted through the 16
chains in an independent gate-level simulation of the netlist, gives the
expected values, and 500 injected faults agree with the engine's classes
(record 30).

## Release 3.1

Release 3.1 keeps a free of the ager's that meets a descriptor's free from
pausing the merge. In release 3.0 the merge pauses while the R_Key map's
release queue holds two frees, and a free of the ager's that meets a
completion's, a replacement's or a dropped command's free behind a queue
head held by an insert still paused it for one clock. Under a storm of stale
exchanges that cost 1 to 3 descriptors per 1,000 clocks (997 to 999 over
seeds 1 to 20), which a tap at line rate would have to buffer ahead of the
block. From release 3.1 the merge pauses at three frees, so two frees that
meet wait in the queue while the merge goes on. A third free behind the same
held head still pauses it, as the pipeline model showed (known weaknesses
below). The queue holds at most eight, its size, and a cancel reaches only
the first seven (interface specification, Merge). The storm passes 1,000
descriptors per 1,000 clocks at every seed from 1 to 20 and `ready` is
never low on both streams at once, with the rules of every unit, the
throughput and the latency of release 3.0 (record 25). The merge order can
differ from release 3.0's only where a head passes on its merge hold limit
in a clock that release 3.0 paused.

The base layers of release 3.0 are treated as made. The RTL change is the
patch `eco/release_pause_three.patch` and its tests the patch
`eco/release_pause_three_tests.patch`, which make applies to copies under
`build/3v1`. The ECO stage starts from the routed database of release 3.0
and moves seven pins of three nets beside the queue: a repair buffer that
carried the old pause to the merge now takes the third occupancy register,
and its local loads keep the second (`flow/3v1/eco.mk`, record 26). No cell
is added, removed, moved or resized, no spare is used, and only M2 to M7 and
V1 to V6 change. Every sign-off figure of release 3.0 holds, the BIST
status pins included.

## Release 3.0

Release 3.0 is release 2.1, with its spare cells, in a die of 189.00 by
94.50 um (17,860 um2, at most 17,895 allowed), so that each of the four
instances on a chip gives back 3,192 um2. It implements the release 1.1 RTL
at 833.33 ps with the same function, throughput and latency per clock, pin
edges and pin order, in its own build folder and settings (`flow/3v0/`), so
the builds of releases 1.0 to 2.1 stay byte for byte as released. It is a
new outline and not pin-compatible in position with release 2.1.

Both die and core are 2:1 (core 184.68 by 92.34 um). The macro pairs keep
their 12 um pin channels and stand 2 um apart back to back, so the west and
east bands keep about 32 um of width (34.5 um in release 2.1) and the central
band loses 8.6 um of height. The pins of release 2.1 keep their layers, pitch
and order, and each edge's group moves as one onto the shorter edges. The spare lattice is 10 um (66
groups), and the ECO stage and final reports read every port budget as
sign-off does. The design plan (section Area-recovery derivative) derives
the floorplan, record 21 gives the three floorplan trials, record 22 the
port budgets, and record 23 the layout and its sign-off.

![Global route congestion of the chosen floorplan, drawn by the open global router from the flow's global route DEF](doc/images/congestion_3_0.png)

## Release 2.1

Release 2.1 is release 2.0 with spare cells in its base layers, so that a fix
found after the base layers are made can be done on the metal layers alone.
It implements the same RTL at the same 833.33 ps, with the function,
throughput, latency, outline, pins and pin order of releases 1.1 and 2.0,
in its own build folder and settings (`flow/2v1/`), so the builds of
releases 1.0, 1.1 and 2.0 stay byte for byte as released.

It holds 96 spare groups (1,344 cells, 137.2 um2, 1.94% of the logic area),
each with two inverters, buffers, `NAND2` and `NOR2`, an `AOI21`, an
`OAI21`, an `XOR2`, a scan flop on the `clk` tree and its own tie cells, all
RVT and fixed, placed after the scan stitch so that no spare flop is on a
chain. Every logic cell lies within 17.93 um (x plus y) of a group's centre
and 19.63 um of its farthest cell. The spare table is `views/2.1/xcor_spares.csv`,
and the integration notes give the map and the metal-only ECO procedure,
which `make drill` runs on a test patch (record 19). The design plan
(section Spare cells and metal-only ECO) derives the groups, and records 17
to 20 give the runs.

![Spare groups of release 2.1 among the macros, with their 20 um reach](doc/images/spares_2_1.svg)

## Release 2.0

Release 2.0 is a new implementation of the release 1.1 RTL (`rtl/` with
`eco/ager_quiet.patch`), closed at 1.2 GHz (833.33 ps) at SS, 0.63 V, 100 C
with 5% OCV. It has the function, the throughput per clock, the latency in
clocks, the outline, the pins and the pin order of release 1.1, so a chip
can take either grade. The RTL is unchanged: the grade is closed by
implementation alone, in its own build folder, settings (`flow/1g2/`) and
constraints (`constraints/xcor_1g2_*`), so the release 1.0 and 1.1 builds
stay byte for byte as released.

The grade times `reg_clk` up to 20 ps early or late against `clk` at the
pins, balances the `reg_clk` registers to within 10 ps of the `clk`
registers after routing, bars the low-drive cells from the floorplan's
first repair on, repairs the `test_mode` tree that no mode times, and
clocks the two BIST status registers 43 ps early so that their 1.6 ns budget
fits the 1,667 ps `reg_clk` period. The design plan (section 1.2 GHz grade)
derives the margins, and records 14 to 16 give the runs.

## Release 1.1

Release 1.1 is a functional ECO on the routed layout of release 1.0. In
release 1.0 the ager took every slot that the descriptors left free of the
exchange table, whatever the map's release queue held. A run of stale mapped
exchanges could then keep the queue at its pause threshold and hold `ready`
low on both streams for up to about 512 clocks, which a tap at line rate
cannot afford. In release 1.1 the ager visits only while the release queue
is empty and none of its own visits is in flight, so its frees can no longer
hold the pause (interface specification, Ager and Merge).

The RTL of release 1.0 stays in `rtl/` as released. The change is the patch
`eco/ager_quiet.patch`, which make applies to a copy under `build/eco1/rtl`.
The layout stage starts from the routed database of release 1.0, brings in
the new logic cones of the 46 changed endpoints, removes the gates left dead,
places the new cells with every other cell locked and reroutes only the
touched nets. It adds no flop, moves no cell, and keeps the pins, pin order,
outline and scan chains (record
[runs/12_release_1_1.rst](runs/12_release_1_1.rst)).

## Targets and results

The release 1.0 and 1.1 figures come from commit e2f2e63 (record 12) and
were reproduced from an empty build folder at commit e1bc0c0 (record 13).
The release 2.0 figures come from the release run of commit df33e14 (record
16), and the release 2.1 figures from the release run of commit aa7d73d
(record 20). The release 3.0 figures come from its sign-off run (records 21
to 23), and the release run of commit fa1af9b rebuilt and signed off all
five releases from an empty build folder with the same figures (record 24).
The release 3.1 figures come from its storm sweeps and bench (record 25) and
its sign-off run (record 26), and the release run of commit a80b068 rebuilt
and signed off all six releases with the same figures (record 27), unless
the source column names another run. The release 3.2 figures come from the
engine run of record 29, which the release run of commit 3b79baf repeated
(record 31). The release 3.3 figures come from its sign-off run, its own
checks and its storm sweep (record 33).
Macro figures rest on the macro's typical-only view and are estimates.

| Target | Limit | Releases 1.0 and 1.1 | Release 2.0 | Release 2.1 | Release 3.0 | Release 3.1 | Release 3.3 | Source |
|---|---|---|---|---|---|---|---|---|
| Clock `clk` | 1.0625 GHz (941.18 ps), 2.0 to 3.3: 1.2 GHz (833.33 ps), at SS | setup +28.9 ps, hold +6.2 ps | setup +13.1 ps, hold +5.6 ps | setup +19.7 ps, hold +2.9 ps | setup +8.8 ps, hold +4.7 ps | setup +8.8 ps, hold +4.7 ps | setup +11.8 ps, hold +1.9 ps | sign-off slack |
| Modes | func, mbist, shift | all three at SS, TT and FF | all three at SS, TT and FF | all three at SS, TT and FF | all three at SS, TT and FF | all three at SS, TT and FF | all three at SS, TT and FF, the collar select timed in mbist | sign-off slack |
| `reg_clk` against `clk` | 2.0 to 3.3: 20 ps either way at the pins | exact alignment asked of the chip | timed with the 20 ps window | timed with the 20 ps window | timed with the 20 ps window | timed with the 20 ps window | timed with the 20 ps window | constraints, sign-off slack |
| `reg_clk` mean arrival | 2.0 to 3.3: within 10 ps of `clk` at SS and FF | +31.0 ps SS, +9.7 ps FF | +3.7 ps SS, +2.2 ps FF | +3.1 ps SS, -3.2 ps FF | +1.4 ps SS, +0.4 ps FF | +1.4 ps SS, +0.4 ps FF | +2.9 ps SS, +2.0 ps FF | `make check-clocks`, `make g2-checks`, `r30-checks`, `r31-checks` |
| Throughput, workload | 1,000 per 1,000 clocks | 1,000 | 1,000 (1.2 G descriptors per second) | 1,000 | 1,000 | 1,000 | 1,000 | bench workload run |
| Throughput, ager storm | at least 997 per 1,000, 3.1: 1,000 with `ready` never low on both streams | 1.0: 996, 1.1: 999 | 999 | 999 | 999 (997 to 999 at seeds 1 to 20) | 1,000 at seeds 1 to 20, both streams never held | 1,000 at seeds 1 to 20 in the workload, light and dense mixes, both streams never held | bench `ager_storm`, `make storm-sweep` |
| Completion to record | 13 clocks | 10, 13 at merge hold 3 | 10, 13 at merge hold 3 | 10, 13 at merge hold 3 | 10, 13 at merge hold 3 | 10, 13 at merge hold 3 | 10, 13 at merge hold 3 | bench latency run |
| Completion to record, descriptors ahead | 18 clocks (specification) | not checked | not checked | not checked | not checked | 18 | 18 | bench workload run |
| Synthesized cells | about 50,000 planned | 36,672 (1.0), 36,614 (1.1) | 37,898 | 37,898 | 37,898 | 37,469 (the patched RTL; the layout keeps the 3.0 cells) | 38,177 | sign-off size check, figure `synth_cells`: every cell of the synthesized netlist, macros aside (37,842 of them neither buffer nor tie cell, its `cells` item) |
| Placed cells, utilisation check |  | 43,958 (1.1) | 45,135 | 46,606 | 46,435 | 46,435 | 46,689 | `check-utilisation`: every cell of the final DEF but macros, taps and fill (spares and tie cells included) |
| Placed cells, cell check |  |  | 44,069 | 45,348 | 45,237 | 45,237 | 45,491 | `g2-check-cells`: every cell of the final database whose LEF class is plain CORE (tie cells, taps and fill aside; 1,152 and 792 spare gates and flops included) |
| Placed cells, spare check |  |  |  | 45,262 | 45,511 | 45,511 | 45,765 | spare check: as the utilisation check, spares aside |
| Outline, pins | 2:1, 53% start, die at most 21,053 um2; 2.0, 2.1: those of 1.1; 3.0: die at most 17,895 um2, pin order of 2.1; 3.1: base layers, pins and outline of 3.0; 3.3: outline, pins and pin order of 3.0 | die 204.12 x 103.14 um, 56.9% final | the same die, pins and pin order (0 changes), 57.4% final | the same die, pins and pin order (0 changes against 2.0), 58.1% final | die 189.00 x 94.50 um (17,860 um2), pin order of 2.1 (0 changes), 63.9% start, 68.9% final | those of 3.0 (0 changes), base layers unchanged, 68.9% final | those of 3.0 (0 changes), 69.4% final | sign-off frozen and goals, `check-utilisation` |
| Static IR drop | 3% per rail | 1.34% VDD, 1.71% VSS at 80.7 mW | 1.34% VDD, 1.94% VSS at 91.4 mW | 1.29% VDD, 1.94% VSS at 92.1 mW | 1.91% VDD, 1.44% VSS at 91.7 mW | 1.91% VDD, 1.44% VSS at 91.7 mW | 1.91% VDD, 1.55% VSS at 92.0 mW | sign-off ir and power |
| SLVT share | at most 35% | 3.1% final | 11.9% final | 11.4% final | 10.3% final | 10.3% final | 13.6% final | floorplan check, `g2-check-cells` |
| Barred low-drive cells | none (2.0 to 3.3) | 1,277 in 1.0 | 0 | 0 | 0 | 0 | 0 | `g2-check-cells` |
| Slew, capacitance at SS | 5% margin (2.0 to 3.3) | slew 318.3 of 320 ps | slew 226.5 of 320 ps (29.2%), load 51.4% margin | slew 257.5 of 320 ps (19.5%), load 59.9% margin | slew 249.0 of 320 ps (22.2%), load 49.5% margin | slew 249.0 of 320 ps (22.2%), load 49.5% margin | slew 226.0 of 320 ps (29.4%), load 45.5% margin | sign-off electrical, `g2-check-cells` |
| Scan chains | 16, within 10 flops | 632 to 633 flops, 6 lockup latches | 632 to 633 flops | 632 to 633 flops, no spare flop on them | 632 to 633 flops, no spare flop on them | 632 to 633 flops, no spare flop on them | 638 to 639 flops, no spare flop on them | `scan-chain-file`, `scan-sim` |
| MBIST length | under 3,000 clocks | 2,564 (`BIST_CYCLES`), 2,567 to `mbist_done` | the same (2.14 us) | the same | the same | the same | the same | `mbist-sim` |
| MBIST macros at once | at most 8 | 8 | 8 | 8 | 8 | 8 | 8 | `mbist-sim` |
| Known risk: table read data | same targets as the rest | PSN +431.6, R_Key +189.9, exchange +206.2 ps (1.0) | PSN +301.7, R_Key +126.5, exchange +142.9 ps | PSN +311.7, R_Key +121.2, exchange +145.3 ps | PSN +286.3, R_Key +135.4, exchange +147.3 ps | PSN +286.3, R_Key +135.7, exchange +147.3 ps | PSN +306.8, R_Key +135.2, exchange +142.3 ps | path classes |
| M7 reservation | a third of the tracks | 56.7% free, 42.0% in the worst region (1.1) | 56.9% free, 47.1% in the worst region | 57.9% free, 48.3% in the worst region | 55.5% free, 37.5% in the worst region | 55.3% free, 37.5% in the worst region | 53.8% free, 39.0% in the worst region | route usage |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | sign-off drc and lvs |
| Spare groups | 2.1 to 3.3: at least 48, 1% to 3% of logic area, every logic cell within 20 um | none | none | 96 groups, 1.94%, 17.93 um (19.63 um to a group's farthest cell) | 66 groups, 1.34%, 17.31 um (18.41 um) | 66 groups free, none used by the ECO | 66 groups, 1.32%, 16.88 um (17.98 um) | `r21-check-spares`, `r30-check-spares`, `r31-check-spares` |
| Status pins, flow against sign-off | within 5 ps (2.1, 3.0) | n/a | 14.5 ps setup, 8.1 ps hold | 0.3, 0.1 ps (status timing) | 0.2, 0.2 ps (port timing) | 0.2, 0.2 ps (port timing) | not compared; every restated port budget met (port timing) | records 18, 22 and 26 |
| Stuck-at test coverage (3.2) | at least 98% | n/a | n/a | n/a | n/a | 96.251% (89.267% fault coverage, 3,266 patterns, 8.314 ms), not met | no pattern set for this netlist | `make atpg`, record 29 |
| Coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | 100%, 100%, 29 of 30, 19 of 20 | the RTL of 1.1 | the RTL of 1.1 | the RTL of 1.1 | 100%, 100%, 29 of 30, 19 of 20 (patched RTL) | 100%, 100%, 29 of 30, 19 of 20 (patched RTL) | sign-off coverage and mutants |

Slack by mode and corner in the sign-off runs (ns):

| Mode | Release | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|---|
| func, mbist | 1.1 | +0.029 | +0.171 | +0.201 | +0.036 | +0.021 | +0.011 |
| func, mbist | 2.0 | +0.013 | +0.019 | +0.022 | +0.014 | +0.009 | +0.006 |
| func, mbist | 2.1 | +0.020 | +0.024 | +0.027 | +0.010 | +0.006 | +0.003 |
| func, mbist | 3.0 | +0.009 | +0.017 | +0.020 | +0.014 | +0.008 | +0.005 |
| func, mbist | 3.1 | +0.009 | +0.017 | +0.020 | +0.014 | +0.008 | +0.005 |
| func, mbist | 3.3 | +0.012 | +0.017 | +0.021 | +0.015 | +0.009 | +0.006 |
| shift | 1.1 | +1.600 | +1.834 | +1.878 | +0.022 | +0.013 | +0.006 |
| shift | 2.0 | +1.569 | +1.802 | +1.863 | +0.014 | +0.009 | +0.006 |
| shift | 2.1 | +1.576 | +1.809 | +1.863 | +0.010 | +0.006 | +0.003 |
| shift | 3.0 | +1.537 | +1.792 | +1.855 | +0.014 | +0.008 | +0.005 |
| shift | 3.1 | +1.536 | +1.791 | +1.855 | +0.014 | +0.008 | +0.005 |
| shift | 3.3 | +1.572 | +1.773 | +1.827 | +0.015 | +0.006 | +0.002 |

## RTL freeze

The RTL of release 1.0 is frozen at commit 62b99b0 with `FORWARD_DEPTH` 6
and 36,672 synthesized cells at its first synthesis, and it is locked. At 53%
starting utilisation that gives a core of 201.96 by 100.98 um (20,394 um2)
and a die of 204.12 by 103.14 um (21,053 um2), a sign-off goal of both
releases. The planned size of about 50,000 cells is corrected to about
37,000 synthesized cells (about 44,000 placed logic cells). Release 1.1
changes the RTL only by its patch.

## Status

Release 3.3 is signed off by `signoff/xcor_3v3.toml` (`xcor-3v3`) with the
limits of release 3.0: its sign-off run with the release bars gave SIGNOFF
PASS with nothing pending and its 15 faults caught (the three rules of
release 3.1 put back, the select held in mbist, and the layout checks' bad
cases), `[frozen]` found the outline, pins and pin order of release 3.0
unchanged, the five throughput goals of 1,000 per 1,000 clocks hold, and
every own check of its final design and the storm sweep passed (record 33).
These figures come from runs on the working tree of commit e5001f1, which
brings release 3.3 in. `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of e5001f1, with an empty build folder and an empty home folder,
gave SIGNOFF PASS for the six configurations of releases 1.0 to 3.1, every
own check, the storm sweep and the checks of the release 3.2 patterns, and
reproduced all 78 checksums of releases 1.0 to 3.2 in the release notes
(record 34). Its last part, release 3.3, had not ended when this was
committed, so release 3.3 rests on the sign-off run of record 33.

Release 3.2 adds the stuck-at patterns of the release 3.1 netlist, held by
the sign-off configuration of release 3.1 with their coverage view and two
planted faults (a flipped expected bit and the engine reading NAND2x1 as an
AND2, each caught by the gate-level check). The stuck-at test coverage of
96.251% is open against the 98% of the target (record 29). The gate-level
check of every pattern and 500 injected faults agree with the engine
(record 30), and the engine's unit tests run in CI. Release 3.2 is commit
3b79baf with the sign-off figure table of e57770a: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 3b79baf, with an empty build
folder and an empty home folder, gave SIGNOFF PASS for the five
configurations of releases 1.0 to 3.0 and failed `xcor-3v1` only because a
figure of the release 3.1 bench had no row in `runs/signoff.csv`. With the
row added (e57770a), `make signoff-3.1` in the same clone gave SIGNOFF PASS
for `xcor-3v1` with the release bars, its 15 faults caught, and every own
check of release 3.1 and of the patterns of release 3.2. All 78 checksums of
the release notes equal the rebuilt files, those of releases 1.0 to 3.1
unchanged (record 31).

Release 1.0 is commit 3c7bb36, release 1.1 is commit e2f2e63, release 2.0
is commit df33e14, release 2.1 is commit aa7d73d and release 3.0 is commit
fa1af9b. Release 3.1 is signed off by `signoff/xcor_3v1.toml` (`xcor-3v1`):
its sign-off run gave SIGNOFF PASS with nothing pending and its 13 faults
caught, `[frozen]` found no change to the base layers, pins, pin order,
outline and grid layers of release 3.0 (0 cells added, removed, resized or
moved, 3 nets rerouted), both goals of 1,000 per 1,000 clocks hold, and
every own check of its final design passed (record 26). The storm over
seeds 1 to 20 gives 1,000 at every seed on the release 3.1 RTL and 997 to
999 on that of release 3.0 (record 25). Release 3.1 is commit a80b068:
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it, with an
empty build folder and an empty home folder, gave SIGNOFF PASS for all six
configurations with the release bars and nothing pending, every own check
of the six final designs, the storm sweep, and all 75 checksums of the
release notes, those of releases 1.0 to 3.0 unchanged (record 27). The
later commits replay the pipeline model's traces in the bench and correct
the documents; their bench, coverage, mutants and gate-level runs pass, and
the full run was not repeated after them. The bench then came to hold every
workload completion to the specification's 18 clocks behind other
descriptors and a memory test with nothing ahead to 2,564 clocks (record
28); its bench, coverage and mutants pass, and its gate-level runs were not
repeated.

Release 3.0 is signed off by `signoff/xcor_3v0.toml` (`xcor-3v0`) with the
die goal of at most 17,895 um2 (17,860 um2, record 23), and `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of fa1af9b gave SIGNOFF PASS
for the five configurations of releases 1.0 to 3.0 (record 24). `make
drill` runs on the release 2.1 layout with the figures of record 19 (10
spares used, 23 nets rerouted, no cell added, moved or resized, router DRC
count 0), also after the release 3.1 changes to the ECO stage, which gave
the same DEF, GDS, netlist and SPEF byte for byte. The drill's sign-off
configuration (`signoff/xcor_2v1_drill.toml`) passed its logic, layout,
timing and decks checks on the drill's layout (record 19); it is a test of
the ECO procedure and is not a release. `signoff/pending` is empty, so it
is not kept. The block is flat, so its flat timing is its own timing.

The hand-off views are in `views/` for release 1.0 and in `views/1.1/`,
`views/2.0/`, `views/2.1/`, `views/3.0/`, `views/3.1/` and `views/3.3/` for the later releases (LEF,
Liberty at SS and FF, SDC per mode, pin order with coordinates, scan chains,
and from release 2.1 on the spare table). The GDS, the netlist and the SPEF
are rebuilt by `make handoff-views`, `make eco1-handoff-views`, `make
g2-handoff-views`, `make r21-spare-views`, `make r30-spare-views`, `make
r31-handoff-views` and `make r33-spare-views`, and
their checksums are in [doc/release_notes.rst](doc/release_notes.rst). The
integration notes are [doc/integration.rst](doc/integration.rst).

Known weaknesses, each open:

- The BIST status pins meet their 1.6 ns budget by an early clock branch,
  with the smallest margins of the grade (sign-off setup at SS and output
  hold at FF: release 2.0 +13.1 and +5.6 ps, release 2.1 +19.7 and +2.9 ps,
  release 3.0 +8.8 and +4.7 ps).
- The ECO stage and final reports of release 3.0 keep each output budget's
  reference register and ease it by the smaller of its two corners' gaps,
  since the layout tool's sessions hold one budget for both corners. They
  can read an output below sign-off by up to the difference of the gaps (24
  ps on the ready outputs of release 2.1, whose margins are large), and at
  most 2.2 ps above it. Only the port timing check restates every budget
  exactly (record 22). The flows of releases 2.0 and 2.1 still time the
  budgets from the reference register as a capture clock, as released.
- Release 3.0 starts at 63.9% utilisation, not the specified 53%, because its
  die limit sets the outline, and its own utilisation bound is 71% (the
  plan's start plus 7 points, the rule of release 1.0). Its central band
  ends at 70.0% fill. The number of hold buffers in each pin channel was not
  counted.
- In releases 3.0 and 3.1, 12 logic cells (14 in release 3.3) have only one complete spare group
  within the ECO stage's 30 um reach. The binding of spares has run only in
  the drill on release 2.1, since the release 3.1 change needed none.
- The congestion map of record 21 is drawn by the open global router run
  again on the flow's DEF, whose base for a tile's share differs from the
  flow's router, so the map shows where the routing is dense and the
  record's table gives the flow's figures.
- The metal-only ECO stage rests on random simulation to find changed
  endpoints and to check its patch (sign-off's equivalence check is the
  proof), maps gate by gate without minimising, stops on an existing
  register whose clock enable changes, and cannot change a value inside a
  wide multiplexer (a new register read bit took 144 spares). Its rewire
  without spares serves only a patch whose changed endpoints read one
  register or port in place of another. Its hold
  repair by spare buffers, the feedback select for a register whose enable
  has no clock gate, and the rewiring of a spare flop to the `reg_clk` tree
  have never run, and the drill's sign-off DRC sampled one window at the
  drill's cells in each of two draws.
- A spare flop that an ECO uses is a functional register off the scan
  chains, neither controlled nor observed in test. Near the die's edges and
  in the narrow channels between the macros only one spare group lies within
  20 um.
- Releases 1.0 and 1.1 ask the chip to align `clk` and `reg_clk` exactly at
  the pins. Release 2.0 tolerates 20 ps either way.
- In releases 1.0 and 1.1 `reg_clk` reaches its registers 31 ps after `clk`
  at SS on the routed design (bound 39 ps), one net's slew is 318.3 ps
  against the 320 ps limit, and the layout holds 1,277 cells of the barred
  low-drive kinds, placed by the floorplan stage's repair. Mending them
  would change the released layouts. Release 2.0 has none of the three.
- In releases 1.1 to 3.0 a free of the ager's can still meet a
  descriptor's free behind a queue head that an insert holds, which pauses
  the merge for one clock. Under a storm of stale exchanges this costs 1 to 3
  descriptors per 1,000 clocks (997 to 999 at seeds 1 to 20). Release 3.1
  removes it on metal and needs no new base layers.
- Releases 3.1 and 3.2 pause the merge under ordinary traffic, because
  their inserts and frees meet on way 0 (991 to 997 descriptors in the worst
  1,000 clocks of sustained small I/Os). Release 3.3 mends it in new base
  layers. Release 3.3 still pauses the merge while six frees wait, which a
  run of replacements whose only free way is the head's reaches (the
  bench's depth case, 14 clocks). No storm seed from 1 to 20 and no run of
  small I/Os showed a pause, but that is measured, not guaranteed.
- A free names its way number in every set, and the queue as it stands in
  the clock of a lookup counts, the head written in that clock included, so
  an insert can fall back to a way that the next head names. This costs
  throughput only.
- The release queue of releases 1.1 to 3.0 never uses its eighth entry, and
  releases 3.1 and 3.3 fill their last entry only after the last insert
  that could cancel it, so the cancel of the last entry is unreachable. The
  cancel of a free in the clock it arrives never fired in any run.
- The memory test's run length was stated as at most 2,590 clocks since
  release 1.0. The specification now holds every release to 2,620 clocks
  with `rec_tready` high, within the 3,000 of the requirements, and derives
  2,605 for release 3.3 and 2,612 for releases 1.0 to 3.0. The bench's
  longest run behind traffic is 2,601 clocks on release 3.3, which it holds
  to 2,605, and 2,596 on release 3.1. The 2,612 of releases 1.0 to 3.0 rests
  on an abstract model of the review, not on a run (design review, Release
  3.3 repairs). The gate-level memory test simulation holds `BIST_CYCLES` to
  2,564 (record 31).
- The collar select of releases 1.0 to 3.2 is held by case analysis in
  both at-speed modes, so its switch at a reset and at the start and end of
  a memory test was never signed off at speed. On the layouts of releases
  2.0 to 3.1 it misses setup at SS by 30 to 57 ps by the flow's
  parasitics, which could fail a good die's memory test at the slow corner;
  releases 1.0 and 1.1 meet it (record 32). Release 3.3 meets it with
  +28.5 ps, the smallest margin of its mbist paths, since nothing before
  the clock tree stage sees it.
- Release 3.3 has no stuck-at pattern set of its own. The patterns of
  release 3.2 test the release 3.1 netlist.
- The reference model bounds an aged record's event time only from above,
  so only the bench's `ager_slot_time` cases check N exactly. They cover N
  across a core reset and a memory test, but not a stream that restarts at
  timestamp 0 after a reset, where a copy of the RTL that keeps the
  exchange table's N through the reset was not caught.
- The runs `psn,mbist_traffic` and `ager_storm` use about 193,000 of their
  200,000-clock watchdog.
- The release 3.1 ECO moved the merge pause onto a register that drives
  five more loads, so that path lost 35.6 ps at SS (161.3 ps left). The ECO
  stage's hold repair with spare buffers and its binding of spares have
  still not run on release 3.0 or 3.1, and sign-off's DRC deck sampled 38 of
  190 windows without a check that one covers the rerouted nets.
- A completion with descriptors ahead of it takes up to 18 clocks to its
  record (interface specification, Latency and order), and the workload run
  holds every completion without backpressure to that bound, which it
  reaches. The bench cannot see a merge pause at the ports and counts a clock
  with `ready` low on both streams instead, which stands for a pause only
  while both streams offer in every clock, as they do there. No run reaches
  the bound's extra clocks for a pause or for an older i2t descriptor
  accepted later. The bench's uncontended latency figure still includes
  completions with t2i descriptors ahead (up to 15 clocks in the workload),
  and the 13-clock assertion of the latency run rests on that label.
- The 13-clock record limit of the requirements holds for a completion
  without contention. While both streams offer in every clock, the input
  buffers stay full and 1,656 of the workload's 1,681 completions take 18
  clocks, longer than the trigger block's capture ring holds.
- The release 1.1 ECO copies the new cones whole instead of reusing nets
  that compute the same function, so it adds 221 cells where a smaller patch
  might do.
- Survivors of the mutant draws change no output at the ports in functional
  and memory-test operation, by reading of the RTL and traces. Two change
  the collar bypass word only in the first clock after `test_mode` rises;
  the capture-mode case of the registers run cannot time a lookup to that
  clock from the ports, so they survive.
- The pipeline model is small (one exchange set of two ways, the release
  queue of its release, four descriptors) and cannot show the long pause of
  release 1.0. At that size the queue holds at most two frees, so the
  release 3.1 pause is taken only in a larger setting whose full run (436 s)
  is left out of `make model`, and the queue bound and cancel limit are
  checked well short of where they bind. Under the rules of release 3.3 the
  queue holds at most one free there (two with every R_Key in one map set)
  and the merge never pauses, also in the larger setting run by hand (about
  410 s). Two inserts in a row into other sets, each finding its only free
  way named by the same held head while frees arrive, would bring the queue
  to three; no setting has the sets and frees to reach it.
- The equivalence checks hold `scan_en` at 0. Shift mode is covered by the
  scan shift simulation, which checks function, not timing.
- The sign-off DRC deck samples 47 of the 231 windows in a run. Seven draws
  of release 1.0 covered different windows, all clean, and releases 2.0 and
  2.1 have the draws of their own sign-off runs only.
- The stuck-at test coverage is 96.251%, against the 98% of the target
  (record 29). Of the 12,061 faults untestable under the protocol, 6,592 sit
  in the collars' bypass and observe registers and fail flags, 2,836 on the
  macro read data side of the bypass muxes and 2,360 in logic that reaches
  only the macros. Three attempts on the engine left every fault decided, so
  the limit is the design's test structure. One control point per collar
  (16 scan flops and 16 AND2 cells) would recover up to 6,029 faults, to
  about 97.98%; release 3.2 makes no design change.
- The engine does not simulate shift, so the 474 clock gate test inputs
  stuck at 0, which change only shift, count as not detected. Lockup latches
  and spare flops are unknown in capture, which turns a few detections into
  possible ones.
- The memory test reads the macros through the bypass muxes, but the stuck-at
  figures do not count what it covers.
- The injected fault check starts its flops from random values, not from X,
  and loads the patterns after the first into the flops directly, so it sees
  a scan path fault only in the chain test and the first pattern. It draws
  500 of the 374,818 faults. No STIL reader other than the project's own has
  read the pattern file.
- The grade's cell check reads the timer's limits and applies no library
  default to input pins, so the macro inputs are not held to a slew bound by
  it (the sign-off electrical check reads them).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: lock, testbench, coverage and mutants of releases 1.0, 1.1, 3.1 and 3.3, the bench of release 2.0, the flow of releases 1.0, 2.0, 2.1, 3.0 and 3.3 through placement, floorplan checks, the spare checks, early sign-off and equivalence, and the stuck-at engine's unit tests |
| `make bench` | Lock, design, testbench, coverage and mutants checks of the sign-off command |
| `make place`, `make final`, `make eco` | The flow through placement, through the final report, and the ECO stage on the routed design |
| `make eco-case` | The ECO on a copy of the routed design with its worst paths slowed |
| `make signoff` | Release 1.0 to GDS, its views, its sign-off run and own checks, then the ECO of release 1.1, releases 2.0, 2.1, 3.0 and 3.3, each with its own (`signoff-1.0` to `signoff-3.3`); `make signoff-3.1` runs the ECO of release 3.1 and the patterns of release 3.2 |
| `make bench-1.1`, `make storm-1v0` | The sign-off bench of the patched RTL, and the ager storm on the release 1.0 RTL |
| `make eco1-rtl`, `eco1-synth`, `eco1-layout` | The patched RTL, its synthesis and the layout ECO from the release 1.0 routed design |
| `make eco1-checks`, `eco1-sims`, `eco1-equiv`, `eco1-handoff-views` | The own checks, gate-level simulations, equivalence and views of release 1.1 |
| `make check-floorplan`, `check-utilisation`, `check-clocks` | Floorplan and scan targets, utilisation, clock insertion and skew |
| `make scan-sim`, `reset-sim`, `mbist-sim`, `mbist-sim-faults` | Gate-level simulations of the final netlist |
| `make handoff-views`, `pin-order`, `scan-chain-file` | The hand-off views, the pin order table and the scan chain file |
| `make route-usage`, `path-classes`, `pictures`, `congestion-picture` | Routing resources, setup slack by path class, layout pictures, the global route congestion map of a DEF |
| `make g2-place`, `g2-final`, `g2-handoff-views` | Release 2.0 through placement, through the ECO stage, and its views |
| `make g2-checks`, `g2-sims`, `g2-equiv` | The own checks, gate-level simulations and equivalence of release 2.0 |
| `make r21-place`, `r21-final`, `r21-spare-views` | Release 2.1 (any `g2-` target as `r21-`, in `build/2v1`), and its views with the spare table |
| `make r21-check-spares`, `r21-spare-cases`, `r21-status-timing` | The spare check, its bad cases, and the BIST status pin timing as sign-off reads it |
| `make r30-grt`, `r30-final`, `r30-spare-views` | Release 3.0 (any `g2-` target as `r30-`, in `build/3v0`) through global route, through the ECO stage, and its views with the spare table |
| `make r30-checks`, `r30-check-spares`, `r30-port-timing` | The own checks, the spare check, and every port group timed as sign-off reads it, one corner and mode a session |
| `scripts/region_fill.py DEF`, `scripts/port_group_slack.py DIR` | Cell fill by floorplan region, and the worst port slack by group from a sign-off run's timing folder |
| `make drill`, `drill-signoff` | The metal-only ECO drill on the release 2.1 routed design, and its sign-off run |
| `make r31-rtl`, `r31-tb`, `r31-patch`, `r31-final`, `r31-handoff-views` | Release 3.1: the patched RTL and bench, the pin moves found on the release 3.0 routed design, the ECO stage, and its views with the spare table |
| `make r31-checks`, `r31-sims`, `r31-equiv`, `r31-check-spares`, `r31-port-timing`, `r31-masks` | The own checks of release 3.0 on the release 3.1 layout, its equivalence with the patched RTL, and the GDS layers that differ from release 3.0 |
| `make bench-3.1`, `make storm-sweep STORM_RELEASE=3.1` (or `3.0`) | The sign-off bench, coverage and mutants of the patched RTL, and the ager storm over seeds 1 to 20 against a release's bars |
| `make r33-rtl`, `r33-tb`, `r33-final`, `r33-spare-views`, `bench-3.3` | Release 3.3: the patched RTL and bench, the layout through the final report (any `g2-` target as `r33-`, in `build/3v3`), its views with the spare table, and its bench, coverage and mutants |
| `make r33-select-timing`, `select-timing` | The collar select timed at speed on the release 3.3 layout with its mbist constraints, and on the layouts of releases 1.0 to 3.1 with the select freed |
| `make storm-sweep STORM_RELEASE=3.3` | The ager storm over seeds 1 to 20 with the workload, light and dense mixes |
| `make model` | The Murphi models (outside CI, about 50 minutes on 4 threads; the longest setting took 163 s on an idle machine) |
| `make atpg`, `atpg-views`, `atpg-stil` | Release 3.2: the stuck-at patterns and fault classes of the release 3.1 netlist, the coverage view, and the STIL file |
| `make atpg-sim`, `atpg-faults`, `atpg-unit` | The gate-level check of every pattern, the injected fault check, and the engine's unit tests on small circuits |

The project needs the sign-off command `signoff`, which judges every check,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, Yosys, rumur, and g++ with the CaDiCaL SAT library
(Debian's `libcadical-dev`) for the stuck-at engine. The synthesis, layout, simulation and
equivalence tools and the steps that each runs are listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a scratch
folder if you want builds outside the checkout.

The specification is [doc/interface.rst](doc/interface.rst), the design plan
[doc/plan.rst](doc/plan.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the integration notes
[doc/integration.rst](doc/integration.rst) and the release notes
[doc/release_notes.rst](doc/release_notes.rst). Run records are in `runs/`.
