Static drop at the top
======================

signoff_top_2 read a static drop of 2.59% on VDD (18.1 mV) and 2.35% on VSS at the top, against the
top's 1.4%, with the worst node on u_slice2 at 73.97, 293.00 um. Every solve below is our own, on the
sign-off export of top_route_2's routed database, with the platform's sheet and via resistances, the
feed points of ``signoff/snoop_filter.toml``, the top's sign-off power per instance and the partition's
sign-off power (53.89 mW a copy).

Where the drop lies
-------------------

The solver writes each partition's supply terminal as one node::

    u_slice0,VDD,M1,73.9680,79.2430,0.682663
    u_slice2,VDD,M1,73.9680,292.9970,0.681836

Those are the partitions' centres. The current file shows the top's M6 over u_slice2 carrying 1.8 to
2.0 mA along its rows into x = 73.968 um, and each partition drawing 81.6 to 83.7 mA through the V6 of
its stacks (952 to 980 via nodes, three groups to a stack, so about 320 stacks of each rail). With each
layer's resistance set to zero in turn (run ir_zero_1):

.. list-table::
   :header-rows: 1

   * - resistance set to zero
     - worst VDD drop (mV)
   * - none
     - 18.2
   * - M9
     - 13.3
   * - M8
     - 11.8
   * - M7 and M6
     - 10.3
   * - V6 to V8
     - 15.9
   * - M1 to M5 and their vias
     - 18.0

So 7.9 mV lie in the top's M6 and M7 inside the partition outline, where the current converges on
the one node, and 11.3 mV in the M8 and M9 mesh. In the layout the partition's own M5 and M6 grid
collects its current from its whole area and hands it to all its stacks; the partition's own sign-off
reads that part (0.52%, signoff_slice_7).

Partitions as tiles
-------------------

``scripts/check_ir_spread.tcl`` solves the same grid with each partition replaced by tiles that draw
its power where its placement puts it (``scripts/partition_power_map.py``). The partition's own grid
is left out, so current cannot pass between tiles inside it and the reading errs high (drawing the
partition's M6 straps as top wires changed no node voltage: the solver joins shapes only through vias).
Run ir_spread_1, top_route_2:

.. list-table::
   :header-rows: 1

   * - model
     - VDD
     - VSS
   * - sign-off (signoff_top_2)
     - 2.59%
     - 2.35%
   * - each partition whole, our solve
     - 2.46%
     - not run
   * - 8 x 8 tiles, even power
     - 1.27%
     - not run
   * - 8 x 8 tiles, power by placement
     - 1.23% (spine, 162.8, 213.6 um)
     - 1.98% (u_slice3, 282.7, 360.1 um)
   * - 16 x 16 tiles, power by placement
     - 1.29%
     - 1.96% (u_slice3, 156.9, 354.7 um)

The whole-partition solve comes within 0.9 mV of sign-off's, so the tiled one differs from it only in
how the partitions draw their current. With VSS zeroed layer by layer in the tiled solve (16 x 16),
M9 holds 8.2 mV of the 13.7 mV, M8 6.9, M7 and M6 6.4 and the stack vias 2.1. The worst tiles lie along
the north edge, above the bump array's last row (340 um) and, at u_slice3, east of its last column
(260 um), 40 to 60 um from the nearest VSS bump.

Stacks under every M9 strap
---------------------------

Run ir_stacks_1 gave each M9 strap over a partition without stacks a copy of its rail's column
(22 straps a rail and partition, 18,458 vias) on top_route_2's database, and solved again:

.. list-table::
   :header-rows: 1

   * - model
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - each partition whole
     - 2.46%
     - 1.75%
     - not run
     - 1.43%
   * - 8 x 8 tiles by placement
     - 1.23%
     - 1.23%
     - 1.98%
     - 1.64%

The added stacks would take 396 more M7 tracks over each partition, in the gaps of the reservation
that carry the north and south pins and their wires (*Snoop filter specification*, section "M7 track
use"). VSS would still miss at the north-east corner, so the change was not made in this round.

What stays open
---------------

Sign-off's reading stands on its one-node model of a hardened partition, which it has no setting to
change; the pending row says so and names the tiled solve as our own check. That check passes on VDD
and misses on VSS by 0.58%, at the corner that the assumed bumps leave 40 to 60 um away. The mesh
is at the deck's widest there. What remains is a bump or a grid change outside this round: the
bump array is the integration notes' assumption, and stacks under every strap need the north and south
pins moved.

On top_route_3
--------------

The grid is unchanged, and sign-off reads the same 2.59% and 2.35% (signoff_top_3). Our whole-partition
solve reads 2.46% on VDD and 2.26% on VSS. The tiled solve (``make check-ir-spread``, 8 x 8 tiles)
reads 1.98% on VSS at the same north-east corner, and 1.59% on VDD (11.1 mV) at
``sram_clkbuf_50448`` (190.9, 197.9 um). That buffer is one that ``flow/common/post_cts.tcl`` put beside
a tracker SRAM's clock pin, in the 16 um channel between the two SRAMs. On top_route_2 the worst VDD
tile reading lay elsewhere (1.23%); why a cell in that channel drops 11.1 mV has not been analysed yet.

The VDD spot in the tracker channel
-----------------------------------

The tiled VDD solve of top_route_3 was written out as a resistor network (493,749 nodes) and solved
again outside OpenROAD, which gives the check's 11.13 mV at ``sram_clkbuf_50448``. The rows in the
channel between the tracker SRAMs' halos are 7.9 um long (x 190.40 to 198.34 um). At the spine's
6.144 um M5 pitch only one strap pair crosses them (x 195.3 and 195.7 um); the pair to the west stands
1 um short of the rows' ends. ``flow/common/post_cts.tcl`` puts both SRAM clock buffers (BUFx12,
59 uA together) at the rows' west end, 4.8 um of M1/M2 rail from that one feed:

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop at its end
     - share
   * - bump at (180, 180) through M9 to the stack near (192.5, 191.5)
     - 1.70 mV
     - 1.70 mV
   * - M8 and V8
     - 2.22 mV
     - 0.52 mV
   * - stack from M8 to M5
     - 2.46 mV
     - 0.24 mV
   * - M5 strap, 6.4 um to the row
     - 3.37 mV
     - 0.91 mV
   * - rail vias and 4.8 um of M1/M2 rail to the buffer
     - 11.13 mV
     - 7.76 mV

Two fixes were estimated by solving again only a box round the channel (x 172 to 212, y 160 to 212 um)
with its edges held at the whole solution: a copy of the channel's M5 pair one reservation gap to the
west, or both buffers 4.3 um east beside the strap. Either leaves the buffer at 4.8 to 6.1 mV, and the
worst VDD cell becomes ``clkbuf_leaf_134_core_clk`` at 8.98 mV (1.28%). Neither estimate is a run of
our check, and neither touches the VSS corner, whose tiles read 13.8 mV (u_slice3, north-east) and
12.3 mV (u_slice1, south-east), about 65 um from the nearest VSS bumps. Scaled from the VDD split at the
same tile, about 11 of the 13.8 mV lie in the M9 and M8 mesh, which is at the deck's widest; the VSS
split itself was not measured. Nothing was changed in the grid.
