.. ============================================================================
.. design_review.rst : faults found before design and their fixes
.. ============================================================================

============================
Reorder Buffer Design Review
============================

1 Findings
==========

The architecture was checked twice before design work, each time against
concrete cases worked through it step by step. Every fault that a case showed
is listed in the following table, with its fix, or the reason for none, and
the testbench run or record that covers it. Findings R1 to R10 come from the
first check and cases 1 to 5 from the second. Items Model 1 to Model 3 come
from the protocol models, each found with one rule of the design switched off,
as the Reorder Buffer Specification, section 10, records. The Murphi models
are run by ``make model``. Item ECO 1 is a fault of release 1.0 that the
testbench found, and release 1.1 fixes it by a functional ECO. Items Bench 1
to Bench 3 are faults of release 1.1 that later testbench runs found, and
release 1.2 fixes them in the RTL. Item Bench 4 is a fault of release 1.2,
which release 1.3 fixes in the RTL. Items L1 to L5 come from a check of
release 1.3's landing change, worked through concrete cases against the
requirements and the three specifications alone. Item Bench 5 is a fault of
release 1.3, which release 1.4 fixes in the RTL. Items D1 to D4 come from the
derivation of the buffer fill in the Reorder Buffer Specification, section
6.3, which was worked from the RTL and checked on a cycle model of the pull
scheduler, the landing and one partition. Item Equivalence 1 is a finding of
the equivalence proof of release 1.3's top.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Thirty-two contexts opened together and served one cell each in turn
       put 32 cells of one ``cseq`` into one bank within 39 cycles. The bank
       needs 1.63 accesses a cycle, intake falls to 0.59 cells a cycle, and an
       elastic buffer overflows within about 300 cycles.
     - high
     - Bank is ``cseq[2:0] ^ context[2:0]`` and header macro is
       ``cseq[0] ^ context[0]``.
     - test=aligned
   * - R2
     - Cells A and B are pulled for bank 5 at cycles 0 and 1 while its
       landing register is empty. A release read holds bank 5 at cycle 3, and
       B overwrites A.
     - high
     - A credit counter per bank with one credit for each of its landing
       entries, two at 8 banks.
     - test=aligned, the landing assertion in every run, ``make model``
   * - R3
     - A cut east of the keep-out meets four 545-bit buses and about 250
       control wires against 966 M4 and 725 M6 tracks, 130% to 145% of the
       supply. The estimated outline also leaves the top above 62%.
     - high
     - Each cell crosses a 290-bit bus in two transfers, 0.5 cells a cycle
       against 0.204 needed, for one more cycle of latency. Outlines come
       from the first synthesis.
     - global route of the top in runs/, test=latency
   * - R4
     - A 79-cycle stall at full rate fills the buffer and drops beat 2 of a
       cell. Every later cell is built from beats of two cells, and one in
       2^32 passes its CRC with a random descriptor.
     - high
     - A beat index in the buffer's spare columns, whole-cell drops at beat
       0, and assembly only from index 0.
     - test=errors
   * - R5
     - ``rst_stk2_n`` alone moves the write pointer from 38 to 0, four Gray
       bits in one edge, and the core side reads stale beats. A core reset
       alone replays entries 0 to 37 as nine genuine old cells.
     - high
     - Each reset is synchronized into the other domain and holds both
       pointers, the write enable and the assembler. The minimum lengths cover
       the slower side's synchronizer.
     - test=reset_stack, test=reset_core, test=reset_all
   * - R6
     - Context 7 is closed with cells 2 and 5 late on stack 2 and reopened
       50 ns later. The old cells are released as new cells 2 and 5, and the
       new cells 0 and 4 are dropped as duplicates.
     - high
     - A 2-bit epoch in the descriptor, checked at the sequence check and the
       window, with ``cseq`` cut to 6 bits. A reopen clears the window.
     - test=contexts, ``make model``
   * - R7
     - With a timeout of 400 cycles, context 5 is quiet for 1,000 cycles,
       gets four cells and is closed. It goes idle at once, counts a false
       loss and drops the four cells.
     - high
     - The close restarts the gap timers, a draining context with no cell
       goes idle without a loss, and a skip needs a later slot present.
     - test=contexts, ``make model``
   * - R8
     - The CPU reads a counter while ``rst_core_n`` is low. The slave waits
       on a crossing whose far end is in reset, or a cleared toggle reads as
       done with stale data.
     - medium
     - The core reset is synchronized into ``hclk``, core-side accesses get
       ERROR and start no crossing, and either side resets both ends.
     - test=reset_core, test=registers
   * - R9
     - Context 5's head 20 is granted at edge 1, so its window moves to 21 to
       36. Cell 36, on the same bank and row, is written at edge 2, and the
       read at edge 3 returns it under cell 20's header.
     - high
     - A write whose bank and row match a granted release not yet read
       waits.
     - test=contexts, the egress order assertion, ``make model``
   * - R10
     - The cell limits of 116,000 and 76,000 pass synthesis counts past the
       110,000 cells a level that the sign-off run fits.
     - medium
     - No change. The limits are twice the estimates because settings move
       a count by half. The fit is applied to the first synthesis count,
       which decides ``WINDOW_BANKS``.
     - first synthesis count in runs/
   * - Case 1
     - Context 0 gets a cell every 50 ns with a 500 ns gap timeout, and cell
       5 fails its CRC. Cells beyond the window keep restarting the gap
       timers, so head 5 is never skipped. Cell 69 arrives with ``cseq`` 5,
       is taken as the missing head and leaves ahead of cells 6 to 20.
     - high
     - The scheduler keeps at most 16 sequence numbers outstanding per
       context, and every head advance, skips included, is reported on
       ``ctx_advance_valid``. Arrivals then stop and the timers expire.
     - test=errors, test=contexts, ``make model``
   * - Case 2
     - Context 5 is opened (epoch 1) and cells 0 to 7 are requested. A core
       reset of a few nanoseconds restarts the open counts, and the reopen
       gives epoch 1 again. Old cell 0 passes every check and leaves as the
       first cell of the new stream.
     - high
     - The core reset lasts at least 2 us, longer than the scheduler's
       request-to-port bound with stack skew. The scheduler makes no request
       during it and restarts its open counts.
     - test=reset_core
   * - Case 3
     - Context 3 holds ten cells while ``egress_ready`` is low, is closed and
       reopened at once. The reopen clears presence and advances the epoch,
       so ten good cells and those in flight are lost. No port shows that a
       drain has ended.
     - high
     - ``ctx_idle`` shows each idle context. A rising bit on a draining
       context is ignored and counted as an open error, and the scheduler
       reopens only idle contexts.
     - test=contexts, ``make model``
   * - Case 4
     - ``rst_stk0_n`` ends between beats 1 and 2 of a cell. The next beat is
       labelled beat 0, every later cell is built from two cells, fails its
       CRC and is dropped until another reset ends on a cell boundary.
     - high
     - After four consecutive CRC failures the core side asks the write side
       to slip its beat count by one beat, repeated until a cell passes.
     - test=errors, test=reset_stack
   * - Case 5
     - After an egress stall, every context's head and next arrival map to
       header macro 0. Thirty-two release reads hold that macro for 32
       cycles while bank credits return, and 26 headers pile up in a queue
       of no stated depth.
     - high
     - A bank credit returns only when both the data and the header write of
       its cell are done, or the cell is dropped. Each header queue holds
       eight entries, all the credits of the banks that it serves.
     - test=backpressure
   * - Model 1
     - An idle context, with every gap timer expired, is opened, gets one
       cell issued and is closed before the opened pulses have restarted the
       partitions' timers. The stale expired levels make it idle at once, and
       the cell is dropped.
     - high
     - The context table ignores the expired samples at the close edge and
       the two edges after it. A draining context goes idle only after each
       partition's expired bit has been seen low at least once since then.
     - test=contexts, ``make model``
   * - Model 2
     - A cell reaches its partition's sequence check before the open has
       advanced that partition's epoch, and is dropped as stale.
     - high
     - The latency is stated. The epoch is updated 3 edges after the edge
       that samples ``ctx_valid``, through the ``ctx_opened`` register, the
       partition's input register and the epoch table. The scheduler issues
       the first request of an open no earlier than the open, so its shortest
       latency to the check exceeds that.
     - test=contexts, ``make model``
   * - Model 3
     - With the write hold removed, a write lands on the bank and row of a
       release granted but not yet read, in 10 edges (R9). It is reachable
       only with a cell sent before the rule of 16 outstanding ``cseq``
       allows it.
     - low
     - The hold stays as a second guard. A cell issued after the advance
       needs at least 6 edges to its bank write, against 2 for the read.
     - test=backpressure, ``make model``
   * - ECO 1
     - Slot 14 of context 28 arrives late, after a later slot and with every
       gap timer expired. Its writes are done in the cycle in which the
       context is granted the skip of that slot, or in the cycle after. The
       cell is never made present and is lost without a count in
       ``WINDOW_DROP_COUNT``, which counts a later arrival. In the
       ``skip_race`` run at seed 1 on release 1.0, 12 of 15 late heads were
       skipped and 7 counted.
     - medium
     - Fixed in release 1.1. The release arbiter reports a cell found at the
       head in the cycle of the skip and a cell held out of the passed slot
       in the cycle after as two more inputs of the window drop merge.
     - test=skip_race in the ECO top's sign-off run top-33
   * - Bench 1
     - Every head is brought to one bank with every window empty, and 16
       rounds over the 32 contexts follow at +300 ppm, within the scheduler
       rules. A cell whose bank's one staging register is full stalls its
       partition, and the elastic buffers overflow. Bench run bank_burst,
       seed 1, at ``WINDOW_BANKS`` = 8, commit 7a9e2e1, loses 133 of 512
       cells. Random opens and closes with ``egress_ready`` stopped and
       restarted lose cells too, and at 4 banks so does the full stack rate.
     - high
     - One staging register a bank in each partition, any of which takes a
       cell of any bank, with the oldest cell of a bank pulled first, so a
       partition stalls only when all of them wait. 16 / ``WINDOW_BANKS``
       landing entries and credits a bank. The Reorder Buffer Specification, section 6.3, derives the
       bound.
     - test=bank_burst, test=stop_go and test=random_banks, which pass at
       ``WINDOW_BANKS`` = 8 and 4 (seed 1, commit 53e144e)
   * - Bench 2
     - Rising bits on draining contexts are sampled two cycles apart. An open
       error left as a single pulse from a pending bit per context, so a
       context that erred again before its pulse had left was counted once.
       Bench run open_errors, seed 1, at ``WINDOW_BANKS`` = 8, commit
       7a9e2e1, reads ``OPEN_ERROR_COUNT`` 34 where 64 are due.
     - medium
     - The open errors are registered, summed and added to a pending count
       of 16 bits, which sends one event a cycle to ``OPEN_ERROR_COUNT``.
     - test=open_errors, which passes at ``WINDOW_BANKS`` = 8 and 4 (seed 1,
       commit 3e9034a)
   * - Bench 3
     - A context with one cell released is closed while its next ``cseq``
       returns, with ``GAP_TIMEOUT`` 0 to 3. A cell that passes its check at
       retire as the drain ends is lost without a count, or the context
       advances after ``ctx_idle`` has risen. Bench run drain_race, seed 1,
       at ``WINDOW_BANKS`` = 8, commit 7a9e2e1, does one or the other in 10
       of 112 trials.
     - medium
     - The release arbiter makes no cell present in a context that is idle
       or goes idle at the next edge, by the context table's own idle
       condition, and counts each cell that it refuses as a window drop.
     - test=drain_race, which passes at ``WINDOW_BANKS`` = 8 and 4 (seed 1,
       commit 3e9034a)

   * - Bench 4
     - Every head is brought to one bank, 16 cells of every context land
       with release held, and each context is refilled as its head leaves,
       at the full stack rate with the stacks at +300 ppm. A bank took two
       cells per credit loop of about 8 cycles, and the refill stayed on one
       to three banks for hundreds of cycles. Bench run refill, seeds 1 to
       4, commit e1ce256, drops 45 to 98 cells at 8 banks and 7 to 22 at 4.
     - high
     - Each bank keeps its data in two data slots, freed at the bank write,
       and its descriptors in four landing entries, freed at the retire,
       each with credits of its own (Reorder Buffer Specification, section
       5.2).
     - test=refill in test=hazards, which passes at ``WINDOW_BANKS`` = 8 and
       4 (seeds 1 to 4, commit a7a0848)
   * - L1
     - A cell dropped at the window check on its second transfer returns
       both credits at once, while an older cell still waits in its slot. If
       the next cell took the slot at the tail, it would overwrite the older
       cell's data.
     - none
     - No fault: the dropped cell is always the newest in both rings, and
       the tails step back over its slot and entry. The specification now
       says so.
     - test=errors and test=contexts, whose window drops pass (seed 1,
       commit a7a0848)
   * - L2
     - A one-bank burst split unevenly over the stacks (49, 27, 26 and 26
       cells at 4 banks) gets a quarter of the bank's intake on the heavy
       stack, and a model of the specification fills its buffer to 76 beats
       with 32 cycles of release reads.
     - high
     - Not reproduced from empty windows. Because each context issues its
       cseqs in order, the bank's cells arrive in layers of at most 32, not
       at the full stack rate. With the windows full and release running,
       the same split passes the usable depth (item D1).
     - test=uneven, which passes at ``WINDOW_BANKS`` = 8 and 4 with a worst
       fill of 22 and 47 beats (seeds 1 to 4, commit a7a0848)
   * - L3
     - The specification returned an entry credit only when the cell was
       made present, but a cell that fails the check at retire, one refused
       at the end of a drain and a late head at a skip are never made
       present.
     - medium
     - The entry credit returns at the retire, whatever the outcome, as the
       RTL does. Section 5.2 says so.
     - test=drain_race and test=skip_race (seed 1, commit a7a0848)
   * - L4
     - The step of section 6.3 for arrivals on several banks left out that a
       group's banks share one header macro, whose 32-cycle runs of release
       reads stop their retires, so about 14 more cells can wait.
     - medium
     - Section 6.3 counts the stop of each macro run in the fill, and
       release 1.4 doubles the landing entries (item Bench 5).
     - test=refill and test=uneven (seeds 1 to 4, commit a7a0848)
   * - L5
     - The gap timeout rule counted a cell's wait in staging only, but a cell
       also waits in its elastic buffer while every staging register of its
       partition waits.
     - low
     - The Reorder Buffer Integration Notes, section 6, state both waits and
       the measured worst latency from the pin to the window write against
       the rule's 300 ns.
     - write latency probe in test=split, seed 2, at 4 banks, 162 ns
       (commit 82323af)
   * - Bench 5
     - Every head is brought to one bank, all 32 windows fill with release
       held, and each stack is then refilled from contexts due on the bank
       of its previous request. A drain with every head on one header macro
       reads it for 32 cycles, the header writes of its banks wait, and a
       bank whose four entries all wait takes no cell. Bench run
       stack_runs, seeds 1 to 4, commit 701f5c4, drops 2 to 10 cells a
       round at 8 banks and at 4.
     - high
     - Each bank keeps 64 / ``WINDOW_BANKS`` landing entries, so the 32
       entries of a header macro's banks hold the writes that wait through
       a run of 32 reads (Reorder Buffer Specification, section 5.2).
     - test=stack_runs in test=hazards, which passes at ``WINDOW_BANKS`` =
       8 and 4 (seeds 1 to 4, commit 998580a)
   * - D1
     - One bank's cells split unevenly over the stacks while release runs:
       with every head on bank 0 and the windows full, the cells for bank 0
       behind the heads wait mostly on stack 0, and each head that leaves is
       refilled with ``cseq`` + 16. The three other partitions keep a cell
       for the bank waiting and take three of every four of its pulls, so
       stack 0's backlog grows, to 62 beats at 8 banks and 98 at 4 with
       round-robin pulls, and test=split drops 1 to 3 cells a round at 8
       banks and 8 to 11 at 4 (seeds 1 to 4, commit 7b8abd2).
     - high
     - A bank pulls first from the partition whose elastic buffer is
       fullest, in steps of 16 beats (``PULL_FILL_STEP``), and round-robin
       among equals (Reorder Buffer Specification, sections 5.2 and 6.3,
       which derives 31 beats at 8 banks and 54 at 4 for this split).
     - test=split and test=skew_refill in test=hazards and in CI's 4-bank
       list. Both fail on commit 7b8abd2 (split at seeds 1 to 4 at both
       bank counts, skew_refill at seed 3 at 4 banks) and pass from commit
       82323af (tb/README.rst)
   * - D2
     - Each bank offers its pull to one partition, and a partition that
       accepts another bank's offer leaves the first bank unpulled for the
       cycle. The bank intake figures assumed no lost offer.
     - low
     - Section 5.2 says so, and section 6.3 gives the intake figures as
       upper bounds.
     - Reorder Buffer Specification, sections 5.2 and 6.3
   * - D3
     - At full intake a bank has 2.6 of its 8 entries in use at 8 banks, and
       4.5 of 16 at 4 banks, so one bank still stops for about 14 or 9
       cycles of a run of 32 reads of its header macro. The 32 entries cover
       a run only when its cells are spread over the macro's banks.
     - low
     - Section 6.3 counts the stop in the fill.
     - Reorder Buffer Specification, section 6.3
   * - D4
     - The derivation of section 6.3 counts a full read run of a bank only
       at the start of a burst, with the buffers drained. A read run of 37
       cycles that began with the fullest buffer near 32 beats, its cells
       all for that bank, would take it past 60 beats and drop a cell.
       This needs the partition's backlog for the bank to grow to about 17
       cells while the bank runs without reads and other partitions share
       its step, before all 32 heads reach the bank.
     - medium
     - Open. No scheduler that keeps the rules of the Reorder Buffer
       Integration Notes, section 6, was found to reach it, and the
       derivation does not rule it out.
     - Not covered. No testbench run reaches it.
   * - Equivalence 1
     - The egress queue read its seven entries with a 3-bit pointer, so the
       RTL gave an unknown value at pointer 7, which the pointer never
       reaches. The proof then had to hold for every value there, and it
       ended without an answer on the top of release 1.3.
     - low
     - The queue read is defined for every pointer value (commit 998580a).
     - the equivalence proof of the top's final netlist (runs/README.rst)

