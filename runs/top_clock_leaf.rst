Clock leaf slew at the top
==========================

signoff_top_8 (top_route_7) read the clock pins' slew at TT as 62.1 ps against the 60 ps limit on four
loads of one tracker leaf net, ``clknet_3_0_0_u_snoop_tracker.g_port[3].g_slot[13].slot_clock``
(``runs/top_hold.rst``). This record is about that check on both revisions.

Why the leaf's wire is slow
---------------------------

Global routing keeps clock nets in the layer range that ``set_routing_layers -clock`` gives (M4 to M7
here) only for the tree's inner nets: a net that reaches a register's clock pin is routed in the
signal range, from M2. The leaf above ran 54.5 of its 65.6 um on M2 and M3, whose resistance per um is
two to three times M4's and M5's in the platform's figures, and its far loads read up to 40 ps more
slew than the buffer's output (21.2 ps).

Can global routing see it?
--------------------------

A session of our own on the global routing database of each top (global routing run again, the
functional constraints, SS alone, the estimate from the global routes) read the slew at every register
clock pin. Per leaf net, its worst pin against sign-off's worst at TT on the same net (the TT session's
pin slews of signoff_top_8 and signoff_top_revb_3):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_7 (Rev A)
     - top_revb_4 (Rev B)
   * - leaf nets with register clock pins
     - 1,142
     - 1,143
   * - worst leaf, estimate at SS / sign-off at TT
     - 70.5 / 62.1 ps (the miss)
     - 55.8 / 48.8 ps
   * - next leaf by the estimate
     - 50.3 / 32.6 ps
     - 55.0 / 43.1 ps
   * - sign-off TT over the estimate, median of all leaves
     - 0.71
     - 0.72
   * - the same, highest among leaves over 30 ps
     - 1.21 (33.0 ps read as 40.1 ps)
     - 1.24 (32.9 ps read as 40.9 ps)
   * - leaves over 45 ps on the estimate
     - 11
     - 19

The estimate found the miss: the one leaf over 60 ps at sign-off stood 20 ps above every other leaf
on the estimate. The worst ratio among the slower leaves, 1.24, puts the estimate's bound for 60 ps at
48 ps; the flow takes 45 ps.

The fix
-------

