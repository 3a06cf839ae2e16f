Top clock tree and routing
==========================

top_place_3, top_cts_1 and top_grt_1 build ``snoop_filter`` from the frozen RTL (commit bb1376c's top)
with the routed slice's slow and fast views of slice_route_1, each written in a session of its own from
the extracted slice, at 6 to 8 threads. The SDC of these runs still derated the partitions by 10% as
typical-only macros; the derate was removed after them, once the slice's typical view was written too.
Synthesis counted 45,426 cells.

Placement and scan
------------------

The floorplan step swapped 11,335 top flops for scan flops and the stitch put them on five chains, with
the seven synchronizer first stages each directly ahead of its second stage::

    Scan swap: 11335 flops replaced by SDFH
    Scan stitch: 11335 top flops on 5 chains

Placement ended with a worst setup slack of -22.7 ps at SS, one endpoint.

Clock tree
----------

The four partition clock pins and the four tracker SRAM clock pins were held off the tree. The tree was
built for the top's registers, whose mean arrival came to 434.5 ps at SS. Each partition pin then got a
buffer of its own on the tap of the tree that brings the partition's registers nearest that mean, given
the slice's own tree of 252.1 ps at SS (165.6 ps at FF) from its timing view::

    Partition clocks: u_slice0 registers -22.3 ps (slow) and +12.7 ps (fast) from the top's mean of 477.0 and 271.3 ps
    Partition clocks: u_slice1 registers +24.4 ps (slow) and +58.1 ps (fast) from the top's mean of 477.0 and 271.3 ps
    Partition clocks: u_slice2 registers -18.6 ps (slow) and +16.1 ps (fast) from the top's mean of 477.0 and 271.3 ps
    Partition clocks: u_slice3 registers +24.4 ps (slow) and +58.1 ps (fast) from the top's mean of 477.0 and 271.3 ps

The choice is made at SS, so at FF the upper partitions' registers are 58 ps late against the top's,
which costs hold on the paths from the top into them. The tracker SRAMs hang beside leaves 5 to 9 um
away. Repair then ran against the flow SDC with the scan controls free::

    [INFO RSZ-0094] Found 264 endpoints with setup violations.      (worst -76.9 ps, snoop egress data)
    [WARNING RSZ-0062] Unable to repair all setup violations.       (worst -7.4 ps, 2 endpoints)
    [INFO RSZ-0046] Found 7727 endpoints with hold violations.      (worst -86.3 ps, tracker scan inputs)
    [INFO RSZ-0032] Inserted 8467 hold buffers.

The tree step took 26 minutes, most of it the hold repair.

Global routing
--------------

top_grt_1 did not converge, and we stopped it after three rounds of the router's overflow iterations
(about 55 minutes), in which it twice took the non-default rule off a tracker clock net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_snoop_tracker.g_port\[0\].g_slot\[0\].slot_clock

.. list-table::
   :header-rows: 1

   * - congestion report
     - gcells over capacity
     - total overflow
   * - round 2, iteration 5
     - 4,679
     - 4,865
   * - round 2, iteration 25
     - 694
     - 847

Nearly all of the remaining overflow is horizontal, in a band 10 um wide at x = 40 to 50 um and
y = 150 to 210 um. That is the lower tracker SRAM (``u_ram_low``, 42.5 to 50.9 um by 164.1 to 192.1 um),
which fills 28 um of the spine's 48 um height at the west end. Every wire between the snoop logic at the
west end and the rest of the spine passes above or below it, in about 10 um on each side, or over it on
M6. The next floorplan must move the two tracker SRAMs out of that path, for example to the spine's upper
and lower edges or into the west margin, and leave the middle of the spine's west end to the horizontal
wires. No detailed routing was started.

Routing probes on the earlier netlist
-------------------------------------

These runs used the top of commit c05ac7f (45,038 cells) in a build of their own, to find what the
router needs before the next floorplan. The top routes signals on M2 to M7, and 16 of every 48 M7 tracks
are blocked for the chip's NoC links. Over the partitions only M7 is left, for the north and south pins.
The power grid's M9 straps stand in gaps 1 and 2 of every four between the blocked groups, and their via
stacks to the partitions' M6 pins take most of those gaps' M7 every 5.4 um.

top_grt_probe_1: congestion on the placed slice's view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We routed the tree of top_cts_probe_2 without repair, with the platform's 25% reserve on every layer and
two rounds of rip-up, to read the congestion map::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              785791        238397           30.34%             0 /  4 / 12146
    M5              589311        154187           26.16%             1 /  5 / 11422
    M6              413934        163395           39.47%             5 /  0 / 1338
    M7              269469         12776            4.74%             1 /  2 /  9
    Total          3258793       1030784           31.63%            18 / 12 / 27933

Two places overflowed:

- Over the partitions, every wire to a north or south update pin ran on M3 or M5, which the partitions
  block, and M7 carried almost nothing. The pins stood on every fourth free track of the reservation's
  gaps, many of them in gaps under the M9 straps.
- In the spine, horizontal routes overflowed above and below the east tracker SRAM (x = 42.5 to 50.9 um).
  The SRAMs fill 28 of the spine's 48 um and block M1 to M4, so over them M6 alone runs east and west,
  with 6 tracks a gcell after the 25% reserve against a demand of 7 or 8.

We moved the north and south pins onto every other track of the gaps without M9 straps
(``flow/snoop_filter/pins.tcl``), and gave M6 and M7, which carry no cell pins, a 10% reserve in a hook
before global routing (``flow/snoop_filter/global_route.tcl``). With the latter alone the spine's
horizontal overflow fell from 3,573 to 883 in the same two rounds.

top_grt_probe_2: M7 closed over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the tree of top_cts_balance, with the pins moved, the router still sent the update wires across the
partitions on M3 and M5 (``upd4_data[0]`` ran on M3 from the spine to the die's lower margin). A flow run
of global routing on that tree was terminated from outside after 40 minutes, still in its first 30 rounds
of rip-up. We read the router's resources with and without the partitions::

    with the partitions     M7  Vertical   391399   338535  13.51%
    without them            M7  Vertical  1822557  1576297  13.51%

so the router saw no M7 over the partitions at all. It extends a block's obstructions to the routing
range's end layer when they reach the layer below it, and the partitions' abstract blocks M1 to M6 while
the range ended at M7. The hook now lets the range end at M8 during global routing with every M8 track
taken away, and ``flow/snoop_filter/global_route_end.tcl`` sets it back to M7 for detailed routing. With
that, five rounds left 1,787 of overflow, against 26,817 before, nearly all of it horizontal around the
east tracker SRAM::

    M4              589996        254256           43.09%             4 /  0 / 284
    M6              536727        188911           35.20%             8 /  0 / 874
    M7              738117         52335            7.09%             1 /  1 / 477
    Total          3810727       1102787           28.94%            18 /  3 / 1787

We counted the nets whose routes cross each vertical cut of the spine. About 1,100 to 1,350 cross the
cuts at the west end, where the SRAMs stood, and 1,100 of them cross the east SRAM's column: the snoop
port signals and their buffered nets, because the placer put the ingress queues, the request crossbar and
the result table at the spine's east end, near the partitions' pins, while the ports are at the west end.
East of x = 200 um, 1,150 or fewer cross, and beyond 228 um under 900. Lowering the reserve of M2 and M4
instead, or over the SRAMs' columns alone, gave 1,335 to 4,702 of overflow in the same five rounds, no
cure. The next floorplan moves the SRAM pair to x = 200 um (``flow/snoop_filter/floorplan.tcl``).

top_grt_2: the SRAM pair at x = 200 um
--------------------------------------

top_grt_2 routed the tree of top_cts_2 (commit cd7977d, the routed slice's views of slice_route_2) with
M7 open over the partitions. It stopped with the session's end in its eleventh round of rip-up, 22
minutes after the 13 minutes of pin access. Its congestion reports give:

.. list-table::
   :header-rows: 1

   * - congestion report
     - gcells over capacity
     - total overflow
   * - round 1, iteration 5
     - 1,138
     - 3,856
   * - round 1, iteration 10
     - 742
     - 2,791

We summed the overflow of iteration 10 by place, in 20 um columns:

.. list-table::
   :header-rows: 1

   * - place
     - overflow
   * - horizontal, spine, x = 200 to 220 um (over and beside the SRAM pair)
     - 1,400
   * - horizontal, spine, x = 60 to 100 um (snoop logic at the west end)
     - 840
   * - horizontal, rest of the spine
     - 66
   * - vertical, M7 over the upper and lower right partitions
     - 476

Over the SRAMs the horizontal gcells hold 7 or 8 M6 tracks after the reserve and carry 9 to 14 wires.
The vertical overflow comes from update wires that the router moved under the M9 straps, where the via
stacks to the partitions take every M7 track of a gcell each 5.4 um (``capacity:0 usage:1``); their
pins are on free tracks. Moving the SRAMs east thus moved the horizontal overflow with them. A cut
through the SRAMs keeps 20 um of M2, M4 and M6 and 28 um of M6 alone, about 20 x 30 + 28 x 14 = 990
tracks without M2, against 1,150 crossing nets there, and the west end's logic fills its 48 um at the
placement density of 0.65. The spine is therefore 64 um high from here on, which gives such a cut about
1,470 tracks and the west end a third more height (see the specification, section "Floorplan").

top_grt_3: the 64 um spine
--------------------------

top_place_5, top_cts_3 and top_grt_3 built the top of commit 7e06756 on the 64 um spine, with the
SRAM pair still at x = 200 um, the M8 straps over the partitions and the slice views of slice_route_2,
at 8 threads. Placement and the tree met setup (+0.6 ps after repair, 5,165 hold buffers). Global
routing took 20 minutes and ended clean::

    M4              715208        215596           30.14%             0 /  0 /  0
    M6              647855        165147           25.49%             0 /  0 /  0
    M7              813856         42259            5.19%             0 /  0 /  0
    Total          4549875        935016           20.55%             0 /  0 /  0

In its fifth round the horizontal overflow of top_grt_2 was gone, and 1,400 of vertical overflow was
left, all of it update wires that the router had put under the M9 straps over the partitions; the
later rounds moved them. Setup after the repair at global routing read -121.1 ps on 9 endpoints, all
``u_update_routing.port_line`` registers of the ports whose pins are centred at x = 228 um (``upd3``
north and ``upd5`` south)::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    VIOL   -121.1 u_update_routing.port_line[102]$_DFF_P_/D <- upd3_data[0]
    VIOL   -104.5 u_update_routing.port_line[185]$_DFF_P_/D <- upd5_data[15]

The registers stand under their pins, but the SRAM pair and its halo fill x = 198 to 235 um of the
spine's middle, so the 84 wires of those two ports land in the bands beside the SRAMs, which also
carry the spine's east-west traffic. The router sent some of them round: ``upd5_data[15]`` runs 66 um
east along the die's south margin and back inside the partition's edge, 51.6 fF on the port's driver
(218 ps and a 582 ps slew). The next floorplan puts the SRAM pair at x = 178 um, between the pin
groups centred at 164 and 228 um. Detailed routing of top_grt_3 was started at 6 threads as a fallback.

top_grt_4: the SRAM pair at x = 178 um, and the wires round the partitions
-------------------------------------------------------------------------

top_place_6, top_cts_4 and top_grt_4 built commit cfc152d, with the SRAM pair between the pin groups.
The tree met setup (+6.1 ps, 4,806 hold buffers) and global routing ended clean, but setup after its
repair read -129.1 ps on 12 endpoints, again ``u_update_routing.port_line`` registers of the groups at
x = 228 um. Moving the SRAMs had not helped, so we read the guides of the update wires in all six
groups:

.. list-table::
   :header-rows: 1

   * - net
     - pin
     - guide length
     - on M7
   * - ``upd0_data[5]``
     - north, x = 26.8 um
     - 209 um
     - 1 um
   * - ``upd4_data[5]``
     - south, x = 26.8 um
     - 207 um
     - 4 um
   * - ``upd3_data[5]``
     - north, x = 219.9 um
     - 313 um
     - 161 um

Most update wires did not cross their partition on M7 at all. They ran along the die's margins and up
the partitions' unobstructed edges (the slice's abstract leaves 1.08 um at its sides), on M3 and M5,
which the router's two-dimensional pass sees as cheaper than the rows' M7 alone. For the groups near a
margin that costs little. The groups at x = 228 um are 70 um from any margin, so those wires that were
sent round missed setup. Over a partition the router also put wires under the M9 straps, where the
stacks leave no M7 track (the vertical overflow of top_grt_2 and top_grt_3).

``flow/snoop_filter/global_route.tcl`` now blocks M3 and M5 outside the spine and M7 under each strap
over a partition while global routing runs, and ``global_route_end.tcl`` removes the blockages. A
trial on top_cts_4's tree, one thread and no repair, then converged in five rounds with no overflow.
The same nets' guides:

.. list-table::
   :header-rows: 1

   * - net
     - guide length
     - on M7
   * - ``upd3_data[0]``
     - 207 um
     - 156 um
   * - ``upd5_data[15]``
     - 196 um
     - 155 um
   * - ``upd0_data[5]``
     - 163 um
     - 155 um

No update register failed setup there. The worst path before repair was -48.7 ps, in the snoop egress
(``head_seq`` to the skid registers), which the flow's repair after global routing handles.

top_route_fallback: detailed routing of top_grt_3, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the update wires were studied, top_grt_3 (commit 7e06756, SRAM pair at x = 200 um) was routed
in detail at 6 threads as a fallback. It was stopped 70 minutes in, at 70% of its first pass with
14,924 markers, once global routing with the blockages had met setup (top_grt_5).

top_grt_5
---------

top_grt_5 routed the tree of top_cts_4 (commit 75e6fde) with the blockages, in 20 minutes with 13 of
pin access, and ended clean::

    Total          3830702        950359           24.81%             0 /  0 /  0

The repair after global routing met setup (+1.2 ps, from 88 failing endpoints) and hold.

top_route_1 and signoff_top_1
-----------------------------

Detailed routing of top_grt_5 at 12 threads took 3 hours 23 minutes and ended with no marker after 34
passes (27,408, 5,437, 4,151, 332, then 157 down to 93 over 27 passes, then 1, 1, 0). Most of the early
markers were M2 end-of-line and spacing in the spine's logic. The finish and the abstract followed, and
the first whole sign-off run of the top, with 12 jobs, took 33 minutes (DRC alone)::

    SIGNOFF FAIL snoop_filter (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, grid, routing,
    antenna, power, lvs, corners, parasitics, clocks, levels, goals; open: structure, crossings, macros,
    ir, drc, slack, electrical, record

The fourteen failed checks failed only on pending rows that no longer had a miss under them (the rows of
the unrouted top); those rows are removed. The eight open ones now stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -19.1 ps at SS (32 endpoints, ``snp_out2_ready`` to the egress); hold -10.1 ps (3 endpoints, ``upd4_data[19]``)
   * - ir
     - 5.60% on VDD and 4.65% on VSS, worst at the tracker SRAMs
   * - drc
     - 362 M6.W.2 and 250 M7.W.2 maximum-width markers
   * - electrical
     - 45 pins over 0.32 ns of slew at SS, on the update inputs
   * - structure, crossings, macros
     - 50 unread inputs, 292 crossings without an entry, 12 LEF obstruction differences
   * - record
     - no runs/signoff.csv rows for the top yet

Power under the workload is 258 mW. No ECO, flat timing, scan shift or own check was run on the routed
top before the session ended.

top_grt_6: the grid in the floorplan
------------------------------------

The ECO's grid work moved into the floorplan (commit b1a7a34): the via arrays are split there, the
M9 and spine M8 straps are 2.0 um wide with a second pair between the pairs, each tracker SRAM has M5
straps of its own every 0.768 um with stacks to M8, and the spine's M5 straps are 0.216 um wide::

    Grid mesh: 6072 stack vias and 460 M6 patches split into groups of at most four cuts
    Grid mesh: 57 straps widened to 2.0 um and 54 added on M8 and M9
    Grid mesh: 1793 M8 to M9 vias added

An added M9 strap at the east edge lay beyond the core, met no M8 strap and was left floating
(PSM-0038 in an own analysis); added straps must now lie inside the core. Global routing blocks M7
only under the stacks to the partitions, so the added M9 straps leave the update wires their M7, and
its repair keeps 20 ps of setup and 20% of slew in hand.

top_grt_6 built this top on the slice views of slice_route_3 at 8 threads. The tree took 7 minutes
(26 before, 4,284 hold buffers against 8,467), global routing 11 minutes with no overflow, and its
repair met setup at +20.1 ps and hold at +10.0 ps (127 hold buffers). Its detailed routing was stopped
once the slice had to be built again (slice_route_4).

We read the placed grid's static drop with OpenROAD's own analysis (analyze_power_grid, bumps every
40 um with 16 um pads, all cells at an activity of 0.1, 30 mW a partition and 1.2 mW an SRAM, 146 mW
in all). It is an estimate of our own, not sign-off's analysis, whose resistances and power differ:

.. list-table::
   :header-rows: 1

   * - place
     - VDD drop (mV)
     - VSS drop (mV)
   * - partitions
     - 6.1
     - 6.1
   * - tracker SRAMs (high, low)
     - 4.1, 5.7
     - 4.7, 4.6
   * - spine cells, worst (the tracker's clock gates near x = 118 um)
     - 6.1
     - 8.2

With the SRAM straps every 1.536 um instead, the low SRAM read 8.9 mV, since three of its five VDD
straps stood under the M7 reservation and got no stack; the 0.768 um pitch puts two of each rail in
every gap.

top_route_2
-----------

top_route_2 builds the top on the views of slice_route_4 (commit 037cffd's flow), at 8 threads and 14
for detailed routing. The tree took 5 minutes with 1,888 hold buffers, and the partitions' registers
stand within 10 ps of the top's mean at SS (up to 58 ps late at FF). Global routing took 8 minutes
with no overflow, and its repair met setup at +20.1 ps and hold at +10.0 ps (138 hold buffers). The
first pass of detailed routing took 22 minutes over 536,789 um of wire and left 29,581 markers, most
of them M2 end-of-line keep-out (8,361) and spacing in the spine's logic.

Detailed routing of top_route_2 took 1 hour 48 minutes at 14 threads and ended with no marker after 25
passes (29,581, 6,056, 4,971, 387, 71, 44, then 15 to 11 over 18 passes, then 0), against 3 hours 23
minutes and 34 passes for top_route_1. The whole run to GDS took 2 hours 14 minutes.

signoff_top_2
-------------

The whole sign-off run of top_route_2, with 12 jobs and --record, took 22 minutes (DRC most of it)::

    SIGNOFF FAIL snoop_filter (not signed off): 24 passed; failed: macros, record; open: ir, drc, slack, electrical

``macros`` and ``record`` failed only because their pending rows no longer had a miss under them; the
rows are removed. The four open checks:

.. list-table::
   :header-rows: 1

   * - check
     - signoff_top_1
     - signoff_top_2
   * - setup at SS
     - -19.1 ps, 32 endpoints
     - -5.4 ps, 1 endpoint (``snp_out2_ready`` to ``u_snoop_egress.snp_data[198]``)
   * - hold at FF
     - -8.4 ps (-10.1 ps at SS)
     - +4.0 ps
   * - slew over 0.32 ns at SS
     - 45 pins
     - 27 pins (worst ``_47131_/Y`` 0.373 ns)
   * - static drop, VDD / VSS
     - 5.60% / 4.65% (tracker SRAMs)
     - 2.59% / 2.35% (18.1 mV at u_slice2's pins, 73.97, 293.00 um)
   * - DRC (228 of 1140 windows)
     - 362 M6.W.2, 250 M7.W.2
     - 3,109 M4.W.3
   * - power under the workload, TT
     - 258 mW
     - 258.6 mW

The split via arrays removed the maximum-width markers, and the SRAMs' own straps removed their local
drop, so the partitions' pins now read the worst drop. They are fed by the stacks of every other M9
strap only. The M4.W.3 markers are 96 nm tall M4 shapes inside the partitions, at places that the
partition's own sign-off, which reads its table SRAMs as their LEF pins, finds clean. At the top, the
SRAMs inside the partitions' GDS are empty cells. A DRC-only run with the SRAM's LEF named under the
top's [[macro]] found the same 3,109 markers, so the empty cells are not the cause; the cause is not
known yet. Mutants at the top: 29 of 30 and 19 of 20.

Checks on top_route_2
---------------------

- Scan shift through all five top chains, zeros, ones and random starts: pass.
- Flat timing with both levels' sign-off extraction: SS passes in both modes (setup +12.0 ps, hold
  +1.2 ps). At FF one endpoint inside u_slice3 misses hold by 0.5 ps in both modes
  (``update_line[224]`` to ``u_window/agent_gen[6].entry_gen[5].key[10]``), where the slice alone reads
  +3.0 ps.
- M7 reservation in the layout and in the delivered abstract, channel widths (8.0 um), SLVT share
  (slice 24.1%, top 5.3%, block 18.3%): pass. IR sum: 3.10% on VDD and 2.81% on VSS against 2%.
- The abstract and the hand-off views were written (``make handoff``). Writing the top's typical and
  fast views had stopped on a ``return`` outside a procedure in ``write_abstract.tcl``, which had not
  run since the top's views moved to the ECO; it now exits after the timing view for those corners.

top_route_3
-----------

top_route_3 builds the top with the flow of commit 895729d on slice_route_5's views, at 8 threads and 14
for detailed routing, beside the slice's and Rev B's runs. What changed against top_route_2:

- north and south pins keep one M7 track from the reservation's blockages;
- the partitions hang on chains of BUFx12 chosen against SS and FF, balanced to the partition's mean
  register latency (``runs/top_clock_tree.rst``);
- the repair after global routing keeps 35 ps of setup margin (20 before).

The tree put six delay buffers ahead of the top's own, and its estimate left every partition within
12.4 ps of the top's registers at both corners. Hold repair after the tree inserted 7,674 buffers, 7,340
of them on scan inputs; the old hook on top_route_2's placement inserted 7,475, so the count is not new
(top_route_2's record named only the last pass's 1,888). Global routing had no overflow, and its repair
met setup at +35.1 ps and hold with 135 buffers.

Detailed routing took 1 hour 57 minutes, at half speed beside the Rev B slice for part of it, and ended
with no marker after 8 passes (30,416, 5,633, 4,688, 359, 46, 9, 9, 0), where top_route_2 needed 25: the
pins by the reservation's blockages, on which top_route_2 spent 18 passes, are gone. The whole run took
2 hours 36 minutes.

signoff_top_3
-------------

The whole sign-off run of top_route_3, with 12 jobs and --record, read::

    SIGNOFF OPEN snoop_filter (not signed off): 25 passed; open: ir, drc, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - signoff_top_2
     - signoff_top_3
   * - setup at SS
     - -5.4 ps, 1 endpoint
     - -19.1 ps, 4 endpoints (``u_slice0/rsp_tag[3]`` to result-table clock gates)
   * - hold at FF
     - +4.0 ps
     - +2.3 ps
   * - slew over 0.32 ns
     - 27 pins
     - 30 pins at SS (worst 0.379 ns), 28 at FF
   * - static drop, VDD / VSS
     - 2.59% / 2.35%
     - 2.59% / 2.35%
   * - DRC (228 of 1,140 windows)
     - 3,109 M4.W.3
     - 3,199 M4.W.3, every one on a partition SRAM's supply bar
   * - register skew at SS
     - 61 ps
     - 75.3 ps
   * - power under the workload, TT
     - 258.6 mW
     - 258.7 mW

The setup miss is new: paths out of u_slice0's response tag into clock gates of the result table,
which the repair after global routing had left above +35 ps, lost 55 ps once routed and extracted.
Their three twins out of the other partitions read +8.8 to +119.7 ps in flat timing. The drop and the
DRC markers are those of ``runs/top_ir.rst`` and ``runs/top_drc.rst``. Mutants at the top: 29 of 30 and
19 of 20.

Checks on top_route_3
---------------------

- Clock balance, routed and extracted: the partitions' registers within 25 ps of the top's at SS (-15.7
  to +9.0 ps) and FF (+1.9 to +13.4 ps); top skew 75.3 ps at SS against our 80 ps. The slice's own
  skew at SS, 64.0 ps, misses our 60 ps.
- Flat timing with both levels' sign-off extraction: setup -20.7 ps at SS in func on the four paths
  above; shift passes; hold +6.4 ps at SS and +3.0 ps at FF in both modes (top_route_2: -0.5 ps at FF).
- Scan shift through all five top chains, zeros, ones and random starts: pass.
- M7 reservation in the layout and in the abstract written from top_route_3, channels, SLVT share (top
  5.6%, block 18.4%), utilization, cell counts and the four-state reset: pass.
- IR sum on sign-off's figures: 3.10% on VDD and 2.81% on VSS against 2%.
