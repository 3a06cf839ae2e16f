Snoop filter interface
======================

The snoop filter takes snoops from the four home agents on four input ports and returns each one on the
output port of the same number with its target vector. The eight caching agents report clean-miss answers
and fills on eight credited update ports. Registers are reached over APB3. The snoop and update ports run
on ``core_clk`` and the APB port on ``apb_clk``.

Ports
-----

In the tables, p is a snoop port (0 to 3) and a is an agent (0 to 3 CPU clusters, 4 and 5 GPU L2 caches,
6 and 7 accelerators).

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, with ``core_clk`` running, width as given in "Resets"
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low, with ``apb_clk`` running, width as given in "Resets"

Snoop ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``snp_in<p>_valid``
     - in
     - 1
     - core
     - a snoop is offered
   * - ``snp_in<p>_ready``
     - out
     - 1
     - core
     - the filter can accept a snoop
   * - ``snp_in<p>_data``
     - in
     - 96
     - core
     - snoop payload
   * - ``snp_out<p>_valid``
     - out
     - 1
     - core
     - a filtered snoop is offered
   * - ``snp_out<p>_ready``
     - in
     - 1
     - core
     - the home agent can accept the snoop
   * - ``snp_out<p>_data``
     - out
     - 96
     - core
     - snoop payload, unchanged
   * - ``snp_out<p>_target``
     - out
     - 8
     - core
     - bit a is 1 when agent a must be snooped

Update ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``upd<a>_valid``
     - in
     - 1
     - core
     - an update transfers in this cycle and spends one credit
   * - ``upd<a>_data``
     - in
     - 40
     - core
     - update payload
   * - ``upd<a>_credit``
     - out
     - 1
     - core
     - one-cycle pulse that grants one credit
   * - ``upd_link_up``
     - out
     - 1
     - core
     - 1 while the update ports are open

APB and scan
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB
     - APB3 select, enable and direction
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - read data
   * - ``apb_pready``
     - out
     - 1
     - APB
     - access completes
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - access completes with an error
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, opens every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 5
     - chain's clock
     - chains 0 to 3 on ``core_clk`` through the four slices, chain 4 on ``apb_clk``
   * - ``scan_out``
     - out
     - 5
     - chain's clock
     - chain outputs

Every output comes straight from a register, with no combinational path from an input, except
``scan_out``, which the inserted chains drive. In the shift mode both clocks run at 10 ns and ``scan_en``
and ``test_mode`` are 1.

Port timing
~~~~~~~~~~~

The delays are the time taken outside the block and count from the mean clock arrival at the block's registers.
The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``snp_in*``
     - ``core_clk``
     - 360 ps
     - 360 ps
   * - ``snp_out*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``upd*`` and ``upd_link_up``
     - ``core_clk``
     - 490 ps
     - 490 ps
   * - ``apb_p*``
     - ``apb_clk``
     - 4.0 ns
     - 4.0 ns

Snoops
------

.. list-table::
   :header-rows: 1

   * - bits of ``snp_in<p>_data``
     - field
   * - [39:0]
     - byte address, the line address is [39:6]
   * - [51:40]
     - transaction ID
   * - [55:52]
     - opcode
   * - [58:56]
     - requester, the agent number (0 to 7)
   * - [95:59]
     - attributes

The filter uses only the address and the requester and passes the whole payload unchanged to
``snp_out<p>_data``. The target vector is

