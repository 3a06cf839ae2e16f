Snoop filter specification
==========================

The snoop filter sits behind the four home agents of the SoC and in front of its eight caching agents.
Every snoop that a home agent sends passes through it. The filter looks the line up and removes from the
snoop's target vector each agent that answered clean-miss for the line in the current or the previous
epoch and has not filled it since. The agents report their clean-miss answers and their fills on update
ports of their own.

The block is built in ASAP7 for a core clock of 1.125 GHz (889 ps) at SS, 0.63 V and 100 C. It is made
of four hardened copies of the slice partition ``filter_slice`` (instances ``u_slice0`` to ``u_slice3``)
under the top ``snoop_filter``. Each slice serves a quarter of the line addresses, chosen by a hash, and
keeps one table per agent. The top holds the snoop crossbars, the snoop tracker, the update routing, the
epoch controller and the APB registers.

A false skip, in which the filter removes an agent that may hold the line, is a coherence failure. A
missed skip only costs a snoop, and the filter may keep any agent in a target vector. We judge each
mechanism below first by whether it can produce a false skip.

Agents
------

.. list-table::
   :header-rows: 1

   * - agent number
     - agent
     - update port edge
   * - 0 to 3
     - CPU clusters
     - north
   * - 4 and 5
     - GPU L2 caches
     - south
   * - 6 and 7
     - coherent accelerators
     - east

Agent number a is also the bit of the target vector and the table in each slice that serves the agent.

Function
--------

For a snoop from requester r the filter sends the target vector ``~(1 << r) & ~skip``. The vector starts
with every agent except the requester, whose bit is always 0, and the home agent counts answers from
exactly the agents whose bit is 1. A snoop whose vector ends up 0 is still sent on its port, in order. A
slice sets ``skip[a]`` for line L only when all of these hold:

- table a holds a valid way with the tag of L, and the way's epoch is the current or the previous one
- the fill window holds no fill of agent a for L
- the slice's first sweep of its tables since the core reset has finished
- filtering is enabled (``CTRL.enable``)

An agent may therefore be skipped only if it answered clean-miss for the line in the current or the
previous epoch and has not filled the line since. The exact rule that the testbench checks, with the
cycles that count, is given in *Snoop filter interface*, section "Skip rule".

Each snoop port delivers its snoops in arrival order. Without contention a snoop leaves 8 core cycles
after it arrives, which is the limit set by the home agents' snoop pipeline.

Address mapping
---------------

A line address L[33:0] is bits [39:6] of the byte address. The tag is L[33:10] (24 bits). The slice
number and the set index are XOR hashes of the low ten bits with folds of the tag:

::

   f8    = L[17:10] ^ L[25:18] ^ L[33:26]
   f2    = L[11:10] ^ L[13:12] ^ L[15:14] ^ ... ^ L[33:32]    (the twelve 2-bit fields of the tag)
   slice = L[1:0] ^ L[9:8] ^ f2
   set   = L[9:2] ^ f8

The package ``sf_pkg`` holds these as the functions ``slice_of``, ``set_of`` and ``tag_of``, and the top
and the slices use the same functions.

The map is a bijection for a fixed tag. The folds f8 and f2 depend on the tag alone. Given the set, L[9:2]
equals ``set ^ f8``, and in particular L[9:8] equals ``set[7:6] ^ f8[7:6]``. Given the slice, L[1:0] then
equals ``slice ^ L[9:8] ^ f2``. So the pair (slice, set) determines L[9:0], and the 1,024 values of L[9:0]
map one to one onto the 1,024 pairs. A table stores the whole tag, so (slice, set, tag) identifies the
line exactly, two lines never share an entry, and a hit is always a hit on the line looked up.

We assume that the SoC interleaves lines over the home agents by ``home = L[1:0] ^ L[3:2]``. The home
number does not depend on L[9:8], while L[9:8] enter the slice number by XOR alone. Take any line of home
agent h and the three lines that differ from it only in L[9:8]. All four have home h and the same tag, so
the same f2, and their slice numbers are s, s ^ 1, s ^ 2 and s ^ 3, that is all four slices. These groups
of four divide the lines of each home agent, so every home agent's lines reach all four slices, a quarter
in each.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 37 11 11 11

   * - unit
     - level
     - function
     - plan estimate (cells)
     - derived (cells)
     - synthesis (cells)
   * - snoop ingress
     - top, west end
     - port registers, sequence numbers, slice hash, request queues per port and slice (4 x 4, two
       entries each)
     - 2,500
     - 6,774
     - 6,767
   * - request crossbar
     - top, spine
     - round-robin arbiter per slice, credited launch to each slice
     - 800
     - 1,084
     - 1,340
   * - response crossbar and result table
     - top, spine and west end
     - skip vectors from the four slices, written by sequence number, up to four a cycle
     - 1,500
     - 7,664
     - 7,580
   * - snoop tracker
     - top, west end
     - in-order payload queue per port, the oldest 16 entries in flops and up to 16 more of 128 bits
       per port in the two 64x64 SRAMs
     - 8,000 with eight flop entries
     - 20,094
     - 21,768
   * - snoop egress
     - top, west end
     - head-of-port check, target vector, skid and output registers
     - 800
     - 4,794
     - 4,115
   * - update routing
     - top, spine
     - port registers, credit counters, epoch tag, slice hash, fixed-latency delivery to the slices
     - 2,000
     - 1,992
     - 1,978
   * - epoch controller
     - top, spine centre
     - interval counter, advance rule, equal-depth epoch pipelines to the slices
     - 400
     - 232
     - 273
   * - APB bridge and registers
     - top, spine centre
     - APB3 slave on ``apb_clk``, request and acknowledge crossing, registers on ``core_clk``
     - 1,200
     - 1,341
     - 1,495
   * - reset and test control
     - top, spine centre
     - reset synchronizers and stages, ``upd_link_up`` with its guard time, test enable
     - none
     - 113
     - 103
   * - request input and scheduler
     - slice
     - input register, set index, lookup slot in every cycle with a request
     - 1,000 with a five-entry request buffer
     - 184
     - 179
   * - update input and hash
     - slice
     - input registers of the updates, epoch and enable, set index and tag of each update
     - none
     - 762
     - 721
   * - agent tables (x8)
     - slice
     - SRAM wrapper, read-data register, two tag compares, read-modify-write engine, grant of the SRAM,
       write-data register
     - 1,800 each
     - 7,180
     - 7,061
   * - update queues (x8)
     - slice
     - in-order queue per table for inserts and invalidates, 12 places of which 6 are kept for
       invalidates
     - with the tables
     - 11,520
     - 11,784
   * - fill window
     - slice
     - FILL_WINDOW_ENTRIES entries (48), matched in the final lookup stage
     - 2,800 at 32
     - 4,768
     - 4,818
   * - skip merge
     - slice
     - hit, epoch check and window match per agent into the skip vector
     - 300
     - 58
     - 66
   * - scrubber
     - slice
     - sweeps every set of every table once per epoch and clears stale ways
     - 400
     - 392
     - 401