After global routing and its repairs, before the slew sizing (``flow/snoop_filter/global_route_end.tcl``),
every leaf whose worst register clock pin reads more than 45 ps on the routed estimate gets a clone of
its buffer, fed from the same net, which takes half of its loads on one side of the median of their
longer spread (the data leaves' split, ``flow/snoop_filter/split_leaves.tcl``). No level is added, the
clone is legalised and routed incrementally, and a second pass takes any leaf still over 45 ps. The
hold rounds and the slew sizing then run on the new tree. A first try on top_route_7's global routing
database split 11 leaves, and the worst register clock pin went from 70.5 to 44.5 ps under the
estimate.

Global routing with the fix (commit dd270e8; top_revb_5_grt1 was stopped after global routing):

.. list-table::
   :header-rows: 1

   * - run
     - leaves split
     - worst clock pin before / after (estimate, SS)
     - worst setup before / after the split
     - setup / hold at the end (estimate)
     - update inputs' hold
   * - top_route_8 (Rev A)
     - 13
     - 68.0 / 44.9 ps
     - +55.4 / +54.0 ps
     - +54.0 / +10.0 ps (two hold rounds)
     - +18.85 ps
   * - top_revb_5_grt1 (Rev B)
     - 17
     - 54.2 / 44.7 ps
     - +55.3 / +36.5 ps
     - +36.5 / +10.0 ps (four rounds, 204 hold cells)
     - +15.35 ps

On Rev B the split cost 18.8 ps of setup on one egress path
(``u_snoop_egress.head_seq[15]`` to ``u_snoop_egress.g_port[3].skid_data[40]``), which the later steps
of the stage do not repair, and Rev B's top lost 32 ps from this estimate to sign-off on
top_revb_4. Since commit d3779f5 the stage repairs setup once more after the split where the split
took more than 5 ps and left the worst path under the repair's 55 ps margin. Rev A's split took
1.4 ps, so that step does not run on Rev A and its global routing is the one above.

Rev B's global routing again with that step (top_revb_5, commit d3779f5): the same 17 leaves split,
setup +55.25 ps before the split and +36.48 ps after it, +55.25 ps after the repair, then the same
four hold rounds and 204 hold cells as before (hold +10.02 ps, update inputs +15.35 ps). Rev A's
global routing ran at commit dd270e8; the step added in d3779f5 does not run on it (1.4 ps lost), so
its stage's sums were taken again for the later script without running it.

Neither global routing has overflow.

Rev A routed and judged: top_route_8 and signoff_top_9
------------------------------------------------------

top_route_8 routed clean (29,175 markers after the first pass, 0 after the last; 1 hour 40 minutes at
14 threads, 25.5 GB peak). signoff_top_9 (``signoff run --record -j 4``, beside Rev B's routing) read
it:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_top_8 (top_route_7)
     - signoff_top_9 (top_route_8)
   * - clock-pin slew at TT (at most 60 ps)
     - 62.1 ps, 4 of 11,335 pins over
     - 41.8 ps, none over
   * - setup at SS, func
     - +19.9 ps
     - +24.2 ps
   * - hold, worst corner
     - +5.8 ps (FF)
     - +6.1 ps (FF; +23.3 ps at SS)
   * - pins over 0.32 ns (electrical)
     - none
     - none
   * - IR drop VDD / VSS (tool row)
     - 2.59 / 2.35%
     - 2.59 / 2.35%
   * - DRC (tool row)
     - 3,109 M4.W.3
     - 3,109 M4.W.3
   * - power
     - 259.2 mW
     - 259.2 mW

The clock checks pass. The whole run read SIGNOFF FAIL only because ``signoff/pending`` still held the
clocks row of signoff_top_8, under which nothing failed any more; the row was removed, the clocks group
run again alone (clocks_a9, ``--only clocks``) passed all 16 items, and every check that fails now is one
of the two tool rows. Our own checks on top_route_8: flat timing passes at SS and
FF in both modes (func setup +22.7 ps, hold +21.0 ps at SS and +3.0 ps at FF), scan shift passes on
every chain, the top's core_clk register skew is 60.6 ps at SS and 35.6 ps at FF (margin 80 ps), and
the partitions' registers stand -9.0 to +10.0 ps from the top's at SS and +5.4 to +14.2 ps at FF. The
slice's own skew (64.0 ps at SS against our 60 ps margin, slice_route_5) is unchanged.

Rev B routed and judged: top_revb_5 and signoff_top_revb_4
-----------------------------------------------------------

top_revb_5 routed clean (29,049 markers after the first pass, 0 after the last; 1 hour 55 minutes at
14 threads beside Rev A's sign-off, 25.6 GB peak). signoff_top_revb_4 (``signoff run --record -j 8``)
read SIGNOFF OPEN, the first whole run of a top in which every failing check is a pending row:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_top_revb_3 (top_revb_4)
     - signoff_top_revb_4 (top_revb_5)
   * - clock-pin slew at TT
     - 48.8 ps
     - 42.0 ps
   * - setup at SS, func
     - +23.4 ps
     - +23.2 ps (``upd0_data[34]`` to ``u_update_routing.port_fill[0]``)
   * - hold, worst corner
     - +2.3 ps (FF)
     - +4.7 ps (FF; +11.9 ps at SS)
   * - pins over 0.32 ns
     - 1 at SS (``input679/A`` 0.328 ns)
     - 1 at SS (``_75554_/Y`` 0.328 ns)
   * - IR drop VDD / VSS (tool row)
     - 1.85 / 2.11%
     - 1.85 / 2.11%
   * - DRC (tool row)
     - 2,932 M4.W.3
     - 2,932 M4.W.3

The port-wire pin of top_revb_4 is met. On sign-off's SS extraction of top_revb_4 that wire
(``upd2_data[17]``, 157 um straight on M7 from the north pin to its input buffer) held 51.6 fF, of
which 6.9 fF to ground and 21.3 and 19.1 fF of coupling to ``upd2_data[3]`` and ``upd2_data[7]`` on the
tracks beside it; the next port wire held 46.2 fF. The new slew pin is the output of ``_75554_``, an
``INVx3`` (RVT) at the spine's north edge under ``u_slice2`` that drives
``u_update_routing.slice_upd_line[27]`` (five pins) into the partition. The flow's slew sizing had left
every driver under its 0.256 ns target on the global routing estimate before the hold rounds. A swap
to the same cell in a faster threshold flavour keeps its footprint and pins, so the routed database
would need no new routing, only a new GDS and a sign-off run. A session of our own on sign-off's SS
extraction of top_revb_5 (probe_vtswap, the functional constraints) read 0.328 ns at that pin, 0.265 ns
with the cell swapped to ``INVx3_ASAP7_75t_L`` and 0.229 ns with ``INVx3_ASAP7_75t_SL``, no other pin
over the limit, and the same worst setup and hold slack before and after the swap. The stage that
would make the swap and write the new GDS was not written.

Our own checks on top_revb_5: flat timing passes at SS and FF in both modes (func setup +25.7 ps, hold
+11.9 ps at SS and +4.7 ps at FF), scan shift passes on every chain, SLVT 5.39% at the top and 18.20%
for the block, channels 8.016 um, 62.5% of the M7 tracks free in the layout and 39.1% closed in the
abstract, and the partitions' registers stand -13.8 to +7.3 ps from the top's at SS and -1.0 to
+12.1 ps at FF. The top's core_clk register skew at SS is 98.4 ps against our 80 ps margin (53.0 ps at
FF); its cause was read on top_revb_4, whose clock tree is the same. The 24 registers over 470 ps are
those of three gated result-table entries (``g_port[0].g_entry[16]``, ``[20]`` and ``[23]``), whose
clock gates the tree builder hung behind three of its own delay buffers (``delaybuf_7``, ``delaybuf_6``
and ``delaybuf_5`` of ``core_clk``, about 90 ps); an entry of the same branch at 395 ps hangs on a leaf
buffer directly. The fix lies in the clock tree stage and was not run.
