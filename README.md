# Piave-XCOR

Piave-XCOR is the RoCEv2 NVMe-oF exchange correlator of one 400GbE tap in a
storage protocol analyzer. It merges the parsed descriptors of both link
directions by timestamp, checks each against its queue pair's PSN window,
ties RDMA transfers to their NVMe command through an R_Key map, and emits one
256-bit AXI4-Stream record per exchange with its latencies and bytes moved. It
is a flat ASAP7 block of about 36,600 synthesized cells and sixteen 1R1W
128x64 SRAM macros, with memory BIST and scan, closed at 1.0625 GHz in the
func, mbist and shift modes. This is release 1.1.

![Routed layout, cells coloured by unit, macro pairs labelled by table](doc/images/layout.png)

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

Every figure comes from commit e2f2e63, rebuilt from a clean checkout by
`make signoff SIGNOFF_FLAGS=--release`, which signs off release 1.0 and then
release 1.1 (record 12), unless the source column names another run. Later
commits change only documents, run records and comments. Macro figures rest on the
macro's typical-only view and are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Clock `clk` | 1.0625 GHz (941.18 ps) at SS | setup +28.9 ps, hold +6.2 ps | setup +28.9 ps, hold +6.2 ps | sign-off slack, record 12 |
| Modes | func, mbist, shift | all three at SS, TT and FF | all three at SS, TT and FF | sign-off slack, record 12 |
| Throughput, workload | 1,000 per 1,000 clocks | 1,000 | 1,000 | bench workload run |
| Throughput, ager storm | at least 997 per 1,000 (specification) | 996, `ready` low 4 clocks | 999, `ready` low 1 clock | bench `ager_storm`, `make storm-1v0`, record 12 |
| Completion to record | 13 clocks | 10, 13 at merge hold 3 | 10, 13 at merge hold 3 | bench latency run |
| Release queue depth | 8 entries | 7 reached | 7 reached | bench collisions run, record 12 |
| Cells | about 50,000 planned | 36,672 synthesized, 43,792 placed logic cells | 221 added, 55 removed: 43,958 placed logic cells | synthesis, `make check-utilisation`, sign-off frozen |
| Outline | 2:1, 53% start, die at most 21,053 um2 | die 204.12 x 103.14 um, 56.8% final | unchanged, 56.9% final | flow, `make check-utilisation`, sign-off goals |
| ECO | no start cell moved | n/a | 0 moved, 0 resized, 476 nets rerouted | sign-off frozen, record 12 |
| Static IR drop | 3% per rail | 1.34% VDD, 1.71% VSS at 80.7 mW | 1.34% VDD, 1.71% VSS at 80.7 mW | sign-off ir, record 12 |
| SLVT share | at most 35% | 3.1% final | 3.1% final | floorplan check, record 12 |
| Scan chains | 16, within 10 flops | 632 to 633 flops, 6 lockup latches | unchanged | `make scan-chain-file`, `scan-sim` |
| MBIST length | under 3,000 clocks | 2,564 (`BIST_CYCLES`), 2,567 to `mbist_done` | the same | `make mbist-sim`, record 10 and 12 |
| MBIST macros at once | at most 8 | 8 | 8 | `make mbist-sim` |
| Known risk: table read data | same targets as the rest | PSN +431.6, R_Key +189.9, exchange +206.2 ps | not rerun | `make path-classes`, record 09 |
| M7 reservation | a third of the tracks | 56.8% free, 41.6% in the worst region | 56.7% free, 42.0% in the worst region | `make route-usage`, record 12 |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass | sign-off drc and lvs, record 12 |
| Coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | 100%, 100%, 29 of 30, 19 of 20 | 100%, 100%, 29 of 30, 19 of 20; seeds 1 to 4 27 or 28 of 30 | sign-off coverage and mutants, record 12 |

Slack by mode and corner in the release 1.1 sign-off run (ns):

| Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|
| func | +0.029 | +0.171 | +0.201 | +0.036 | +0.021 | +0.011 |
| mbist | +0.029 | +0.171 | +0.201 | +0.036 | +0.021 | +0.011 |
| shift | +1.600 | +1.834 | +1.878 | +0.022 | +0.013 | +0.006 |

## RTL freeze

The RTL of release 1.0 is frozen at commit 62b99b0 with `FORWARD_DEPTH` 6
and 36,672 synthesized cells at its first synthesis, and it is locked. At 53%
starting utilisation that gives a core of 201.96 by 100.98 um (20,394 um2)
and a die of 204.12 by 103.14 um (21,053 um2), a sign-off goal of both
releases. The planned size of about 50,000 cells is corrected to about
37,000 synthesized cells (about 44,000 placed logic cells). Release 1.1
changes the RTL only by its patch.

## Status