The synthesis counts are the flow's, before the scan swap, on the present RTL. The slice is synthesized
with its hierarchy kept (run slice_route_4), so its cells are counted by instance path. The flow flattens
the top and keeps a unit's name only on its flops. The top's counts per unit therefore come from the same
synthesis with the hierarchy kept (run top_synth_units, ``SYNTH_HIERARCHICAL=1``), which gives 45,419
cells against 45,420 in the flow's netlist of run top_route_2. Both netlists have the same flops in every
unit, except that the flat one shares four between the ingress and the tracker, which register the same
handshake. The three cells at the top's own level (the test-enable OR, a buffer and a tie cell) are
counted with reset and test control.

Derivation
~~~~~~~~~~

We derive each unit from its RTL at 48 window entries. Register and entry bits are counted from the
declarations, and multiplexer inputs, compares, hashes and counters from the statements that read them.
Each construct costs a fixed number of cells:

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - construct
     - cells
     - reason
   * - register bit
     - 2
     - the kit's scan-capable flop (DFFHQN) has only an inverted output, which takes an inverter
   * - entry bit read through a multiplexer
     - 1.5
     - the multiplexer absorbs the inversion about half the time
   * - bit read only by a compare
     - 1
     - the XNOR absorbs the inversion
   * - multiplexer data input with a coded or hold select
     - 1.25
     - decoded select gates, tree and select buffers
   * - input of an AND-OR merge with one-hot selects
     - 0.75
     - an AO222 or AO22 cell takes three or two data inputs
   * - compared bit
     - 1.25
     - an XNOR and a share of the reduction tree
   * - hash XOR, clock gate, control gate
     - 1
     -
   * - counter bit, adder bit
     - 2, 4
     - half adder with its carry, full adder

These costs are averages of the kit's mapping as it appears in both netlists, so the derivation explains
the counts rather than predicting them. The flop counts are exact.

.. list-table::
   :header-rows: 1
   :widths: 20 66 14

   * - unit
     - counted in the RTL
     - derived
   * - snoop ingress
     - 500 register bits, 1,248 entry bits (32 request entries of 39 bits), 32 clock gates, 2,680
       multiplexer inputs (808 holding the input registers, 1,872 at the 16 queue heads), 104 XORs,
       32 adder bits, 52 counter bits, 184 gates
     - 6,774
   * - request crossbar
     - 192 register bits, 656 merge inputs (4 slices x 4 ports x 41 bits), 12 adder bits, 160 gates
     - 1,084
   * - result table
     - 1,152 entry bits (4 ports x 32 entries x 9 bits), 128 clock gates, 1,152 multiplexer inputs
       (32:1 at each head), 4,096 merge inputs (four slices into each skip bit), 1,296 gates
     - 7,664
   * - snoop tracker
     - 131 register bits, 6,208 entry bits (4 ports x 16 slots x 97 bits), 64 clock gates, 7,408
       multiplexer inputs (6,208 at the 16:1 head reads, 768 choosing the slot data, 384 choosing the
       SRAM write data, 48 pointer reads), 120 adder bits, 64 counter bits, 80 compared bits, 488 gates
     - 20,094
   * - snoop egress
     - 889 register bits, 2,080 multiplexer inputs (4 ports x 104 bits, two at the skid register and
       three at the output register), 43 adder bits, 20 counter bits, 204 gates
     - 4,794
   * - update routing
     - 668 register bits, 208 XORs (eight slice hashes), 72 adder bits, 160 gates
     - 1,992
   * - epoch controller
     - 47 register bits, 29 counter bits, 48 compared bits, 20 gates
     - 232
   * - APB bridge and registers
     - 266 register bits, 332 multiplexer inputs, 15 adder bits, 116 counter bits (four 32-bit
       statistics counters), 102 gates
     - 1,341
   * - reset and test control
     - 38 register bits, 37 gates
     - 113
   * - request input and scheduler
     - 80 register bits, 24 XORs (set index)
     - 184
   * - update input and hash
     - 280 register bits, 192 XORs (eight set indexes), 2 counter bits, 6 gates
     - 762
   * - agent tables (x8)
     - each: 149 register bits, 24 bits read only by a compare, 3 clock gates, 294 multiplexer inputs
       (modify, write data, SRAM address), 108 compared bits, 5 counter bits, 60 gates
     - 7,180
   * - update queues (x8)
     - each: 24 register bits, 456 entry bits (12 places of 38 bits), 12 clock gates, 456 multiplexer
       inputs (12:1 at the head), 4 adder bits, 8 counter bits, 94 gates
     - 11,520
   * - fill window
     - 104 register bits, 1,792 bits read only by a compare (48 keys and eight lookup copies of 32
       bits), 48 clock gates, 1,536 compared bits, 800 gates
     - 4,768
   * - skip merge
     - 24 register bits, 10 gates
     - 58
   * - scrubber
     - 77 register bits, 64 counter bits, 64 compared bits, 30 gates
     - 392

