Slice routing and first sign-off run
====================================

slice_route_1 routes ``filter_slice`` from the tree of slice_cts_2 (commit 18a08f1's flow, slice RTL
of commit e862120) on M1 to M6, adds fill and writes the GDS, with 8 threads. signoff_slice_1 is the
first whole ``signoff run`` of the slice on that database, in both modes at SS, TT and FF.

Routing
-------

Global routing had no overflow (M2 21%, M3 30% used). Detailed routing took 2 hours 5 minutes, with
the machine shared with other runs, and ended after the stock 64 iterations with four markers left::

    [INFO DRT-0199]   Number of violations = 9381.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 1297.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 4.       (iterations 11 to 64)

All four are M4 spacing between the wire to ``rd_out[0]`` of the upper SRAM in each column and the
lower SRAM's obstruction::

    violation type: Metal Spacing
        srcs: net:table_gen\[4\].u_table/ram_read_data\[0\] inst:table_gen\[5\].u_table/u_table_ram/u_ram
        bbox = (106.1440, 107.0400) - (106.1680, 107.0880) on Layer M4

The pin lies 48 nm above the SRAM's lower edge, and the floorplan abutted the two SRAMs of a column,
so no wire can reach it within the spacing rule. The router could not clear them in 53 iterations.
The floorplan now places the lower SRAM 1.056 um (22 M4 tracks) lower, a gap whose rows the macro keep-out
already removes. That floorplan is not yet routed (run slice_route_2 was started and had not finished
when this record was written).

Sign-off
--------

signoff_slice_1 passed every check except those below. Its figures::

    setup_slack_ns=0.00639 hold_slack_ns=0.002666 timed_endpoints=31812 synth_cells=24363
    cell_area_um2=5328.1 wire_length_um=1.7342e+05 power_mw=53.718

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what follows
   * - routing
     - 4 M4 spacing markers, the ones above
     - the SRAM gap in the floorplan
   * - structure
     - 18 unread inputs: bits 1:0 of the request line and of each agent's update line
     - these bits only choose the slice, which the top has done: listed under ``[[allow]]``
   * - record
     - no ``runs/signoff.csv`` yet
     - a second run with ``--record``

The DRC deck ran on 45 of the die's 224 windows, and the SRAMs are black boxes taken as their LEF
pins, so neither DRC nor LVS sees inside them. The kit has no antenna rules and no LVS deck: the
layout's metal was traced to the cells' pins, and no device was extracted. The SRAM timing views are
typical only, so paths that touch them are estimates. The mutant draw caught 26 of 30 (16 of 20 in
control logic), above the specification's bars of 85% and 70%.

signoff_slice_2
---------------

The second whole run, on the same database with the unread line bits listed and ``--record``, wrote
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN filter_slice (not signed off): 26 passed; open: routing

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +6.4
     - +43.4
     - +65.8
   * - hold slack, ``func`` and ``shift`` (ps)
     - +18.2
     - +9.3
     - +2.7

Static IR drop reads 0.54% (3.8 mV) against the slice's share of 0.6%, with the supplies ideal at the
28 M6 pin shapes of each rail. Clock skew reads 54 ps with 243 ps of insertion delay, and the port
registers sit within 22 ps of the mean clock arrival. Power at TT with the workload's activity is
53.7 mW, 41.3 mW of it the SRAMs' stated 2.0 mW each and their Liberty.

slice_route_2 and signoff_slice_4
---------------------------------

slice_route_2 rebuilt the slice from its floorplan with the lower SRAM of each column 1.056 um below the
upper one (commit 39dff58's flow), at 8 threads on a shared machine. The tree's hold repair stopped
within its margin at -17.8 ps on one SRAM input (RSZ-0064) after about 4,300 buffers, and global
routing's repair met hold with 178 more. Detailed routing took 1 hour 28 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 9766.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 7.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 4)

The whole sign-off run on it (signoff_slice_4, with ``--record``; signoff_slice_3 was stopped because the
pending row for routing no longer applied) ended::

    SIGNOFF PASS filter_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_slice_2 (abutted SRAMs)
     - signoff_slice_4 (1.056 um gap)
   * - routing markers
     - 4
     - 0
   * - setup slack at SS, ``func`` (ps)
     - +6.4
     - +17.6
   * - hold slack at FF (ps)
     - +2.7
     - +6.5
   * - static IR drop
     - 0.54%
     - 0.57% (4.0 mV)
   * - clock skew / insertion delay (ps)
     - 54 / 243
     - 41 / 235
   * - cell area (um2)
     - 5,328
     - 5,367

The mutant draw again caught 26 of 30 and 16 of 20 in control logic. Of the eight survivors, our reading
is that 4 and 98 are unreachable from the top's ports (no epoch advance reaches a
slice in mid-sweep), 12, 94 and 107 change a register only in cycles where it is not read, 19 only takes
a lookup one cycle earlier (a missed skip is always legal), 29 captures the same data half a cycle early
in a queue entry that is never read then, and 109 differs only in the first reset cycle. No test was
written for them.

