# Hawleya-SF snoop filter

`snoop_filter` is the snoop-response history filter of a CPU-GPU coherent SoC. It sits behind the four
home agents and removes from each snoop's target vector the caching agents that recently answered
clean-miss for the line and have not filled it since. It is built in ASAP7 for 1.125 GHz (889 ps at SS,
0.63 V, 100 C) as four hardened copies of the slice partition `filter_slice` under a top level that holds
the crossbars, the snoop tracker, update routing, the epoch controller and the APB registers.

![snoop_filter, routed (top_route_9)](doc/pictures/snoop_filter_small.png)

The picture is the routed top of run top_route_9: the four partitions, the spine with the tracker's
two SRAMs, and the pin groups on each edge (supply nets not drawn). `doc/pictures/snoop_filter_routed.png`
and `doc/pictures/filter_slice_routed.png` are the full-size pictures of the top and of the routed slice
(slice_route_5), and `doc/pictures/snoop_filter_revb_routed.png` the routed Rev B top (top_revb_5), made by
`scripts/layout_picture.py`.

## Status

Both revisions are built to GDS at both levels. The block is not signed off: both partitions give
SIGNOFF PASS; neither top does. At both tops every failing check is listed in `signoff/pending`
(sign-off's verdict SIGNOFF OPEN), and two of them at each are limits of the sign-off command (rows
whose reason starts with "tool:").

- Partitions: SIGNOFF PASS for Rev A (signoff_slice_8 on slice_route_5) and Rev B (signoff_slice_revb_3
  on slice_revb_5), and SIGNOFF PASS again under the release bars (`signoff run --release`,
  release_filter_slice and release_filter_slice_revb at commit 0af38c7; mutants 27 of 30 and 18 of 20,
  since the slice's extra bench does not count at a release).
- Slew at the partitions' pins (`runs/top_boundary_slew.rst`). A probe of top_route_8 found the update
  lines reaching 253 partition input pins over the 320 ps slew limit at SS (up to 659 ps, one inverter
  driving the same pin of all four partitions). No check read them: sign-off's pin slew check skips
  the partitions' pins, whose views carry no limit, and the partition's own run drives its inputs with
  a `BUFx4`. Flat timing now holds every pin of the joined netlists to 320 ps; on top_route_8 it failed
  with 249 pins inside the partitions and 13 output ports, on top_revb_5 with 205, 8 ports and one top
  cell. The flow's SDC now puts the limit on the whole design, so the repairs buffer those wires.
- Rev A top, top_route_9 (flow of commit 8fedf77; global routing at 4325597, whose later changes do
  not touch it), routed clean (2 hours 18 minutes at 14 threads beside a CI run and a sign-off run,
  25.7 GB), judged by signoff_top_10 (at commit 1aca901, `--record`, on the flow's top with `-D variant=base`;
  the swap stage, run after it, swaps nothing there): SIGNOFF OPEN, 26 checks passing.
  Setup +13.9 ps and hold +4.6 ps at every corner in both modes; clock-pin slew 43.0 ps at TT. Open,
  each in `signoff/pending`: the IR (2.59%, 2.35%) and DRC (3,109 M4.W.3) tool rows, and one slew pin,
  0.321 ns at SS at `hold19086/A`, the hold buffer that now ends the 156 um M7 wire of the north port
  `upd2_data[21]` at the spine's edge; a port drives that wire (the constraints' `BUFx4`), so no
  threshold swap reaches it. The same wire holds the worst setup path. Flat timing: no partition pin
  over 320 ps any more (249 on top_route_8); 12 APB and scan output ports (356 to 418 ps, which
  sign-off does not judge) and that hold buffer stay over, so the script fails.
- Rev B top: the flow of this commit reached global routing only (top_revb_6: no overflow after a
  full route that the flow now runs where an incremental one leaves overflow; setup +50.7 ps and hold
  +10.0 ps under the estimate). Two tops' detailed routing side by side at 7 threads did not fit in
  48 GB, and one after the other did not fit in the time left for these runs, so top_revb_6 was not routed. The Rev B
  figures are those of top_revb_5 (flow of commit d3779f5) after the new threshold swap stage, judged
  by signoff_top_revb_6 (at commit 6e65881, `--record`): SIGNOFF OPEN, 27 checks passing, open only the
  IR (1.85%, 2.11%) and DRC (2,932) tool rows. Setup +23.2 ps, hold +4.7 ps, worst pin slew 0.308 ns at
  SS. Its partition pins keep the slow update lines (flat timing fails on them), since it predates the
  fix.
