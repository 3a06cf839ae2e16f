# Hawleya-SF snoop filter

`snoop_filter` is the snoop-response history filter of a CPU-GPU coherent SoC. It sits behind the four
home agents and removes from each snoop's target vector the caching agents that recently answered
clean-miss for the line and have not filled it since. It is built in ASAP7 for 1.125 GHz (889 ps at SS,
0.63 V, 100 C) as four hardened copies of the slice partition `filter_slice` under a top level that holds
the crossbars, the snoop tracker, update routing, the epoch controller and the APB registers.

![snoop_filter, routed (top_route_10)](doc/pictures/snoop_filter_small.png)

The picture is the routed top of run top_route_10: the four partitions, the spine with the tracker's
two SRAMs, and the pin groups on each edge (supply nets not drawn). `doc/pictures/snoop_filter_routed.png`
and `doc/pictures/filter_slice_routed.png` are the full-size pictures of the top and of the routed slice
(slice_route_6), and `doc/pictures/snoop_filter_revb_routed.png` the routed Rev B top (top_revb_7), made by
`scripts/layout_picture.py`.

## Status

The block is not signed off. Both partitions give SIGNOFF PASS. The Rev A top gives SIGNOFF OPEN: every
failing item is listed in `signoff/pending`, keyed to its item, and two of the three open checks are limits of the
sign-off command (rows whose reason starts with "tool:"). The Rev B top gives SIGNOFF OPEN in the same
way.

Every level was built again, in an empty build cache, from the sources of commit 902fd7a (the top's RTL
of b52714f, whose egress now clears its valids with the first reset stage, and the top flow of
8d54fe6), and judged at commit 5aa4543:

- Partitions: slice_route_6 and slice_revb_6, from unchanged sources, read as slice_route_5 and
  slice_revb_5 did. signoff_slice_9 and signoff_slice_revb_4: SIGNOFF PASS, 29 checks each. The
  release bars were run on the previous build of the same sources (release_filter_slice and
  release_filter_slice_revb at commit 0af38c7: SIGNOFF PASS).
- Rev A top, top_route_10: global routing without overflow (setup +51.3 ps and hold +10.0 ps under the
  estimate), detailed routing clean in 2 hours at 14 threads (24.9 GB peak); the threshold swap found
  nothing to swap. signoff_top_11 (`--record`): SIGNOFF OPEN with 26 checks passing. Setup +28.2 ps
  and hold +5.9 ps over both modes and corners, clock-pin slew 43.4 ps at TT. Open, each in
  `signoff/pending`:
  - Two slew pins at SS, 0.341 ns at `wire7780/A` and 0.339 ns at `wire7784/A`. They are the input
    buffers of the south update pins `upd4_data[6]` and `[1]` at the end of their 156 um port wires,
    which repair_design had made `BUFx16f` and `BUFx12f`; the `BUFx2` input buffers of such wires
    read up to 0.306 ns. The flow of commit 5aa4543 keeps those buffers at `BUFx2` and holds them; a probe
    of it through global routing (probe_held_buffers) kept them so with setup and hold met under the
    estimate, but it has not been routed.
  - Static drop (tool rows): 2.59% on VDD and 2.35% on VSS at one partition's node, since sign-off
    loads each partition at one node. Our tiled solve (`make check-ir-spread`) reads 1.61% and 1.98%,
    which miss the 1.4% as well.
  - DRC (tool row, `rule/M4.W.3` only): 3,109 markers, the partitions' via pads on their SRAMs'
    supply bars, which the top's DRC does not draw. `make check-m4-pads` finds all of them on those
    bars and no marker of any other rule that sign-off judges.
