Hold on the update inputs, and the last slew misses, at the top
===============================================================

After top_route_6 and top_revb_3 the tops' sign-off runs left two kinds of miss (runs/top_slew.rst):
five slew pins on one 63-load inverter net of Rev A (signoff_top_7), and hold on the update ports'
input paths of Rev B (signoff_top_revb_2: -2.7 ps at SS on ``upd4_data[4]`` to
``u_update_routing.port_line[140]``, -1.9 ps at FF). This record gives the cause of each and the
flow's fix, as run on top_route_7 and top_revb_4.

Slew: the leaf split's threshold
--------------------------------

The five pins were loads of ``_21107_``, driven by the ``INVx8`` ``_52657_``: 62 loads of its own,
and a 63rd when the leaf split gave a clone's input to that net. The split took only drivers with
more than 63 loads, while no net of fewer than 48 loads had read over 0.233 ns on sign-off's
extraction (runs/top_slew.rst). The split now takes drivers with more than 47 loads, in two passes
(the second for drivers whose nets the first pass's clones took over the limit; a driver split
twice gets a numbered clone name). On the global routing of top_route_7 it split 250 drivers (26 in
the second pass), ``_52657_`` among them (62 loads, 31 to ``split__52657_``); Rev B split 252.
Setup after the repair at global routing stayed at its margin (+55.4 ps Rev A, +55.6 ps Rev B).

Hold: what the update inputs' paths are
---------------------------------------

Each update input runs from its pin on the north or south edge, over a partition on M7, to an input
buffer at the spine's edge and a register of ``u_update_routing``. The ports' budgets count from the
mean clock arrival; those registers are clocked about 64 ps after it at SS on sign-off's extraction
(``port_line[140]``: 473.1 ps against the reference register's 409.2 ps), and the data path is two
or three buffers, so most of the 288 registers need hold delay.

Global routing's hold repair, run in rounds since top_route_6, read its own result before
legalisation and routing. The log of each round now prints the update inputs' worst hold path as the
repair leaves it and after routing. On Rev B (fast corner; the same in every try):

.. list-table::
   :header-rows: 1

   * - round
     - extra margin on the update registers
     - hold buffers
     - update inputs' worst after routing
   * - 1
     - 0
     - 25
     - +3.54 ps (``port_line[3]``, no hold buffer; the repair had left every endpoint at +10.0 ps or more)
   * - 2
     - 4.9 ps
     - 96
     - +5.69 ps (``port_line[21]``, no hold buffer)
   * - 3
     - 7.6 ps
     - 130
     - +3.36 ps (``port_line[7]``)
   * - 4
     - 12.6 ps
     - 267
     - +3.04 ps (``port_line[4]``, no hold buffer; read at least +22.6 ps before the round's routing)

The worst path after each round was one that the round had not touched: its estimate moved with
the round's changes near the registers (legalisation and the incremental routing of the nets around
them), by up to 19.6 ps, and not with the repair. The placement of the clock buffers and of the
``port_line`` registers did not change between the clock tree stage and global routing (all
compared by name and location). Which nets moved the estimate was not found.

Two ways of adding margin were tried at global routing and taken out:

- raising the repair's hold margin for the whole top after a round that missed (first try of this
  stage): it found 3,581 endpoints under the raised margin on Rev A and put 827 hold buffers on
  Rev B in one round, and was stopped;
- a hold cell on every update input's register: the cell took 25.5 ps from ``upd0_valid``'s setup
  path through its gating (+31.2 ps left under the estimate against the 55 ps setup margin).

The flow now:

1. runs the hold repair in rounds while the routed estimate reads a miss anywhere or less than
   8.4 ps on the update inputs (the largest loss measured from that estimate to sign-off, on
   top_route_5). From the second round the update registers' clock pins carry a hold uncertainty
   larger than the clock's by the shortfalls so far, so the extra margin goes to those paths only;
   the pin uncertainty is removed before the stage writes its SDC;
2. if the rounds end under the floor, puts one ``HB1xp67`` hold cell ahead of the D pin of each
   update register whose setup slack is at least the setup margin plus 50 ps (the data inputs keep
   about 160 ps; the valid inputs are left out), then runs one more repair round.

Global routing of both tops with this flow:

.. list-table::
   :header-rows: 1

   * - top
     - hold rounds
     - hold cells
     - setup / hold / update inputs' hold after routing (estimate)
   * - top_route_7 (Rev A)
     - 2 (11 and 477 hold buffers; extra margin 13.2 ps in round 2)
     - none (step 2 not reached)
     - +55.4 / +10.0 / +18.9 ps
   * - top_revb_4 (Rev B)
     - 4 (25, 96, 130 and 267 hold buffers), then one after the cells
     - 204 (78 data registers had less setup slack than the bar, 6 valid registers left out)
     - +55.3 / +10.0 / +15.4 ps

