# Hawleya-SF snoop filter

`snoop_filter` is the snoop-response history filter of a CPU-GPU coherent SoC. It sits behind the four
home agents and removes from each snoop's target vector the caching agents that recently answered
clean-miss for the line and have not filled it since. It is built in ASAP7 for 1.125 GHz (889 ps at SS,
0.63 V, 100 C) as four hardened copies of the slice partition `filter_slice` under a top level that holds
the crossbars, the snoop tracker, update routing, the epoch controller and the APB registers.

![Routed filter_slice](doc/pictures/filter_slice_routed.png)

The picture is the routed slice of run slice_route_2 (the routed top of run top_route_1 is `doc/pictures/snoop_filter_routed.png`): the eight table SRAMs in two corner groups at the top, the logic band along the spine-facing (bottom) edge, and the
M5 and M6 power straps.

## Status

This is the first full pass (Rev A). The slice is routed to GDS and signed off: its whole run gives
SIGNOFF PASS (signoff_slice_5). The top is routed to GDS on a floorplan whose spine is 64 um high, 16 um
more than planned (review row R20): detailed routing ended with no marker after 34 passes (top_route_1).
Its first whole sign-off run (signoff_top_1) left eight checks open. The unread inputs and the crossings
are now listed, and a scripted ECO on the routed database (`make top-eco`, `runs/top_eco.rst`) splits
the grid's wide via pads, fills out the M8 and M9 mesh, repairs slew, setup and hold, and reads the
partition's present abstract. The ECO's detailed routing had not ended when this commit was made, so
no sign-off run has judged it yet, and the block as a whole is not signed off. The scan shift through
all five chains and flat timing have run on the routed top before the ECO (top_route_1). The RTL is
frozen at commit bb1376c (see below). Figures come from the runs named in the table (see `runs/`): the
slice's layout from commit 39dff58's flow on the slice RTL of commit e862120, its last sign-off run from
commit a83c329, the top from commit 75e6fde's flow (signoff_top_1 on that commit's configuration), and
the ECO session's own figures from this commit's scripts.