Sizes of the levels
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - plan estimate
     - requirements
     - derived
     - synthesis
     - accepted by the check
   * - slice
     - 19,000
     - about 24,000
     - 24,864
     - 25,030 (slice_route_4)
     - 22,378 to 27,350
   * - top, own logic
     - 17,000
     - about 17,000
     - 44,088
     - 45,420 (top_route_2)
     - 39,680 to 48,496
   * - unique logic (slice and top)
     - 36,000
     - about 41,000
     - 68,952
     - 70,450
     - follows from the levels
   * - block (four slices and top)
     - 93,000
     - about 113,000
     - 143,544
     - 145,540
     - follows from the levels

The slice is 4% above the requirements' 24,000, because the window has 48 entries and each update queue
has 12 places of 38 bits. The top's own logic is 2.67 times their 17,000, and the derivation accounts for
all of it but 3%. The difference lies on the snoop path, which holds each 96-bit payload in flops at
several stages:

- The tracker keeps the oldest 16 snoops of each port in flops (see "Throughput"), 6,144 payload bits
  read at each head through a 16:1 multiplexer. It derives to 20,094 cells, where the plan had 8,000 for
  eight entries.
- The result table keeps a 9-bit entry for each of the 32 sequence numbers of every port, written from
  any of the four slices and read at the head, 7,664 cells against the plan's 1,500.
- The ingress and the egress hold the payload in their input, skid and output registers, and the
  ingress queues 32 requests of 39 bits, 11,568 cells against 3,300.
- A register bit costs about two cells, where the plan counted about one.

These four units take 39,326 of the 44,088 derived cells. The requirements give their sizes as
estimates, so we plan each level at its derived size. No logic was added or removed to reach a count.

The project's cell-count check (``make check-cell-counts``) holds each level's synthesized count to
its derived size within 10%, and prints the requirements' figure beside it. It also requires exactly
the requirements' SRAMs, eight in the slice and two in the top, 34 in all. We chose 10% for two
reasons. The costs per construct are averages, and single units differ from their derived size by up
to 24%, so a change in the mix of units or in the flow's mapping can move a level by several percent.
The levels now lie 3.0% (top) and 0.7% (slice) from their derived sizes. A wider band would no longer
catch a change of one sizing step. The slice moved by 2,971 cells (12%) from 40 to 48 window entries
(runs slice_window_40 and slice_window_48), and a tracker with eight flop entries instead of 16 would
take about 8,800 cells (20%) off the top.

Lookup pipeline
---------------

Cycle 0 is the cycle in which a snoop transfers on ``snp_in<p>``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - place
     - work
   * - 0
     - top, west end
     - input register
   * - 1
     - top, west end
     - slice hash, request queue, slice arbitration, launch register
   * - 2
     - spine
     - wire to the slice, slice input register
   * - 3
     - slice
     - set index, grant of each SRAM to the lookup or its engine, SRAM address for all eight tables
   * - 4
     - slice
     - SRAM read, read-data register beside each SRAM
   * - 5
     - slice
     - 16 tag and epoch compares, fill-window match, skip register at the slice output
   * - 6
     - spine
     - wire back, result table at the west end
   * - 7
     - top, west end
     - head-of-port check, payload and target into the output register
   * - 8
     - port
     - ``snp_out<p>_valid`` high

Every partition input goes into a register and every partition output comes from one, so each spine
crossing has a full cycle of wire.

Updates and the skip rule
-------------------------

An update carries a 34-bit line address and a kind bit (clean-miss or fill). The top registers it at its
port, tags it with the epoch in force at the slices in that cycle, hashes it and delivers it to table a of
the chosen slice. The path has a fixed latency and never stalls, because the port rule depends on it.
Counting from the update's port transfer as cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - port register
   * - 1
     - slice hash and epoch tag register
   * - 2
     - spine crossing, slice input register
   * - 3
     - fill written into the fill window, update entered into its table's queue
   * - 4
     - fill matched by every lookup in its final compare from this cycle on

A snoop that transfers in the same cycle as a fill, or later, reaches its final compare in cycle 5 or
later of this count, so it never skips that agent for that line. The SoC must therefore present an
agent's fill no later than the home agent presents a later snoop for the line. The interface states this
as the port rule.

- A fill leaves the window only after its invalidate has been written to the SRAM and every lookup that
  read the set before that write has passed its final compare. If the invalidate is written in cycle W,
  the entry is freed at the end of cycle W + 1 and ``cred_fill`` pulses in cycle W + 2. Unloaded, the
  pulse leaves the slice about six cycles after the fill reaches it, and the top adds two stages on the
  way to the port.
- Each table has one read-modify-write engine with one operation in flight. Inserts, invalidates and
  scrubs of the table take it in arrival order, so a scrub cannot write back a way that an invalidate has
  cleared.
