Slew at the partitions' pins, and the threshold swap
=====================================================

This record is about two slew findings on the routed tops of the flow of d3779f5 (top_route_8, Rev A;
top_revb_5, Rev B) and the flow changes that answer them (4325597 and edbd165).

What no check saw
-----------------

A session of our own on each routed top (its final database, the flow's extraction, SS alone, a
design-wide limit of 250 ps so that every pin over it is listed) read the partitions' input pins far
over the kit's 320 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_8 (Rev A)
     - top_revb_5 (Rev B)
   * - worst partition pin at SS
     - 659.0 ps, ``u_slice2/upd_fill[6]``
     - 569.0 ps, ``u_slice0/upd_line[130]``
   * - partition pins over 320 ps at SS (Rev A, by driver)
     - 253: 233 driven by an INVx4 (RVT), 12 by a BUFx3, 4 by another partition (scan), 4 others
     -
   * - flat timing, pins over 320 ps at SS, functional mode (sign-off's extraction of both levels)
     - 262, worst 659.3 ps at ``u_slice2/hold3857/A``
     - 214, worst 569.6 ps

The worst net, ``u_update_routing.slice_upd_fill[6]``, is one INVx4 at (254, 185) driving the same pin
of all four partitions, at (106, 154), (254, 154), (106, 218) and (254, 218): 48.4 fF of wire. The
inverter's own output reads 192.5 ps; the two far partitions read 643 and 659 ps at their pins. Inside
the partition the pin drives the partition's input hold buffer, where flat timing finds the same slew.

Neither sign-off run judges these pins. At the top, sign-off's pin slew check lists cell pins only
(its worst were ``_75554_/Y`` and ``input176/A``), and the partition's timing view gives its pins no
slew limit. The partition's own run drives every input with a BUFx4 (``constraints/filter_slice/func.sdc``),
so it never sees a slow edge. Sign-off's own notes on levels leave out whether the levels' budgets
match. Setup and hold across the boundary were met on the joined netlists (flat timing: Rev A setup
+22.7 ps, hold +21.0 ps at SS), since the delays of the slow edges are in that analysis; the slew
limit was not.

Cause and fix
-------------

The flow repairs slew against each pin's own limit. Cells carry the kit's 320 ps; the partition's and
the SRAMs' views carry none, so the repairs never buffered a wire for the sake of a partition pin.
The global routing estimate already showed it: on top_route_8's global routing database, 495
partition pins read over 256 ps (worst 680 ps). The same session with ``set_max_transition 320`` on
the whole design and one ``repair_design -slew_margin 20`` buffered 249 nets with 498 buffers and
left 11 pins between 256 and 320 ps (worst 320.0 ps), with worst setup and hold on the estimate
unchanged (+54.0 and +26.9 ps).

The flow's SDC (``constraints/snoop_filter/flow.sdc``) now sets that limit on the whole design, so
placement, tree and global routing repairs treat the partitions' and SRAMs' pins like any other.
Flat timing (``scripts/flat_timing.tcl``) now holds every pin of the joined netlists to 320 ps and
fails otherwise; it failed on top_route_8 and top_revb_5 as listed above.

The threshold swap
------------------

Sign-off of top_revb_5 (signoff_top_revb_4) left one cell pin over 0.32 ns at SS: ``_75554_/Y``,
0.328 ns, an INVx3 (RVT) that drives ``slice_upd_line[27]``. In the kit, a cell's RVT, LVT and SLVT
flavours share one layout, so a swap needs no new wire. The swap stage
(``flow/snoop_filter/eco_swap.tcl``, variant ``swap``, run by ``make signoff`` after the flow's
finish) reads sign-off's own extraction of the routed top, swaps the driver of every cell pin over
300 ps at SS one flavour faster (RVT to LVT, LVT to SLVT), and fails on a pin left over 320 ps or on
a met setup or hold check turned to a miss. Its run on top_revb_5:

.. code-block:: text

    swap: before, worst setup 23.9 ps, worst hold 4.7 ps
    swap: round 1, 3 pins over 300 ps at SS
    swap: input176/A 308.2 ps has no cell driver
    swap: _51260_ INVx3_ASAP7_75t_R -> INVx3_ASAP7_75t_L, _51260_/Y 311.7 -> 253.2 ps
    swap: _75554_ INVx3_ASAP7_75t_R -> INVx3_ASAP7_75t_L, _75554_/Y 328.2 -> 265.4 ps
    swap: round 2, 1 pins over 300 ps at SS
    swap: input176/A 308.2 ps has no cell driver
    swap: after, worst setup 23.9 ps, worst hold 4.7 ps
    swap: 2 cells swapped

``input176/A`` is the input buffer of a port, driven by the constraints' BUFx4 outside the block; it
stands under the 320 ps limit and the stage lists it.

Global routing with the limit
-----------------------------

Both tops were built again from synthesis with the limit in the flow's SDC (commit 4325597; the
synthesized netlist came out the same, byte for byte). Read on each global routing database with the
same session as above (SS, the global routing estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_8 (before)
     - top_route_9 (Rev A)
     - top_revb_6 (Rev B)
   * - partition pins over 256 ps / over 320 ps
     - 495 / not counted (worst 680 ps)
     - 0 / 0 (worst 202.8 ps)
     - 0 / 0 (worst 221.7 ps)
   * - worst setup / hold under the estimate after the hold rounds
     - +54.0 / +10.0 ps
     - +55.07 / +10.01 ps
     - +50.71 / +10.01 ps
   * - overflow
     - none
     - none
     - none (after the full route below)

Rev B's first try stopped in global routing: the incremental route after its first clock leaf split
(25 leaves) ended with overflow (GRT-0116), while the full route before it had none. A probe of the
same stage with congestion allowed on every incremental route showed the incremental routes keeping
some overflow through every later step; OpenROAD wrote no congestion report or marker for them, so
where it lay was not read. The flow now routes every net again after an incremental route that
leaves overflow (commit 8fedf77). On Rev B that full route had no overflow; the clock leaves were
then split in two passes (25 and 9), setup on the estimate fell to -2.37 ps and the setup repair after
the split brought it back to +50.71 ps. Rev A's global routing took no such path, so its results
stand for the new flow.

Routing both tops at once
-------------------------

The two tops were then routed side by side at 7 threads each, so that ``make signoff`` would fit in a
working session. It did not fit in memory: after 39 minutes Rev A's routing held 21.0 GB (its first
pass not yet done), Rev B's 14.9 GB eight minutes into its first, and 5 GB of the machine were left,
with no swap. Both were stopped. At 14 threads the same routing had peaked at 25 GB, so its memory does
not follow its thread count. The tops route one after the other at 14 threads again (commit a8e1ee3),
and only Rev A was routed again.