| target | specification | measured | run |
|---|---|---|---|
| sustained snoops per cycle | >= 3.00 | 3.00 | bench `workload`, signoff_slice_5 |
| sustained updates per cycle | >= 2.00 | 2.00 | bench `workload`, signoff_slice_5 |
| idle latency, snoop in to snoop out | <= 8 cycles | 8 | bench `idle`, signoff_slice_5 |
| one agent's fills into a slice that looks up every cycle (review row R12) | 0.25 a cycle, credit loop under 24 cycles | 0.20 a cycle, 29 cycles (fails) | `make bench-busy-slice` |
| slice setup at SS 0.63 V 100 C, 889 ps, 5% OCV, routed and extracted | slack >= 0 | +17.6 ps | signoff_slice_5 |
| slice hold at FF, routed and extracted | slack >= 0 | +6.5 ps | signoff_slice_5 |
| slice starting utilization (after scan swap and taps) | <= 51% | 50.35% | slice_place_2 |
| slice routing, DRC and LVS | clean | clean (DRC on 45 of 224 windows; SRAMs as black boxes) | signoff_slice_5 |
| slice static IR drop, 2.0 mW per table SRAM | <= 0.6% (the slice's share of 2%) | 0.57% (4.0 mV) | signoff_slice_5 |
| slice clock skew and insertion delay at SS | | 41 ps and 235 ps; port registers within 21 ps of the mean | signoff_slice_4 |
| SLVT share of cells | <= 35% | slice 22.7% after the tree (estimate before routing) | own check on slice_cts_2 |
| slice cells (sheet estimate) | about 24,000 | 24,363 | signoff_slice_5 |
| top own cells (sheet estimate) | about 17,000 | 45,426 after synthesis, about 56,000 with scan, tree and repair buffers | top_place_6, top_grt_5 |
| top global routing | no overflow | none | top_grt_5 |
| top setup and hold at SS and FF after global routing, estimated parasitics | slack >= 0 | +1.2 ps setup, hold met with a 10 ps margin | top_grt_5 |
| partition registers against the top's at SS and FF | | -11 to +5 ps at SS, +28 to +64 ps at FF | top_cts_4 |
| mutants caught (slice) | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | signoff_slice_5 |
| RTL coverage, lines and branches | >= 90% | passes at both levels | signoff_slice_5, CI |
| fill-window entries | 32 to 48 | 48 | slice_first_synthesis |
| top setup at SS and hold at SS to FF, routed and extracted | slack >= 0 | -19.1 ps (32 endpoints), -10.1 ps (3 endpoints) | signoff_top_1 |
| flat timing across the hierarchy at SS, func | slack >= 0 | setup -20.0 ps (32 endpoints), hold -8.3 ps (2) | own script on top_route_1 |
| scan shift through every top chain | no mismatch | 5 chains, zeros, ones and random starts pass | own script on top_route_1 |
| top timing in the ECO session after repair (sign-off extraction, changed nets estimated) | slack >= 0 | +16.0 ps setup, +10.0 ps hold | top_eco_3 (not yet judged by sign-off) |
| top static IR drop from the assumed bumps | <= 1.4% | 5.60% VDD, 4.65% VSS (at the tracker SRAMs) | signoff_top_1 |
| top routing, LVS, DRC | clean | routing and LVS clean; DRC 362 M6.W.2 and 250 M7.W.2 (the ECO splits the pads) | signoff_top_1 |
| top power (workload, TT) | | 258 mW | signoff_top_1 |

### Closed

- Specification, interface, integration notes and the review table, with the second review's cases
  (rows R15 to R19) and the review of the taller spine (row R20) (doc/).
- Protocol models of the messages and of the slice pipeline (`make model`, outside CI).
- RTL of both levels and the self-checking bench: all twelve sign-off runs pass at both levels. The
  `skip_cases` run now holds the exact collision of review row R11, which a table RTL with the earlier
  no-hit rule fails.
- The slice from RTL to GDS and signed off: scan swap and four stitched chains, a clock tree with the
  SRAMs hung on the register tree, routing on M1 to M6 with power on M6, fill and GDS. Its whole sign-off
  run gives SIGNOFF PASS (signoff_slice_4, repeated as signoff_slice_5 on the bench with the R11 phase,
  `runs/slice_route.rst`).
- The top through global routing (`runs/top_route.rst`): scan swap and five chains, a clock tree balanced
  against the slices' own, no overflow and timing met after repair. The spine grew from 48 to 64 um after
  two global routings overflowed beside the tracker SRAMs and in the west end's logic. The SRAMs now stand
  between the update pin groups, and during global routing the update wires are held to M7 over the
  partitions, which the router otherwise sent round through the margins (up to 129 ps late). M8 straps
  now join the M9 straps over the partitions, and the top's sign-off configuration feeds the grid from
  the assumed bumps.
- The project's own checks (`make check-own`, `make scan-shift`, `make flat-timing`): the four-state reset
  simulation, channel widths, SLVT share, the M7 reservation in the layout and in the delivered abstract,
  skew and insertion delay, the sum of both levels' IR drop, cell counts against the sheet, the scan shift
  through every chain at both levels and flat timing across the hierarchy. Each was seen failing on a bad
  input. The scan shift and flat timing have run on the routed top (top_route_1); the checks of the delivered
  abstract and the IR sum wait for the ECO's result.

CI (`make test`) passed in a fresh clone with an empty HOME at commit dcb2df1 (45 minutes at low priority beside a detailed routing; 14 minutes alone at an earlier landing); the top's
early run on its synthesized netlist passed in a fresh clone after the top's stages were put on content
sums.

### Open

- The ECO (top_eco_3) was still in detailed routing at this commit. Its detailed routing routes the
  whole top again (5,932 markers after its first 45-minute pass), not only the changed nets. Once it
  ends, `make top-eco-run` finishes its GDS and a whole sign-off run judges it. Until then the top's misses of signoff_top_1
  stand in `signoff/pending` with their figures: setup -19.1 ps and hold -10.1 ps on a few endpoints,
  static IR drop 5.60% against 1.4%, 612 maximum-width DRC markers in the grid, 45 slew misses, the
  LEF difference, and no `runs/signoff.csv` rows for the top.
- Static IR drop will stay open after the ECO: the tracker SRAMs add about 19 mV of local drop through
  the few M5 straps and stacks that reach them, which only a denser grid over the SRAMs in the
  floorplan, and a new routing of the top, can mend.
- The results of top_route_1 were lost from the build by an unintended rebuild (`runs/top_eco.rst`). The
  ECO starts from the copy that signoff_top_1 exported; `make signoff` rebuilds top_route_1 first.
- `make check-own` (the M7 check on the delivered abstract, the IR sum) and `make handoff` have not run
  on the ECO's result.
- Review row R12: one agent whose fills all go to a slice that looks up in every cycle gets 0.20 fills a
  cycle, not the 0.25 it needs, since each invalidate waits its two lookups afresh after the previous
  write. A slice RTL that keeps the wait count while another invalidate is queued passed the phase in a
  trial copy. The fix changes the frozen slice and needs it rebuilt, so the phase stays outside the
  sign-off runs (`make bench-busy-slice`) as a listed miss.
- The top's clock tree puts the partitions' registers within 11 ps of the top's at SS, but up to 64 ps
  late at FF, since the taps are chosen at SS.
- The slice's clock skew read 78 ps at SS on the tree's placement estimate, against the 60 ps that our
  own clock check allows: the gated queue entries are clocked latest. Sign-off reads 41 ps on the routed
  slice, and its clock checks pass.
- Eight slice mutants survive (the bars are met); the run record gives the reading of each, and no test
  was written for them.
- The partition is 140 x 150.12 um and the block 296 x 372.24 um, not the planned 127 um and 310 um:
  the synthesized slice is larger than the plan's estimate, and the spine is 16 um higher (see the
  specification, section "Floorplan"). The Rev B outline is derived but not built.