::

   target = ~(8'b1 << requester) & ~skip

where ``skip[a]`` is 1 only for an agent that the skip rule allows to be skipped. The requester's own bit is
always 0, and every other bit starts at 1 before skips are removed. The home agent sends the snoop to the
agents whose bit is 1 and counts answers from exactly those agents. A snoop whose vector is 0, because
every agent other than the requester was skipped, is still sent on ``snp_out<p>`` in its place in the
port's order. With ``CTRL.enable`` at 0 skip is 0. After a core reset each slice skips only once its own
first sweep has finished, so skip is 0 for the lines of a slice that has not. ``EPOCH_STATUS[8]`` is 1 once
all four slices have finished it.

A transfer takes place in a cycle in which valid and ready are both high. The sender holds valid and the
data stable until the transfer, and ready may rise and fall freely. Neither side waits for ready before
it raises valid. Each output port delivers the snoops of its input port in arrival order.

A snoop that transfers on ``snp_in<p>`` in cycle 0 appears as ``snp_out<p>_valid`` in cycle 8 when nothing
contends and ``snp_out<p>_ready`` is high. Each port holds at most 34 accepted snoops that have not left,
32 in the tracker (each with its own sequence number) and two in the output and skid registers. While
``snp_out<p>`` is stalled, port p takes snoops while it has room, so a stalled port that keeps a snoop
offered comes to hold all 34, also when all four ports stall at once and share the tracker's SRAM write.
Once the output moves again, ``snp_in<p>_ready`` stays low
until the snoops that port p holds in the tracker's SRAMs have moved back into flops. No snoop is lost or
reordered by a stall.

Updates
-------

.. list-table::
   :header-rows: 1

   * - bits of ``upd<a>_data``
     - field
   * - [33:0]
     - line address
   * - [34]
     - kind, 0 for clean-miss and 1 for fill
   * - [39:35]
     - reserved, must be 0, ignored

A clean-miss update reports that the agent answered a snoop for the line without holding it. A fill update
reports that the agent is taking the line into its cache.

Credits
~~~~~~~

Each update port holds UPD_CREDITS = FILL_WINDOW_ENTRIES / 8 = 6 credits.

- A transfer is a cycle with ``upd<a>_valid`` at 1, and it spends one credit. An agent transfers only
  while it holds a credit.
- A pulse on ``upd<a>_credit`` grants one credit, which the agent may spend from the next cycle on. There
  is at most one pulse per cycle on each port, and pulses come only in cycles in which ``upd_link_up`` is 1.
- Each time ``upd_link_up`` rises, the filter grants every port its UPD_CREDITS credits by pulses.
- A clean-miss returns its credit when it leaves the top's port register, a few cycles after its transfer.
- A fill returns its credit when its entry in the slice's fill window is freed, after its invalidate has
  been written and every lookup that read the set earlier has compared.

Update link
~~~~~~~~~~~

``upd_link_up`` is a registered output that opens and closes the eight update ports together. Its timing
allows for the pipelines between the filter and the agents, whose limits are given in *Snoop filter
integration notes*, section "Obligations of the SoC". It uses a guard time of G = UPD_LINK_GUARD_CYCLES =
32 core cycles.

- ``upd_link_up`` is 0 while any stage of the core reset, in the top or in a slice, is asserted.
- Once it has fallen, it stays 0 for at least G cycles, counted from the first cycle in which it is 0,
  however short the reset was. It rises in the first cycle in which every reset stage has released and
  those G cycles have passed.
- The first credit pulse on every port comes no earlier than G cycles after ``upd_link_up`` rises. The
  filter sends the first pulses in cycle R + G, where R is the first cycle in which ``upd_link_up`` is 1.
- The filter takes an update only in a cycle in which its own ``upd_link_up`` output is 1. A transfer in
  any other cycle is ignored and returns no credit.

After a long reset ``upd_link_up`` therefore rises in the same cycle as snoop ready (see "Resets"). After a
reset shorter than about G cycles the guard sets the time, and it rises G cycles after it fell.

Port rule
~~~~~~~~~

An agent's fill for a line must transfer no later than the cycle in which the home agent transfers a later
snoop for that line on ``snp_in``. The same cycle is allowed. A snoop that transfers in the same cycle as
the fill or later never skips that agent for that line. What this asks of the SoC is given in *Snoop
filter integration notes*, section "Obligations of the SoC".

Skip rule
---------

A skip of agent a for line L, in the output of a snoop that transferred on ``snp_in`` in cycle t, is a
false skip, and a coherence failure, if one of these holds:

1. Agent a transferred a fill for L in a cycle tF no later than t, and no clean-miss for L from agent a
   transferred after cycle tF and before the snoop left ``snp_out``.
2. Agent a transferred no clean-miss for L, since the last core reset, before the snoop left ``snp_out``.
3. Each clean-miss for L from agent a that counts in condition 1 transferred before the epoch advance
   that precedes the previous one at the time of the lookup. These are the clean-misses that transferred
   after agent a's last fill for L in a cycle no later than t (or since the last core reset, if there was
   no such fill) and before the snoop left ``snp_out``. At least two epoch advances then lie between each
   of them and the snoop's output.

