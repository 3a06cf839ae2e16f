Surviving mutants
=================

The mutant check of each level draws 30 mutants over all modules and 20 more in control logic, and runs
the top's twelve bench runs on each. The slice's last whole sign-off run (signoff_slice_7) left six
survivors and the top's (signoff_top_2) two:

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - mutant
     - level
     - change
     - reading
   * - 4
     - slice
     - ``|sweeping`` stuck at 0 in the scrubber's condition that clears ``advance_seen``
     - no port of the top can show it
   * - 98
     - slice
     - ``advance_seen <= 1'b1`` stuck at 0
     - no port of the top can show it
   * - 12
     - slice
     - ``way_match[1]`` inverted while the register holds (table 5)
     - changes no port
   * - 94
     - slice
     - ``way_match`` loaded in every state, not only in the read state (table 6)
     - changes no port
   * - 29
     - slice
     - clock pin of the gate of update-queue entry 9 inverted (table 0)
     - changes no port
   * - 109
     - slice
     - reset of ``rsp_valid`` lost in the skip merge
     - caught by a new phase of the ``core_reset`` run
   * - 13
     - top
     - test enable of the gate of queue entry 1 stuck at 0 (slice 1, table 7)
     - shows only with ``test_mode`` at 1
   * - 107
     - top
     - SRAM enable of table 4 in slice 2 stuck at 1
     - changes no port

We made each change by hand in a copy of the RTL, applied to every instance of its module, and ran the
twelve runs on it. All of them passed, as in sign-off. We then ran the twelve runs on each copy once more
with a probe that folds every slice output into a signature at each clock edge. For 4, 12, 13, 29, 94,
98 and 107 the signatures matched those of the unchanged RTL in every run, in all four slices.

Mutant 109 and the one-cycle reset pulse
----------------------------------------

The slice's ``rsp_valid`` takes ``compare_valid`` instead of 0 while the slice is in reset. Step by step:

1. The two synchronizer flops sample a pulse on ``core_rst_n`` that spans one rising edge exactly once, so
   every distribution stage, in the top and in the slices, is low for one cycle (R).
2. A lookup issued in cycle R - 1 has ``compare_valid`` at 1 in cycle R. The RTL clears ``rsp_valid`` at
   the end of R. The mutant sets it instead, so the slice offers that lookup's tag and skip vector in
   cycle R + 1. The skip vector is a real one, since ``stat_ready`` is still 1 in cycle R.
3. The top's logic is out of reset in cycle R + 1, so the result table marks that port and sequence
   number done.
4. The reset restarted the sequence numbers. A later snoop of that port with the same number that reaches
   the head of its port before its own result leaves at once with the old skip vector. No agent may be
   skipped before the slice's first sweep after a reset, so that is a false skip.

With a reset of two or more cycles the stray response falls in a cycle in which the top is still in
reset, which is why the existing resets of 5 cycles and more never showed it.

The ``core_reset`` run gained a phase after the short reset while idle. Every agent sends a clean-miss
for one line of each slice, the four ports then look those lines up so that every slice has a lookup in
every cycle, and ``core_rst_n`` is pulsed low across one rising edge. The interface lets such a pulse be
ignored or taken. The bench counts it as taken once snoop ready and ``upd_link_up`` are low together, and
from then on judges it as any core reset (link guard, credits, first snoop, first APB access). After the
pulse all four ports send to one slice until each has delivered 34 snoops, so every sequence number is
used and a snoop often waits at the head for its result. The phase ends with the first sweep and one
required skip. On the copy with mutant 109 the run fails in all four ports::

    ERROR cycle 8693: snp_out3:  false skip: agent 0 sent no clean-miss for line 2783546d3 since the core reset; ...
    ERROR cycle 8694: snp_out0:  false skip: agent 1 sent no clean-miss for line 2783546d3 since the core reset; ...
    BENCH FAIL test=core_reset with 5 errors

The unchanged RTL passes it, also from random initial values (``+verilator+rand+reset+1``). The phase
adds 742 cycles to the run (24,616 to 25,358, 3%). In mutants_top_1 the twelve runs took 6.2 s of CPU
together, against 7.0 s in signoff_top_2. The gate-level runs (``--only gatesim``) pass all twelve runs,
the new phase included, on the synthesized netlists of both levels. The final netlists were being
rebuilt at the time, so those runs stopped with a missing ``6_final.odb`` and are still to be made.

