Revision B
==========

Rev B is a variant of the same flow scripts, chosen by ``REVISION=b``: the levels' configurations set
the narrower outlines (the partition 128.16 x 150.12 um with a 2,333-site core, the block 272.32 x
372.24 um with a 4,962-site core), and each level starts from Rev A's synthesized netlist and
constraints in a build folder of its own. Every other size and place follows from the outlines.

The partition
-------------

- slice_revb_1 placed the partition at a starting utilization of 55.37% (our floorplan check, limit 56%),
  with the SRAM groups at the far corners, all 376 pins on the spine-facing edge in the Rev A order and
  the 7,597 scan flops on four chains of 1,899 to 1,900. ORFS ran Yosys again on the copied netlist,
  because the clock period file it writes was newer than the copy; the netlist came out byte for byte
  Rev A's, and the copy now takes that file too. A floorplan check run started beside the build
  recomputed the build's stage sums and cut it at the clock tree.
- slice_revb_2 was stopped in detailed routing to keep memory for the Rev A top's routing (23.6 GB).
- slice_revb_3 routed the partition clean in 8 passes (10,884, 1,551, 1,103, 54, 4, 3, 3, 0) and wrote its
  abstract and views; its registers' mean clock arrival is 232.6 ps late at SS (Rev A 236.1 ps).

The top of Rev B has not been built.

signoff_slice_revb_1
--------------------

The whole sign-off run of slice_revb_3 (``signoff/filter_slice_revb.toml``) was read at the landing
with its mutant check still running. Three checks fail that pass in Rev A:

