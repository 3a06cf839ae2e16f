Top clock tree
==============

The top's ``core_clk`` tree feeds its own registers, the two tracker SRAMs and the clock pins of the four
partitions, whose registers sit behind their own trees. A partition's registers are in step with the top's
when its pin's arrival plus its own tree, which its Liberty view gives as the clock tree path, equals the
top registers' mean arrival. Every run below is at SS with placement parasitics, clock wires timed on M5
and BUFx12 buffers, on the RTL of c05ac7f.

top_cts_probe_1: the stock builder with the placed slice's view
----------------------------------------------------------------

The tree builder put the four partition pins and the 224 clock gates on one tree for macros, and delayed
the tree of the ungated registers to meet it::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 228 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2815 sinks.

It put 34 delay buffers in series ahead of the register tree, and the top registers' mean arrival came
to 1,198.5 ps. The view of the placed slice (slice_place_2) gives ``core_clk`` a pin capacitance of
1,175 fF, the whole slice's clock net without its tree, and the leaf buffer's wire to ``u_slice0/core_clk``
alone took 674 ps. The gated registers were clocked 130 ps before the others, because the builder
balanced the gates' pins against the partitions' pins and not against their registers. Before repair,
9,830 endpoints missed setup, 9,239 of them ``SE`` pins: the flow's SDC timed ``scan_en`` within one
``core_clk`` cycle of the registers' mean arrival.

We made two changes:

- The partitions' pins leave the net before the tree is built (``flow/snoop_filter/pre_clock_tree.tcl``),
  as the SRAMs' pins do, and are hung on the built tree by ``flow/snoop_filter/post_clock_tree.tcl``.
- ``constraints/snoop_filter/flow.sdc`` bounds the paths from ``scan_en`` and ``test_mode`` by half the
  10 ns shift period. Sign-off holds both constant in each mode.

top_cts_probe_2: partitions held off, placed view
--------------------------------------------------

With the partitions held off, the tree met the gated and the ungated registers alike:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - arrival at SS, min to max (ps)
     - mean (ps)
   * - ungated
     - 2,815
     - 408.5 to 432.3
     - 420.2
   * - gated
     - 8,416
     - 393.9 to 451.7
     - 420.7

The pins could not be hung on this view, since a BUFx12 into 1,175 fF left them 900 to 2,700 ps late.
We stopped there and waited for the routed slice's view.

top_cts_balance: the routed slice's view
-----------------------------------------

This run placed the same netlist again as top_place_views, with the routed slice's views of
slice_route_1 and the north and south pins moved (see *Top clock tree and routing*). The routed slice's
view gives ``core_clk`` 13.6 fF and a clock tree path of 252.1 ps at SS and 165.6 ps at
FF. The top's registers came to a mean of 432.0 ps, so each partition pin's target is 179.9 ps. The west
partitions' pins are about 20 um from the tree's root in the spine, the east ones about 165 um. We tried
four rules for hanging them before the one kept:

.. list-table::
   :header-rows: 1

   * - rule
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - buffer beside the tap, one pin at a time
     - +6.6
     - +73.3
     - -7.0
     - +91.5
   * - buffer beside the tap, halfway or beside the pin, one pin at a time
     - -25.2
     - +28.9
     - -45.1
     - +28.7
   * - as above, the port's net allowed as a tap
     - +2.3
     - +22.5
     - +14.6
     - +35.8
   * - all four at once, buffer halfway beyond 40 um
     - -5.9
     - +30.2
     - +6.3
     - +44.2
   * - as above, with delay buffers between the root and the top's tree
     - +5.6
     - -5.4
     - +17.9
     - +11.8

The figures are the partitions' registers against the top's mean at SS, in ps. One pin at a time, each
long branch loaded the tree's root and moved the top's mean by up to 42 ps after the earlier pins had been
placed. The port's net is driven by the port's modelled BUFx4, and a branch on it made the whole tree 67
ps later. Hung on the root's own output, the east pins still came 30 to 44 ps late, since a 165 um branch
cannot reach them sooner. The hook now hangs all four at once and re-times them each round, and when an
east pin is late on the root's output it puts a BUFx12 between the root and the top's tree. Two were put
in, and the top's mean moved to 497.1 ps::

    Partition clocks: delay buffer 1 put between wire11942 and the top's tree
    Partition clocks: delay buffer 2 put between wire11942 and the top's tree
    Partition clocks, round 5: u_slice0 on delaybuf_8_core_clk +5.6 ps, u_slice1 on partition_balance_delay_1 -5.4 ps,
      u_slice2 on delaybuf_8_core_clk +17.9 ps, u_slice3 on partition_balance_delay_1 +11.8 ps

At FF the partitions' registers come 33.9 to 64.3 ps after the top's, because the slice's tree speeds up
less from SS to FF than the top's (0.66 against 0.55 of its SS delay). Balancing at SS leaves the paths into
the partitions for hold repair at FF.

Repair then met setup to -0.6 ps and hold with its 10 ps margin::

    [INFO RSZ-0094] Found 281 endpoints with setup violations.
        final |      13 |     138 |        2 |      0 |     3 |    +0.0% |   -0.634 | ...
    [INFO RSZ-0046] Found 8088 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8450 hold buffers.