Mutants that no port shows
--------------------------

Mutants 4 and 98 leave ``advance_seen`` at 0 for good.

1. ``advance_seen`` is set only when ``epoch_advance`` reaches the scrubber while a sweep runs and does
   not end in that cycle. Only then does the RTL differ from the mutants: it starts another sweep and
   does not report the running one, where the mutants report it and stop.
2. A scrubber starts a sweep only at the core reset and at an advance, and a finished sweep is reported
   on ``stat_sweep_done`` unless an advance arrived during it.
3. The epoch controller advances only when every slice has reported a sweep since the last advance, and
   it ignores reports for five cycles after each advance.
4. When an advance leaves the controller, every slice has therefore finished the sweep that the last
   advance started and is idle. No sweep starts before the advance itself arrives three cycles later.
   The core reset reaches the controller and the slices on the same edge, so a reset cannot put them out
   of step.
5. ``advance_seen`` is thus 0 in the RTL in every state that the top can reach, and the top's ports
   cannot show these mutants. The slice's own ``stat_sweep_done`` would show them, but the slice is
   tested where it stands. In the twelve runs 112 advances reached a scrubber, none during a sweep.

Mutants 12 and 94 change ``way_match`` outside the read state.

1. ``way_match`` feeds only ``same_tag``, ``chosen`` and ``replace``, and through them the modified ways
   and the toggle of ``replace_way``.
2. The modified ways reach the SRAM's write data only in the modify state, the write-data register loads
   only in the modify state, and ``replace_way`` changes only in the modify state.
3. The engine enters the modify state only from the read state, on the edge that loads ``way_match``
   from ``read_match`` in the RTL and in both mutants.
4. In every modify cycle ``way_match`` therefore holds the same value in all three, and its value in any
   other cycle reaches nothing.

Mutant 29 inverts the clock at the gate of one update-queue entry.

1. The gate's latch is then open while ``core_clk`` is high, holds the current cycle's enable when the
   clock falls, and the gated clock rises at that falling edge. The entry still gets one edge in each
   enabled cycle and loads the same push data, half a cycle early.
2. Every other register therefore sees the new entry at the rising edge that ends the push cycle, where
   it would otherwise see the old one. That matters only if the entry is read in that cycle.
3. An entry is written only while it is free, because a queue never overflows. An insert is dropped
   once only the 6 places kept for invalidates are free, and an agent has no more fills outstanding
   than its 6 credits. A free entry is read only as the head of an empty queue.
4. With an empty queue the head reaches the operand register on a scrub's read, whose modify step uses
   none of those fields. It reaches the SRAM address and the invalidate index only for a queue
   operation or a pop, which need a queue that is not empty. The pending-invalidate flag masks the entry
   with its occupied bit, which is 0.
5. No register that an output depends on takes another value.

Mutant 107 enables one table's SRAM in every cycle.

1. The write pin, address and data of every write are unchanged, so the SRAM's contents are the same.
2. In each cycle without a write the SRAM reads the address on its pins, and the read-data register loads
   the word one cycle later.
3. The read data is used in the tag match of the engine's read state, and the read-data register in
   the modify state and in a lookup's final compare, whose hit counts only if the lookup read that
   table. Each of them takes the word at the first clock edge after the engine's read or the lookup's
   read, which the RTL makes as well at the same address. The extra reads are never used.
4. Only the SRAM's enable pin and its idle reads differ. The check sets such a survivor aside as a read
   that no output uses, but its analysis did not run at the top ("the design is too large").

Mutant 13 ties the test enable of one queue entry's gate to 0. The slice drives every test enable from
``scan_en | test_mode``, and both are 0 in functional mode, so the gate behaves the same in every bench
run. With ``test_mode`` at 1 the RTL's gate is open in every cycle and the entry takes its input in every
cycle, while the mutant's takes it only on a push. The interface defines ``test_mode`` only as opening
every clock gate, and the RTL has no scan chain, so no check of the outputs in that mode can be written
from the specification. The sign-off sets such a mutant aside where ``[[inserted]]`` holds ``test_mode``
at 0, as ours does, but at the top that analysis did not run either. The scan shift simulation of the
netlists covers open gates during shift.

Mutants 4 and 98 in a bench of the slice alone
----------------------------------------------