- Rev B top, top_revb_7 (the same sources, routed after Rev A's): no overflow, detailed routing clean
  in 2 hours (25.9 GB). signoff_top_revb_7 (`--record`, at commit 5289de3): SIGNOFF OPEN with 26
  checks passing. Setup +20.6 ps, hold +4.6 ps, clock-pin slew 40.4 ps at TT. Open, each in
  `signoff/pending`: one slew pin at SS, 0.322 ns at `input672/A`, the `BUFx2` input buffer of the
  north pin `upd2_data[10]` at the end of its 157 um port wire (the wire alone, so neither the swap
  nor the held-buffer change reaches it); the IR tool rows (1.85%, 2.11%; tiled 1.46%, 1.89%) and the
  DRC tool row (2,932 M4.W.3 markers, all on the SRAM bars by `make check-m4-pads REVISION=b`).
- Hand-off views of both revisions stand under `build/handoff/rev_a/` and `rev_b/`, written by `make
  handoff`'s steps from slice_route_6, top_route_10, slice_revb_6 and top_revb_7, none of whose tops
  is signed off; the pin comparison passes on them (84 top pins moved on the east edge, 1,166 kept).

The table's figures come from these runs. Our own checks ran on top_route_10 after signoff_top_11 and
on top_revb_7 after signoff_top_revb_7.

The bench and its reference model changed after those sign-off runs (commit b3fb152; no RTL or flow
input changed): a stalled port must come to hold its 34 snoops and never more, and two lines of one set
in one table must both be held. The function checks of the Rev A configurations ran with it
(mutants_top_2 and mutants_slice_s14, `--only lock,design,bench,coverage,mutants`): bench, coverage and
mutants pass with the same counts and survivors as before. The Rev B configurations, and the gate-level
runs of either, have not run with it.

| target | specification | measured | run |
|---|---|---|---|
| sustained snoops per cycle | >= 3.00 | 3.00 | bench `workload`, signoff_top_11 |
| sustained updates per cycle | >= 2.00 | 2.00 | bench `workload`, signoff_top_11 |
| idle latency, snoop in to snoop out | <= 8 cycles | 8 | bench `idle`, signoff_top_11 |
| one agent's fills into a slice that looks up every cycle (review row R12) | 0.25 a cycle, credit loop under 24 cycles on average | 0.25 a cycle, mean loop under 24 cycles | bench `fill_storm`, signoff_top_11 |
| snoop ports during a core reset | `snp_out<p>_valid` 0 while any stage is asserted | met in every bench run, and in 20 resets behind stalled ports | bench `core_reset`, signoff_top_11 |
| slice setup at SS 0.63 V 100 C, 889 ps, 5% OCV, routed and extracted | slack >= 0 | +23.1 ps (Rev B +20.4 ps) | signoff_slice_9 (signoff_slice_revb_4) |
| slice hold at FF, routed and extracted | slack >= 0 | +3.0 ps (Rev B +5.7 ps) | signoff_slice_9 (signoff_slice_revb_4) |
| slice starting utilization (after scan swap and taps) | <= 51% (Rev B <= 56%) | 50.64% (Rev B 55.37%) | own check on slice_route_5 (Rev B: its placement) |
| slice routing, DRC and LVS | clean | clean (DRC on 45 of 224 windows, Rev B 42 of 208; SRAMs as black boxes) | signoff_slice_9, signoff_slice_revb_4 |
| slice static IR drop | <= 0.6% (the slice's share of 2%) | 0.52% VDD (3.6 mV), 0.46% VSS; Rev B 0.25%, 0.22% | signoff_slice_9, signoff_slice_revb_4 |
| slice slew | <= 0.32 ns | met in both revisions (worst 0.302 ns, Rev B 0.287 ns) | signoff_slice_9, signoff_slice_revb_4 |
| partition registers against the top's, routed and extracted | within 25 ps at SS and FF | -15.1 to +7.3 ps at SS, +1.5 to +16.5 ps at FF (Rev B -15.0 to +5.7 ps, -2.2 to +12.2 ps) | own check on top_route_10 (top_revb_7) |
| register skew | our margins: slice 60 ps, top 80 ps | slice 64.0 ps (SS; Rev B 45.3 ps), top 111.0 ps (SS; 69.5 ps at FF; Rev B 75.8 ps and 43.7 ps); sign-off's clock checks pass | own check on slice_route_6, top_route_10, slice_revb_6, top_revb_7 |
| SLVT share of cells | <= 35% | slice 24.1%, top 6.2%, block 18.5% (Rev B top 5.9%, block 18.3%) | own check on slice_route_6, top_route_10, top_revb_7 |
| cells after synthesis against the size derived from the RTL (specification, "Units") | within 10% | slice 25,030 against 24,864; top 45,521 against 44,088 (sheet: about 24,000 and 17,000) | own check |
| top global routing | no overflow | none | top_route_10, top_revb_7 |
| top detailed routing | no marker | none | top_route_10, top_revb_7 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 19 of 20 with the slice's own bench (27 and 18 by the top's bench alone, which is what counts at a release); top 29 of 30 and 19 of 20 (both revisions); the same with the current bench | signoff_slice_9, signoff_top_11, signoff_top_revb_7; current bench: mutants_slice_s14, mutants_top_2 |
| listed one-line RTL faults (`tests/faults`) | each caught by the run named | 3 of 3, the unchanged RTL passes | `make check-bench-faults` |
| RTL coverage, lines and branches | >= 90% | top 99.7% and 99.2%; the slice's pass | signoff_top_11, signoff_slice_9 |
| fill-window entries | 32 to 48 | 48 | slice_first_synthesis |
| top setup at SS and hold at SS to FF, routed and extracted | slack >= 0 | setup +28.2 ps, hold +5.9 ps (FF) and +11.1 ps (SS); Rev B setup +20.6 ps, hold +4.6 ps | signoff_top_11, signoff_top_revb_7 |
| top slew, capacitance, fanout | within limits | 2 pins at SS (0.341 and 0.339 ns, the input buffers above), none at TT or FF; Rev B 1 pin at SS (0.322 ns); capacitance met | signoff_top_11, signoff_top_revb_7 |
| top clock-pin slew at TT (sign-off's clocks check) | <= 60 ps | 43.4 ps (Rev B 40.4 ps) | signoff_top_11, signoff_top_revb_7 |
| flat timing across the hierarchy, both modes | slack >= 0; every pin at most 320 ps | setup +23.1 ps and hold +10.5 ps at SS, hold +3.0 ps at FF; fails on slew at SS on the same 2 pins, none inside the partitions and no output port (12 ports on top_route_9); Rev B setup +20.6 ps, hold +17.4 ps at SS and +4.6 ps at FF, fails on its 1 pin | own script on top_route_10, top_revb_7 |
| scan shift through every chain | no mismatch | slice 4 chains, top 5 chains, zeros, ones and random starts pass, both revisions | own script on slice_route_6, top_route_10, top_revb_7 |
| top static IR drop from the assumed bumps | <= 1.4% | sign-off 2.59% VDD, 2.35% VSS (partitions as one node each); our tiled solve 1.61% VDD, 1.98% VSS; Rev B sign-off 1.85%, 2.11%, tiled 1.46%, 1.89% | signoff_top_11, signoff_top_revb_7; own check on top_route_10, top_revb_7 |
| sum of both levels' static IR drop | <= 2% | 3.11% VDD, 2.81% VSS on sign-off's figures; 2.13% and 2.44% with the tiled top; Rev B 2.09% and 2.33% on sign-off's, 1.71% (met) and 2.11% tiled | own checks on top_route_10, top_revb_7 |
| top routing, LVS, DRC | clean | routing and LVS clean; DRC 3,109 M4.W.3 (Rev B 2,932), all on the partition SRAMs' supply bars | signoff_top_11, signoff_top_revb_7; own check on top_route_10, top_revb_7 |
| channels between partitions, M7 reservation | <= 12 um; a third of M7 free | 8.0 um in both revisions; 64.5% of M7 tracks free in the layout (Rev B 63.5%); the abstract closes 37.7% (Rev B 38.9%) | own checks on top_route_10, top_revb_7 and their abstracts |
| top power (workload, TT) | | 259.5 mW (Rev B 259.3 mW) | signoff_top_11, signoff_top_revb_7 |

### Closed

- Specification, interface, integration notes and the review table (doc/).
- Protocol models of the messages and of the slice pipeline (`make model`, outside CI).
- RTL of both levels and the self-checking bench: all twelve sign-off runs pass at both levels. The
  bench holds every snoop output at 0 in any cycle of a core reset in which ready and the link are 0
  (`runs/top_reset_egress.rst`). It requires a stalled port to come to hold its 34 snoops and never
  more, and two lines of one set in one table to be both held; `make check-bench-faults` shows it
  catching the one-line faults of the RTL listed in `tests/faults` (`runs/mutants.rst`).
- Both partitions from RTL to GDS and signed off (signoff_slice_9, signoff_slice_revb_4).
- The Rev A top routed clean, with setup, hold and clock checks met at sign-off (signoff_top_11). Pins
  keep one track clear of the NoC blockages (`runs/top_route.rst`), the partitions hang on buffer
  chains balanced to their mean register latency (`runs/top_clock_tree.rst`), and clock leaves are
  split where their slew reads high (`runs/top_clock_leaf.rst`).
- Slew at the partitions' pins and at the output ports: the flow holds the partitions' pins to the
  320 ps limit and sizes the output port drivers for their wires, and flat timing judges every pin
  of the joined netlists (`runs/top_boundary_slew.rst`); top_route_10 has no pin over inside its
  partitions and no output port over.
- The causes of the top's open IR and DRC checks (`runs/top_ir.rst`, `runs/top_drc.rst`), with our
  own checks for both (`make check-ir-spread`, `make check-m4-pads`).
- The cell counts derived unit by unit in the specification, and checked against the flow.
- Rev B's flow and sign-off configurations (`REVISION=b`; `signoff/*_revb.toml`), and the pin
  comparison of the two revisions (`make compare-pins`, tried on small pin files and on a Rev B moved
  by hand).

### Open

- Rev A top (top_route_10, signoff_top_11), each in `signoff/pending`: the two slew pins at the held
  input buffers (fix in the flow of commit 5aa4543, probed through global routing, not routed), the IR tool rows and
  the DRC tool row, as above. Flat timing fails on the same two pins.
- Rev B top (top_revb_7, signoff_top_revb_7), each in `signoff/pending`: one slew pin at SS (0.322 ns
  at the input buffer of a 157 um north port wire), the IR tool rows and the DRC tool row. Flat timing
  fails on the same pin.
- Our register skew margins: the Rev A slice reads 64.0 ps against 60 ps, and the Rev A top 111.0 ps
  against 80 ps at SS (Rev B's top 75.8 ps). The Rev A top's latest registers are those of gated
  result-table entries (559 ps, against a mean of 493 ps); the fix lies in the clock tree stage and was
  not written. Sign-off's own clock checks pass.
- The IR sum is over 2% on sign-off's figures and with the tiled top.
- The slice was closed with its inputs driven by a `BUFx4` at its pins; in the block they see up to
  320 ps. Flat timing covers the difference; the slice's own constraints were not changed.
- The Rev B partition's grid differs from Rev A's by the M5 straps at the SRAM halos (review row R21);
  Rev A keeps the grid it was signed off with.
- Release 1.0 and a clean `make signoff` of both revisions have not been run (see Use). No release is
  named.
- The top's tiled IR misses were divided along their paths (`runs/top_ir.rst`): the VDD spot lies in
  7.9 um channel rows between the tracker SRAMs fed by one strap; a second strap or moving the two
  SRAM clock buffers was estimated at 1.28%, but neither was run. No fix for the VSS corner was found.
- Five mutants survive, each read in `runs/mutants.rst` (slice 12, 29 and 94; top 13 and 107). Slice
  mutants 4 and 98 are caught by a bench of the slice alone (`tb/slice_sweep_tb.sv`), which sign-off
  runs as an extra bench and does not count at a release.
- The bench's room check waits a fixed 100 cycles (150 with all four ports stalled) before it reads a
  stalled port's count; the RTL fills in at most 56 and 77, and the interface gives no bound of its own.
- The bench's reset watcher takes all four snoop readies and the link at 0 as the sign that a core
  reset has reached the logic. A second reset that falls while the link is still down from the first,
  with every port back-pressured, could make it fire early; no run has shown it.
- The clock ratio of at least 1.7 that the integration notes ask of the SoC is derived, not simulated.
- The five launch credits per slice can no longer run out since the slice accepts a request every
  cycle (review row R14); they stay, since the RTL is frozen.
- The slice table's comment on the wait rule does not name the cycle between a read and its write, in
  which a lookup still reads the SRAM (the specification does); the RTL file is a synthesis input of
  the slice, so the comment was left until the next slice change.

`signoff/pending` lists every sign-off check that is not met yet, with its reason.

CI (`make test`) passed in a fresh clone with an empty HOME at commit 111ab77 (16 minutes, with the
bench fault check first). The commits after it changed only the records, a comment of the fault
list (whose check passes again at 40d4904) and this file.

### RTL freeze

The RTL froze at commit bb1376c, which holds the last change to the top (the update-link guard and the
register handshake fix of review rows R16 and R19). Two changes followed, each with a failing test
behind it: the slice table keeps its wait count while another invalidate is queued (commit ceaf0c2,
review row R12), and the top's egress clears its valids with the first reset stage (commit b52714f,
`runs/top_reset_egress.rst`), which both tops were built again for. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command, whose verdict SIGNOFF PASS
alone is sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator,
Icarus Verilog, KLayout, and `rumur` (Debian package) for the protocol models. The kit is ASAP7 as
installed with the flow; no kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: the bench against the listed RTL faults (`make check-bench-faults`, and its case that must fail), lock, design, bench, coverage and mutants at both levels, the slice through global placement with its floorplan check and early sign-off run, and the top's early sign-off run on its synthesized netlist |
| `make signoff` | both revisions of both levels from their sources to GDS, `signoff run` on each, and the project's own checks (hours) |
| `make handoff` | the hand-off views of both revisions (GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, sign-off timing reports at SS and FF in both modes, IR reports, verdict, pin order) under `build/handoff/rev_a/` and `rev_b/`, and the pin comparison |
| `make slice-finish`, `make top-finish` | the flow of one level to GDS; `slice-place`, `top-place` and the other stages stop earlier; `REVISION=b` builds Rev B |
| `make top-final` | a top to GDS and its threshold swap (variant `swap`, which the views, checks and sign-off read; `TOP_FINAL_VARIANT=base` reads the flow's top without it) |
| `make top-eco` | the top's routing ECO on its routed database, to GDS (`make top-eco-run TOP_ECO_SOURCE=FOLDER` starts from a routed top kept elsewhere); `TOP_FINAL_VARIANT=eco` makes the views and checks read its result, and `signoff run signoff/snoop_filter.toml -D variant=eco` judges it; it extracts the routed top with `signoff run --only parasitics` first and routes the whole top again (see Open) |
| `make check-own`, `make scan-shift`, `make flat-timing` | the project's own checks of what the sign-off command does not measure, among them `check-ir-spread` and `check-m4-pads`, which stand in for the two sign-off checks listed as tool limits |
| `make compare-pins` | the pins of both revisions' abstracts and routed DEF, against the Rev B rules |
| `make bench-busy-slice` | the bench's `fill_storm` run alone, with the busy-slice phase of review row R12 |
| `make top-bumps` | the top's bump feed points written again from the routed top's straps, to compare with `signoff/snoop_filter.common.toml` |
| `make model` | the Murphi protocol models, about 16 minutes |

`build/` may be a link to a cache folder. Each stage of either level keeps its results while the content
of its inputs, and of every earlier stage's, is unchanged (`flow/common/stage_sums.tcl`). Results repeat
only at the same thread counts: the slice runs at 12, the top at 8 (`TOP_CORES`) and its detailed routing
and finish at 14 (`TOP_ROUTE_CORES`). `make signoff` keeps these counts for both revisions.

The stage logs kept in the build give the time of each part of `make signoff` on this machine. The
Rev A slice's stages add up to about 43 minutes, 34 of them in detailed routing (slice_route_5; 47
minutes beside Rev B's slice in slice_route_6). The top needs about 10 minutes to placement, 15 for
the clock tree and 11 to 24 for global routing with the hold rounds (top_route_10, top_revb_5), then
1 hour 40 minutes (top_route_8) to 2 hours (top_route_10, 24.9 GB peak) of detailed routing at 14
threads. Two detailed routings of 25 GB do not fit beside each other in 48 GB, and at 7 threads a
top's routing held 21 GB in its first pass (top_route_9's first try), so the tops route one after the
other. The threshold swap after each top's finish takes about 12 minutes, most of it sign-off's
extraction and the final report. Rev A's sign-off (35 minutes at eight jobs for signoff_top_11, 63 to
78 at four) runs beside Rev B's routing. The path through the slice, the Rev A top, both detailed
routings, Rev B's swap and Rev B's sign-off is therefore about six and a half hours, over the
five-hour aim, and no clean run of both revisions has been made. Most of a top's routing time is in
the first two passes (29,031 markers after the first on top_route_10, 17,329 of top_route_9's 30,143
on M2); what makes them slow was not read further.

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
