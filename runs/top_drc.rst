M4.W.3 at the top
=================

signoff_top_2 failed DRC on 3,109 M4.W.3 markers ("M4 vertical width may not be an even integer
multiple of its minimum width"), each a 96 nm vertical edge inside a partition, although the
partition's own sign-off (signoff_slice_7) found none.

The shapes
----------

We opened the top's GDS of top_route_2 in KLayout at several markers and listed every shape on M4, V4
and M5 within 0.3 um, with the cell that owns it. At the first marker (39.18, 367.06 um, in u_slice2)::

    50/0 filter_slice                         (38.964,325.544;39.18,367.112)
    40/0 VIA_via4_5_216_96_2_1_250_58         (38.964,367.016;39.18,367.112)
    45/0 VIA_via4_5_216_96_2_1_250_58         (38.964,367.023;39.18,367.047)
    45/0 VIA_via4_5_216_96_2_1_250_58         (38.964,367.081;39.18,367.105)

The M4 shape is the bottom enclosure of the partition's own M4 to M5 via, on the drawing datatype, owned
by ``filter_slice`` and not by the top: 0.216 um wide (the SRAM grid's M5 strap) and 0.096 um tall. It
lies where the SRAM grid of ``flow/filter_slice/pdn.tcl`` meets a table SRAM's M4 supply bar, which is
0.096 um tall in the SRAM's LEF. Merged with the bar it has no vertical edge of its own. Alone it has two
vertical edges 216 nm apart, 96 nm long (four times 24 nm), which is the rule's case. The other markers
we opened are the same pads on other bars.

The cause
---------

The kit ships the table SRAM as LEF only, so the flow streams ``fakeram_256x64`` as an empty cell in the
partition's GDS, and the top's GDS holds the partition with that empty cell. The partition's own DRC
reads its SRAMs as black boxes drawn from their LEF pins, so there every pad meets its bar; the top's DRC
sees only the partition's GDS, so every pad stands alone. The sampling was not the cause: a window of the
slice's own run over the SRAM at 33.8, 107.0 um held the bars and no lone pad, and the top's windows over
the same SRAMs held lone pads and no bars.

Attempts at a fix
-----------------

Three layouts of the SRAM were tried in the partition's GDS, each with a DRC and LVS run of the slice:

.. list-table::
   :header-rows: 1

   * - run
     - SRAM cell in the partition's GDS
     - slice DRC
     - slice LVS
   * - signoff_slice_7
     - empty (the flow's default)
     - clean
     - clean
   * - slice_drc_pins_1
     - every LEF pin as drawn metal, written in 1 nm units
     - not read
     - every wire and cell displaced: the merge took the 1 nm unit and wrote the slice four times too large
   * - slice_drc_pins_2
     - every LEF pin, in the kit's 0.25 nm unit
     - 68 M4.S.2 and 20 M4.W.5 (a supply bar's end 24 nm from a router wire at the SRAM's pin edge)
     - clean
   * - signoff_slice_8 (stopped)
     - the supply pins only
     - not reached
     - 1,032 opens: with a drawn cell, the SRAM's signal pins are read from it, and it has none

Once the SRAM has any layout, sign-off reads its pins from that layout instead of its LEF, and its DRC
then holds the drawn pins against the router's wires, so the partition fails either LVS or DRC. A DRC-only run of the
top with the pins added only to the top's copy of the cell (run top_drc_probe_2) still found 2,919
markers and reported the partition "not drawn as in its library", since the top's DRC takes the
partition from the partition's own GDS. The flow was therefore set back to the empty SRAM cell, and the
partition's GDS is the one that signoff_slice_7 signed off.

What stands
-----------

The markers come from the top's DRC not drawing the LEF pins of the SRAMs inside a partition, which the
partition's own DRC draws. The pending row says so,
with a reason that starts with "tool:". Our own check, ``scripts/check_m4_pads.py`` (``make
check-m4-pads``), places every supply pin of the 32 table SRAMs in the top's frame and passes only when
each M4.W.3 marker of the top's DRC lies on one of them. On signoff_top_2 all 3,109 lie on them; a
marker put in the spine (``tests/cases/m4_pad_marker_in_spine.txt``) fails it. The check also reads sign-off's report, whose drc items name the rules that it judges (markers of
the 18 rules that stock blocks break too stand in the violations file as well, and are not judged).
A judged marker of any other rule fails it: with one M4.W.3 marker on a supply bar and an M2.S.1 and
a V1.EN.1 marker in the spine (``tests/cases/m4_pad_other_rules.txt``, with a report that judges
those rules, ``tests/cases/m4_pad_other_rules_report.json``, against the partitions' places in
top_route_10) it reports ``M4 PAD CHECK FAILED: 0 M4.W.3 markers elsewhere, 2 markers of other judged
rules``, where it used to read only the M4.W.3 lines and passed. On signoff_top_11 (top_route_10) it
finds all 3,109 M4.W.3 markers on the bars, no other judged marker, and 124,422 markers of the stock
rules. The pending rows of the tops' DRC name the one item they cover, ``rule/M4.W.3``.