The slice now has a bench of its own, ``slice_sweep_tb``, run as an ``[[extra_bench]]`` of its
configuration, which both revisions include. It holds the snoop and update inputs idle and ``cfg_enable``
at 1, applies the core reset, and drives ``epoch_current`` and ``epoch_advance`` as the controller's
pipeline would. It then checks ``stat_sweep_done`` against the rule that a sweep during which an advance
arrives runs to its end unreported and is followed by another:

- exactly one report within 512 cycles of the reset (the first sweep)
- after one advance, exactly one report, 768 to 1,024 cycles later (770 on the RTL)
- after a second advance and a third one part-way through the sweep that the second started, no report
  until two sweep times after the second advance, then exactly one within 24 cycles of that point, and
  none in the following 1,024 cycles
- three reports in the whole run

The third advance comes at 50% of the running sweep in one run and at 90% in the other. Each run takes
about 5,100 cycles and 0.02 s.

We first made hand copies of the RTL with each mutant applied and ran both runs on each copy and on the
unchanged RTL with Verilator (``--binary --timing``). The unchanged RTL passes both runs, with its report
1,538 cycles after the second advance. Both copies fail both runs in the same way, since each reports the
running sweep and starts no other (run ``restart_percent=50``)::

    cycle 2569: epoch advance
    cycle 2955: epoch advance
    cycle 3339: sweep reported
    BENCH FAIL cycle 5133: sweep reported 770 cycles after an advance that was followed by another in mid-sweep
    BENCH FAIL cycle 5133: 0 sweeps reported within 24 cycles of cycle 4109, a full sweep after the restart
    BENCH FAIL with 2 misses

In mutants_slice_s11 the check caught both mutants with the slice bench. Its entry then listed the
slice's RTL files again ahead of the bench, so each slice module was read twice; it now lists only the
bench, as the example in the sign-off help does, and mutants_slice_s11b (``--only
mutants,coverage,gatesim``) caught both again, in the run ``restart_percent=50``. The two runs pass on
the unchanged RTL there as well.

Listed one-line faults
----------------------

Besides the check's draw, the bench must catch the one-line faults listed in
``tests/faults/bench_faults.toml``, each seen at the ports of ``snoop_filter``:

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - place
     - change
     - effect, and the check that sees it
   * - snoop tracker, spill request
     - ``flop_held[port] >= TRACKER_FLOP_ENTRIES`` becomes ``>``
     - While a port's output is stalled its flop count never passes 16, so the port never asks for the
       SRAM write and holds 18 snoops (16 flops, the output and skid registers) instead of 34.
       ``backpressure`` stalls each port alone for 100 cycles and all four together for 150, and then
       requires every stalled port that is still offered a snoop to hold 34.
   * - slice table, modify step of an insert
     - ``else if (chosen)`` becomes ``else if (!(chosen))``
     - An insert that misses writes the way that was not chosen, so a second line of a set replaces the
       first although the other way is free, and an insert that hits also writes its tag into the other
       way. The reference model knows that a set holds two lines: while an agent's clean-misses since
       the core reset name at most two lines of a set, a quiet clean-miss for either is a required
       skip. ``skip_cases`` has each agent send clean-misses for two lines of one set right after the
       first sweep (agents 4 to 7 then send the first line again), and a snoop for each line must skip
       the agent.
   * - snoop tracker, spill request
     - ``ram_taken[port] < TRACKER_RAM_ENTRIES`` becomes ``<=``
     - A port writes a seventeenth SRAM entry. A watcher in every run fails the first cycle in which a
       port holds more than 34 accepted snoops.

Neither of the first two gives a false skip or changes an order or a count; the specification states
how an insert picks its way, and the interface states both consequences that the ports show (a
stalled port that keeps a snoop offered comes to hold all 34, and two lines of one set in one table are
both held). On the RTL the stalled ports fill in 45 to 56 cycles alone and 64 to 77 together, read with
a probe of the bench that was not kept.

We applied the first two faults by hand to copies of the RTL and ran the twelve runs on each copy and
on the unchanged RTL with Verilator (``--binary --timing``). The unchanged RTL passes all twelve. The
first fault fails ``backpressure`` only, in every port::

    ERROR cycle 1368: stalled alone for 100 cycles: port 0 holds 18 snoops with one offered, expected its room of 34
    ...
    ERROR cycle 2218: all four stalled for 150 cycles: port 3 holds 18 snoops with one offered, expected its room of 34
    BENCH FAIL test=backpressure with 8 errors