- A set of a table has two ways, and a way is live when it is valid and its epoch is the current or the
  previous one. An insert whose tag a valid way holds writes that way's epoch, unless it is current
  already, and leaves the other way as it is. Otherwise it writes a way that is not live, way 0 first,
  and only when both ways are live does it replace one, the two in turn. Two lines of one set in one
  table are therefore both held until a third line of the set is inserted, one of them is filled or
  they age out.
- An insert keeps the epoch of its port transfer. It is dropped at write time if that epoch is neither
  the current nor the previous one.
- Each table queue has 12 places and keeps 6 of them for invalidates, and an insert that arrives when
  only those places are free is dropped. A fill is never dropped. An agent has no more fills outstanding
  than its 6 credits, which equal the kept places, so its invalidates always find room.
- The SRAMs are single-port and every lookup reads all eight. A cycle without a lookup is an update slot
  for every table, in which each table with pending work reads or writes its own set. Lookups never wait,
  and the slice has no request buffer.
- A table whose queue holds an invalidate counts the lookups that go by while it waits, from the cycle
  after the invalidate enters the queue. Once two have gone by (WAIT_BOUND = 2), the table takes its own
  SRAM from every lookup in which its engine reads or writes, until no invalidate is left in its queue.
  The lookup in the cycle between a read and its write still reads the SRAM, since the engine does not
  use it then. The count is cleared only when the queue holds no invalidate, so an invalidate queued
  behind inserts keeps the SRAM until it is written, and the next queued invalidate does not wait its two
  lookups again (review row R12). An isolated invalidate under a lookup in every cycle thus takes the
  third and fifth lookups after it enters the queue.
- A lookup whose SRAM was taken reports no hit for that one agent, which is always legal. The flag that
  suppresses the hit is kept per table and follows the table's own grant. A hit therefore counts only if
  the lookup read that table, whatever the engine did with the cycle, and a lookup never compares against
  a row that an insert read for another set.

Epochs and scrubbing
--------------------

The epoch is a 2-bit count, and a way hits only when its epoch equals the current or the previous value.
The epoch controller advances the epoch when EPOCH_INTERVAL cycles have passed since the last advance and
every slice has reported a full sweep that began after the last advance. After a core reset the interval
counts from the reset, and the first sweep counts as a sweep after the last advance. The new value reaches
the four slices and the update tagger through pipelines of equal depth, so all of them change in the same
cycle. A slice may send a report just before it sees an advance, and that report reaches the controller
after the advance. The controller therefore ignores sweep reports for the round trip after each advance (five
cycles, three stages to the scrubber and two back). Counted, such a stale report could let two advances
pass without a sweep that began after the first.

The scrubber of each slice reads every set of every table and clears each way whose epoch is neither the
current nor the previous one. A sweep during which an advance arrives runs to its end without being
reported, and a new sweep starts after it.

After a core reset the SRAM contents are undefined, so the first sweep writes zeros to every set without
reading it, one set a cycle. Each slice enables its own skips two cycles after the last of these writes,
about 258 idle cycles after the reset (``stat_ready``). ``EPOCH_STATUS[8]`` is 1 once all four slices
have done so. Later sweeps read and write every set and take three cycles per set, about 770 cycles in an
idle slice. Under load the scrubber uses update slots only, and a table's engine performs at most four
queue operations in a row while a scrub waits.

The epochs cannot alias. Count the age of a way as the number of advances since the epoch it carries was
current. A way hits only at age 0 or 1, and its 2-bit epoch would match the current one again at age 4.
Inserts are written only at age 0 or 1, since older ones are dropped at write time. The advance that would
bring a way to age 3 waits for a full sweep that began after the advance that brought it to age 2. That
sweep finds the way stale and clears it, so no way reaches age 3.

If lookups take every cycle of a slice for a long time, its scrubs wait and the epoch stops advancing.
This delays ageing but cannot cause a false skip, because a clean-miss ages only with advances.

Throughput
----------

Each slice performs one lookup a cycle, so the block performs four. The sustained workload offers three
snoops and two updates a cycle, that is 75% of the lookup rate and one update from each agent every four
cycles.

- The top keeps a request queue for each pair of port and slice, so a port never waits behind a snoop for
  a busy slice. A single queue per port would limit the 4 x 4 crossbar to about 65% of its rate, below the
  sustained 75%.
- The slice takes every request for lookup in the cycle after it arrives and accepts one request every
  cycle. Launches to a slice are still credited (LAUNCH_CREDITS = 5). A credit spent at launch in cycle 1
  returns from the slice in cycle 4, and the arbiter can spend it again in cycle 5, so four credits carry
  one lookup a cycle and the credits never run out. They are kept until the next change of the RTL.
- The tracker's two SRAMs write one 128-bit entry and read one in each cycle, while four ports can write
  four. The oldest 16 snoops of each port are therefore held in flops. Under contention for the slices a
  snoop stays in its port's tracker for about 12.8 cycles in order, so eight flop entries would carry only
  8 / 12.8 = 0.63 snoops a cycle per port, against the 0.75 of the sustained load. With the 16 SRAM
  entries a port holds 32 snoops, which the 5-bit sequence number covers. A port spills into the SRAMs
  only while its ``snp_out`` is stalled, and the SRAM write grant is part of its ready. Once its output
  moves again, the port accepts no new snoop until its SRAM part has drained back into the flops (at most
  16 reads). Without this rule the SRAMs would settle at one write and one read a cycle, and the block at
  one snoop a cycle.
- Each agent's updates spread over the four slices, so a table receives one update in 16 cycles at the
  sustained load, and each update needs two slots (read and write). A quarter of the cycles are update
  slots, which every table can use at once, so each engine is about half busy. A waiting invalidate
  takes further cycles from lookups, as given in "Updates and the skip rule".
