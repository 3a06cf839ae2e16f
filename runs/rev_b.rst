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