The second fails ``skip_cases`` only, in each agent that the phase reaches before the run stops at its
cap of 20 errors (missed skips from the model, wrong exact targets, and the phase's own check)::

    ERROR cycle 490: snp_out0:  missed skip: agent 0 sent a clean-miss for line 163c89225 in cycle 432, and its set holds 2 lines of the agent, ...
    ERROR cycle 490: snp_out0: target 11111101 of the snoop accepted in cycle 482, expected 11111100
    ERROR cycle 490: two lines of one set: agent 0 sent clean-misses for lines 163c89225 and 1bd16f246 of slice 0 set 7, and the snoop for line 163c89225 still targets it (11111101)
    BENCH FAIL test=skip_cases stopped after 20 errors

The third fails ``backpressure`` with "port 0 holds 35 accepted snoops, more than its room of 34" in
cycle 1320, followed by the lost and reordered snoops that the overflow causes. The room checks take
281 cycles of ``backpressure`` (3,745 in all) and the two-line phase 641 of ``skip_cases`` (4,723).

``make check-bench-faults`` repeats this from ``tests/faults/bench_faults.toml``: it applies each of the
three faults to a copy of the RTL, builds the bench and runs the named run, and passes only if each
fails with the text of the check written for it while the unchanged RTL passes the same runs. It runs in
CI before the function checks, about a minute at four builds. ``make check-bench-faults-case`` runs it on
a list whose one fault sits in a run that cannot catch it (the first fault in ``idle``) and must see it
fail::

    FAIL  tracker_spill_never_in_idle: +test=idle: passes, the fault is not caught (see ...)
    BENCH FAULTS FAIL: 1 problems, 0 of 1 fault runs caught

A fault whose old text is not on its line, and a run that fails without the expected text, were each seen
to fail the check once with a list changed by hand.

With this bench, mutants_top_2 and mutants_slice_s14 (``signoff run CONFIG --only
lock,design,bench,coverage,mutants``, the CI's function checks, Rev A configurations) pass bench,
coverage and mutants with the same draw and the same survivors as signoff_top_11 and signoff_slice_9: top 29 of 30 and 19 of 20
(13 and 107), slice 28 of 30 and 19 of 20 (12, 29 and 94), 27 and 18 by the top's bench alone. Top
coverage reads 99.7% of lines and 99.2% of branches, as in signoff_top_11.

Counts
------

The runs after the change are ``signoff run CONFIG --only bench,mutants`` with 4 jobs, on the same RTL
and so with the same draw. Mutant 109 is now caught by the ``core_reset`` run, and every other survivor
is the one listed above. mutants_slice_s11 and mutants_slice_s11b are the same check on the slice's Rev A
configuration with 2 jobs, after the slice bench was added, on the same RTL and draw. The top was not
run again. The slice's survivors are 12, 29 and 94, and the check notes what the top's bench alone
reaches (mutants_slice_s11b)::

    PASS  mutants      2 of 2 items passed, 1295 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - slice, all
     - slice, control
     - top, all
     - top, control
   * - signoff_slice_7, signoff_top_2 (before)
     - pass
     - 27 of 30
     - 17 of 20
     - 29 of 30
     - 19 of 20
   * - mutants_slice_1, mutants_top_1 (after)
     - pass
     - 27 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20
   * - mutants_slice_s11b (slice bench added)
     - pass
     - 28 of 30
     - 19 of 20
     - not run
     - not run

Open
----

- Mutants 4 and 98 are caught only by the slice bench. An ``[[extra_bench]]`` counts for the mutant
  check but not at a release, where the slice stands at 27 of 30 and 18 of 20 by the top's bench alone.
  That is still above the bars of 26 of 30 and 14 of 20.
- Coverage (99.2% of lines, 99.1% of branches by the top's bench alone) and the gate-level runs passed
  in mutants_slice_s11b. The Rev B configuration, which includes the same entry, was not run again.
- The readings of 4, 12, 13, 29, 94, 98 and 107 rest on the steps above and on the signatures of the
  twelve runs. No formal proof was made.
- The room check of ``backpressure`` reads the held count after fixed waits of 100 and 150 cycles, which
  the RTL meets in at most 56 and 77. The interface gives no bound on how fast a stalled port fills, so
  the waits are the bench's choice. The two-line phase sends the first line again but not the second.