- The threshold swap stage (`flow/snoop_filter/eco_swap.tcl`, variant `swap`, run by `make signoff`
  after each top's finish): on sign-off's own extraction, every cell pin over 300 ps at SS gets its
  driver one threshold flavour faster, with the same layout and no new wire, and a new GDS. On
  top_revb_5 it swapped two `INVx3` from RVT to LVT (sign-off's one slew miss, 0.328 to 0.265 ns),
  with setup and hold unchanged. On top_route_9 it found nothing to swap; the pin it cannot reach is
  left to sign-off.
- Earlier closure steps, each with its record: the clock leaf split after global routing
  (`runs/top_clock_leaf.rst`), the hold rounds on the update ports and the data leaf split
  (`runs/top_hold.rst`), the port wires' coupling on M7 and the input buffers at the spine's edge
  (`runs/top_slew.rst`), the partitions' clock balance across corners (`runs/top_clock_tree.rst`).
- Hand-off views of both revisions stand under `build/handoff/rev_a/` and `rev_b/`, written by
  `make handoff`'s steps from top_route_9 and from top_revb_5 after its swap (neither top signed off),
  and the pin comparison passes on them (`runs/rev_b.rst`).
- The pending rows of the drop and DRC name limits of the sign-off command: its IR solver loads each
  hardened partition at one node, and its DRC draws no pins for the SRAMs inside a partition. Both
  were tried again with signoff 1.6d on top_route_9 and top_revb_5 and read as before. Our own checks
  stand in for both: `make check-m4-pads` and the tiled IR solve (`make check-ir-spread`), which still
  misses.
- The routing ECO (`make top-eco`) repairs on the routed top and routes it again whole; it was not run
  and is not part of `make signoff` (`runs/top_eco.rst`). An ECO that routes only its changed nets was
  probed on top_route_5 and top_route_6 and stopped on pins without access or left 1,515 markers.

Figures come from the runs named in the table (see `runs/`): Rev A's slice from slice_route_5 and
signoff_slice_8, Rev B's slice from slice_revb_5 and signoff_slice_revb_3, Rev A's top from
top_route_9 and signoff_top_10 (flow of commit 8fedf77, judgement at commit 1aca901), Rev B's top from
top_revb_5 after its threshold swap and signoff_top_revb_6 (flow of commit d3779f5, swap and judgement
at commit 6e65881). Our own checks ran on top_route_9 after signoff_top_10 (the M7 check of its
abstract after the hand-off views were written), and on top_revb_5 after signoff_top_revb_6.

| target | specification | measured | run |
|---|---|---|---|
| sustained snoops per cycle | >= 3.00 | 3.00 | bench `workload`, signoff_slice_8 |
| sustained updates per cycle | >= 2.00 | 2.00 | bench `workload`, signoff_slice_8 |
| idle latency, snoop in to snoop out | <= 8 cycles | 8 | bench `idle`, signoff_slice_8 |
| one agent's fills into a slice that looks up every cycle (review row R12) | 0.25 a cycle, credit loop under 24 cycles on average | 0.25 a cycle, mean loop under 24 cycles | bench `fill_storm`, signoff_slice_8 |
| slice setup at SS 0.63 V 100 C, 889 ps, 5% OCV, routed and extracted | slack >= 0 | +23.1 ps (Rev B +20.4 ps) | signoff_slice_8 (signoff_slice_revb_3) |
| slice hold at FF, routed and extracted | slack >= 0 | +3.0 ps (Rev B +5.7 ps) | signoff_slice_8 (signoff_slice_revb_3) |
| slice starting utilization (after scan swap and taps) | <= 51% (Rev B <= 56%) | 50.64% (Rev B 55.37%) | own check on slice_route_5 (Rev B: its placement) |
| slice routing, DRC and LVS | clean | clean (DRC on 45 of 224 windows, Rev B 42 of 208; SRAMs as black boxes) | signoff_slice_8, signoff_slice_revb_3 |
| slice static IR drop | <= 0.6% (the slice's share of 2%) | 0.52% VDD (3.6 mV), 0.46% VSS; Rev B 0.25%, 0.22% | signoff_slice_8, signoff_slice_revb_3 |
| slice slew | <= 0.32 ns | met in both revisions (Rev B worst 0.287 ns) | signoff_slice_8, signoff_slice_revb_3 |
| partition registers against the top's, routed and extracted | within 25 ps at SS and FF | -9.0 to +12.0 ps at SS, +5.4 to +15.2 ps at FF (Rev B -13.8 to +7.3 ps, -1.0 to +12.1 ps) | own check on top_route_9 (top_revb_5) |
| register skew | our margins: slice 60 ps, top 80 ps | slice 64.0 ps (SS), top 77.3 ps (SS; 46.2 ps at FF); Rev B slice 45.3 ps, top 98.4 ps (SS; 53.0 ps at FF); sign-off's clock checks pass | own check on slice_route_5, top_route_9, top_revb_5 |
| SLVT share of cells | <= 35% | slice 24.1%, top 5.4%, block 18.3% (Rev B top 5.4%, block 18.2%) | own check on slice_route_5, top_route_9, top_revb_5 |
| cells after synthesis against the size derived from the RTL (specification, "Units") | within 10% | slice 25,030 against 24,864; top 45,420 against 44,088 (sheet: about 24,000 and 17,000) | own check |
| top global routing | no overflow | none | top_route_9, top_revb_5 (top_revb_6: none) |
| top detailed routing | no marker | none | top_route_9, top_revb_5 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 19 of 20 with the slice's own bench (27 and 18 by the top's bench alone, which is what counts at a release); top 29 of 30 and 19 of 20 | mutants_slice_s11b, signoff_slice_8, signoff_top_10 |
| RTL coverage, lines and branches | >= 90% | passes at both levels | signoff_slice_8, signoff_top_5 |
| fill-window entries | 32 to 48 | 48 | slice_first_synthesis |
| top setup at SS and hold at SS to FF, routed and extracted | slack >= 0 | setup +13.9 ps (top_route_8: +24.2 ps), hold +4.6 ps; Rev B setup +23.2 ps, hold +4.7 ps | signoff_top_10, signoff_top_revb_6 |
| top slew, capacitance, fanout | within limits | 1 pin at SS, 0.321 ns at the hold buffer that ends the port wire of `upd2_data[21]` (top_route_8: met), none at FF; Rev B met after the threshold swap (worst 0.308 ns; signoff_top_revb_4: 0.328 ns); capacitance met | signoff_top_10, signoff_top_revb_6 |
| top clock-pin slew at TT (sign-off's clocks check) | <= 60 ps | 43.0 ps (top_route_7: 62.1 ps on 4 of 11,335 pins); Rev B 42.0 ps | signoff_top_10, signoff_top_revb_6 |
| flat timing across the hierarchy, both modes | slack >= 0; every pin at most 320 ps | timing met: SS func setup +8.8 ps, hold +17.5 ps at SS and +3.0 ps at FF, shift met; fails on slew: 13 pins at SS (12 APB and scan output ports up to 418 ps, and the hold buffer above), 2 ports at FF, none inside the partitions (top_route_8: 249 inside them). Rev B setup +25.7 ps, hold +11.9 ps at SS and +4.7 ps at FF; fails on slew: 211 pins at SS (up to 570 ps, mostly inside the partitions), 43 at FF | own script on top_route_9 and top_revb_5 |
| scan shift through every chain | no mismatch | slice 4 chains, top 5 chains, zeros, ones and random starts pass, both revisions | own script on slice_route_5, top_route_8, slice_revb_5, top_revb_5 |
| top static IR drop from the assumed bumps | <= 1.4% | sign-off 2.59% VDD, 2.35% VSS (partitions as one node each); our tiled solve 1.65% VDD, 1.98% VSS; Rev B sign-off 1.85%, 2.11%, tiled 1.36% (met), 1.89% | signoff_top_10, signoff_top_revb_6; own check on top_route_9, top_revb_5 |
| sum of both levels' static IR drop | <= 2% | 3.10% VDD, 2.81% VSS on sign-off's figures; 2.17% and 2.44% with the tiled top (top_route_9); Rev B 2.09% and 2.33% on sign-off's (top_revb_5) | own checks |
| top routing, LVS, DRC | clean | routing and LVS clean; DRC 3,109 M4.W.3, Rev B 2,932, all on the partition SRAMs' supply bars | signoff_top_10, signoff_top_revb_6; own check on top_route_9 and top_revb_5 |
| channels between partitions, M7 reservation | <= 12 um; a third of M7 free | 8.0 um in both revisions; 64.6% of M7 tracks free in the layout (Rev B 62.5%); the abstract closes 37.5% (Rev B 39.1%) | own checks on top_route_9 and top_revb_5 and their abstracts |
| top power (workload, TT) | | 259.4 mW (Rev B 258.8 mW) | signoff_top_10, signoff_top_revb_6 |

### Closed

- Specification, interface, integration notes and the review table (doc/).
- Protocol models of the messages and of the slice pipeline (`make model`, outside CI).
- RTL of both levels and the self-checking bench: all twelve sign-off runs pass at both levels. A
  one-cycle core reset with lookups in flight now catches slice mutant 109 (`runs/mutants.rst`, which
  also reads each survivor that no port of the top can show).
- The slice from RTL to GDS and signed off (signoff_slice_8).
- The top routed clean (`runs/top_route.rst`). Pins keep one track clear of the NoC blockages, which
  took detailed routing from 25 passes to 8. The partitions hang on chains of buffers chosen against
  both corners, balanced to the partition's mean register latency, which its views now carry
  (`runs/top_clock_tree.rst`).
- The causes of the top's open IR and DRC checks (`runs/top_ir.rst`, `runs/top_drc.rst`), with our
  own checks for both (`make check-ir-spread`, `make check-m4-pads`).
- The cell counts derived unit by unit in the specification, and checked against the flow.
- Timing, hold and clock checks of both tops at sign-off (signoff_top_10, signoff_top_revb_6), and the
  slew check of Rev B's after the threshold swap; the clock pins' slew at both tops after the clock
  leaf split (`runs/top_clock_leaf.rst`).
- Slew at the partitions' pins: the flow holds them to the 320 ps limit, and flat timing judges every
  pin of the joined netlists; top_route_9 has none over inside its partitions
  (`runs/top_boundary_slew.rst`).
- Flat timing's setup and hold across the hierarchy at SS and FF in both modes, for both revisions.
- Rev B's flow and sign-off configurations (`REVISION=b`; `signoff/*_revb.toml`), and the pin
  comparison of the two revisions (`make compare-pins`, tried on small pin files and on a Rev B moved
  by hand).

### Open

- Rev A top (top_route_9, signoff_top_10), each in `signoff/pending`:
  - One slew pin at SS, 0.321 ns at `hold19086/A`: the hold buffer that the flow's hold rounds put at
    the spine's end of the north port wire of `upd2_data[21]` (156 um of M7 across a partition, 49 fF,
    driven by the constraints' `BUFx4`). No cell of the block drives that wire, so the threshold swap
    cannot mend it; the same wire holds the worst setup path (+13.9 ps). top_route_8 had an input buffer
    there (0.308 ns at the same kind of pin).
  - Static drop (tool row): sign-off's solver reads 2.59%, with each partition as one load. Our tiled
    solve reads 1.65% on VDD, at a clock buffer in the channel between the tracker SRAMs, and 1.98% on
    VSS at the north-east corner, 40 to 60 um from the nearest VSS bump of the assumed array.
  - DRC (tool row): the 3,109 markers are the partitions' via pads on their SRAMs' supply bars, which
    the top's DRC does not draw (`make check-m4-pads` finds all of them on such bars).
  - Flat timing fails on slew at 12 APB and scan output ports (356 to 418 ps at SS on their wires to
    the south edge; sign-off does not judge port slew) and at the hold buffer above.
- Rev B top (top_revb_5 after its swap, signoff_top_revb_6): only the IR and DRC tool rows (1.85% and
  2.11%; 2,932 markers). It predates the partition pin fix: flat timing fails with 211 pins over 320 ps
  at SS, mostly inside the partitions. Rev B's top in the present flow reached global routing
  (top_revb_6) and was not routed. Our own clock check reads the top's register skew at SS as 98.4 ps
  against our 80 ps margin; sign-off's clock checks pass. The late registers belong to three gated
  result-table entries whose clock gates the tree builder hung behind three of its delay buffers
  (about 90 ps); the fix lies in the clock tree stage and was not run. On top_revb_6's global routing
  estimate the spread is 72.1 ps, with no result-table entry among the latest registers.
- The Rev A slice's register skew at SS is 64.0 ps against our 60 ps margin (Rev B's 45.3 ps).
- The IR sum is over 2% on sign-off's figures in both revisions, and with the tiled top.
- The slice was closed with its inputs driven by a `BUFx4` at its pins; in the block they now see up
  to 320 ps (top_route_9: 202.8 ps at most on the global routing estimate). Flat timing covers the
  difference; the slice's own constraints were not changed.
- The Rev B partition's grid differs from Rev A's by the M5 straps at the SRAM halos (review row R21);
  Rev A keeps the grid it was signed off with.
- Release 1.0 and a clean `make signoff` of both revisions have not been run (about six and three
  quarter hours; see Use). `signoff run --release` was run on both partitions, which pass; not on the
  tops, whose open items the release bars do not allow. No release is named.
- The top's tiled IR misses were divided along their paths (`runs/top_ir.rst`): the VDD spot lies in
  7.9 um channel rows between the tracker SRAMs fed by one strap; a second strap or moving the two
  SRAM clock buffers was estimated at 1.28%, but neither was run. No fix for the VSS corner was found.
- Five mutants survive, each read in `runs/mutants.rst` (slice 12, 29 and 94; top 13 and 107). Slice
  mutants 4 and 98 are caught by a bench of the slice alone (`tb/slice_sweep_tb.sv`), which sign-off
  runs as an extra bench and does not count at a release; the slice's whole sign-off run was not
  repeated with it.
- The five launch credits per slice can no longer run out since the slice accepts a request every
  cycle (review row R14); they stay, since the RTL is frozen.
- The slice table's comment on the wait rule does not name the cycle between a read and its write, in
  which a lookup still reads the SRAM (the specification does); the RTL file is a synthesis input of
  the slice, so the comment was left until the next slice change.

`signoff/pending` lists every sign-off check that is not met yet, with its reason.

CI (`make test`) passed in a fresh clone with an empty HOME at commit a8e1ee3 (16 minutes, beside a
top's detailed routing and a sign-off run). The commits after it changed the swap and ECO stage
scripts, which CI does not run, and the records; CI was not run again on them.

### RTL freeze

The RTL froze at commit bb1376c, which holds the last change to the top (the update-link guard and the
register handshake fix of review rows R16 and R19). One change followed, with a failing test behind it:
the slice table keeps its wait count while another invalidate is queued (commit ceaf0c2, review row
R12). A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Tools

The project needs these tools on the machine: `signoff` (the sign-off command, whose verdict SIGNOFF PASS
alone is sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator,
Icarus Verilog, KLayout, and `rumur` (Debian package) for the protocol models. The kit is ASAP7 as
installed with the flow; no kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants at both levels, the slice through global placement with its floorplan check and early sign-off run, and the top's early sign-off run on its synthesized netlist |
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
Rev A slice's stages add up to about 43 minutes, 34 of them in detailed routing (slice_route_5). The
top needs about 5 minutes to placement, 13 for the clock tree and 13 to 24 for global routing with
the hold rounds (top_route_8, top_revb_5), then 1 hour 40 minutes (top_route_8, 25.5 GB peak) to
2 hours 18 minutes (top_route_9, 25.7 GB, beside other runs) of detailed routing at 14 threads. Two
detailed routings of 25 GB do not fit beside each other in 48 GB, and at 7 threads a top's routing held
21 GB in its first pass (top_route_9's first try), so its memory does not follow its thread count and
the tops route one after the other. The threshold swap after each top's finish takes about 12
minutes, most of it sign-off's extraction and the final report. Rev A's
sign-off (63 to 78 minutes at four jobs) runs beside Rev B's routing. The path through the slice, the
Rev A top, both detailed routings, Rev B's swap and Rev B's sign-off is therefore about six and three
quarter hours, over the five-hour aim, and no clean run of both revisions has been made. Most of a
top's routing time is in the first two passes (29,175 markers after the first on top_route_8, 30,143
on top_route_9, 17,329 of them on M2); what makes them slow was not read further.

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