Rev A routed with the limit (top_route_9)
-----------------------------------------

Rev A's top was then routed alone at 14 threads: clean after 12 passes, 2 hours 18 minutes beside a CI
run and a sign-off run, 25.7 GB at its peak. Sign-off (signoff_top_10, at commit 1aca901, the flow's
top without its swap, since the swap had nothing to swap):

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_8 (signoff_top_9)
     - top_route_9 (signoff_top_10)
   * - verdict
     - FAIL only from a stale pending row; IR and DRC tool rows
     - OPEN: IR and DRC tool rows, one slew pin
   * - setup / hold
     - +24.2 / +6.1 ps
     - +13.9 / +4.6 ps
   * - cell pins over 0.32 ns (sign-off)
     - none (worst 0.308 ns at an input buffer on a port wire)
     - 1: ``hold19086/A`` 0.321 ns at SS
   * - clock-pin slew at TT
     - 41.8 ps
     - 43.0 ps
   * - flat timing, pins over 320 ps at SS: inside partitions / ports / top cells
     - 249 / 13 / 0
     - 0 / 12 / 1
   * - flat timing setup / hold at SS / hold at FF (func)
     - +22.7 / +21.0 / +3.0 ps
     - +8.8 / +17.5 / +3.0 ps
   * - top core_clk register skew at SS (own check)
     - 60.6 ps
     - 77.3 ps

The partition pins are closed. What is left:

- ``hold19086/A`` is the hold buffer that the hold rounds at global routing put at the spine's end of
  the north port wire of ``upd2_data[21]``: 156 um of M7 across a partition, 49 fF, driven by the
  constraints' ``BUFx4`` outside the block. top_route_8 had the port's input buffer (LVT) there and read
  0.308 ns at the same kind of pin; the hold buffer is an RVT ``BUFx2`` with the lowest input
  capacitance of the three flavours, so no swap helps, and the stage that was written to stop on such a
  pin now lists it and leaves it to sign-off (commit 1aca901). The same wire holds the worst setup
  path, port to ``u_update_routing.port_line[89]`` through that buffer, the input buffer and an update
  hold cell (+13.9 ps). A fix would put the input buffer, not a hold cell, at the wire's end, and was
  not run.
- 12 output ports (``apb_prdata``, ``apb_pready``, ``scan_out``) reach their south-edge pins with 356 to
  418 ps at SS into the 10 fF load of the constraints; top_route_8 had 13 such ports. Sign-off does
  not judge a port's slew. A session on top_route_9 with sign-off's SS extraction and the flow's
  constraints read the worst two: ``apb_prdata[10]`` is driven by ``output888`` (a ``BUFx3``, LVT) in the
  spine at (158, 171) through 171 um to its pin at (158, 0), 47.1 fF of wire and the 10 fF load; the
  buffer's output reads 255.6 ps and the pin 381.3 ps (flat timing, which also holds the port to the
  limit, 417.6 ps). ``apb_pready`` reads the same (``BUFx3`` at (147, 160), 46.7 fF, 253.6 to 370.0 ps).
  Each output wire crosses a partition row to the south edge, as the north and south input wires do;
  on sign-off's extraction the buffers' own outputs read over the 213 ps to which the flow's slew
  sizing holds port drivers on its estimate (0.32 ns over 1.5). A stronger driver, or one at the
  partition's far edge, was not tried.