- Each agent port holds C = FILL_WINDOW_ENTRIES / 8 = 6 update credits. The window has 8 x C = 48
  entries, 6 for each agent, so each slice can hold the full credit count of every agent and a fill never
  waits for room. An agent whose updates are all fills sends one every four cycles with at most 6 in
  flight, so the loop from its transfer to the returned credit must stay under 4 x 6 = 24 cycles on
  average at the sustained load. An insert returns its credit when it leaves the top's port register, so
  inserts never limit the rate.

The testbench measures these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - run
     - required
   * - ``snoops_per_cycle``
     - sustained workload, at least 10,000 cycles after warm-up
     - 3.00 or more
   * - ``updates_per_cycle``
     - sustained workload, agent 4 sending only fills
     - 2.00 or more
   * - ``idle_latency_cycles``
     - directed run without contention
     - 8 or less

Clocks, resets, scan and crossings
----------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - serves
   * - ``core_clk``
     - 889 ps
     - 10 ns
     - everything except the APB half of the register bridge
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - APB half of the register bridge

- ``core_clk`` enters at the south edge over the lower-left partition, at a place that lies over that
  partition in both revisions, and crosses it on M7 to the root buffer in the spine. The top's tree feeds
  the top's registers, its two SRAMs and the clock pin of each partition, and it is balanced against the
  partitions' insertion delay.
- The clock trees must meet three margins at SS and at FF on the routed and extracted layout, with each
  register's clock arrival taken midway between its early and late arrival. A partition's registers must
  lie within 60 ps of each other, and the top's own registers within 80 ps. The mean arrival at each
  partition's registers must lie within 25 ps of the mean at the top's own registers, because that offset
  comes straight out of the flat hold margin at FF on every path between the two levels.
- Register accesses cross from ``apb_clk`` to ``core_clk`` by a request toggle and back by an acknowledge
  toggle, each through a two-flop synchronizer (``sf_sync_2ff``). Address, write data and direction stay
  stable while a request is outstanding, and the core holds the read data until the acknowledge is seen.
  The ``apb_clk`` period must exceed the ``core_clk`` period by the factor given in *Snoop filter
  integration notes*, section "Obligations of the SoC", so the core half sees every change of the APB
  half.
- Each reset is synchronized in its own domain by two flops (``sf_reset_sync``) and used as a synchronous
  reset. ASAP7's scan flops have no asynchronous reset, so ``core_clk`` must run during a core reset, and
  the assertion takes effect two clock edges after the pin falls.
- The core reset reaches the top's logic and each slice through registered stages of equal depth. The
  slice registers its ``core_rst_n`` once more before use, and the top keeps a copy of that last stage.
  Snoop ready, ``upd_link_up``, the credits and the egress's output and skid valids follow the AND of the
  synchronizer, the first stage and that copy, so they fall with the first stage and stay low until the
  last stage in the slices has released.
- ``upd_link_up`` also stays low for a guard time G after it falls, and the credits start G cycles after
  it rises (*Snoop filter interface*, section "Update link"). The paths to and from the agents take time,
  and without the guard a short reset could let an update sent before the agent saw the fall arrive after
  the rise, or a credit arrive before the agent sees the rise. The top keeps the last G - 1 values of the
  link in a shift register. The count must run through the reset, and a counter without a reset would
  never become known in a four-state simulation.
- The register handshake is held at rest by a link between its halves rather than by resets crossed into
  the other domain. The APB half raises the link only while it sees the core half up, and drops it while
  the core half is down. The core half comes up only after the APB half has seen it down and the link is
  low. A synchronized copy of a short core reset could be missed in the APB domain, and the core would
  then restart with its acknowledge at 0 while the APB half still held an old request, and perform it
  again. The core half's own state cannot be missed, because it stays down until the APB half has
  answered. What a reset of one domain alone does at the ports is given in *Snoop filter interface*,
  section "Resets".
- Scan is mux-D with full replacement of flops, inserted by the flow. A slice has four chains. At the top,
  chain k (k = 0 to 3) runs through chain k of ``u_slice0`` to ``u_slice3`` and then a top segment, and a
  fifth chain holds the ``apb_clk`` flops, so no chain mixes clocks. In ``shift`` both clocks run at
  10 ns, ``scan_en`` and ``test_mode`` are 1 by case analysis, and every clock gate is open through its
  test enable.
- Clock gates are ICG cells behind the wrapper ``sf_clock_gate``, on the register banks with enables: the
  fill window, the update queues, the read-data and write-data registers, the tracker's flop queues and
  the request queues.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - dimension
     - Rev A
     - Rev B
   * - block outline (width x height)
     - 296 x 372.24 um
     - 272.32 x 372.24 um
   * - partition outline
     - 140 x 150.12 um
     - 128.16 x 150.12 um
   * - partition core (width x height)
     - 137.808 x 147.96 um (2,552 sites)
     - 125.982 x 147.96 um (2,333 sites)
   * - channel between the partitions of a row
     - 8 um
     - 8 um
   * - west and east margins
     - 4 um each
     - 4 um each
   * - north and south margins
     - 4 um each
     - 4 um each
   * - spine height
     - 64 um
     - 64 um
   * - partition starting utilization
     - 50.64% (slice_route_4)
     - about 55.4%

The four partitions stand in a 2 x 2 arrangement about a horizontal spine that runs the full width. The
upper pair is placed R0 and the lower pair MX, so the pins of every partition face the spine. The width is
4 + 140 + 8 + 140 + 4 = 296 um and the height 4 + 150.12 + 64 + 150.12 + 4 = 372.24 um. The 8 um channel
is below the requirements' 12 um limit for plain channels.