Release 1.0 is commit 3c7bb36 and release 1.1 is commit e2f2e63. `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of e2f2e63, run after CI
in the same build folder, gave SIGNOFF
PASS for both configurations, `signoff/xcor.toml` (release 1.0) and
`signoff/xcor_eco1.toml` (release 1.1), with the release bars and nothing
pending, and every own check of both final designs passed (record 12).
`signoff/pending` is empty, so it is not kept. The block is flat, so its
flat timing is its own timing.

The hand-off views are in `views/` for release 1.0 and in `views/1.1/` for
release 1.1 (LEF, Liberty at SS and FF, SDC per mode, pin order, scan
chains). The GDS, the netlist and the SPEF are rebuilt by `make
handoff-views` and `make eco1-handoff-views`, and their checksums are in
[doc/release_notes.rst](doc/release_notes.rst). The integration notes are
[doc/integration.rst](doc/integration.rst).

Known weaknesses, each open:

- A free of the ager's can still meet a descriptor's free behind a queue
  head that an insert holds, which pauses the merge for one clock. Under a
  storm of stale exchanges this costs 1 to 3 descriptors per 1,000 clocks
  (seeds 1 to 11), so the storm figure is 997 and not 1,000.
- The release queue never uses its eighth entry, and its seventh is filled
  only after the last insert that could cancel it, so the cancel of entries 6
  and 7 is unreachable. The cancel of a free in the clock it arrives never
  fired in any run.
- The ECO copies the new cones whole instead of reusing nets that compute the
  same function, so it adds 221 cells where a smaller patch might do.
- Survivors of the mutant draws change no output at the ports in functional
  and memory-test operation, by reading of the RTL and traces. Two change
  the collar bypass word only in the first clock after `test_mode` rises;
  the capture-mode case of the registers run cannot time a lookup to that
  clock from the ports, so they survive.
- The pipeline model is small (one exchange set of two ways, a four-entry
  queue, four descriptors) and cannot show the long pause of release 1.0.
- `reg_clk` reaches its registers 31 ps after `clk` at SS on the routed
  design (bound 39 ps), although the tree was balanced within 8 ps on placed
  parasitics. The worst setup path, a control register to the PSN check,
  pays for it.
- The equivalence checks hold `scan_en` at 0. Shift mode is covered by the
  scan shift simulation, which checks function, not timing.
- The sign-off DRC deck samples 47 of the 231 windows in a run. Seven draws
  of release 1.0 (the sign-off run and seeds 1 to 6) covered different
  windows, all clean.
- No ATPG pattern set or fault coverage figure is delivered.
- The slow-corner slew of one net is 318.3 ps against the 320 ps limit, and
  the shift hold margin at FF is 6.2 ps.
- The release 1.0 layout holds 1,277 cells of the low-drive kinds that the
  flow's don't-use list names (1,008 of them `INVxp33`). They come from the
  floorplan stage's timing repair, which runs before the stock scripts apply
  the list (global placement, resizing, the clock tree and global routing
  do). Mending it would change the released layout, so it is left for a new
  implementation. The ECO bars them for its own cells.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: lock, testbench, coverage and mutants of both releases, flow through placement, floorplan check, early sign-off, equivalence |
| `make bench` | Lock, design, testbench, coverage and mutants checks of the sign-off command |
| `make place`, `make final`, `make eco` | The flow through placement, through the final report, and the ECO stage on the routed design |
| `make eco-case` | The ECO on a copy of the routed design with its worst paths slowed |
| `make signoff` | Release 1.0 to GDS, its views, its sign-off run and own checks, then the ECO of release 1.1 with its own (`signoff-1.0`, `signoff-1.1`) |
| `make bench-1.1`, `make storm-1v0` | The sign-off bench of the patched RTL, and the ager storm on the release 1.0 RTL |
| `make eco1-rtl`, `eco1-synth`, `eco1-layout` | The patched RTL, its synthesis and the layout ECO from the release 1.0 routed design |
| `make eco1-checks`, `eco1-sims`, `eco1-equiv`, `eco1-handoff-views` | The own checks, gate-level simulations, equivalence and views of release 1.1 |
| `make check-floorplan`, `check-utilisation`, `check-clocks` | Floorplan and scan targets, utilisation, clock insertion and skew |
| `make scan-sim`, `reset-sim`, `mbist-sim`, `mbist-sim-faults` | Gate-level simulations of the final netlist |
| `make handoff-views`, `pin-order`, `scan-chain-file` | The hand-off views, the pin order table and the scan chain file |
| `make route-usage`, `path-classes`, `pictures` | Routing resources, setup slack by path class, layout pictures |
| `make model` | The Murphi models (outside CI, about 24 minutes on 4 threads; no setting runs past 5) |

The project needs the sign-off command `signoff`, which judges every check,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, Yosys and rumur. The synthesis, layout, simulation and
equivalence tools and the steps that each runs are listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a scratch
folder if you want builds outside the checkout.

The specification is [doc/interface.rst](doc/interface.rst), the design plan
[doc/plan.rst](doc/plan.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the integration notes
[doc/integration.rst](doc/integration.rst) and the release notes
[doc/release_notes.rst](doc/release_notes.rst). Run records are in `runs/`.