.. list-table::
   :header-rows: 1

   * - check
     - Rev A (signoff_slice_8)
     - Rev B (signoff_slice_revb_1)
   * - slew over 0.32 ns
     - none
     - 89 pins at SS, 44 at TT (worst 0.359 ns, in table 7's update queue)
   * - hold at FF
     - +3.0 ps
     - -2.4 ps on one scan input (``advance`` to table 5's queue entry 0)
   * - static drop, VDD / VSS
     - 0.52% / 0.46%
     - 0.70% / 0.63% (limit 0.6%)

The narrower core packs the same cells 9% denser, and the drop lies at a clock leaf and an SRAM clock
buffer between the SRAM groups.

Fixes in the partition's flow
-----------------------------

- Slew. The 89 pins are the loads of one net in table 7's update queue: a BUFx10 (``place2625``)
  drives 116 NAND inputs over 12 x 16 um. Repair after global routing had no slew margin in the
  partition's flow; Rev B's now keeps 20%.
- Static drop. Only 11 cells on VDD and 2 on VSS lie over 4.2 mV, all at two clock buffers. The
  grid was solved again on copies of the routed layout, with sign-off's layer resistances and cell
  powers (the copy reads exactly sign-off's 4.87 and 4.42 mV), and the drop divided along its path.
  About 90% of each lies in 5 to 14 um of 0.018 um M1/M2 rail with no M2 to M5 via near it:

  .. list-table::
     :header-rows: 1

     * - spot
       - cause
       - rail to the nearest via
     * - ``clkbuf_leaf_11_core_clk``, VDD 4.87 mV
       - the core M5 straps stop 0.072 um below the SRAM halo, 0.011 um into the last rail under
         table 3's SRAM, and pdngen drops the stacks there (16 PDN-0195 warnings)
       - 12.8 and 14.1 um (4.3 mV)
     * - ``sram_clkbuf_29322``, VSS 4.42 mV
       - the core straps that fall in table 6's halo are removed over the whole column, so the rails
         beside the halo end 5.3 um past their last via
       - 4.8 um (4.0 mV)

  Rev B's grid holds the SRAM grid's halo to 0.9 um above and below the macro, which keeps those
  stacks, and adds an M5 pair 0.1 um outside each halo side that faces rows (six pairs in Rev B). On
  the copies this read 1.85 mV (0.26%) on VDD and 1.31 mV (0.19%) on VSS. Widening every core strap
  instead read 0.67% and 0.56%. The change was read against the requirements before the run (review
  row R21). The M6 pins and the abstract do not change. Rev A keeps its signed-off grid, which loses
  the same stacks (14 PDN-0195 warnings) but passes at 0.52%.
- Hold. A 20 ps hold margin for the one scan input at -2.4 ps stopped slice_revb_4 after the tree:
  repair had inserted 5,866 hold buffers when it reached its limit (RSZ-0060). The SRAMs' write-data
  inputs alone start up to 59 ps short of hold after the tree (slice_revb_5), and Rev A's partition
  took 4,042 hold buffers there at 10 ps. Hold keeps Rev A's 10 ps.

slice_revb_5 and signoff_slice_revb_2
-------------------------------------

slice_revb_5 built the partition with the slew margin and the new grid: no PDN-0195 warning, the same
55.37% starting utilization (our floorplan check), and detailed routing clean in 8 passes (10,953,
1,638, 1,227, 64, 19, 11, 11, 0; 52 minutes at 12 threads). Its registers' mean clock arrival is
230.9 ps late at SS and 126.9 ps early at FF. Its whole sign-off run gives SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - check
     - signoff_slice_revb_1
     - signoff_slice_revb_2
   * - setup at SS
     - +47.3 ps
     - +20.4 ps
   * - hold at FF
     - -2.4 ps
     - +5.7 ps (``scan_in[0]`` to the scheduler)
   * - slew over 0.32 ns
     - 89 pins
     - none (worst 0.287 ns)
   * - static drop, VDD / VSS
     - 0.70% / 0.63%
     - 0.25% / 0.22%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The DRC deck ran on 42 of the die's 208 windows, as sign-off samples them.

The top of Rev B
----------------

The first Rev B top floorplan stopped in the grid's via split::

    Error: pdn.tcl, 9 no plain via beside via6_7_1600_288_3_12_114_114 to copy

Every V6 via that pdngen drew under Rev B's M9 straps is a bar via (cuts 0.288 um long, overlapping),
and the split copies a plain via of the same height, which Rev A's grid happens to hold
(``via6_7_264_288_3_2``). The split now makes the plain via from the bar via when none exists (square
cuts on the same pitch, the M6 pad as long as before, and the M7 enclosure of a plain V6 via). Rev A
does not reach that branch.

top_revb_trial, a trial build at three threads on slice_revb_3's views, then ran to global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - Rev A (top_route_3)
     - Rev B (top_revb_trial)
   * - hold buffers after the tree
     - 7,674
     - 7,614
   * - global routing overflow
     - none
     - none (M3 39.2%, M7 16.8% used)
   * - setup endpoints repaired after global routing
     - 435, to +35.1 ps
     - 290, to +35.1 ps
   * - hold after global routing
     - +10.0 ps
     - +10.0 ps

The trial is not a result of the flow (other thread count, earlier partition views).

top_revb_1 built the top of Rev B from slice_revb_5's views with the flow's thread counts: 7,599 hold
buffers after the tree, no global routing overflow (26.7% of the resources used), and setup repaired
to +35.1 ps and hold to +10.0 ps under the flow's estimate (409 setup endpoints repaired). Our checks
on it: the channel between the northern partitions is 8.0 um (limit 12 um), the margins 4 um, and the
top's own cells take 35.8% of the core outside the partitions. Its detailed routing was stopped after
15 minutes to leave the machine's memory to the Rev A top's ECO; the top of Rev B is not routed.

top_revb_2, the Rev B top with the slew sizing of commit 6069f8e (global routing: +54.7 ps setup and
+9.8 ps hold under the estimate, 235 cells sized, ``runs/top_slew.rst``), routed clean in 9 passes of
detailed routing (29,290 markers after the first, 0 after the last; 2 hours 12 minutes at 14 threads,
26.2 GB peak), beside global routing runs of Rev A. Its global-routing stage predates the port-driver
target of commit f3147a6, which a rebuild of Rev B would run; the routed database was finished as it
stands (stage ``finish`` alone), and its global routing was not repeated.

Pin comparison on the routed tops
---------------------------------

``make compare-pins`` read both revisions' delivered views from ``make handoff``: Rev A's top from
top_route_9 and Rev B's from top_revb_5 after its threshold swap, with both partitions' (earlier runs on
top_route_8 and top_revb_5, top_route_7 and top_revb_4, top_route_5 and
top_revb_2, and on top_route_4's DEF with top_route_3's abstract, gave the same verdict and the same
lines). The report's head, and the first east pins::

    PIN COMPARISON PASS

    Rev A top    DEF build/handoff/rev_a/snoop_filter/6_final.def
                 LEF build/handoff/rev_a/snoop_filter/snoop_filter.lef
    Rev A slice  DEF build/handoff/rev_a/filter_slice/6_final.def
                 LEF build/handoff/rev_a/filter_slice/filter_slice.lef
    Rev B top    DEF build/handoff/rev_b/snoop_filter/6_final.def
                 LEF build/handoff/rev_b/snoop_filter/snoop_filter.lef
    Rev B slice  DEF build/handoff/rev_b/filter_slice/6_final.def
                 LEF build/handoff/rev_b/filter_slice/filter_slice.lef

    Rev A top    snoop_filter, outline 296.000 x 372.240 um, 1250 signal pins, 2 supply pins left out
    Rev A slice  filter_slice, outline 140.000 x 150.120 um, 376 signal pins, 2 supply pins left out
    Rev B top    snoop_filter, outline 272.320 x 372.240 um, 1250 signal pins, 2 supply pins left out
    Rev B slice  filter_slice, outline 128.160 x 150.120 um, 376 signal pins, 2 supply pins left out

    1 top pins move only on the east edge     pass  84 moved, 1166 kept
    2 east pins keep their order and layers   pass  84 pins on M4 and M6
    3 no top pin in the east strip            pass  strip from x = 272.320
    4 partition pins on one edge, same order  pass  376 pins on the south edge
    5 LEF and DEF agree                       pass  3252 pin views
    ...
    upd6_data[0]        M6       east    295.872  183.504  M6       east    272.192  183.504  moved   same   same
    upd6_data[2]        M6       east    295.872  183.632  M6       east    272.192  183.632  moved   same   same
    upd6_data[4]        M6       east    295.872  183.760  M6       east    272.192  183.760  moved   same   same
    upd6_data[6]        M6       east    295.872  183.888  M6       east    272.192  183.888  moved   same   same
    upd6_data[8]        M6       east    295.872  184.016  M6       east    272.192  184.016  moved   same   same

After commit b52714f changed the top's egress reset, Rev B's top was run again from synthesis
(top_revb_7) and judged by signoff_top_revb_7: SIGNOFF OPEN, setup +20.6 ps and hold +4.6 ps, open
only one slew pin at SS (0.322 ns) and the IR and DRC tool rows (``runs/top_reset_egress.rst``).
top_revb_5 and its sign-off above carry the earlier RTL.