The testbench sees epoch advances only through ``EPOCH_COUNT``, so it checks condition 3 with margin. It
flags a skip only when the clean-miss is known to precede two advances that are known to precede the
snoop's transfer.

The filter may always leave an agent in the target vector. Inserts may be dropped and entries age out, so a
missed skip is legal. Fills that transfer after cycle t need not affect the snoop.

For directed tests the following must hold. With no other traffic, a clean-miss for L from agent a,
followed after at least 20 idle cycles by a snoop for L from a requester other than a, must skip a
(``target[a]`` at 0). This requires ``CTRL.enable`` at 1, the first sweep of the line's slice since the
core reset finished and at most one epoch advance between the two. The first sweep writes each of the 256
sets once without reading it, so an idle slice begins to skip about 258 cycles after the reset, and
``EPOCH_STATUS[8]`` rises when the last of the four slices does.

Each table holds two lines of a set, and an insert replaces a line that is still live only when both ways
of its set hold one. The requirement above therefore also holds for two lines L1 and L2 of one slice and
one set: after clean-misses from agent a for both, in either order and with either of them sent again, a
snoop for each must skip a, as long as agent a's clean-misses since the core reset name no third line of
that set. Once they do, a line stays required only if no other line of its set was inserted after it.

Registers
---------

The APB3 slave uses ``apb_pready`` for wait states. Addresses are word aligned and ``apb_paddr[1:0]`` is
ignored. The registers live in the ``core_clk`` domain and are reset by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 13 53

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5346_0100
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] enable, 1 turns filtering on
   * - 0x008
     - ``EPOCH_INTERVAL``
     - RW
     - 0x0000_1000
     - [23:0] least number of core cycles between epoch advances
   * - 0x00C
     - ``EPOCH_STATUS``
     - RO
     - 0
     - [1:0] current epoch, [7:4] bit 4 + k is 1 when slice k has finished a sweep since the last
       advance (before the first advance after a core reset, its first sweep), [8] every slice has
       finished its first sweep since the core reset
   * - 0x010
     - ``LOOKUP_COUNT``
     - RO
     - 0
     - snoops transferred on all ``snp_out`` ports, wrapping
   * - 0x014
     - ``SKIP_COUNT``
     - RO
     - 0
     - agents skipped, wrapping: each snoop transferred on ``snp_out`` adds the number of agents other
       than its requester whose target bit is 0
   * - 0x018
     - ``DROP_COUNT``
     - RO
     - 0
     - cycles in which a slice dropped one or more clean-miss inserts, counted once per slice, wrapping
   * - 0x01C
     - ``EPOCH_COUNT``
     - RO
     - 0
     - epoch advances since the core reset, wrapping

- Bits outside the listed fields read 0 and ignore writes.
- An access to any other offset completes with ``apb_pslverr`` at 1 and ``apb_prdata`` at 0 and has no
  effect.
- A write to a read-only register is ignored and completes without an error.
- An access is performed in the core domain, so it completes only after a request and an acknowledge have
  crossed the two clock domains.
- A counter read returns its value in the core cycle in which the read is performed.

Resets
------

Each reset pin is sampled on its own clock by a two-flop synchronizer, so its clock must run while it is
low. The core reset then passes two registered distribution stages before it reaches the logic of the top
and of the slices. The APB reset reaches the APB half of the register bridge directly. A reset pulse is
always taken, and it reaches all logic of its domain before the pin is released, when it is held low for at
least these numbers of cycles of its own clock:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - reset
     - cycles
     - made up of
   * - ``core_rst_n``
     - 5
     - one for a first sample that the synchronizer may miss, two synchronizer flops and two distribution
       stages
   * - ``apb_rst_n``
     - 3
     - one for a missed first sample and two synchronizer flops

