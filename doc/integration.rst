Snoop filter integration notes
==============================

The snoop filter is delivered as a hard block in two outlines, Rev A and Rev B, with the same netlist,
constraints and pin order. It sits between the four home agents on its west edge and the update links of
the eight caching agents on its north, south and east edges. These notes give what chip integration needs
beyond the ports and registers, which are specified in *Snoop filter interface*.

Outline
-------

Coordinates are in um from the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - item
     - Rev A
     - Rev B
   * - block outline (width x height)
     - 296 x 372.24
     - 272.32 x 372.24
   * - partition outline
     - 140 x 150.12
     - 128.16 x 150.12
   * - lower-left partition origin
     - (3.984, 4)
     - (3.984, 4)
   * - lower-right partition origin
     - (152.016, 4)
     - (140.16, 4)
   * - upper partitions origin (left, right)
     - (3.984, 218.12), (152.016, 218.12)
     - (3.984, 218.12), (140.16, 218.12)
   * - spine
     - y from 154.12 to 218.12, full width
     - y from 154.12 to 218.12, full width

The upper partitions are placed R0 and the lower ones MX, so every partition faces the spine. The block
holds 34 SRAM macros, eight in each partition and two in the spine.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - ports
     - pins
     - layer and place
   * - west
     - ``snp_in0`` to ``snp_in3``, ``snp_out0`` to ``snp_out3``
     - 816
     - M4 and M6, within the spine
   * - north
     - ``upd0`` to ``upd3`` (CPU clusters)
     - 168
     - M7, west of x = 272.32
   * - south
     - ``upd4`` and ``upd5`` (GPU), APB, ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``upd_link_up``
     - 182
     - M7, west of x = 272.32
   * - east
     - ``upd6`` and ``upd7`` (accelerators)
     - 84
     - M4 and M6, within the spine

Each update port has 42 pins (valid, 40 data bits, credit). The APB port has 81. In all the block has 1,250
pins. Each north and south update port is a group of 42 pins on every third free M7 track, about 25 um
wide, from x = 22.6, 84.0, 148.6 and 219.2 um (north, ``upd0`` to ``upd3``) and 22.6 and 219.2 um (south,
``upd4`` and ``upd5``); the other south pins stand on every other free track from x = 125 um. The
team's pin-order file of each revision gives every pin's place. ``core_clk`` lies over the lower-left partition, between x = 4 and x = 132.16, so it is over that
partition in both revisions. It crosses the partition on M7 to the clock root in the spine.

Layers
------

- The partitions route on M1 to M6.
- The top routes signals on M1 to M7. Over the partitions it uses M7 only, for the north and south update
  wires and the clock.
- M8 and M9 carry the block's power grid.
- A third of the M7 tracks over the whole outline is left free for the chip's NoC links, as evenly spread
  vertical tracks. The delivered abstract obstructs only the M7 that the block uses, so the reserved
  tracks are open in it, and the chip may route over the block on those tracks only.

Power delivery
--------------

The block's grid is an M8 and M9 mesh fed from flip-chip bumps, which we assume at a 40 um pitch from
(20, 20) um, VDD and VSS alternating along each row and column, each with a 16 um square pad. The
top's static drop is analysed with each bump feeding the M9 straps of its rail under its pad. It
reaches the partitions' M6 power through via stacks, and M5 and M6 straps spread it in the partitions and
the spine. The static drop limit of 2% per rail is shared as 0.6% inside a partition and 1.4% in the top,
since the drops of the two levels add. Each analysis takes the power of every cell and macro under the
bench's sustained workload at the typical corner.

Measured in Rev A (runs signoff_slice_8 and signoff_top_5 on top_route_4; the tiled estimate on top_route_3 and top_route_4, which share grid and placement):

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - note
   * - partition, fed at its M6 pins
     - 0.52% (3.6 mV)
     - 0.46% (3.3 mV)
     - sign-off
   * - top, from the bumps, each partition as one load
     - 2.59% (18.1 mV)
     - 2.35% (16.4 mV)
     - sign-off
   * - top, each partition as tiles by its placement
     - 1.59%
     - 1.98%
     - estimate of our own (``make check-ir-spread``)

The top's figures miss its 1.4%. The tiled estimate errs high, since it leaves out the partition's own
grid; its VDD worst lies at a clock buffer between the tracker SRAMs in the spine, and its VSS worst at
the north-east corner, 40 to 60 um from the nearest VSS bump of the array above.

Measured in Rev B (runs signoff_slice_revb_2 on slice_revb_5 and signoff_top_revb_1 on top_revb_2; the
tiled estimate on top_revb_2). Rev B's partition has an M5 strap pair beside each SRAM halo side that
faces rows:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - note
   * - partition, fed at its M6 pins
     - 0.25% (1.7 mV)
     - 0.22% (1.5 mV)
     - sign-off
   * - top, from the bumps, each partition as one load
     - 1.85% (12.9 mV)
     - 2.11% (14.8 mV)
     - sign-off
   * - top, each partition as tiles by its placement
     - 1.39%
     - 1.89%
     - estimate of our own (``make check-ir-spread REVISION=b``)