Most hold buffers sit on scan inputs, where one flop's ``QN`` feeds its neighbour's ``SI`` and the two are
on different leaves. The rows outside the partitions are 78.4% full after repair, against 71.1% before it.

top_cts_2: the signed-off slice and the moved SRAMs
----------------------------------------------------

On top_place_4 (the frozen RTL, the SRAM pair moved to x = 200 um, and the views of the signed-off slice
of slice_route_2, whose clock tree path is 238.1 ps at SS and 158.2 ps at FF), one delay buffer went
between the root and the top's tree::

    Partition clocks: top registers' mean core_clk arrival 430.7 ps (slow), 239.7 ps (fast); partition tree 238.1 ps (slow), 158.2 ps (fast); pin target 192.6 ps
    Partition clocks, round 0: u_slice0 on delaybuf_19_core_clk +6.2 ps, u_slice1 on wire11751 +11.4 ps, u_slice2 on delaybuf_18_core_clk -13.3 ps, u_slice3 on wire11751 +25.0 ps
    Partition clocks: delay buffer 1 put between wire11751 and the top's tree
    Partition clocks: u_slice0 registers -14.1 ps (slow) and +22.0 ps (fast) from the top's mean of 478.3 and 264.4 ps
    Partition clocks: u_slice1 registers +2.8 ps (slow) and +48.2 ps (fast) from the top's mean of 478.3 and 264.4 ps
    Partition clocks: u_slice2 registers -3.2 ps (slow) and +31.5 ps (fast) from the top's mean of 478.3 and 264.4 ps
    Partition clocks: u_slice3 registers -16.4 ps (slow) and +45.2 ps (fast) from the top's mean of 478.3 and 264.4 ps

Repair met setup (+0.3 ps after 177 endpoints had missed) and hold with the 10 ps margin, with 8,439 hold
buffers. The rows outside the partitions are 78.5% full.

Balancing at both corners
-------------------------

Measured on the routed and extracted top_route_2 with both levels' netlists linked (the own clock check,
midway between each register's early and late arrival), the partitions' registers stood 10.0 to 38.4 ps
before the top's at SS and from 6.0 ps before to 19.9 ps after them at FF:

.. list-table::
   :header-rows: 1

   * - top_route_2
     - SS, partition mean minus top mean
     - FF
   * - u_slice0
     - -17.4 ps
     - -3.5 ps
   * - u_slice1
     - -10.0 ps
     - +19.9 ps
   * - u_slice2
     - -29.5 ps
     - -6.0 ps
   * - u_slice3
     - -38.4 ps
     - +5.4 ps

Two causes add up. The tree balanced each partition's pin for its latest register, since the views'
clock tree path gives only that (263.3 ps at SS), while the partition's registers average 239.3 ps at SS
and 148.9 ps at FF; so every partition's registers sat about 24 ps early at SS and 20 ps at FF on
average. And each branch was one buffer with up to 80 um of wire on each side, whose wire delay does not
shrink at FF as the cells of both trees do, so the far partitions drifted late at FF.

The partition's views now carry its registers' mean arrival, late at SS and early at FF
(``filter_slice_slow.clock`` and ``filter_slice_fast.clock``, from ``flow/filter_slice/write_abstract.tcl``),
and ``flow/snoop_filter/post_clock_tree.tcl`` balances against it at both corners: each branch is a
chain of BUFx12 every 40 um, each choice of tap minimizes the larger of the two corners' misses, delay
buffers go ahead of the top's tree while a partition is late on the root's own output, and the first
buffer of each branch is then sized (BUFx4f to BUFx24) for the smallest miss at either corner.

Two trials on top_route_2's placement, with the views' latest register still as the partition's
latency:

- top_cts_trial_1, a buffer every 60 um and at most six delay buffers: the far partitions' misses at
  SS and FF differ by 40 to 55 ps, and u_slice3 ended at -33.2 ps at SS and +21.9 ps at FF, over the
  flow's 30 ps stop::

      Error: cts.tcl, 90 a partition's registers are 33.2 ps from the top's mean, over the 30.0 ps limit

- top_cts_trial_2, a buffer every 40 um, up to eight delay buffers and the sized first buffer::

      Partition clocks: u_slice0 branch starts with BUFx4f_ASAP7_75t_L, 19.6 ps from the top's mean
      Partition clocks: u_slice1 branch starts with BUFx10_ASAP7_75t_L, 23.5 ps from the top's mean
      Partition clocks: u_slice2 branch starts with BUFx6f_ASAP7_75t_L, 22.8 ps from the top's mean
      Partition clocks: u_slice3 branch starts with BUFx6f_ASAP7_75t_L, 26.7 ps from the top's mean

  Seven delay buffers went ahead of the top's tree, and its registers' mean rose from 502 to 566 ps at
  SS. The misses of the two corners still differ by 40 to 45 ps for every partition, which is the
  partition's own tree: it takes 0.64 of its SS delay at FF, against about 0.5 for the top's buffers,
  so that 263 ps of it leave about 37 ps that no choice of the top's branch can take back. Centring
  the two corners' misses about zero is therefore the best the top can do, about +-22 ps.