The top's runs in ``runs/top_route.rst`` used the views of slice_route_1. The pins and outline are the
same, and the views of slice_route_2 are now in ``build/filter_slice/abstract``.

signoff_slice_5
---------------

The bench gained the R11 collision phase in ``skip_cases`` (commit a83c329), so the slice's whole
sign-off run was repeated on the same GDS and RTL, with 4 jobs. It gives the same figures as
signoff_slice_4::

    SIGNOFF PASS filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The busy-slice phase (review row R12) is not among the sign-off runs; it fails on the frozen RTL
(``make bench-busy-slice``).

slice_route_3 and signoff_slice_6: the table fix of review row R12
------------------------------------------------------------------

The table's wait count now clears only once its queue holds no invalidate (commit ceaf0c2), so the
slice was built again from synthesis, now at 12 threads. Synthesis counted 25,030 cells (24,363
before). Global routing repaired setup to +0.04 ps, and detailed routing took 34 minutes and ended
clean after seven passes (9,940, 1,300, 789, 16, 3, 3, 0 markers). The whole sign-off run failed::

    SIGNOFF FAIL filter_slice (not signed off): 24 passed; failed: mutants, ir, slack

- slack: setup -2.7 ps at SS in ``func`` on one output, ``u_merge/rsp_skip[6]`` to ``scan_out[0]``.
- ir: 0.648% (4.54 mV) on VDD at a clock leaf buffer (43.6, 62.9 um), against 0.6%.
- mutants: 24 of 30 caught (80%, the bar is 85%). The changed RTL draws other mutants, and three of
  the survivors changed the wait count (never cleared, cleared to 1, ``urgent`` stuck at 1). Each
  only moves which lookups lose their skip, which is always legal, so no check of the bench saw them.

slice_route_4 and signoff_slice_7
---------------------------------

The slice flow gained a setup margin of 15 ps (``SETUP_SLACK_MARGIN``), and the slice's M5 straps
grew from 0.12 to 0.216 um (commit b9260c7). The bench's ``fill_storm`` run gained 48 trials of an
isolated fill under a lookup in every cycle, which must lose the skip on exactly the lookups that the
wait rule allows and agree with the first trial after a core reset (commit e6af874). On hand-made copies
of the RTL it fails for each of the three wait-count mutants. Global routing repaired setup to +15.3 ps.
Detailed routing took 51 minutes beside other runs and ended clean after seven passes (10,370, 1,465,
1,042, 52, 5, 5, 0). The whole sign-off run, with 4 jobs, passes::

    SIGNOFF PASS filter_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_slice_6
     - signoff_slice_7
   * - setup slack at SS (ps)
     - -2.7
     - +23.1
   * - hold slack at FF (ps)
     - +5.0
     - +3.0
   * - static IR drop, VDD
     - 0.648% (4.54 mV)
     - 0.519% (3.63 mV)
   * - mutants caught, all / control
     - 24 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - clock skew (ps)
     - 49
     - 64
   * - cell area (um2)
     - 5,417
     - 5,392

The survivors are 4 and 98 (the scrubber's advance flag, which no advance reaching a slice in
mid-sweep can show), 12 and 94 (``way_match``, read only in the modify state that follows the read
state loading it), 29 (one queue entry's clock gate inverted, visible only when a push and a pop meet
in that place at a full queue, which the credits rule out) and 109 (``rsp_valid`` not cleared by
reset). We reasoned about them and simulated none. Hold at FF is 3.0 ps, under the 4 to 6 ps that flat
timing may take from a partition.

slice_route_5
-------------

An edit of the slice's ``config.mk`` (the SRAM's pins drawn into the GDS, later taken out again, see
``runs/top_drc.rst``) rebuilt the slice from synthesis on the same RTL and scripts, at 12 threads. The
abstract and the three timing views came out byte for byte those of slice_route_4, and the GDS, once the
SRAM cell was empty again, holds the same cells and shapes. The views now also carry the registers' mean
clock arrival (``filter_slice_*.clock``): 236.1 ps late at SS and 130.5 ps early at FF.
