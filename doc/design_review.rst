Design review
=============

The plan was reviewed once, before design work, by reviewers who had no part in it. They had the
requirements and the plan only. They worked concrete cases through the plan step by step, recomputed its
area, pin, timing, clock and power budgets, and reported only faults that they could show with a failing
case. The plan was changed as listed below before the specification was written, and the specification
carries each fix. A later change to the architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - critical
     - Insert credits return at the top, so an agent can send an insert every cycle while a table's engine
       needs four cycles or more for one read-modify-write. The table queue fills with inserts, and the
       agent's next fill finds no place for its invalidate. Dropping the invalidate is a false skip, and
       holding the window entry keeps its credit until the port deadlocks.
     - Each table queue keeps FILL_WINDOW_ENTRIES / 8 places for invalidates. An insert that arrives when
       only those are free is dropped and counted in ``DROP_COUNT``.
     - Bench run ``insert_flood``. One agent sends inserts every cycle to one slice, then a fill for a line
       it has a clean-miss entry for. The next snoop for the line must target the agent, and all its
       credits must return.
   * - R2
     - critical
     - With a two-entry request buffer, a launch credit spent in cycle 1 returns to the arbiter in cycle 5,
       so a slice takes two lookups in four cycles. The block peaks at 2.0 snoops a cycle against 4.0
       required and 3.0 sustained.
     - Five request entries and five launch credits per slice, covering the four-cycle credit loop and one
       update slot.
     - Bench run ``peak``, four snoops a cycle to one slice, must show one lookup a cycle. Bench run
       ``workload`` must give ``snoops_per_cycle`` of 3.00 or more.
   * - R3
     - major
     - An unloaded fill returned its credit about 11 cycles after its transfer and about 17 at 75% load.
       Four credits then carry 0.24 fills a cycle for an agent whose updates are all fills, below the 0.25
       that one update in four cycles needs.
     - The engine writes in the cycle after the read data is registered. The window size is chosen from 32
       to 48 only. The fill credit loop must stay under 4 x credits cycles.
     - Bench run ``workload`` with agent 4 sending only fills must give ``updates_per_cycle`` of 2.00 or
       more with no agent behind its schedule. Bench run ``fill_storm``.
   * - R4
     - critical
     - The APB request and acknowledge toggles go out of step when one domain resets. A write answered
       with an error is performed after the core leaves reset, an APB reset alone makes the core perform an
       access nobody issued, or every later read returns the previous access's data.
     - Each reset is synchronized into the other domain, both halves of the handshake stay in reset while
       either reset is asserted, and the APB side answers with ``apb_pslverr`` until both are out of
       reset.
     - Bench runs ``core_reset`` (core reset alone with an APB write in flight) and ``apb_reset`` (APB
       reset alone with an access in flight). No register changes from an access answered with an error,
       and the first access after the reset returns its own data.
   * - R5
     - critical
     - Withheld credits cannot close the update ports during a core reset. A fill sent during the reset is
       lost in a port register held in reset, fills cleared from the window never return their credits,
       and an agent that leaves reset with the filter can send before the filter's last reset stage has
       released.
     - The registered output ``upd_link_up`` is low while any core reset stage is asserted, and agents
       hold their credit count at zero while it is low. The initial credits are granted by pulses after it
       rises, and snoop ready rises from the same stage.
     - Bench run ``core_reset``, core reset alone in mid-traffic with fills outstanding. No update is sent
       while ``upd_link_up`` is low, every port gets its full credit count afterwards, and a snoop in the
       first cycle with ready high is handled.
   * - R6
     - critical
     - When all four ``snp_out`` ports stall together, every port spills into the tracker's SRAMs, whose one
       write and one read a cycle then serve all four. New snoops land behind the backlog and the block
       settles at one snoop a cycle. Four ports could also transfer in a cycle with one SRAM write free.
     - A port spills only while its output is stalled, with the SRAM write grant in its ready. Once its
       output moves, it takes no snoop until its SRAM part has drained.
     - Bench run ``backpressure``, all ``snp_out`` ready low for 16 cycles under three snoops a cycle. No
       snoop is lost or reordered, and the rate returns to three a cycle within 100 cycles of the release.
       Each port stalled alone for 100 cycles, and all four together for 150, must come to hold its 34
       snoops, so that a port that never spills fails, and no port may ever hold more.
   * - R7
     - critical
     - A core sized to 51% on the synthesized netlist reads about 53.5% once the flops become scan flops
       and the taps are added, and the Rev B partition then reads about 58.5%, above the 56% limit.
     - Starting utilization is read on the floorplan database after the scan swap and the tap insertion,
       and the partition core is sized to 51% at most on that basis, about 127 um high.
     - The floorplan check of the partition in CI reads Rev A at 51% or less. The Rev B floorplan run
       reads 56% or less.
   * - R8
     - major
     - The unit estimates were added up wrongly, the tracker's flops were under-counted, and a rule that
       set the window size by cell count alone could drive it to 16 entries, where two credits carry at most
       0.18 fills a cycle.
     - Estimates corrected to about 19,000 cells a slice and 17,000 for the top. The window size is chosen
       from 32 to 48 by the count, and a remaining difference from the requirements is recorded with its
       cause.
     - First-synthesis cell counts per level and per unit in the run records, with the chosen window size
       and its reason.
   * - R9
     - minor
     - A ``core_clk`` pin in the channel between the lower partitions cannot keep its place in Rev B,
       because the channel moves 11.84 um west. The pin then lies over the lower-right partition with a
       different route.
     - ``core_clk`` enters over the lower-left partition, at a place inside it in both revisions, and
       crosses it on M7 to the root in the spine.
     - The Rev A to Rev B pin comparison shows no south pin moved, and the clock skew report gives
       insertion delay and skew for both revisions. Neither has been run yet.
   * - R10
     - critical
     - Found by the bench, not by the first review. Under slice contention a snoop stays in its port's
       in-order tracker for about 12.8 cycles, so eight flop entries carry 8 / 12.8 = 0.63 snoops a cycle
       per port. The workload ran at 2.46 snoops a cycle against 3.00. A bound on waiting invalidates
       alone could not fix it: at a bound of 2 the rate was 2.67, and at 8 the fill-only agent fell
       behind its credits.
     - The tracker keeps 16 flop entries per port (32 in flight with the 16 SRAM entries, matching the
       5-bit sequence number). A table with a waiting invalidate takes its own SRAM from a lookup, and
       that lookup reports no hit for that one agent, which is always legal. Lookups never wait, so the
       whole-slice update slot and the slice's request buffer were removed.
     - Bench runs ``workload`` (3.00 snoops and 2.00 updates a cycle), ``backpressure`` and ``peak``.
   * - R11
     - critical if built as first worded
     - Second review, of R10. If the forced no-hit were one flag per lookup, or raised only when an
       invalidate takes the SRAM, a lookup whose table a was taken by an insert's read of another set
       would compare against that set's row and could skip agent a for a line it never reported.
     - The flag is per table and follows the table's own grant: a table's hit counts only if that lookup
       read it, whatever the engine did with the cycle.
     - Bench runs ``fill_storm`` and ``insert_flood`` (takes by inserts and invalidates under load), and
       the exact case in ``skip_cases``: 16 trials over every agent and slice, in which an agent's
       insert or invalidate takes a table while a lookup for a line of the same tag in another set,
       which the agent never reported, comes 3 cycles before to 3 cycles after the predicted
       collision, or in every cycle. On a copy of the table RTL whose forced no-hit is raised only when
       an invalidate takes the memory, the phase finds two false skips that the other runs miss.
   * - R12
     - major
     - Second review, of R10. With the wait count cleared by every take, a table saturated with lookups
       gets at most one slot in three cycles, so an agent whose fills all hash to one slice needs 0.25
       read-modify-writes a cycle and gets about 0.22. The credit loop then passes 24 cycles.
     - The wait count is cleared only once the table's queue holds no invalidate, so after an
       invalidate has waited two lookups its table keeps the SRAM until every queued invalidate is
       written. Clearing it at each invalidate's write, as the first fix did, still made the next
       queued invalidate wait its two lookups afresh (0.20 fills a cycle, a 29-cycle loop).
     - The ``fill_storm`` run's busy-slice phase (also ``make bench-busy-slice``): one agent's fills all
       go to a slice that three ports keep looking up in every cycle. It failed on the RTL frozen at
       commit bb1376c, at 0.20 fills a cycle with a credit loop of 29 cycles against the 24 that 0.25
       needs, and passes on the fixed slice at 0.25 fills a cycle with a loop under 24 cycles on average.
   * - R13
     - critical
     - Found by the message and pipeline models and confirmed by the second review. A sweep report sent by
       a slice just before it saw the latest advance reaches the controller after that advance and counts
       toward the next one. Two advances can then pass without a sweep that began after the first, and a
       clean-miss four epochs old aliases the current epoch.
     - The controller ignores sweep reports for the round trip after each advance. The slice already
       drops a sweep that an advance interrupts.
     - Protocol model planted fault "stale sweep report counted". Bench run ``epoch_starved``.
   * - R14
     - minor
     - Second review. With lookups never waiting, the slice accepts a request every cycle, so the five
       launch credits can never run out and their counter has no function.
     - None yet. The credits are kept until the next RTL change, and the mutants that they leave are
       listed.
     - Mutant run.
   * - R15
     - critical
     - Second review of the plan. A core reset a few core cycles long, crossed into the 10 ns APB domain by
       a reset synchronizer as the plan states, can fall between two APB edges. The core half then restarts
       with its acknowledge at 0 while the APB half still holds the request toggle of its last access at 1,
       and the core performs that access again.
     - None in the RTL, which already differs from the plan. The halves share a link instead of crossed
       resets. The APB half raises it only while it sees the core half up, and the core half comes up only
       after the APB half has seen it down, so a reset of any length takes the link down and restarts the
       handshake from rest (see R19). Each reset pin has a minimum width in the interface, so every reset
       reaches its logic before the pin is released.
     - Bench run ``core_reset``, short-reset and held-write phases. Bench run ``apb_reset``, short-reset
       phase.
   * - R16
     - critical
     - Second review of the plan. ``upd_link_up`` rose as soon as the last reset stage released, and the
       credits followed at once, with no allowance for the time that the link, the updates and the credits
       take to travel. After a core reset of 8 cycles the link is low for about 10 cycles. An agent farther
       away sees the fall after the link is up again, so an insert it sent just before arrives while the
       link is up and returns a credit that the agent has already dropped. Credits sent right after the
       rise reach an agent that has not yet seen it and are ignored. The port can end with more credits
       than the window holds for it, where an invalidate finds no place, or with none.
     - ``upd_link_up`` stays low for UPD_LINK_GUARD_CYCLES = 32 cycles after it falls, however short the
       reset, and the first credits come 32 cycles after it rises. The integration notes limit the paths to
       L + U <= 31 and C <= 31, and an agent ignores credits while it sees the link low. Snoop ready still
       rises at the release.
     - Bench run ``core_reset``, short-reset phase: the link stays low 32 cycles, no credit comes earlier
       than 32 cycles after the rise, and an update sent while the link is low is ignored. The bench judges
       the guard and the first credits after every reset in every run.
   * - R17
     - major
     - Second review of the plan. The plan carries the M7 reservation into the top's abstract as
       blockages. The chip's router reads them as obstructions, so the tracks kept free for the NoC links
       are exactly the ones that it cannot use.
     - The reservation blockages are used only while the top is routed. The delivered LEF obstructs only
       the M7 that the block uses, and our own check reads the delivered LEF for the open reserved tracks.
     - The M7 reservation check on the hand-off LEF. Neither the LEF nor the check is built yet.
   * - R18
     - minor
     - Second review of the plan. The plan says which agents a snoop's target vector loses, but not what the
       vector starts from, whether the requester is in it, or what happens when every agent is skipped. A
       home agent that waited for answers from agents outside the vector, or a filter that dropped a snoop
       with an empty vector, would leave the home agent's snoop unfinished.
     - The specification defines ``target = ~(8'b1 << requester) & ~skip``. The requester's bit is always
       0, the home agent counts answers from the agents whose bit is 1, and a snoop whose vector is 0 is
       still sent on its port in order. The RTL already does this.
     - The reference model checks the requester bit of every snoop and that every accepted snoop leaves
       its port in order. Bench runs ``fill_storm`` and ``epoch`` expect vectors of 0. Bench run
       ``skip_cases``, zero-vector phase.
   * - R19
     - critical
     - Found by a randomized simulation of both resets, run while checking R15, not by the review. A second
       short core reset arrives while the link is still down after a first core reset or an APB reset. The
       core half sees the link already low and comes up a few core cycles later, before the APB half has
       seen it go down. The APB half raises the link on its older view, starts a write that the core
       performs, then sees the core half's dip and answers the write with ``apb_pslverr``. A write answered
       with an error has then changed a register.
     - The APB half returns its synchronized view of the core half, and the core half comes up only once
       that view is low as well as the link.
     - Bench run ``core_reset``, back-to-back phase: 56 trials of a first core reset of 5 to 12 cycles
       and a second of 5 cycles, which falls 2 to 16 or 42 to 59 cycles after the first's release, at
       four phases against ``apb_clk``. Writes of distinct values to ``EPOCH_INTERVAL`` go out back to
       back, and each write answered without an error is read back. No read may return a value whose
       write was answered with ``apb_pslverr``. With the earlier bridge, whose core half did not wait
       for the APB half's view, the phase failed in 6 of its 56 trials, at each of the four phases.
   * - R20
     - major
     - Review of the 64 um spine, which replaced the plan's 48 um after the top's global routing
       overflowed (runs top_grt_1 and top_grt_2). Counted on the floorplan database with the router's
       reserves and the grid's via stacks, a cut through the tracker SRAMs has about 1,280 horizontal
       tracks against 860 crossing nets, and the west end 1,640 against 1,200. The same review found the
       grid left M8 out over the partitions, 76% of the block, so each M9 strap there reached a bump only
       through up to 150 um of M9 and the spine's M8. With each rail's bumps 57 um apart, scaling a
       measured case gives about 2.7% of drop against the top's 1.4%. It also found the ``core_clk`` pin
       3.2 um from the next south pin, against the 4 um that the pin plan gives it.
     - M8 straps, 2 um wide and alternating every 5.4 um, are drawn over the partitions between their M6
       pin pairs and joined to the M9 straps. The south pins start at 125 um. The spine's own height
       changes no partition, channel, margin, pin order or M7 reservation count, and adds at most 16 um to a
       spine crossing (about 2.4 ps at SS).
     - The top's global routing, IR drop and skew on the 64 um spine (``runs/top_route.rst``) and the
       sign-off run of the top.
   * - R21
     - major
     - Rev B partition grid. signoff_slice_revb_1 read 0.70% of drop on VDD and 0.63% on VSS against the
       partition's 0.6%. A core M5 strap that enters an SRAM halo is removed over the macro's whole column,
       so the rails beside a halo ran up to 5.4 um past their last via, and the M2 to M5 stacks on the last
       rail under each lower SRAM were dropped (16 PDN-0195 warnings).
     - In Rev B only, the SRAM grid's halo is 0.9 um above and below the macro, and each halo side that
       faces rows gets an M5 pair 0.1 um outside it, unless a core pair lies 0.2 to 1.0 um from the halo.
       No strap comes nearer than 1.06 um to an SRAM. The M6 pins, the abstract, the IR split and the M7
       reservation do not change. The pairs add about 40% more M2 to M5 stacks, four of them 1.1 um from
       an SRAM's pin edge. Rev A keeps the grid it was signed off with (0.52% and 0.46%), which loses the
       same stacks.
     - Regenerating the grid on copies of the routed Rev B layout gave an estimated 0.26% and 0.19%, with
       no PDN-0195 warning. The Rev B rebuild (slice_revb_4) must route with no DRC marker, its sign-off
       must read the drop, and the pin comparison must show the M6 pins unchanged.

The reviewers also checked these points and found them sound: a fill and a snoop for one line in the same
cycle, holding a fill in the window until older lookups have compared, one read-modify-write per table
keeping inserts, invalidates and scrubs in order, the absence of epoch aliasing with a full sweep per
epoch, the exact slice and set hash, per-port order by sequence numbers, the 8-cycle idle latency, the SRAM
groups in both revisions, the 816 west pins on M4 and M6 in the spine, the M7 update wires over the
partitions and the split of the IR drop. Bench runs ``skip_cases``, ``epoch_starved`` and ``idle`` cover
the first points, the epoch ageing and the idle latency.