2 Surviving mutants and known weaknesses
========================================

The mutant draw of the top's sign-off run counts 27 of 30 mutants killed in
the whole design and 19 of 20 in control logic. The following table lists
what survived the draw and the stronger tests that were written for it, and
the weaknesses that those tests showed.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Item
     - Finding
     - Status
   * - Survivor 5
     - A change in the landing window check is masked by the second window
       check at retire, which drops and counts the cell the same way.
     - Open. No test tells the two apart at the ports, so none was kept.
   * - Survivor 6
     - Reachable only with ``GAP_TIMEOUT`` at 3 or less. At such values
       late head cells were lost without a ``WINDOW_DROP_COUNT`` increment
       (108 cells not released, 70 counted).
     - Open, listed as a weakness. The integration notes require a
       ``GAP_TIMEOUT`` far above these values, so the test runs outside the
       specified use and was not kept.
   * - Survivors 8 and 99
     - A synchronizer's first stage without its reset, and the assembly
       stall polarity. Both change timing only in a simulation without
       delays, and no cell or data is lost.
     - Open. Not visible to the zero-delay bench.
   * - Survivors 7, 9, 103, 107
     - Single-bit correction on one bit, the gap timer's restart value, the
       CRC failure count before a realign, and counter saturation past 8
       bits.
     - Killed by new checks in test=errors, test=contexts and
       test=registers.