The plan gave the spine 48 um. Global routing of the top on that spine did not converge (runs top_grt_1
and top_grt_2, see "Spine"), so the spine is 64 um high (review row R20).

Partition
~~~~~~~~~

Signal pins are on the spine-facing edge only, on M5. The core is inset 1.08 um on each side and is
2,552 sites by 548 rows. The
eight SRAMs (16.72 x 42 um) form two groups of four at the two far corners, flush with the core edges. In
each group two columns of two SRAMs face each other across a 16 um channel, oriented R0 or MY so that the
pin edge of every SRAM faces the channel. A group is therefore 2 x 16.72 + 16 = 49.44 um wide and
2 x 42 = 84 um tall. Each table's read-data register, compares and write-data register are placed in its
channel, which gets tap cells because it is wider than 14 um. The central column between the groups is
137.8 - 2 x 49.44 = 38.9 um wide, and together with the band along the spine edge it holds the request
input, the scheduler, the fill window, the queues and the skip merge. The spine-facing edge has about
2,900 M5 tracks (48 nm pitch) for the 376 partition pins.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

Starting utilization is read on the floorplan database after the scan swap and the tap insertion:

::

   utilization = (standard cells and taps + SRAM area) / core area
   SRAM area   = 8 x 16.72 x 42 = 5,618 um2

Read on the netlist before scan, a core sized to 51% reads about 53.5% once the flops become scan flops and
the taps are added, and the Rev B partition would then read about 58.5%. The partition height is therefore
set from the synthesized slice so that the utilization on this basis is 51% at most.

The plan's 127 um height left about 3,180 um2 for standard cells and taps in a core about 125 um high,
which suited its estimate of the slice. The synthesized slice is larger (see "Units"), so we replaced the
plan's height by 150.12 um. The core is then 137.8 x 147.96 um (20,390 um2), and the placed slice reads
50.35% after the scan swap and the taps, with 24,371 cells and 7,597 scan flops. This leaves about
4,650 um2 for standard cells and taps.

Spine
~~~~~

The ingress, the tracker, the egress and the request arbiters stand at the west end under the
snoop pins, and the tracker's two SRAMs (8.36 x 28 um each) east of them (see below). The epoch controller, the APB bridge and the clock
and reset roots are in the centre, and the update port registers under their pins. The west edge carries
816 snoop pins, 98 for each input port (valid, ready, 96 data bits) and 106 for each output port (valid,
ready, 96 data bits, 8 target bits), so 4 x 98 + 4 x 106 = 816, on M4 and M6 within the
spine. The spine's 64 um of edge alone offers 1,333 M4 tracks (48 nm pitch) and 1,000 M6 tracks (64 nm
pitch). The CPU update ports are on the north edge, the GPU update ports, APB, clocks, resets, scan
and ``upd_link_up`` on the south edge, both on M7, and the accelerator update ports on the east edge
within the spine. The pins are listed by edge in *Snoop filter integration notes*, section "Pins".

The tracker SRAMs block M1 to M4, so over them M6 is the only horizontal layer. Counted on the floorplan
database with the router's reserves and the grid's via stacks, the worst cut through the SRAMs (at an M5
strap column) offers about 890 horizontal tracks on a 48 um spine, against about 1,030 nets that cross it
at global placement. Global routing overflowed there, and in the snoop logic at the spine's west end
(x = 60 to 100 um), which the placement density packs into the spine's height. On a 64 um spine the same
cut offers about 1,280 tracks against about 860 crossing nets, and the west end about 1,640 against
1,200. The SRAM pair stands at x = 178 um, centred in the spine's height, where fewer nets cross than at
the west end, and it fills the 44 um between the north update pin groups centred at 164 and 228 um. The
update port registers of those groups then stand under their pins.

The update, clock, reset, scan and APB wires cross a partition row on M7, straight from their pins.
While the top is routed globally, M3 and M5 are blocked outside the spine and M7 under the M9 straps
over the partitions, since the router otherwise sent some of those wires round through the margins and
the partitions' open edges (review row R20 and the top's routing record).

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and expose their power on M6. The top routes signals on M1 to M7 and
runs its grid on M8 and M9, reaching the partitions' M6 through via stacks. A third of the M7 tracks over
the whole outline is kept free for the chip's NoC links as evenly spread vertical M7 blockages. They
hold the top's router off the reserved tracks and are left out of the delivered abstract, whose M7
obstructions cover only the M7 that the block uses (review row R17). At a 64 nm pitch this is about
1,540 of the 4,625 vertical M7 tracks in Rev A and about 1,420 of 4,255 in Rev B. The north and south update pins reach the spine on M7 over the partitions.

The M8 and M9 mesh is fed from flip-chip bumps, with M5 and M6 straps in the partitions and the
spine. The M9 straps run north and south over the whole block, and reach the partitions' M6 pins and the
spine's M5 straps through via stacks in the gaps of the M7 reservation. The M8 straps run east and west
in the spine, and over the partitions they stand between the partitions' M6 pin pairs, so that only the
M9 straps need stacks there. The M9 straps and the spine's M8 straps are 2.0 um wide, the deck's
widest, and VDD and VSS alternate every 3.072 um. Of each rail, every other strap has stacks (VDD and VSS
in pairs every 12.288 um) and the straps between them meet the mesh through M8 to M9 vias only, so that
the M7 between the stacks stays free over the partitions (``flow/snoop_filter/grid_mesh.tcl``). The deck
allows M6 at most 0.64 um high and M7 at most 0.64 um wide, so each stack's via arrays are split into
groups of at most four cuts with a cut position left empty between them. Each tracker SRAM gets M5
straps of its own, VDD every 0.768 um, across its M4 supply pins, with stacks to the M8 straps above it,
since the spine's M5 pairs stand 6.144 um apart and only one or two of them cross an SRAM. The spine's
M5 straps are 0.216 um wide.

