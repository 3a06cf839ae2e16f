snp_out valid in the first cycles of a core reset
=================================================

This record is about the egress's reset (commit b52714f) and the runs of both tops that carry it.

The miss
--------

*Snoop filter interface*, section "Resets", asks that ``snp_in<p>_ready``, ``snp_out<p>_valid`` and
``upd_link_up`` are 0 while any reset stage is asserted. Ready, the link and the credits follow
``reset_released``, the AND of the synchronizer, the first distribution stage and the top's copy of
the last stage, so they fall with the first stage. The egress cleared its output and skid valids
only on ``core_reset_n``, the copy of the last stage, which asserts one edge later, and its
synchronous clear took one more edge. A port stalled at the pin's fall therefore kept
``snp_out<p>_valid`` at 1 for two cycles with the first stage asserted, and a snoop could transfer
there that the reset then discarded.

The bench did not see it: its check of the ports during a core reset starts eight cycles after the
pin falls, and the counters that it compares after the reset are held in reset while the stray
transfers happen, so they still came out right.

Fix and test
------------

- The egress takes ``reset_released`` as its reset (``rtl/snoop_filter.sv``). The other port outputs
  already followed it. Register accesses are performed by logic on ``core_reset_n`` itself, so an
  access completes only while that logic is out of reset.
- The bench has a watcher in every run: in a core reset, in any cycle with all four
  ``snp_in<p>_ready`` and ``upd_link_up`` at 0, every ``snp_out<p>_valid`` must be 0.
- ``core_reset`` ends with 20 resets behind one or two stalled ports (``+test=reset_stall`` runs them
  alone): 6 to 9 snoops held per port, ``snp_out<p>_ready`` rising 0 to 4 cycles after the pin falls,
  widths of 5 to 15 cycles. After each reset the snoops sent after it must leave exactly once, and
  ``LOOKUP_COUNT`` must count them.

.. list-table::
   :header-rows: 1

   * - run (Verilator, as the sign-off bench)
     - RTL before b52714f
     - RTL of b52714f
   * - ``+test=reset_stall``
     - fails, 40 errors: cycles 3 and 4 after the fall in each of the 20 trials
     - passes, 4,042 cycles
   * - ``+test=core_reset``
     - fails in its existing workload resets (first at cycle 909)
     - passes, 29,464 cycles
   * - sign-off's twelve bench runs (``--only lock,design,bench``)
     -
     - pass

The first message on the old RTL::

    ERROR cycle 286: snp_out valid 0001 (ready 1111) 3 cycles after the core reset pin fell, with snp_in ready and upd_link_up at 0

A weakness of the watcher: it takes all four ready and the link at 0 as the sign that a reset has
reached the logic. A second reset that falls while the link is still down from the first, with all
four ports back-pressured, could make it fire early. No run has shown it.

Layout
------

The change is in the top alone. The build cache was empty, so both partitions were built again from
unchanged sources (slice_route_6 and slice_revb_6, whose sign-off figures equal slice_route_5's and
slice_revb_5's) and both tops were run again from synthesis with the top flow of 8d54fe6, which also
holds the north and south input ports' nets behind their buffers and sizes the output port drivers
for their wires (``runs/top_boundary_slew.rst``). Synthesis gives 45,521 cells (45,420 before).

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_9 (signoff_top_10)
     - top_route_10 (signoff_top_11)
   * - global routing, setup and hold under the estimate
     - +55.1 ps, +10.0 ps
     - +51.3 ps, +10.0 ps
   * - detailed routing
     - clean, 2 h 18 min
     - clean, 2 h 0 min, 24.9 GB
   * - sign-off setup, hold
     - +13.9 ps, +4.6 ps
     - +28.2 ps, +5.9 ps
   * - sign-off slew at SS
     - 1 pin, ``hold19086/A`` 0.321 ns (hold buffer on a port net)
     - 2 pins, ``wire7780/A`` 0.341 ns, ``wire7784/A`` 0.339 ns (held input buffers)
   * - flat timing's slew at SS
     - 13 pins (12 output ports up to 418 ps)
     - 2 pins (the same two), no output port
   * - top register skew at SS (our 80 ps margin)
     - 77.3 ps
     - 111.0 ps

No hold buffer stands on a port net any more, and the output ports meet the limit behind their
larger drivers (51 of them grew from ``BUFx2`` to ``BUFx8``). Two input buffers miss instead:
repair_design had made them ``BUFx16f`` and ``BUFx12f`` before placement moved them to the spine's
edge, and their input capacitance slows the end of the 156 um south wires of ``upd4_data[6]`` and
``upd4_data[1]``, while the ``BUFx2`` buffers of such wires read up to 0.306 ns. The swap stage found
no cell driver to swap, since a port drives those wires. Commit 5aa4543 makes every held input buffer
a ``BUFx2`` and holds it. A probe of Rev A from placement to global routing with it, at 4 threads in
a scratch build (probe_held_buffers), made 20 of the 262 ``BUFx2``, kept them so through the clock
tree and global routing, and ended without overflow at +55.4 ps setup and +10.0 ps hold under the
estimate (top_route_10: +51.3 ps and +10.0 ps). It was not routed, so the pins' slew on sign-off's
extraction is not known yet.

The top's register skew grew from 77.3 to 111.0 ps at SS. The latest registers are those of gated
result-table entries (``g_port[2].g_entry[25]`` and ``[27]`` at 559 ps, ``g_port[0].g_entry[20]`` at
553 ps, against a mean of 493 ps), as on Rev B's top_revb_5; sign-off's clock checks pass.

Rev B's top (top_revb_7) routed clean after Rev A's (2 h, 25.9 GB). signoff_top_revb_7: SIGNOFF OPEN
with 26 checks passing, setup +20.6 ps and hold +4.6 ps; open only its pending items, one slew pin at
SS (``input672/A`` 0.322 ns, a ``BUFx2`` input buffer at the end of the 157 um north wire of
``upd2_data[10]``, which the held-buffer change does not reach), the IR tool rows (1.85%, 2.11%) and
the DRC tool row (2,932 M4.W.3 markers, all on the SRAM bars). Its top register skew reads 75.8 ps at
SS (98.4 ps on top_revb_5), within our 80 ps.