A shorter pulse may be ignored or taken. If it is taken after the pin has been released, an APB access that
starts in between may be performed and still be answered with an error. The first core reset after power-up
must last at least G core cycles (see "Update link"). After a shorter one ``upd_link_up`` may rise up to G
cycles late, and a four-state simulation shows it unknown.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - core reset alone
     - Takes effect a few core cycles after ``core_rst_n`` falls, once it has passed the synchronizer and
       the distribution stages. Every snoop and update held in the filter is discarded, with any transfer
       made before the reset reached the logic. Credits, the fill windows, the epoch and every register
       return to their reset values. While any stage is asserted, ``snp_in<p>_ready``,
       ``snp_out<p>_valid`` and ``upd_link_up`` are 0. ``snp_in<p>_ready`` rises in the cycle after the last
       stage has released, without waiting for ``upd_link_up``, and a snoop in the first cycle with ready
       high is handled. ``upd_link_up`` rises in that same cycle if it has been 0 for G cycles by then, and
       otherwise once it has, and the credits follow G cycles after it (see "Update link"). Each slice starts
       to skip once its own first sweep has finished, and ``EPOCH_STATUS[8]`` is 1 once all four have.
   * - APB reset alone
     - ``apb_pready`` is 0 while ``apb_rst_n`` is low and until its release has passed the synchronizer,
       and no access completes. The access in progress is aborted. It is not performed if the core has not
       performed it yet, and a write that the core has performed stays. Filtering goes on unchanged, and the
       reset itself changes no register.
   * - both
     - Each domain behaves as above. The register handshake starts when both halves are out of reset.

Register accesses cross the two domains over a link that the APB half raises only while it sees the core
half up. The core half comes up only after the APB half has seen it down and the link is low. A reset of
either domain, however short, therefore takes the link down, and the handshake starts again from rest.
For a reset of at least the width given above:

- While the APB half is out of reset and the link is down, every access completes at once with
  ``apb_pready`` at 1, ``apb_pslverr`` at 1 and ``apb_prdata`` at 0, and has no effect. The link is down
  during a core reset and for at most 8 APB cycles after its release, and for at most 5 APB cycles after
  an APB reset's release.
- An access that starts while the APB reset's release is pending waits with ``apb_pready`` at 0.
- No access issued before a reset is performed after it. An access in progress when a reset takes effect
  is performed before the reset reaches the logic, or not at all.
- An access answered with an error changes no register. It was either not performed, or performed just
  before a core reset that returned every register to its reset value.
- The first access after the link is up returns its own data or performs its own write.

Filtering needs only ``core_clk``. While ``apb_clk`` is stopped, no register access starts, ``CTRL`` and
``EPOCH_INTERVAL`` keep their values, and the counters go on counting.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a snoop and a fill for one line from agent a, in the same cycle
     - The snoop does not skip agent a.
   * - an insert and an invalidate for one set of one table
     - The table's engine performs them in their order of arrival at the slice, which is their order at
       the port for one agent. Which of two live lines an insert replaces is free, since a lost clean-miss
       only costs a skip.
   * - updates from different agents for one line in the same cycle
     - They go to different tables and do not interact.
   * - an insert that arrives at a full queue
     - The insert is dropped when only the places kept for invalidates are free, and ``DROP_COUNT``
       counts one for the slice in that cycle, however many of its tables drop. Its credit returns as
       usual. A fill is never dropped.
   * - snoops from two or more ports for one slice
     - A round-robin arbiter per slice launches one a cycle. The order between ports is free, and the
       order within a port is kept at ``snp_out``.
   * - a scrub and an update for one set
     - Both take the table's engine in arrival order. A scrub never writes back a way that an invalidate
       has cleared.
   * - an epoch advance with updates and lookups in flight
     - The four slices and the update tagger take the new epoch in the same cycle. A lookup checks against
       the epoch in force in its compare cycle. An insert keeps the epoch of its port transfer and is
       dropped if that epoch is neither the current nor the previous one when it is written.
   * - a lookup and the release of a fill-window entry for its line
     - The entry is released only after every lookup that read the set before the invalidate was written
       has compared, so the lookup sees either the entry or the cleared way.
   * - a write to ``CTRL.enable`` with snoops in flight
     - A snoop in flight may see either value. Every snoop that transfers on ``snp_in`` after the write has
       completed on APB sees the new value.
   * - a write to ``EPOCH_INTERVAL`` while an interval is being counted
     - The new value may apply to the interval in progress or from the next one.
   * - an APB access during either reset
     - As given in the section on resets. No access answered with an error has an effect.
   * - an update in flight when ``upd_link_up`` falls
     - It is ignored if it reaches the port in a cycle in which ``upd_link_up`` is 0, and it returns no
       credit. If it arrives earlier, the reset discards it with everything else the filter holds.
   * - a credit pulse and an update transfer on one port in the same cycle
     - The credit counts from the next cycle.