M7 track use
~~~~~~~~~~~~

M7 is the top's highest signal layer. Its tracks are vertical and 0.064 um apart, 4,625 of them from
x = 0.016 um. Three things take them: the blockages of the NoC reservation, the top's signal wires,
and the M7 pads of the via stacks. Over the partitions the stacks join the M9 straps to the partitions'
M6 supply pins, and in the spine they join the M5 straps to M8.

We count the tracks over each partition outline and over the spine. The spine is taken here as the
band of the core between the two partition rows (y from 154.12 to 218.12 um), so the channel between
the partition columns and the margins belong to no region. A track belongs to a region when its centre
line lies within the region's x extent, which takes in the track on the west edge of each partition.
Within a region a track is counted as

- reserved, when its wire lies inside a blockage of the reservation
- signal, when a routed M7 segment or via of a signal net overlaps its wire
- pads, when the M7 enclosure of a VDD or VSS stack via overlaps its wire
- both, when it is signal and pads
- free, when it is none of these over the region's whole height

A free track beside a pad would pass the pad closer than the 0.072 um that M7 needs next to wide
metal, so it cannot carry a wire past the pad. A stack column is an M9 strap position with pads below it
in the region. The straps counted are the M9 straps whose centre line lies in the region, and the
tracks per column are those that one column's pads overlap, most often and as a range.

The counts are from the routed top of run top_route_2 (its ``6_final.odb``), and the tables are
generated from that database by ``scripts/count_m7_tracks.tcl`` (``M7_TRACKS_FORMAT=rst``).

.. list-table:: M7 tracks by region and use
   :header-rows: 1

   * - region
     - tracks
     - reserved
     - signal
     - pads
     - both
     - free
     - free beside a pad
     - stack columns
     - VDD straps
     - VSS straps
     - tracks per column
   * - u_slice0
     - 2188
     - 722
     - 73
     - 411
     - 2
     - 984
     - 136
     - 24
     - 23
     - 23
     - 18 (5 to 18)
   * - u_slice1
     - 2188
     - 723
     - 68
     - 407
     - 3
     - 993
     - 137
     - 24
     - 23
     - 23
     - 18 (3 to 18)
   * - u_slice2
     - 2188
     - 722
     - 73
     - 411
     - 0
     - 982
     - 139
     - 24
     - 23
     - 23
     - 18 (5 to 18)
   * - u_slice3
     - 2188
     - 723
     - 52
     - 407
     - 0
     - 1006
     - 139
     - 24
     - 23
     - 23
     - 18 (3 to 18)
   * - spine
     - 4557
     - 1520
     - 652
     - 342
     - 137
     - 2180
     - 108
     - 52
     - 47
     - 47
     - 6 (3 to 20)

Over each partition 24 of the 46 M9 straps have stacks, every other strap of each rail. A full
column has three pad groups, each four cuts wide, across the 2.0 um strap. The groups overlap 18
tracks, and with the spacing they close 24, since only the middle track of each of the two gaps
between groups is far enough from both pads. The narrower columns stand at the partitions' east and
west edges. In the spine a column overlaps 6 tracks, and up to 20 over the tracker SRAMs, whose own
straps also get stacks.

Adding stacks under every M9 strap over a partition was estimated by giving each strap without stacks
the partition's most common column, moved to that strap. Every strap centre lies midway between two
tracks, so the moved column takes the same number of tracks. The last two columns count the tracks
clear of the reservation, the signals and the spacing of every pad, before and after the stacks are
added. The spine has no such estimate, since its stacks end at M8.

.. list-table:: Stacks under every M9 strap over the partitions
   :header-rows: 1

   * - region
     - straps without stacks
     - tracks under their pads
     - of them free
     - of them with signals
     - clear of pads now
     - clear of pads after
   * - u_slice0
     - 22
     - 396
     - 360
     - 36
     - 848
     - 366
   * - u_slice1
     - 22
     - 396
     - 363
     - 33
     - 856
     - 372
   * - u_slice2
     - 22
     - 396
     - 354
     - 42
     - 843
     - 368
   * - u_slice3
     - 22
     - 396
     - 364
     - 32
     - 867
     - 377

Stacks under every M9 strap would add 22 columns over each partition. Their pads would overlap 396
more tracks, and the signal wires on 32 to 42 of them would have to move. The clear tracks would
fall from about 850 to about 370 per partition, which is still five times or more the 52 to 73
tracks that the top's signals use over a partition.

Static drop
~~~~~~~~~~~

The requirements allow a static drop of 2% per rail. The drops of the two levels add, so we give
0.6% to the partition and 1.4% to the top. Both are read at the typical corner under the bench's
sustained workload, the top fed at the assumed bumps (*Snoop filter integration notes*, section
"Power"): a 40 um array from (20, 20) um, VDD and VSS alternating, each bump feeding the M9 straps of
its rail under its 16 um pad.

Sign-off's solver takes a hardened partition as one load on one node near its centre (73.97,
293.00 um for u_slice2), so in the top's analysis each partition's whole current, 82 to 84 mA on VDD,
crosses the top's M9, M8, M7 and M6 to that node, although about 320 stacks of each rail carry it into
the partition. Solving top_route_2's grid again with each layer's resistance set to zero in turn shows
where the 18.2 mV of that reading lie:

.. list-table::
   :header-rows: 1

   * - resistance set to zero
     - worst VDD drop (mV)
     - share of the 18.2 mV
   * - none (the solver's model, our solve)
     - 18.2
     -
   * - M9
     - 13.3
     - 4.9
   * - M8
     - 11.8
     - 6.4
   * - M7 and M6
     - 10.3
     - 7.9
   * - V6 to V8
     - 15.9
     - 2.3
   * - M1 to M5 and their vias
     - 18.0
     - 0.2

Almost half of it is the current converging on the one node through the top's M6 and M7 within the
partition's outline, which in the layout the partition's own grid spreads over its stacks. We therefore
also solve the top with each partition cut into 8 x 8 tiles (``scripts/check_ir_spread.tcl``, make
target ``check-ir-spread``). Each tile draws the share of the partition's power that the partition's own
placement and sign-off power put there (up to 3.8% in a tile of the table SRAMs at the far corners).
The partition's own grid, which also carries current between tiles, is left out, so the reading errs
high. On top_route_2 this reads 1.23% on VDD and 1.98% on VSS (1.29% and 1.96% with 16 x 16 tiles), and the
same solve with each partition whole reads 2.46% on VDD, against sign-off's 2.59%.

The worst VSS drop of the tiled solve lies in the partitions' corner tiles along the north edge (u_slice3
at 282.7, 360.1 um). The bump array's last row is at 340 um and its last column at 260 um, so the strip
above 340 um and the one east of 260 um have no bump, and that corner is 40 to 60 um from the nearest VSS
bumps. M8 and M9 are at the deck's widest (2.0 um) with the rails alternating every 3.072 um, so the
mesh has no width left to add there.

Stacks under every M9 strap were tried on top_route_2's database (each strap without stacks given a copy
of its rail's column). They lower the solver's reading to 1.75% on VDD and 1.43% on VSS, and the tiled
one to 1.23% and 1.64%, so VSS still misses at the corner. The added columns would stand in the gaps of
the M7 reservation that carry the north and south pins and their wires across the partitions (see the
tables above: enough tracks stay clear, but not the ones the pins use now), so they would also move
those pins. We have not made that change.

Revision B
~~~~~~~~~~

Revision B gives the east 8% of the block width (23.68 um) to the NPU tile. We read the requirements' 4%
as 4% of the block width (11.84 um) taken from each partition, because the two columns of partitions then
give up the whole strip, the spine gives up its east end, and the resulting utilization matches the
requirements' "about 55%". Cell area and core height stay the same, so the utilization scales with the
inverse of the core width:

::

   Rev B utilization = Rev A utilization x 137.808 / 125.982
   50.64% -> 55.4%

The Rev B core keeps the Rev A core's left edge and row count and is 2,333 sites wide (2,552 less 219,
the nearest whole number of 0.054 um sites to 11.84 um). The block's core is 4,962 sites wide (5,401
less 439), 270.108 um at its east edge against the die's 272.32 um. Both outlines are set in the
levels' flow configurations under ``REVISION=b``, and every other size and place follows from them.

Rev B stays at or below 56% only while Rev A is at 51.2% or less and the channel and the two margins stay
at 16 um together. The SRAM groups keep their size, and the central column narrows from 38.9 to 27.1 um.
North and south pins lie west of x = 272.32 um in both revisions and keep their places. The east pins
move to the new east edge in the same order.

Partition port budgets
----------------------

Every partition input goes into a register and every output comes from one. A partition input therefore
has the top's launch register (clock to output) and the spine's wire before it, and only a short wire and
the input register's setup inside. A partition output has its register's clock to output and a short wire
inside, and the spine's wire and the top's register setup after it. We give the spine the larger share of
each crossing:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - ports
     - outside the partition
     - inside the partition
     - constraint on the partition
   * - inputs
     - 60% of the period (533 ps)
     - 40% (356 ps)
     - input delay 533 ps, minimum 0
   * - outputs
     - 75% of the period (667 ps)
     - 25% (222 ps)
     - output delay 667 ps, minimum 0

The slice thus keeps 356 ps behind an input pin and 222 ps ahead of an output pin. Both delays count
from the mean clock arrival at the partition's registers, and the slice's ``func`` constraints set them.
These are budgets to be confirmed by flat timing of the routed hierarchy at both corners and in both
modes.

Fill window size
----------------

FILL_WINDOW_ENTRIES is a multiple of 8 from 32 to 48. Below 32 the fill credits cannot carry the sustained
workload (at 16 entries two credits carry at most about 0.18 fills a cycle against the 0.25 needed). The
value is set at the first synthesis to the one of 32, 40 and 48 whose partition cell count comes nearest
the requirements' 24,000, at about 90 cells an entry. It and its reason are recorded in the run records,
and a count that still differs from the requirements is recorded with its cause. Logic is never added or
removed to reach the count.

We set FILL_WINDOW_ENTRIES = 48 at the first synthesis. The flow's synthesis counted 20,209 cells at 32
entries on the first RTL. On the final RTL it counted 21,427 at 40 entries and 24,398 at 48, so 48 comes
nearest 24,000. An agent then holds 6 credits and 6 window entries in each slice, and each table's update
queue has 12 places with 6 kept for invalidates. An entry costs about 370 cells in these counts instead
of the plan's 90, because each step of 8 entries also adds two places to each of the eight update queues.

Protocol models
---------------

The update and lookup protocol is model-checked in Murphi. What the models found, and the decisions their
writing required, are given in *Protocol models*.

RTL freeze
----------

The RTL was frozen at commit bb1376c, which holds the last change to the top (the update-link guard and
the register handshake fix of review rows R16 and R19). One change followed it. The slice's table keeps
its wait count while another invalidate is queued, since the busy-slice phase of the bench failed on the
frozen slice (review row R12). A later RTL change needs a reason from a report, a review or a failing
test.
