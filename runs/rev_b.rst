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
buffer between the SRAM groups. None of the three has been worked on yet.