Rev A's global routing ran before the cell step and the log lines of the path reports were added to
the stage's script; the step does not run where the rounds end at the floor, so its database is the
one the committed script gives, and the stage's sums were taken again for the new script without
running it (the cache's adopt step). The first two tries of the cell step on Rev B stopped in the
timer (a path list read after the netlist or the timing had changed); the endpoints are now read
first. Neither global routing has overflow.

Rev A routed and judged: top_route_7 and signoff_top_8
------------------------------------------------------

top_route_7 (the flow of commit 7db2bf3) routed clean (29,430 markers after the first pass, 0 after
the last; 2 hours 2 minutes at 14 threads, 25.4 GB peak). signoff_top_8 (``signoff run --record -j 4``,
beside Rev B's routing) read it:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_top_7 (top_route_6)
     - signoff_top_8 (top_route_7)
   * - setup at SS, func
     - +8.1 ps
     - +19.9 ps
   * - hold, worst corner
     - +2.6 ps (FF)
     - +5.8 ps (FF; +25.0 ps at SS)
   * - pins over 0.32 ns (electrical)
     - 5 at SS, 3 at FF
     - none
   * - clock-pin slew at TT (at most 60 ps)
     - met
     - 62.1 ps on 4 of 11,335 pins
   * - IR drop VDD / VSS (tool row)
     - 2.59 / 2.35%
     - 2.59 / 2.35%
   * - DRC (tool row)
     - 3,161 M4.W.3
     - 3,109 M4.W.3
   * - power
     - 259.0 mW
     - 259.2 mW

The slew and hold misses that this record was about are gone at Rev A. The new miss is the clock
pins' slew at TT. All four pins are loads of one leaf net of the tracker,
``clknet_3_0_0_u_snoop_tracker.g_port[3].g_slot[13].slot_clock``: a ``BUFx12`` with 18 loads in a
15 by 17 um box, 11.9 fF on sign-off's extraction. A session of our own on that extraction (TT, the
functional constraints) reads 21.2 ps at the buffer's output, 30.8 ps at its input, and 28.6 to
62.1 ps at its loads, rising with distance from the buffer (``stored[45]``, ``[47]``, ``[54]``,
``[60]`` over 60 ps). The rise is in the routed wire, not in the tree's drive: the net's route in the
routed DEF is 65.6 um long, 17.0 um on M2, 37.5 um on M3 and 11.1 um on M4 (its
siblings ``clknet_3_1_0`` and ``clknet_3_2_0`` of the same gated clock: 47.4 and 59.7 um, also mostly
M2 to M4). The clock tree stage is the same as top_route_6's, which passed this check; what
changed around the net is the cells added at global routing (250 split leaves against 72, and 758
hold buffers in all), and with them its route, which top_route_6's was not kept to compare. The fix belongs in the clock nets' routing (a lowest layer for clock nets above M3, or a width rule
for clock leaves) and needs a new routing run; it stays open in ``signoff/pending``.

Rev B routed and judged: top_revb_4 and signoff_top_revb_3
-----------------------------------------------------------

top_revb_4 (the flow of commit 7db2bf3, with the 204 hold cells) routed clean (29,278 markers after the
first pass, 0 after the eighth; 2 hours 2 minutes at 14 threads, 26.0 GB peak).
signoff_top_revb_3 (``signoff run --record -j 12``) read it:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_top_revb_2 (top_revb_3)
     - signoff_top_revb_3 (top_revb_4)
   * - setup at SS, func
     - +25.2 ps
     - +23.4 ps (``upd0_data[34]`` to ``u_update_routing.port_fill[0]``)
   * - hold, worst corner
     - -2.7 ps at SS, -1.9 ps at FF (update inputs)
     - +2.3 ps at FF (``u_update_routing.fill_return[13]`` to a result-table register; +13.9 ps at SS)
   * - pins over 0.32 ns
     - 1 at SS (``input678/A`` 0.325 ns)
     - 1 at SS (``input679/A`` 0.328 ns, the input buffer of ``upd2_data[17]``)
   * - clock-pin slew at TT
     - met
     - met

The update inputs' hold misses are gone. The one slew pin is again the far end of an update port's
wire, from its pin on the north edge across a partition to its input buffer at the spine's edge,
driven by the constraints' ``BUFx4`` outside the block: no cell of the block drives that wire, so the
flow's slew sizing cannot reach it, and the buffer stands at the spine's edge since top_route_6 to
keep its own output wire short. It stays open in ``signoff/pending``.

The whole run read SIGNOFF FAIL only because ``signoff/pending`` still held the hold row of
signoff_top_revb_2, under which nothing failed any more; that row was removed, and the slack and
electrical groups were run again alone on the same database (slack_b, ``--only``, below). DRC read
2,932 M4.W.3 markers and the IR drop 1.85% and 2.11%, the tool rows as before; power 258.8 mW.