- Cell counts exceed the sheet's estimates at the top (45,426 top cells after synthesis against 17,000),
  mostly the 16-entry tracker and the result table; our cell count check fails on it.
- The five launch credits per slice can no longer run out since the slice accepts a request every cycle
  (review row R14); they stay, since the RTL is frozen.

`signoff/pending` lists every sign-off check that is not met yet, with its reason.

### RTL freeze

The RTL is frozen at commit bb1376c: the slice's RTL has not changed since commit e862120, and bb1376c
holds the last change to the top (the update-link guard and the register handshake fix of review rows R16
and R19). A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command, whose verdict SIGNOFF PASS
alone is sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator,
Icarus Verilog, KLayout, and `rumur` (Debian package) for the protocol models. The kit is ASAP7 as
installed with the flow; no kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants at both levels, the slice through global placement with its floorplan check and early sign-off run, and the top's early sign-off run on its synthesized netlist |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, and the project's own checks (hours) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/handoff/` |
| `make slice-finish`, `make top-finish` | the flow of one level to GDS; `slice-place`, `top-place` and the other stages stop earlier |
| `make top-eco` | the top's ECO on its routed database, to GDS (`make top-eco-run TOP_ECO_SOURCE=FOLDER` starts from a routed top kept elsewhere) |
| `make check-own`, `make scan-shift`, `make flat-timing` | the project's own checks of what the sign-off command does not measure |
| `make bench-busy-slice` | the bench's busy-slice fill phase (review row R12), a listed miss that fails on the frozen RTL |
| `make top-bumps` | the top's bump feed points written again from the ECO's straps, to compare with `signoff/snoop_filter.toml` |
| `make model` | the Murphi protocol models, about 16 minutes |

`build/` may be a link to a cache folder. Each stage of either level keeps its results while the content
of its inputs, and of every earlier stage's, is unchanged (`flow/common/stage_sums.tcl`). Results repeat
only at the same thread counts: the slice runs at 8, the top at 8 (`TOP_CORES`) and its detailed routing
and finish at 12 (`TOP_ROUTE_CORES`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one module per file |
| `macros/` | simulation models of the kit's SRAM macros |
| `tb/`, `model/` | the top-level testbench and its reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and Tcl hooks by level, scan scripts in `flow/common/` |
| `scripts/` | the project's own checks, the scan shift and flat timing scripts, the layout picture |
| `tests/cases/` | bad inputs that show each own check failing |
| `designs/`, `signoff/` | design files and sign-off configuration of each level, with the locked limits |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | the run table and a record of each run that decided something |
