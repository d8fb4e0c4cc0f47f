# Piave-XCOR

Piave-XCOR is the RoCEv2 NVMe-oF exchange correlator of one 400GbE tap in a
storage protocol analyzer. It merges the parsed descriptors of both link
directions by timestamp, checks each against its queue pair's PSN window,
ties RDMA transfers to their NVMe command through an R_Key map, and emits one
256-bit AXI4-Stream record per exchange with its latencies and bytes moved. It
is a flat ASAP7 block of about 33,000 synthesized cells and sixteen 1R1W 128x64 SRAM
macros, with memory BIST and scan, for 1.0625 GHz in the func, mbist and shift
modes.

![Placed layout](doc/images/layout.png)

## Targets and results

Figures come from commit 3d4cf52 and were reproduced from a clean checkout of
685ea15: the full sign-off run (`make signoff`, records
[runs/04_first_signoff.rst](runs/04_first_signoff.rst) and
[runs/05_clean_signoff.rst](runs/05_clean_signoff.rst)) and the flow's
own reports ([runs/README.rst](runs/README.rst)). Macro figures rest on the
macro's typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Placed timing, slow corner | WNS no worse than -47 ps | WNS +37.95 ps, TNS 0 (ideal clocks) | flow detailed placement report, record 01 |
| Clock `clk` | 1.0625 GHz (941.18 ps) | setup slack +30.1 ps, hold +10.4 ps, every mode and corner | sign-off slack |
| Modes | func, mbist, shift | all three timed at SS, TT, FF | sign-off slack |
| Cells | about 50,000 planned | 32,655 synthesized, 39,261 placed with taps and fill | sign-off size, placement |
| `FORWARD_DEPTH` | 2 to 6, plan 4 | 3 (no stall); 2 gives 32,052 cells, 6 gives 36,491 | synthesis at each value |
| Throughput | 1,000 per 1,000 clocks | 1,000 (597 at `FORWARD_DEPTH` 2) | bench workload run |
| Completion to record | 13 clocks | 10 clocks, 13 at merge hold 3 behind a lone head | bench latency run |
| Outline | 2:1, 53% start | core 196.56 x 98.28 um, die 19,959 um2, 52.8% at floorplan, 56.5% final | flow, sign-off placement |
| Static IR drop | 3% | 1.89% VDD, 1.15% VSS at 80.7 mW | sign-off ir |
| SLVT share | 35% | 5.5% | flow final stage |
| Scan chains | 16, within 10 flops | 16 chains of 580 to 581 flops | floorplan check |
| MBIST length | under 3,000 clocks | 2,564 idle, 2,574 with traffic in flight | bench mbist run |
| DRC, LVS | no marker | pass, pass | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 | pass, pass | sign-off coverage, mutants |


Slack by mode and corner in the full sign-off run (ns):

| Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|
| func | +0.030 | +0.174 | +0.201 | +0.040 | +0.024 | +0.012 |
| mbist | +0.030 | +0.174 | +0.201 | +0.040 | +0.024 | +0.012 |
| shift | +1.539 | +1.768 | +1.830 | +0.032 | +0.020 | +0.010 |

DRC gives 0 markers beyond the stock ones and LVS 0 opens, shorts or port
faults. Power on the workload is 80.7 mW, 62.6 mW of it in the macros.

## RTL freeze

The RTL is frozen at commit a18570a (the last change under `rtl/`), with
32,655 synthesized cells. At 53% starting utilisation that gives a die of
198.72 by 100.44 um (19,959 um2) and a core of 196.56 by 98.28 um. Later RTL
changes need a reason from a report, a review or a failing test.

## Status

The design is signed off. `make signoff` on a clean checkout of commit
685ea15 rebuilt the block to GDS and gave SIGNOFF PASS (29 checks passed,
none open), and the project's own checks of the final design (floorplan and
scan targets, scan shift through every chain, four-state reset) passed
([runs/05_clean_signoff.rst](runs/05_clean_signoff.rst)). Later commits
changed only the testbench, the documents and the checks that CI runs, and
`make bench` passes on them. `signoff/pending` is empty, so it is not kept.

The block is flat, so its flat timing is its own timing. The level has no
hardened partitions.

`FORWARD_DEPTH` is 3, the smallest value with which no lookup stalls, as the
pipeline model shows. The first synthesis, at that value and before synthesis
inferred clock gates, gave 39,589 cells (9,295 registers). No value in the range comes near the planned 50,000
cells: the largest, 6, gives 36,491 cells, and values above 3 add only
comparators against writes that have already landed. The planned size is
therefore corrected to about 33,000 synthesized cells.

Known weaknesses:

- The limits of the correlation that the protocol models found are given in
  the interface specification. Some of them (a completion accepted ahead of a
  PSN gap, a command that replaces its own key with the same R_Key) are
  defined outcomes but lose data, and are open for a design change. Each
  counterexample with a defined outcome is a directed case in the nvme, psn
  or collisions run.
- On mutant draws other than the default one, the testbench catches 24 or 25
  of 30 mutants, below the bar of 26. The survivors are scan-only and
  power-only logic, the BIST start edge, the last release queue entries, and
  two mutants that appear to change no output.
- The equivalence check holds `scan_en` at 0. Shift mode is covered by the
  scan shift simulation, which checks function but not timing.
- The DRC deck covers 88 of the 220 windows of the die, as the sign-off
  command samples them.
- The design review's findings each name their test or run in
  [doc/design_review.rst](doc/design_review.rst).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: lock, testbench and mutants, flow through placement, floorplan check, early sign-off, equivalence |
| `make bench` | Lock, design and testbench checks of the sign-off command |
| `make place` | Synthesis and layout through detailed placement, in `build/flow` |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make model` | The Murphi models (outside CI) |
| `make signoff` | The flow to GDS and views, the full sign-off run and the own checks of the final design |
| `make scan-sim`, `make reset-sim` | Scan shift through every chain and four-state reset simulation of the final netlist |

The project needs the sign-off command `signoff`, which judges every check,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator and Yosys. The synthesis, layout, simulation and equivalence tools
and the steps that each runs are listed in [tools/README.rst](tools/README.rst).
Make `build/` a link to a scratch folder if you want builds outside the
checkout.

The specification is [doc/interface.rst](doc/interface.rst), the design plan
[doc/plan.rst](doc/plan.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Run records are in `runs/`.