The later tops read the same: top_route_7 to top_route_10 (signoff_top_8 to signoff_top_11) 2.59% and
2.35% by sign-off, 1.58% to 1.65% (top_route_10: 1.61%) and 1.98% tiled; top_revb_4 and top_revb_5 (signoff_top_revb_3, signoff_top_revb_4) 1.85% and 2.11% by sign-off, 1.36% and 1.89% tiled. Rev B's
top misses its 1.4% on VSS by our estimate and on both rails by sign-off's. Every figure in
these tables rests on the typical-only SRAM views and on the assumed bumps, and is an estimate in that
sense.

The partition was closed with its inputs driven by a ``BUFx4`` at its pins. In the block, the top's
flow holds the slew at every partition pin to the kit's 320 ps limit; flat timing across both levels
includes these slews and holds every pin to 320 ps (top_route_10: no partition pin over), while the
partition's own sign-off does not see them.

The block's output ports are loaded with 10 fF at sign-off. Their drivers are sized for the wire to
the pin, and at SS every output port of top_route_10 reaches its pin within the 320 ps that the block
holds inside (flat timing on sign-off's extraction).

Port drivers and loads
----------------------

The block is timed with every input port, clocks included, driven by ``BUFx4_ASAP7_75t_L`` of the kit's
LVT library, and with every output port loaded with 10 fF. The load is a typical port register's input
(about 0.55 fF) plus 50 um of wire (about 8.7 fF). The port delays are given in *Snoop filter interface*,
section "Port timing".

Obligations of the SoC
----------------------

- An agent's fill update must transfer no later than the cycle in which its home agent transfers a later
  snoop for that line. The update links therefore must not deliver a fill after a snoop that the home
  agent issued once it knew of the fill.
- Each agent holds its credit count at 0 and ignores credit pulses while the ``upd_link_up`` that it sees
  is 0, and it drops all its credits when it sees the link fall. A credit counts from the cycle after its
  pulse.
- The update connection of each agent is three fixed pipelines, counted in ``core_clk`` cycles: the link
  path (L) from ``upd_link_up`` to the agent, the update path (U) from the agent to ``upd<a>_valid`` and
  ``upd<a>_data``, and the credit path (C) from ``upd<a>_credit`` to the agent. With the guard time G = 32
  of *Snoop filter interface*, section "Update link", they must meet L + U <= G - 1 = 31 and C <= 31.
- Reserved update bits [39:35] are driven 0.
- ``core_clk`` runs during a core reset and ``apb_clk`` during an APB reset, since both resets are
  synchronized by flops without asynchronous reset. Each reset is held for at least the width given in
  *Snoop filter interface*, section "Resets", which asks more of the first core reset after power-up.
- The ``apb_clk`` period is at least 1.7 times the ``core_clk`` period (1.5 ns against 889 ps). After an
  APB reset the link can come up again two APB cycles after it fell, and by then the core half must have
  cleared its acknowledge, which takes three core cycles and the delays of the synchronizer flops. The
  specified 10 ns leaves a wide margin.
- ``scan_en`` and ``test_mode`` are 0 in functional mode.

The path limits make a reset of any length safe for the update ports:

- After a rise, the agent sees the link within L cycles, before the first credit, which leaves the filter
  G cycles after the rise, can reach it.
- After a fall, every update that the agent sent before it saw the fall reaches the filter within L + U
  cycles, while ``upd_link_up`` is still 0. The filter ignores it and returns no credit for it.
- A credit pulse sent before the fall reaches the agent within C cycles, before the link can rise again,
  so the agent either drops it with its other credits or ignores it.

Revision B
----------

Rev B gives the east strip from x = 272.32 to x = 296 um (8% of the Rev A width), at full height, to the
NPU tile. The block places no pin in this strip in either revision. Each partition is 11.84 um narrower, so
the right-hand partitions move 11.84 um west and the spine loses its east end. West, north and south pins
keep their position and layer, and the east pins move to the new east edge in the same order. The M7
reservation covers the new outline. RTL, netlist, constraints and targets are the same as in Rev A.

What was run on Rev B: the partition's flow to GDS and its sign-off (SIGNOFF PASS,
signoff_slice_revb_4 on slice_revb_6); the top's flow to GDS (top_revb_7) and its sign-off
(signoff_top_revb_7, SIGNOFF OPEN: setup +20.6 ps and hold +4.6 ps met, one slew pin at SS at 0.322 ns
on the input buffer of a 157 um north port wire, and the two sign-off limits on IR and DRC that also
stand for Rev A); our checks of scan shift, four-state reset, SLVT share, channels, M7 reservation in
the layout and the delivered abstract, the clock tree (top skew 75.8 ps at SS), the partitions' clock
balance and flat timing's setup and hold at SS and FF in both modes (all pass); flat timing's slew (the
same pin), the tiled IR (1.46% and 1.89%) and the IR sum (2.09% and 2.33%), which miss. The hand-off
views of Rev B were written from top_revb_7, which is not signed off.
