# Piave-XCOR

Piave-XCOR is the RoCEv2 NVMe-oF exchange correlator of one 400GbE tap in a
storage protocol analyzer. It merges the parsed descriptors of both link
directions by timestamp, checks each against its queue pair's PSN window,
ties RDMA transfers to their NVMe command through an R_Key map, and emits one
256-bit AXI4-Stream record per exchange with its latencies and bytes moved. It
is a flat ASAP7 block of 36,672 synthesized cells and sixteen 1R1W 128x64 SRAM
macros, with memory BIST and scan, closed at 1.0625 GHz in the func, mbist
and shift modes. This is release 1.0.

![Routed layout, cells coloured by unit, macro pairs labelled by table](doc/images/layout.png)

## Targets and results

Every figure comes from commit 3c7bb36, release 1.0, rebuilt from a clean
checkout by `make signoff` (record
[runs/11_release_signoff.rst](runs/11_release_signoff.rst)), unless the
source column names another run; those runs were made on the same RTL and
flow. Later commits change only the documents and run records. Macro figures rest on the macro's
typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk` | 1.0625 GHz (941.18 ps) at SS | setup slack +28.9 ps, hold +6.2 ps, every mode and corner | sign-off slack, record 11 |
| Modes | func, mbist, shift | all three timed at SS, TT and FF | sign-off slack, record 11 |
| Placed timing, slow corner | judged before routing | WNS +45.0 ps, TNS 0 (ideal clocks); global route +32.9 ps, no overflow | flow, record 07 |
| Cells | about 50,000 planned | 36,672 synthesized (10,123 registers); placed: 43,792 logic cells, 5,608 taps, 16 macros, and 53,023 fillers apart | synthesis and `make check-utilisation`, record 07 |
| `FORWARD_DEPTH` | 2 to 6, plan 4 | 6; 2 to 5 still build | RTL, record 06 |
| Throughput | 1,000 per 1,000 clocks | 1,000 at `FORWARD_DEPTH` 6 | bench workload run |
| Completion to record | 13 clocks | 10 clocks, 13 at merge hold 3 behind a lone head | bench latency run |
| Outline | 2:1, 53% start | core 201.96 x 100.98 um, die 204.12 x 103.14 um (21,053 um2), 53.0% at floorplan, 56.8% final | flow and `make check-utilisation`, record 07 |
| Static IR drop | 3% per rail | 1.34% VDD, 1.71% VSS at 80.7 mW | sign-off ir, record 11 |
| SLVT share | at most 35% | 3.1% of the final cells (4.9% placed) | flow final report and floorplan check, record 07 |
| Scan chains | 16, within 10 flops | 16 chains of 632 to 633 flops, 6 lockup latches | floorplan check, `make scan-chain-file`, record 08 |
| MBIST length | under 3,000 clocks | 2,564 (`BIST_CYCLES`), 2,567 from the start write to `mbist_done` on the routed netlist | `make mbist-sim`, record 10 |
| MBIST macros at once | at most 8 | 8 in the sweep and the test | `make mbist-sim`, record 10 |
| Known risk: table read data | same targets as the rest | PSN +431.6 ps, R_Key +189.9 ps, exchange +206.2 ps at SS in func and mbist | `make path-classes`, record 09 |
| M7 reservation | a third of the tracks | 1,053 of 3,156 tracks blocked; 56.8% free when routed, 41.6% in the worst region | floorplan check, `make route-usage`, record 08 |
| DRC, LVS | no class beyond a stock block's | pass, pass (deck on 47 of 231 windows a run, 7 draws) | sign-off drc and lvs, record 08 |
| Coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | 99.4% and 99.1%, 29 of 30 and 19 of 20; 27 of 30 on seeds 1 to 4 | sign-off coverage and mutants, record 08 |

Slack by mode and corner in the sign-off run (ns):

| Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|
| func | +0.029 | +0.171 | +0.230 | +0.036 | +0.021 | +0.011 |
| mbist | +0.029 | +0.171 | +0.230 | +0.036 | +0.021 | +0.011 |
| shift | +1.599 | +1.834 | +1.878 | +0.021 | +0.013 | +0.006 |

## RTL freeze

The RTL is frozen at commit 62b99b0, with `FORWARD_DEPTH` 6 and 36,672
synthesized cells at its first synthesis. At 53% starting utilisation that
gives a core of 201.96 by 100.98 um (20,394 um2) and a die of 204.12 by
103.14 um (21,053 um2). The die area is a sign-off goal from here on. The
planned size of about 50,000 cells is corrected to about 37,000 synthesized
cells (about 44,000 placed logic cells): the largest forwarding window of the
accepted range is used, and no other parameter adds function. Later RTL
changes need a reason from a report, a review or a failing test.

## Status

Release 1.0 is commit 3c7bb36, and it is signed off: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of it gave SIGNOFF PASS with
the release bars and nothing pending (record 11). The project's own checks of the final
design passed in the same run. `signoff/pending` is empty, so it is not kept.
The block is flat, so its flat timing is its own timing.

The hand-off views are in `views/` (LEF, Liberty at SS and FF, SDC per mode,
pin order, scan chains). The GDS, the netlist and the SPEF are rebuilt by
`make handoff-views` and their checksums are in
[doc/release_notes.rst](doc/release_notes.rst). The integration notes are
[doc/integration.rst](doc/integration.rst).

A completion accepted ahead of a gap in the target's PSNs closes its
exchange before the late data. This is settled as a limit of a passive tap
with a 13-clock record latency, and the interface specification (Limits of
the correlation) says what the block would have to hold, and for how long, to
do better. A command that reuses its own command ID and R_Key now keeps its
map entry, so its data is matched.

Known weaknesses, each open:

- The protocol models mark a map entry shared when a second command ID
  meets it, and then set `no_map` on the owner for data that hits it. The RTL
  has no such mark and credits the owner, as the specification states. The
  models therefore check a rule that the RTL lacks for hosts that break the
  distinct R_Key rule.
- A run of ager retirements of mapped exchanges keeps the release queue
  above its pause threshold, and can hold the inputs closed for up to about
  512 clocks. The specification states it; the design was not changed.
- The release queue never uses its eighth entry, and no test reaches the
  cancel of entries 6 and 7.
- Mutants that survive on some draws change no output at the ports (history
  entries that the macro read already covers at depth 6, power and scan
  only logic); each is listed in record 08.
- `reg_clk` reaches its registers 31 ps after `clk` at SS on the routed
  design (bound 39 ps), although the tree was balanced within 8 ps on placed
  parasitics. The worst setup path, a control register to the PSN check,
  pays for it.
- The equivalence check holds `scan_en` at 0. Shift mode is covered by the
  scan shift simulation, which checks function, not timing.
- The sign-off DRC deck samples 47 of the 231 windows in a run. Seven draws
  (the sign-off run and seeds 1 to 6) covered different windows, all clean.
- No ATPG pattern set or fault coverage figure is delivered.
- The slow-corner slew of one net is 318.2 ps against the 320 ps limit.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: lock, testbench, coverage and mutants, flow through placement, floorplan check, early sign-off, equivalence |
| `make bench` | Lock, design, testbench, coverage and mutants checks of the sign-off command |
| `make place`, `make final`, `make eco` | The flow through placement, through the final report, and the ECO stage on the routed design |
| `make eco-case` | The ECO on a copy of the routed design with its worst paths slowed |
| `make signoff` | The flow to GDS, the views, the full sign-off run and every own check of the final design |
| `make check-floorplan`, `check-utilisation`, `check-clocks` | Floorplan and scan targets, utilisation, clock insertion and skew |
| `make scan-sim`, `reset-sim`, `mbist-sim`, `mbist-sim-faults` | Gate-level simulations of the final netlist |
| `make handoff-views`, `pin-order`, `scan-chain-file` | The hand-off views, the pin order table and the scan chain file |
| `make route-usage`, `path-classes`, `pictures` | Routing resources, setup slack by path class, layout pictures |
| `make model` | The Murphi models (outside CI, about 13 minutes; no setting runs past 5) |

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