Partition ports
---------------

A slice (``filter_slice``, instances ``u_slice0`` to ``u_slice3``) serves the lines that the hash sends to
it. Every port is synchronous to ``core_clk``. Every input goes into a register first and every output
comes from a register, so each spine crossing is one full cycle. The top launches a request in cycle 1
(counting from the snoop's transfer), it reaches the slice's input register in cycle 2, and the slice's
output register holds the response in cycle 5, so ``rsp_valid`` reaches the top's result table in cycle 6.
An update reaches the slice's input register in cycle 2 after its port transfer, its fill is written into
the window in cycle 3 and matched from cycle 4. Updates have a fixed latency and never stall.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - name
     - direction
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's distribution stage
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls, which in the RTL only feed the clock gates' test enables
   * - ``scan_in``
     - in
     - 4
     - chain inputs, connected by the inserted chains
   * - ``scan_out``
     - out
     - 4
     - chain outputs, 0 in the RTL
   * - ``req_valid``
     - in
     - 1
     - lookup request, sent only with a launch credit
   * - ``req_line``
     - in
     - 34
     - line address
   * - ``req_tag``
     - in
     - 7
     - {port, sequence number}, returned with the response
   * - ``cred_req``
     - out
     - 1
     - pulse that returns one launch credit in cycle 4, since every request is looked up in the cycle
       after it arrives
   * - ``rsp_valid``
     - out
     - 1
     - lookup result, without back-pressure
   * - ``rsp_tag``
     - out
     - 7
     - the request's tag
   * - ``rsp_skip``
     - out
     - 8
     - bit a is 1 when agent a may be skipped
   * - ``upd_valid``
     - in
     - 8
     - bit a is 1 when an update for table a arrives in this cycle
   * - ``upd_line``
     - in
     - 272
     - line address of agent a's update at [34 x a + 33 : 34 x a]
   * - ``upd_fill``
     - in
     - 8
     - bit a is 1 for a fill and 0 for a clean-miss insert
   * - ``upd_epoch``
     - in
     - 2
     - epoch of every update arriving in this cycle, the one in force at its port transfer
   * - ``cred_fill``
     - out
     - 8
     - pulse on bit a when a fill of agent a has left the window
   * - ``epoch_current``
     - in
     - 2
     - epoch in force, from the controller's equal-depth pipeline
   * - ``epoch_advance``
     - in
     - 1
     - pulse in the cycle in which ``epoch_current`` takes a new value
   * - ``cfg_enable``
     - in
     - 1
     - ``CTRL.enable``, registered
   * - ``stat_sweep_done``
     - out
     - 1
     - pulse when the scrubber has finished a sweep of every set of every table during which no epoch
       advance arrived
   * - ``stat_ready``
     - out
     - 1
     - 1 from two cycles after the last write of the slice's first sweep after the reset, and the slice
       skips from then on
   * - ``stat_insert_drop``
     - out
     - 1
     - pulse in a cycle in which at least one table of the slice dropped an insert

The slice sets ``rsp_skip[a]`` only when table a holds a valid way with the line's tag and with the
current or the previous epoch, no fill-window entry matches agent a and the line, ``stat_ready`` is 1 and
``cfg_enable`` is 1. A lookup in a cycle in which table a's engine has taken its SRAM, which happens only
while an invalidate waits, reports no hit for agent a.
