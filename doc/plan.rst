.. ============================================================================
.. plan.rst : reorder buffer specification, floorplan and clocking
.. ============================================================================

=============================
Reorder Buffer Specification
=============================

1 Description
=============

The reorder buffer restores the per-context order of 64-byte packet cells that
return from four HBM stacks. Each stack returns its cells in per-stack order
on its own read-return clock. A stack channel partition (``stack_channel``),
placed four times along the south edge, takes one stack's beats through an
elastic buffer into the core clock, corrects and checks them, assembles cells,
checks per-stack sequence numbers and stages up to eight checked cells for the
window banks. The top level (``reorder_buffer``) pulls those cells through a
crossbar into a 512-cell reorder window and releases the head cell of each
context to the egress port once every earlier sequence number of that context
has arrived or has been declared lost.

The block is implemented in ASAP7 at a core clock of 1.475 GHz and holds 30
SRAM macros. Release runs at one cell per core cycle (755 Gb/s). The four
stacks together deliver at most 1.2 G cells/s. The port and register behaviour
is specified in the Reorder Buffer Interface Specification, and the chip's side
of the block in the Reorder Buffer Integration Notes.

The main figures are listed in the following table.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Contexts                       32, each with a window of 16 cells
Window                         16 ``fakeram7_64x256`` in 8 banks, 512 cells
Cell headers                   2 ``fakeram7_256x32``, 512 descriptors
Elastic buffer                 3 ``fakeregfile_64x64`` per partition
Size parameter                 ``WINDOW_BANKS`` in ``reorder_pkg``, 8 planned,
                               4 accepted
Core clock                     1.475 GHz (0.6779 ns)
Stack clocks                   1.2 GHz +/-300 ppm, four, asynchronous
Register clock                 400 MHz, AHB-Lite
Release rate                   1 cell per core cycle, 755 Gb/s
Arrival rate                   1.2 G cells/s at most, 0.814 per core cycle
=============================  ==============================================

At ``WINDOW_BANKS`` = 4 the window keeps its 16 macros, each bank two macros
deep, and its 16 data slots and 64 landing entries, four slots and 16
entries to a bank. Each partition has four
staging registers, one a bank. The setting therefore saves the logic and
read-data registers of four banks and half the staging registers. It is checked in simulation, and the flow
builds 8 banks only. Everything below is for 8 banks unless a figure for 4
banks is given.

2 Clocks, modes and resets
==========================

2.1 Clocks and modes
--------------------

The block has six clocks, all asynchronous to each other in the functional
mode. They are listed in the following table. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps in both modes. OCV derates are 5%, and 10%
on the macros, which have a typical view only.

================  ============  ==========  =============  ===============  ===========
Clock             Partition     Period      Setup          Domain           Shift mode
                  port          (func)      uncertainty
================  ============  ==========  =============  ===============  ===========
``clk_core``      ``clk_core``  677.9 ps    20.3 ps        after the        10 ns
                                                           elastic buffer
``clk_stk0`` to   ``clk_stk``   833.0 ps    25.0 ps        return port and  10 ns
``clk_stk3``                                               buffer write
``hclk``          none          2500 ps     75.0 ps        AHB-Lite slave   10 ns
================  ============  ==========  =============  ===============  ===========

The stack period is taken at 1.2 GHz plus 300 ppm. The modes are ``func``
and ``shift``. In ``shift`` every clock runs at 100 MHz from its own pin with
a setup uncertainty of 300 ps, and ``scan_en`` is high.

2.2 Resets
----------

Every reset is synchronous and active low, one per domain. Each reset is
synchronized into every other domain with which its domain shares a crossing,
and either side of a crossing holds both ends of it. The minimum lengths and
the reason for each are given in the following table.

=================  ===========  ===============  =========================================
Reset              Domain       Minimum length   Reason
=================  ===========  ===============  =========================================
``rst_stkS_n``     stack S      16 stack cycles  The stack side clears its pointers only
                                (13.3 ns)        after the core side reports that it has
                                                 stopped reading, a round trip of about
                                                 5 ns through the registered reset and
                                                 both synchronizers. The core pipeline up
                                                 to the assembler (4 core cycles, 2.7 ns)
                                                 must clear too. That sums to about
                                                 7.7 ns, so 16 cycles leave more than
                                                 5 ns in hand.
``rst_core_n``     core         2 us             Every cell that the scheduler requested
                                (2,950 cycles)   before the reset must reach the port and
                                                 be discarded while the reset holds,
                                                 because the epochs restart. The
                                                 scheduler's request-to-port latency with
                                                 100 ns of stack skew is bounded below
                                                 1.9 us. All synchronizers clear well
                                                 within this.
``ahb_hresetn``    hclk         8 hclk cycles    The AHB slave's two pipeline stages, the
                                (20 ns)          core end of every crossing through its
                                                 synchronized copy (3 core edges) and the
                                                 acknowledge synchronizers in ``hclk``
                                                 (3 edges) must clear before the first
                                                 access.
=================  ===========  ===============  =========================================

The core reset passes two flops at the top before it reaches the top's
registers, and one more in each partition and in the register file's core
end, which therefore leave reset one edge after the top. What a reset of each
domain alone does at the ports, with these edges, is specified in the Reorder
Buffer Interface Specification, section 10.

3 Cell and descriptor formats
=============================

3.1 Beats
---------

A cell crosses the stack port as four beats on four cycles with ``stk_valid``
high, which need not be consecutive. Beat ``b`` (0 to 3) carries cell data bits
``128*b+127`` to ``128*b`` on ``stk_data``. The header bits carry the
descriptor and the CRC as shown in the following table.

======  ========================  ======================
Beat    ``stk_header[15:0]``      ``stk_data[127:0]``
======  ========================  ======================
0       descriptor[15:0]          data[127:0]
1       descriptor[31:16]         data[255:128]
2       CRC[15:0]                 data[383:256]
3       CRC[31:16]                data[511:384]
======  ========================  ======================

Framing counts beats from the end of the last stack reset, so the first
valid beat after it is beat 0. A core reset keeps the count, because the
stack goes on sending whole cells while the core side is held, and the
cells that arrive then are lost whole. The write side stores each beat's
index with it, and the core side starts a cell only on index 0.

3.2 Descriptor
--------------

The 32-bit descriptor (``reorder_pkg::descriptor_t``) has the fields in the
following table.

======  =================  ===================================================
Bits    Field              Meaning
======  =================  ===================================================
4:0     ``context_id``     context, 0 to 31
10:5    ``cseq``           context sequence number, 0 at the open, modulo 64
12:11   ``epoch``          the context's open count since the core reset,
                           modulo 4
20:13   ``sseq``           sequence number per context and stack, 0 at the
                           open, modulo 256
26:21   ``byte_count``     bytes in the cell minus one
27      ``first_cell``     first cell of a packet
28      ``last_cell``      last cell of a packet
31:29   ``traffic_class``  traffic class, carried through
======  =================  ===================================================

3.3 SEC-DED code
----------------

Each beat carries two Hsiao (72,64) codes. ``stk_check[7:0]`` covers
``stk_data[63:0]`` and ``stk_check[15:8]`` covers ``stk_data[127:64]``. Within
one half, data bit ``i`` (0 to 63) has an 8-bit column value. For ``i`` below
56 it is the ``i``-th value, in ascending numeric order, of the 56 values of
weight 3 (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on up to 0xE0). For ``i`` from 56
to 63 it is the ``(i-56)``-th value in ascending order of weight 5, which gives
0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F and 0x57. Check bit ``j`` is the XOR of
the data bits whose column has bit ``j`` set.

The syndrome is the computed check XOR the received check. It is decoded by
the following rules:

* A zero syndrome means the half is clean.
* A syndrome of weight 1 means a check bit flipped. The data is good and the
  half counts as corrected.
* A syndrome equal to a data column flips that data bit back, and the half
  counts as corrected.
* Any other syndrome is a double-bit error, and the whole cell is dropped.

Two known answers serve the testbench. Data 0xFFFF_FFFF_FFFF_FFFF gives check
0xD8, and data 0x0123_4567_89AB_CDEF gives check 0x42.

3.4 CRC-32
----------

The CRC is the IEEE 802.3 CRC-32 as computed by ``zlib.crc32``. It is
reflected, with polynomial 0x04C11DB7, initial value 0xFFFFFFFF and final XOR
0xFFFFFFFF. It covers 68 bytes, the descriptor first as 4 bytes little-endian
(byte 0 is ``descriptor[7:0]``) and then data byte ``k`` = ``data[8k+7:8k]``
for ``k`` = 0 to 63 of the corrected cell data. The stack sends it in beats 2
and 3. The partition checks it and discards it, because the window has no
room to store it. The egress regenerates the same CRC over the descriptor and
data that the window returns.

Two known answers serve the testbench. A zero descriptor with zero data gives
0x10D76EAD. Descriptor 0x1FE0E865 with data bytes 0x00, 0x01 up to 0x3F gives
0xB84DE309.

3.5 Cells inside the block
--------------------------

Inside the block a cell is 544 bits, data and descriptor. The window bank
stores the 512 data bits and the header macro stores the descriptor. The
egress cell is 576 bits, with ``egress_data[511:0]`` the data,
``[543:512]`` the descriptor and ``[575:544]`` the regenerated CRC.

4 Stack channel partition
=========================

4.1 Pipeline
------------

Data flows from the return port at the south edge to the cell bus at the
north edge. The stages and the edge on which each one loads are given in the
following table, for the last beat of a cell with no contention. Stack edges
are counted from the one that captures the beat at the pin, and core edges
from the first core edge after the buffer write.

===========================  =======  ======  ===================================
Stage                        Clock    Edge    Function
===========================  =======  ======  ===================================
Return port                  stack    s1      161 input registers
Buffer write                 stack    s2      entry written, Gray write pointer
                                              advanced
Write-pointer synchronizer   core     c1..c3  two flops, and one edge of phase
Buffer read                  core     c4      macro read
Read-data register           core     c5      162 bits
SEC-DED                      core     c6      correction of both halves
CRC and assembly             core     c7      544-bit assembly register, CRC
                                              final
Sequence check and staging   core     c8      staging register loaded,
                                              ``stage_full`` rises
===========================  =======  ======  ===================================

The per-context sequence state is read while the cell assembles, from the
descriptor that arrives with beats 0 and 1. The check and the staging load
therefore fit one cycle. A complete cell waits in the check stage only while
all the staging registers are busy, even if it is then dropped, and this
stalls the pipeline back to the buffer read.

The RTL takes 2 stack and 7 core edges from the edge that captures the last
beat at the pin to the rise of ``stage_full``, and 8 core edges when the
write-pointer crossing costs the phase edge. A leaving cell is loaded into the
lowest-numbered free staging register before its check result is known, which
keeps the check off the clock-gate enable. Only a cell that passes marks the
register full and raises ``stage_full`` for its bank. A register is busy while
it holds a checked cell and in the cycle after its pull, when the first
transfer reads it.

``rst_core_n``, ``ctx_opened``, ``ctx_closed`` and ``cfg_gap_timeout`` are
each registered once on entry to the partition, which gives their nets a whole
cycle across the die.

4.2 Elastic buffer
------------------

The buffer is 64 entries of 162 bits, a beat index of 2 bits, the header (16),
the check bits (16) and the data (128), held in three ``fakeregfile_64x64``
through the ``elastic_ram`` wrapper. Thirty columns are spare. The write and
read pointers are 7-bit Gray counts, each passed to the other side through a
two-flop synchronizer.

At beat 0 the write side compares the free entries, counted against its
synchronized copy of the read pointer, with four. If fewer are free, the whole
cell (four beats) is dropped and counted as an overflow drop through a toggle
synchronizer. The comparison is registered from the pointers of the cycle
before, and the read pointer can only have moved on since, so the drop errs
on the safe side. The core side starts a cell only at beat index 0 and
discards a partial cell.

A beat lost or added at the pin misframes every later cell, and each of them
then fails its CRC. After four consecutive cells of one partition fail the
CRC, the core side requests a one-beat slip through a toggle synchronizer.
The write side then holds its beat counter for the first valid beat after
the request arrives, so that beat and the one after it carry the same index.
Each request counts as a realign. A cell dropped for a double-bit error counts
only as a double-bit error and leaves the run of failures unchanged, and a
cell that passes its CRC clears the run. The request passes one flop more in
the stack domain than the synchronized core reset, so a core reset, which
clears the request and the run together, never slips the framing.
Each slip moves the framing by one beat, so three slips at most find it.
Cells already in the buffer when a slip is requested can cause a further
slip, which only delays recovery.

A reset of either side discards the buffer. The side whose own reset is
asserted stops at once and keeps its pointer. It zeroes the pointer only after
the other side reports, through a synchronizer, that it has stopped reading.
The other side zeroes its own pointer and synchronizers as soon as it sees the
reset. No pointer therefore changes by more than one Gray bit while the other
side is reading it. Beats are taken again from the first stack edge that
samples ``rst_stk_n`` high.

After a core reset the stack side learns through a two-flop synchronizer that
the core side runs again. The partitions leave reset at the fourth core edge
that samples ``rst_core_n`` high. Counted at the ``stkS_*`` pins, the first
beat taken is the one sampled at the second stack edge after that core edge,
and the buffer writes it at the third. When the first stack edge follows the
core edge too closely for the synchronizer, the first beat taken is the one at
the third stack edge. A cell with an earlier beat is lost without a count. The
scheduler issues no reads during a core reset, so none should arrive then.

4.3 Sequence check and gap timer
--------------------------------

Each partition keeps, per context, the expected ``sseq`` (8 bits) and the
epoch (2 bits). A ``ctx_opened[c]`` pulse increments the epoch, sets the
expected ``sseq`` to 0 and restarts the gap timer. An assembled cell is
judged by the following rules, in this order:

* A double-bit error or a CRC failure drops the cell and leaves the state
  unchanged.
* An epoch other than the context's, or an ``sseq`` behind the expected one
  (``(sseq - expected) mod 256`` of 128 or more), drops the cell as stale.
* An ``sseq`` equal to the expected one passes, and the expected value
  becomes ``sseq + 1``.
* An ``sseq`` ahead by 1 to 127 passes and reports a sequence gap, and the
  expected value becomes ``sseq + 1``.

The gap timer of each context is a 16-bit count of core cycles, saturating.
It restarts on an accepted cell of that context, on ``ctx_opened[c]`` and on
``ctx_closed[c]``. ``ctx_gap_expired[c]`` is a register, set while the count
is at least ``cfg_gap_timeout`` and cleared by the restart. The restart is
registered to keep its decode off the counter, so it lands one cycle after
the registered pulse or the accepted cell.

The timing of these updates is given in the following table. Edge ``E`` is
the top's edge that samples ``ctx_valid``, and edge ``S`` is the partition's
edge that loads an accepted cell into a staging register.

=========================================  ==========  =====================
Event                                      Edge        Register
=========================================  ==========  =====================
``ctx_opened`` or ``ctx_closed`` pulse     ``E+1``     context table
Pulse registered in the partition          ``E+2``     partition input
Epoch and expected ``sseq`` updated        ``E+3``     sequence table
Timer restarted by the pulse,              ``E+4``     gap timer
``ctx_gap_expired`` low
First check against the new epoch          ``E+4``     staging register
Timer restarted by an accepted cell,       ``S+2``     gap timer
``ctx_gap_expired`` low
Low level seen by the context table        ``S+3``     context table
=========================================  ==========  =====================

The table read for the check includes an open applied at the same edge, so a
cell whose check completes at ``E+4`` or later is judged against the new
epoch, and one whose check completes at ``E+3`` or earlier against the old.
The scheduler's shortest latency from presenting an open to the first cell's
check must therefore exceed 3 edges, which the Reorder Buffer Integration
Notes, section 6, turn into a rule. An accepted cell's restart reaches the
context table at ``S+3``, four edges before the cell is made present at
``S+7``, so the expired level is never older than the cell that restarted the
timer.

The epoch guards against two cases only: a gap timeout shorter than the
scheduler's latency, and a core reset, which restarts the open counts. With a
correct timeout every cell of an earlier open has arrived, or has been given
up, before the context can go idle and open again.

4.4 Staging and output
----------------------

Each partition has one staging register of 544 bits a bank
(``STAGING_REGISTERS`` in ``reorder_pkg``, equal to ``WINDOW_BANKS``), each
behind its own clock gate. Any register takes a cell for any bank. Each register keeps
the bank of its cell, ``cseq[2:0]`` XOR ``context_id[2:0]``, and an age order
over the registers records which cell came first. ``stage_full[b]`` is a
register, high while any staging register holds a checked cell for bank
``b``. It stays high after a pull when a second cell for ``b`` waits.

The top pulls one bank at a time, and the partition sends the oldest waiting
cell of that bank across the 290-bit cell bus in two transfers. The pull
arrives late from across the top, so the oldest cell of each bank and whether
a second one waits are prepared from registers, and the pull only selects. The
partition ignores a pull of a bank with no waiting cell and a pull sampled at
the edge right after one that it took. The protocol is given cycle by cycle in
the Reorder Buffer Interface Specification, section 6.

5 Top
=====

5.1 Context table
-----------------

The context table registers ``ctx_open`` and ``ctx_valid`` at the west edge
first, because 340 ps of the 678 ps cycle are used outside. It keeps the last
sampled vector and a state for each context, idle, open or draining. A bit
that rises on an idle context opens it. The head becomes 0, the presence bits
clear, the epoch increments and ``ctx_opened`` pulses to all four partitions.
A bit that falls on an open context starts its drain, and ``ctx_closed``
pulses to all partitions, which restarts their gap timers. A falling bit on a
context that is not open has no effect. A rising bit on a draining context is
ignored and counted as an open error. Each bit is judged on the state at the
start of the cycle, so a rising bit in the cycle in which a drain ends is
still an open error, and the scheduler must lower and raise the bit again
once ``ctx_idle`` is high.

A draining context with no presence bit set and all four gap timers expired
becomes idle, with no loss counted. The expired levels that the partitions
report just after the close can still be those from before it, because the
close reaches their timers three edges after the context table acts on it.
Taken at face value, a context opened while idle and closed before the opened
pulses had restarted the timers would go idle at once and drop its cells. The
context table therefore ignores the ``ctx_gap_expired`` samples at the close
edge and the two edges after it, and a drain ends only after every
partition's bit has been sampled low at least once since then.

The release arbiter takes the context table's idle condition (draining,
every gap timer expired and seen running since the close, no presence bit
set). It makes no cell present in a context that is idle or whose drain ends
at the next edge. A cell that passed its check at retire but meets that
condition when its presence bit would be set is not made present and is
counted as a window drop. A late cell at the end of a drain is therefore
either released while the context drains or dropped and counted once, and an
idle context never advances. The condition comes from registers of the
context table and from the presence bits, which keeps the partitions' expired
bits off the path to the presence bits.

Every rising bit on a draining context is counted as an open error, several in
one sample included. The 32 bits are registered, summed and added to a
pending count of 16 bits, which sends one event a cycle to
``OPEN_ERROR_COUNT``.

5.2 Pull scheduler, crossbar and landing
----------------------------------------

Each bank lands its cells in ``DATA_SLOTS`` = 16 / ``WINDOW_BANKS`` data
slots and ``LANDING_ENTRIES`` = 64 / ``WINDOW_BANKS`` landing entries: 2 slots
and 8 entries at 8 banks, 4 and 16 at 4 banks. A slot holds the cell's 512 data
bits until its bank write. An entry holds its descriptor until the retire,
when the cell is made present. The scheduler keeps two credit counters per
bank, one a slot and one an entry. A pull takes one of each. A slot credit
returns at the edge of the bank write, and an entry credit at the retire,
whether or not the cell is then made present. A cell dropped at the window
check on its second transfer returns both at once. It is the newest cell in
both rings, so the tails step back over its slot and entry, and the next
cell takes them again. Each
cycle the scheduler pulls at most one cell per partition and one per bank,
and only where the bank has both credits. A bank pulls first from the
partition whose elastic buffer is fullest, counted in steps of
``PULL_FILL_STEP`` = 16 beats, and round-robin among partitions in the same
step. Each bank offers its pull to
one partition, and a partition that accepts another bank's offer leaves the
first bank unpulled for that cycle, so the intake figures below are upper
bounds. A partition, and
likewise a bank, is pulled at most once every two cycles.

Per bank a 4:1 multiplexer takes the four cell buses into the data slots,
which join the two transfers. The slots and the entries each form a ring in
arrival order. A cell takes the slot and the entry at the tails with its first
transfer, and the data writes, the header writes and the retire each walk the
entries in order with a pointer of their own. The data writes walk the slots
with a pointer too. A cell whose bank write waits keeps both halves in its
slot. Each slot also keeps the cell's context and window slot, and the bank
write, its row and the hold of section 5.4 are decided from the two slots
alone, so that the late grant and read paths do not pass the entries. When the cell is complete the window check is made. The context
must be open or draining, the epoch must equal the context's, and the offset
``(cseq - head) mod 64`` must be 0 to 15. A cell that fails is dropped and
counted as a window drop. The context state is taken with the first transfer
and compared during the second. The check is made again against the current
state when both writes of the cell are done, and a cell that fails then is not
made present and counts as a window drop. A checked cell waits in staging at
most for the other cells in flight for its bank, which section 6.3 bounds at
about 300 cycles. That is far less than the gap timeout, which restarted when
the partition accepted the cell, so with a correct timeout its slot is not
skipped, nor its context made idle, while it waits.

A slot credit is returned at the edge of the bank write and counted at the
next edge, and a pull in the cycle after that can take the slot again. The
next cell reaches the slot four cycles after its pull, long after the old
one left it. A slot therefore serves a cell every 7 cycles, from pull to
pull. An entry credit is returned two edges after the bank write, when the
cell is retired, so an entry serves a cell every 9 cycles. At 8 banks a bank
then takes up to 2 / 7 = 0.29 cells a cycle, bound by its slots. At 4 banks
the slots and entries would allow more, and one pull every second cycle
bounds the bank at 0.5. The credit checks are registers, as are both results
of the pick, so the late pull decision only selects between them.

5.3 Window and header mapping
-----------------------------

Each window bank is two ``fakeram7_64x256`` side by side (512 bits) behind the
``window_bank_ram`` wrapper. The descriptors are held in two
``fakeram7_256x32`` behind the ``header_ram`` wrapper. The mapping is given in
the following table. It turns the bank by the context, so that contexts served
in turn with one ``cseq`` spread four to a bank, and one context's cells rotate
through every bank.

======================  ==============================  =======================
Item                    ``WINDOW_BANKS`` = 8            ``WINDOW_BANKS`` = 4
======================  ==============================  =======================
Slot                    ``cseq[3:0]``                   ``cseq[3:0]``
Bank                    ``cseq[2:0] ^ context[2:0]``    ``cseq[1:0] ^
                                                        context[1:0]``
Bank row                ``{context, cseq[3]}``, 64      ``{context,
                                                        cseq[3:2]}``, 128
Header macro            ``cseq[0] ^ context[0]``        same
Header row              ``{context, cseq[3:1]}``        same
======================  ==============================  =======================

The header macro is always ``bank[0]``, so each header macro serves half the
banks. Its write queue is formed by the landing entries of those banks. Each
bank offers the header at its header pointer, from a register that holds that
entry's descriptor and drives the 32 wires to the macro. The late write done
only selects between the entry at the pointer and the next one. That is 4
banks of 8 entries at 8 banks and 2 banks of 16 at 4 banks, 32 entries in
both, which is all the entry credits of those banks, so the queue never
overflows. It takes the banks round-robin and the headers of each bank in
arrival order.

5.4 Window write
----------------

A release read always wins its bank and its header macro. A landing write or a
header write waits while its bank or macro is read. It also waits while its
bank and row, or macro and row, match a release that has been granted but not
yet read, because the head advances at the grant, two edges before the macro
read. The presence bit of the slot is set at the edge after the later of the
two writes. The write and release model in section 10 finds no checked write
that waits more than 3 edges.

5.5 Release loop and egress
---------------------------

A context is head-ready when the presence bit of its head slot is set. The
release loop closes in one cycle. A 32-way round-robin grant among head-ready
contexts advances the head, clears the presence bit and reports the advance on
``ctx_advance_valid`` and ``ctx_advance_context`` one edge later. Every grant
takes an egress credit.

A skip takes the grant slot of the same loop and reads nothing. A context is
skipped, as a counted loss, when its head slot is empty, a later slot of its
window is present, all four partitions report ``ctx_gap_expired`` for it and
``CTRL.SKIP_ENABLE`` is set. A skip returns its egress credit at the next
edge. Clearing ``CTRL.RELEASE_ENABLE`` stops releases only. Skips go on under
``CTRL.SKIP_ENABLE``, and drains go on too. The skip rule relies on the
scheduler issuing each context's ``cseq`` in order, because an empty head with
a later slot present and every timer expired is then a lost cell and not a
late one.

A late head cell whose writes are done in the cycle in which its context is
granted the skip, or in the cycle after, is never made present. The release
arbiter counts each such cell in ``WINDOW_DROP_COUNT`` through two event bits,
one for a cell found at the head in the cycle of the skip and one for a cell
held out of the slot just passed in the cycle after. Both bits are found from
registered state, one and two cycles after the skip, so that the release loop
carries only one more flop load on each ready bit. A further bit a bank
reports a cell refused at the end of a drain (section 5.1).

The window drops of a cycle, two from each bank (the check on the second
transfer and the check at retire), the two late-head bits and the refused-cell
bit of each bank, are summed a cycle ahead of a pending count of 8 bits. The
count sends one event a cycle to ``WINDOW_DROP_COUNT``.

The egress path registers the bank and header addresses, reads the macros,
registers the read data beside each bank, and joins the banks in two
multiplexer stages that also compute the CRC. Two egress registers take turns
at the port, through a 2:1 multiplexer whose select is a register kept in 18
copies, one for each 32 port bits. A queue of seven entries holds the cells
behind them. A free egress register is filled at every edge, from the queue
or, when the queue is empty, from the pipeline, and whether one is free is
known from registers before the edge. ``egress_ready`` therefore reaches only
the head select, the counts, ``egress_valid`` and the credit return, about 25
flops, and never a data register's load. Both egress registers and the queue
entries have clock gates, since their enables come from registers. The
credit loop runs from a grant through six edges to the egress registers, the
transfer, the registered credit return and the registered credit check, 9
cycles in all. There are therefore 9 credits and 9 places, the two egress
registers and seven queue entries. With ``egress_ready`` held high, release
then runs at one cell per cycle, because the register emptied at one edge is
filled at the next while the other one is at the port.

5.6 Register file
-----------------

The AHB-Lite slave runs on ``hclk``. Only the ID register lives there. Every
other register is on the core side and is reached through a request and
acknowledge handshake. While ``rst_core_n``, synchronized into ``hclk``, is
low, an access to a core-side register gets an ERROR response and starts no
crossing. The register map is in the Reorder Buffer Interface Specification,
section 9.

6 Budgets
=========

6.1 Latency
-----------

The latency from a cell's last beat at the pin to its window write, without
contention, builds up as shown in the following table. Edges are counted as in
section 4.1.

===========================================  ======  ==============
Stage                                        Edges   Running total
===========================================  ======  ==============
Return port                                  1       1 stack
Buffer write                                 1       2 stack
Write-pointer synchronizer with phase        3       3 core
Buffer read and read-data register           2       5 core
SEC-DED                                      1       6 core
CRC and assembly                             1       7 core
Sequence check and staging                   1       8 core
Pull register at the top                     1       9 core
Pull register in the partition               1       10 core
Cell bus, two transfers                      2       12 core
Cell bus register at the top                 1       13 core
Bank write from the bus                      1       14 core
===========================================  ======  ==============

The specification's limit is 14 core plus 2 stack cycles. The partition takes
2 stack and 8 core edges to ``stage_full`` and the top takes 6 core edges from
there to the macro write, 14 in all. The sixth edge is a register on each
cell bus at the top, because partition 0's bus needs about 490 ps of wire and
buffers to reach banks 6 and 7 (run top-04), so the path has no margin left. The first transfer is held in a data
slot, and the second is written into the bank straight from the bus. The
selects of the write data (which data slot, or which bus) reach all 512
data pins of the bank's macros, so they are registers of their own, loaded
with the value that the landing state gives after the edge; the paths to the
macros' data pins then start at a flop and its buffer tree, not behind the
landing state's logic. The
header write follows at least one edge later, and the cell is made present two
edges after the bank write. In time the path takes at most 2 x 0.833 + 14 x 0.678 = 11.16 ns, exactly
the limit, and it is met only because the sequence check and the staging load
share one cycle.

The latency from head-ready to the egress pin builds up as shown in the
following table.

===========================================  ======  ==============
Stage                                        Edges   Running total
===========================================  ======  ==============
Grant, head advance and presence clear       1       1
Bank and header address registers            1       2
Macro read                                   1       3
Read-data register at the bank               1       4
First multiplexer stage with CRC             1       5
Second multiplexer stage with CRC            1       6
Egress register                              1       7
===========================================  ======  ==============

That is 7 of the specification's 7 core cycles. The path has no margin, and no
stage can be added to it. Between the two budgets, the presence bit and the
registered head-ready bit take three edges after the bank write, which neither
limit covers. The bench's ``latency`` run measures 13 core edges from the
second stack edge after the last beat to the bank write, 7 from head-ready to
``egress_valid`` and 23 in all, so from the last beat at the pin to
``egress_valid``, for a head cell with ``egress_ready`` high, the block takes
2 stack and 13 + 3 + 7 = 23 core edges.

6.2 Bandwidth
-------------

The rates that each resource must carry are derived in the following table.
Rates are in cells per core cycle unless marked.

===================================  ============================  ========  ========
Resource                             Derivation                    Demand    Capacity
===================================  ============================  ========  ========
Arrivals, block                      1.2 G/s / 1.475 GHz           0.814
Arrivals, one partition              0.814 / 4 = 0.2034            0.204
Cell bus, one partition              two transfers a cell          0.204     0.5
Release                              one grant a cycle             0.814     1.0
Header macros, steady                0.814 writes + 0.814 reads    1.63      2.0
Header macros, full-rate drain       0.814 writes + 1.0 reads      1.81      2.0
Banks, steady                        1.63 accesses over 8 banks    0.20      1.0
                                     (per bank)
Bank intake, 8 banks                 2 slots per 7-cycle loop      0.10      0.29
                                     (per bank)
Bank intake, 4 banks                 one pull every second         0.20      0.5
                                     cycle (per bank)
Elastic buffer read (beats)          1.2004 G/s / 1.475 GHz        0.814     1.0
===================================  ============================  ========  ========

The bank intake follows from the credit loops of section 5.2. Either figure
is at least two and a half times the bank's average need, and three banks at
8 banks, or two at 4 banks, take more than the block's arrivals. Release at one cell per cycle is
512 bits x 1.475 GHz = 755 Gb/s.

The headers are the tightest resource, at 81% in steady state and 91% in a
full-rate drain. Because a context's header macro alternates with its
``cseq``, a drain in which every context's head sits on one header macro
reads that macro for 32 cycles and then the other for 32. The 32 landing
entries of the macro's banks hold the header writes that wait meanwhile when
the cells are spread over those banks. Section 6.3 gives what one bank at
full intake loses in such a run.

The crossbar band carries four cell buses of 290 wires (288 payload,
``cell_valid`` and ``cell_last``), which a cut across the die east of the
keep-out meets in full. With about 250 control wires that is 1,410 wires
against 966 M4 and 725 M6 tracks in the 46.4 um band, 83% of the supply.
Buses of 545 wires would need 2,430, which is 144% of it.

6.3 Elastic buffer depth against the worst stall
------------------------------------------------

At +300 ppm a stack writes 0.8138 beats per core cycle and the core side reads
one beat per cycle, so the buffer drains at 0.186 beats per cycle while its
partition runs. Of the 64 entries about four are hidden by the lag of the
synchronized read pointer, and up to three stay unused because a cell needs
four free entries at its beat 0. About 57 beats are left. From empty the
buffer therefore absorbs a full stall of 57 / 0.8138 = 70 core cycles.

The fill follows from the partition's backlog, which is the number of cells
that its stack has delivered and the top has not yet pulled. A checked cell
waits in a staging register. The partition stalls only while all of its
``WINDOW_BANKS`` staging registers are busy and a complete cell waits in the
check stage, whatever the bank of that cell. The read-data register and the
SEC-DED stage then hold two more beats. With a backlog of Q cells at a stall
the buffer holds 4 x (Q - ``WINDOW_BANKS`` - 1) - 2 beats. This passes the
usable 57 beats at a backlog of 24 cells at 8 banks and 20 cells at 4 banks.

The backlog grows by the stack's 0.2034 cells a cycle less the partition's
pulls, and the pulls come from the banks of its waiting cells. Each bank pulls
in turn among the partitions that have a cell for it. A partition whose
waiting cells are all for one bank therefore gets one in four of that bank's
pulls while the three other partitions keep a cell for it waiting, and every
pull once they have none. The other partitions need not stall to keep their
turn, because each of them holds up to ``WINDOW_BANKS`` cells in staging and
one in the check stage with its own buffer empty. Cells for a second bank give
the partition a second source of pulls. Its backlog grows fastest when all of
its cells are for one bank, at 0.2034 - 2/7 / 4 = 0.13 cells a cycle at 8
banks and 0.2034 - 1/2 / 4 = 0.08 at 4 banks.

A bank takes up to 2/7 cells a cycle at 8 banks and 1/2 at 4 banks (section
5.2). Three things stop it:

* A release read of the bank blocks its data write. A context reads a bank
  once in ``WINDOW_BANKS`` releases, so up to 32 reads of one bank come in a
  row, one for each context. The bank fills its data slots and then takes
  nothing until 5 cycles after the run, about 37 cycles in all. At 4 banks a
  second run follows after 3 x 32 more releases, when the contexts reach
  ``cseq`` + 4 on the same bank.
* A retire waits for its header write, and a release read of the header macro
  blocks that write. A context's header macro alternates with its ``cseq``, so
  over any interval of L cycles a macro is read at most L / 2 + 32 times, in
  runs of up to 32. During a run a bank takes only the landing entries that
  it has free. At full intake it has 9 x 2/7 = 2.6 of its 8 entries in use at
  8 banks and 9 x 1/2 = 4.5 of its 16 at 4 banks. It takes about 5 or 11 more
  cells and then waits about 14 or 9 cycles of the run. After the run the
  macro writes the waiting headers one a cycle, its banks in turn.
* A bank offers its pull to one partition a cycle. When that partition takes
  another bank's cell in the same cycle, the offering bank is not pulled.

The scheduler rules of the Reorder Buffer Integration Notes, section 6, bound
the cells outstanding for one bank. A context has at most 16 /
``WINDOW_BANKS`` outstanding ``cseq`` on any one bank, 64 cells at 8 banks and
128 at 4 banks over the 32 contexts. The count includes cells present in the
window. When the 32 heads sit present on one bank, 32 more cells for that bank
can wait at the stacks at 8 banks and 96 at 4 banks. Each head that leaves
frees ``cseq`` + 16, which maps to the same bank, so 32 more can be issued
while the burst arrives. Up to 64 cells (8 banks) or 128 cells (4 banks) then
arrive for a bank that starts with a run of 32 reads, and the heads that
follow (``cseq`` + 1, + 2 and so on) read its header macro in runs of 32.
A cell that waits in staging for its bank waits at most for these cells. At
the bank's intake they take 64 / (2/7) = 224 cycles at 8 banks and 128 / (1/2)
= 256 cycles at 4 banks, and the bank's read runs and its macro's runs stop
it for up to about 37 cycles more, so the wait stays under about 300 cycles.

The rules place no limit on how those cells are split over the stacks, so the
pull order bounds the fill. A bank pulls first from the partition whose
elastic buffer is fullest, counted in steps of ``PULL_FILL_STEP`` = 16 beats,
and round-robin among partitions in the same step (section 5.2). The step is
registered at the pull scheduler from the fill level that each partition
sends for ``HIGH_WATER``, about 5 core cycles after the buffer, in which it
can gain 4 beats.

A partition whose buffer is a step fuller than that of every other partition
with a cell for a bank takes all of that bank's pulls. A bank takes up to 2/7
cells a cycle at 8 banks and 1/2 at 4 banks, more than the 0.2034 that the
stack delivers, so that buffer drains while the bank runs. It fills only
while the bank is stopped, or once the others have risen into its step and
share the bank round-robin. The fullest buffer therefore ends at most one
step above the next fullest holder of the bank's cells, plus the 4 beats of
the lag and what its stack delivers during one stop of the bank. Buffers in
one step rise together, as in an even split of the same cells. The worst
split found puts most of one bank's cells on stack 0 and gives each other
stack just enough to keep its turn at the bank, with release running from
the first cycle of the burst. The fill of stack 0's buffer is derived step by
step in the following table.

===============================================  ======================  ======================
Step                                             8 banks                 4 banks
===============================================  ======================  ======================
Cells for the bank waiting at the stacks         32, one per context     96, three per context
Cells issued as the 32 heads leave               32                      32
Cells on stack 0                                 28 + 8 = 36             24 + 32 = 56
Cells on each other stack                        9 or 10                 24
Bank stopped by the first read run               37 cycles, 2 taken      37 cycles, 4 taken
Stack 0's backlog at the end of the run          7.5 cells, in staging   7.5 cells, 2.5 in the
                                                                         buffer
Growth while stack 0 shares the bank             0.13 cells a cycle      0.08 cells a cycle
Fill of the other stacks' buffers                none, 9 or 10 cells     mostly under 32 beats
                                                 fit in staging          (34 at most in the
                                                                         run split)
Step from which stack 0 is pulled first          16 beats                32 beats
Longest later stop                               14 cycles, macro run    22 cycles, second
                                                                         read run
Worst fill, step + 16 + 4 + 0.8138 x stop        0 + 16 + 4 + 11 = 31    16 + 16 + 4 + 18 = 54
                                                 beats                   beats
===============================================  ======================  ======================

Both figures are within the usable 57 beats. With round-robin alone the same
split took stack 0's buffer to 62 beats at 8 banks and 98 at 4, because
stack 0 kept one pull in four throughout.

Where the bank's cells are spread so that several buffers share the top
step, they share the bank round-robin and rise together, and the even split
bounds them. An even split is within the depth at 8 banks. The 64 cells
arrive in 64 / 0.814 = 79 cycles. The bank takes 2 of them during the first
read run and 2/7 x (79 - 37) = 12 afterwards. Of the other 50, 32 wait in
staging registers and 4 in check stages, which leaves 14 in the buffers, 3
or 4 a buffer and about 12 beats. At 4 banks an even split leaves little
margin. With 32 cells a stack the 128 cells arrive in 157 cycles. The bank
takes 4 of them during the first read run and 0.5 x (157 - 37 - 9 - 12) = 50
afterwards, 54 in all. Of the other 74, 16 wait in staging registers and 4
in check stages, which leaves 54 cells in the buffers, 13 or 14 a buffer.
That is 4 x 13.5 - 2 = 52 beats, 5 under the usable depth.

The fill of one elastic buffer is therefore bounded by the step of the next
fullest holder of its bank's cells, one step more, the lag and one stop, 31
beats at 8 banks and 54 at 4 for the worst split found, and by the even split
where the buffers share a step, 12 and 52 beats. The derivation counts a full
read run only at the start of a burst, when release has been held and the
banks have taken every outstanding cell. A read run of 37 cycles that began
with the fullest buffer near 32 beats, its cells all for that bank, would
take it past the 60 beats at which a cell is refused. That needs the
partition's backlog for the bank to have grown to about 17 cells while the
bank ran without reads and others shared its step, before all 32 heads reach
the bank. The derivation does not rule this out for every scheduler that
keeps the rules, and no run of the testbench reaches it.

The testbench measures the worst fill level of each buffer in the runs listed
in the following table. ``bank_burst`` brings every head to one bank, with
every window empty, and then sends 16 rounds over the 32 contexts at +300 ppm,
for two banks in turn. ``stop_go`` stops and restarts ``egress_ready`` 60
times under random opens and closes, and ``random_banks`` runs the same opens
and closes at the full stack rate. ``refill`` brings every head to one bank,
fills all 32 windows with release held, and then refills each context as its
head leaves, at the full stack rate for 1,500 cycles, three times with
``CTRL.RELEASE_ENABLE`` and three times with ``egress_ready``. ``stack_runs``
runs the rounds of ``refill`` with each stack kept on the bank of its previous
request. ``uneven`` sends every context's 16 outstanding with 38% of the
bank's cells on one stack, and lets the 32 heads be read from the bank while
the burst arrives. Each figure is the largest ``HIGH_WATER`` of the four
stacks, and ``OVERFLOW_DROP`` is the sum over the four stacks.

=============================================================================  ==========  =================
Run                                                                            Worst fill  ``OVERFLOW_DROP``
                                                                               (beats)
=============================================================================  ==========  =================
bench run bank_burst, seed 1, at ``WINDOW_BANKS`` = 8, commit 82323af          1           0
bench run bank_burst, seed 1, at ``WINDOW_BANKS`` = 4, commit 82323af          5           0
bench run stop_go, seed 1, at ``WINDOW_BANKS`` = 8, commit 82323af             1           0
bench run stop_go, seed 1, at ``WINDOW_BANKS`` = 4, commit 82323af             1           0
bench run random_banks, seed 1, at ``WINDOW_BANKS`` = 8, commit 82323af        1           0
bench run random_banks, seed 1, at ``WINDOW_BANKS`` = 4, commit 82323af        1           0
bench run refill, seeds 1 to 4, at ``WINDOW_BANKS`` = 8, commit 82323af        1           0
bench run refill, seeds 1 to 4, at ``WINDOW_BANKS`` = 4, commit 82323af        9           0
bench run stack_runs, seeds 1 to 4, at ``WINDOW_BANKS`` = 8, commit 82323af    21          0
bench run stack_runs, seeds 1 to 4, at ``WINDOW_BANKS`` = 4, commit 82323af    42          0
bench run uneven, seeds 1 to 4, at ``WINDOW_BANKS`` = 8, commit 82323af        1           0
bench run uneven, seeds 1 to 4, at ``WINDOW_BANKS`` = 4, commit 82323af        21          0
bench run split, seeds 1 to 4, at ``WINDOW_BANKS`` = 8, commit 82323af         25          0
bench run split, seeds 1 to 4, at ``WINDOW_BANKS`` = 4, commit 82323af         52          0
bench run skew_refill, seeds 1 to 4, at ``WINDOW_BANKS`` = 8, commit 82323af   24          0
bench run skew_refill, seeds 1 to 4, at ``WINDOW_BANKS`` = 4, commit 82323af   37          0
=============================================================================  ==========  =================

``split`` sends the split of the derivation above, and ``skew_refill`` the
rounds of ``stack_runs`` with one stack late by 85 to 100 ns and offered every
refill first. ``HIGH_WATER`` is kept on the core side, behind the write
pointer's synchronizer, so it can read up to about 4 beats below the fill
that the write side sees. No run drops a cell for overflow. Overflow is not fatal. Where
it happens, it drops whole cells, counts them and keeps the framing.

6.4 Sizes
---------

The outlines come from the first synthesis. The figures in this section are
estimates until then. The following table compares the cell estimates with
the flops that sections 4 and 5 name.

==============  ==================  ===========  ===========  ================
Level           Flops named above   Estimate     Limit        First synthesis
                                    (cells)      (cells)      (cells)
==============  ==================  ===========  ===========  ================
Partition       about 6,700         58,000       116,000      pending
Top             about 23,500        38,000       76,000       pending
==============  ==================  ===========  ===========  ================

In the partition the staging registers take 8 x 544 = 4,352 flops and their
bank tags, age order and state about 100 more (half at 4 banks). At
the top the data slots take 16 x 521 = 8,336 at both bank counts, the landing
entries and the pending headers 64 x 32 + 8 x 32 = 2,304, the
bank read-data registers 4,128 and the egress registers and their queue 9 x 576 + 23 = 5,207.
The flop counts suggest that the partition will come in under its estimate and
the top over it. The limits are twice the estimates because synthesis settings
alone move a count by half. The sign-off run fits a level of up to about
110,000 cells, and that bound is applied to the first synthesis count, which
also decides ``WINDOW_BANKS``.

7 Floorplan
===========

7.1 Outlines
------------

Utilization counts standard cells, macros and partitions over the core area
less the keep-out, and starts at 62% at both levels. The estimates assume a
mean cell area of 0.128 um², which one scan flop (0.36 um²) in nine cells and
gates of about 0.10 um² give.

A partition holds 58,000 x 0.128 = 7,424 um² of cells and 3 x 234 = 702 um²
of macros. At 62% that needs 13,107 um², about 112 x 117 um. The die width
follows from the row of partitions, 4 x 112 um with three channels of 12 um
and 15.5 um at each end, which gives 515 um. The height follows from the 2:1
aspect and from the stack of partition (117 um), crossbar band (46.4 um) and
bank column (2 x 46.8 = 93.6 um), which gives 257 um. The top then holds
52,416 um² of partitions, 25,600 um² of macros and 4,864 um² of its own cells
in 131,455 um², which is 63%. This is above the starting 62%, so the outlines
are set again from the first synthesis.

The outlines derived from the first synthesis at 62% utilization were fixed
at RTL freeze as limits on the die area: at most 6,600 um² for the partition
and 109,500 um² for the top. The partition's core keeps a margin of 1.08 um
on its east and west edges and one row (0.27 um) on its north and south edges,
where the pins stand, which holds the outline within the die area at 62%.
The top's core keeps a margin of 1.08 um on every edge.

7.2 Placement
-------------

The planned positions are given in the following table. Coordinates are in
um from the south-west corner of the die.

===================  ==========================  =======  ================
Object               x                           y        Size
===================  ==========================  =======  ================
``u_channel0``       15.5                        0        112 x 117
``u_channel1``       139.5                       0        112 x 117
``u_channel2``       263.5                       0        112 x 117
``u_channel3``       387.5                       0        112 x 117
Crossbar band        0                           117.0    515 x 46.4
Banks 0 to 2         0, 57.2, 114.4              163.4    57.2 x 93.6 each
Keep-out column      171.7                       163.4    57.2 x 93.6
Keep-out             191.0                       177.75   30 x 30
Banks 3 to 7         228.9, 286.1, 343.3,        163.4    57.2 x 93.6 each
                     400.6, 457.8
===================  ==========================  =======  ================

In the partition, data flows from south to north. The return-port registers
sit in a band along the south edge around ``clk_stk``. The three buffer
macros stand side by side just north of them. The staging registers sit under
the north-edge cell-bus pins.

At the top, the four partitions sit in a row along the south edge, one under
each PHY. The crossbar band above them carries the four cell buses east and
west and holds each bank's landing buffer under its column. North of the band
the eight banks stand in a row of column slots, each slot one bank of two
macros stacked 2.16 um apart and a logic channel of 24 um on their pin side.
The gap keeps the two macros' pin rows, which fill every M4 track of their
west edges, from facing each other across one shared edge. The keep-out
is 30 x 30 um, centred at 40% of the die width (206 um) and 75% of its height
(192.75 um). It holds no cells, and M1 to M5 are blocked over it. It takes one
column slot, so three banks stand west of it and five east. The release loop,
presence bits, head pointers and both header macros sit in that slot beside
the keep-out, the header macros north of it. The egress multiplexers and the
egress queue sit between them and the north edge. The buffers of the egress
port stand in the six rows under their pins and are fixed there before
placement, so that the wire to each pin stays short. The context table and register
file sit at the west edge.

7.3 Macro orientation
---------------------

Every macro has its pins on one long edge, the west edge in R0. Each is
placed to face its logic, as given in the following table.

=========================  ===========================  ===================
Macros                     Orientation                  Pins face
=========================  ===========================  ===================
Buffer, partition          R0                           west, a channel
                                                        beside each
Banks 0 to 2               MY lower, R180 upper         east, the keep-out
Banks 3 to 7               R0 lower, MX upper           west, the keep-out
Header macros              R0 west, MY east, back to    the release logic
                           back                         on each side
=========================  ===========================  ===================

7.4 Pins
--------

The pins are placed on the edges that the requirements give, as listed in the
following table.

======================  =============  ==========  ====================================
Pins                    Edge           Layer       Placement
======================  =============  ==========  ====================================
Stack S port,           south, under   M5          163 pins over 112 um at about
``clk_stkS`` and        partition S                0.67 um, the clock in the middle
``rst_stkS_n``
Egress port             north          M5          578 pins at 0.192 um over 111 um,
                                                   centred above the keep-out column
``clk_core``            north          M5          the middle of the edge
Context port            west           M4, M6      north half
AHB-Lite and ``hclk``   west           M4, M6      south half
Scan and                west           M4, M6      beside the AHB pins
``rst_core_n``
Partition north         north          M5          435 pins at 0.24 um over 104 um
Partition south         south          M5          as the top's stack pins, which
                                                   lie over them
======================  =============  ==========  ====================================

7.5 Routing layers
------------------

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. The macros block M1 to M4, so M5 and M6 cross them. Over the banks
M6 carries the read data toward the keep-out column, and over the keep-out M6
and M7 are free.

7.6 Power grid
--------------

The grid of each level is planned as given in the following table.

=============  ===============================================================
Level          Grid
=============  ===============================================================
Partition      M1 and M2 rails, M5 straps, M6 straps that are the power pins
Top            M1 and M2 rails, M5 and M6 straps over the top's own logic,
               M7 straps every 10.8 um, an M9 pair under each column of a
               bump array of 50 um pitch, M8 pairs every 5 um from the south
               core edge, one of them under each bump row, and over each
               partition a grid of its own: M7 pairs every 10.8 um and a
               wide M7 pair astride its vertical center line, joined to its
               M6 pins and to M8
=============  ===============================================================

Static IR drop must stay within 3% of the supply per rail. The drops of the
two levels add, so the limit is split as 0.6% in the partition and 2.4% at
the top, each measured from that level's own power pins. The first split,
1.0% and 2.0%, was moved once the partition's sign-off runs had measured
0.42%. The top's drop is counted with each partition's power on its pins.
M8 is the only layer that carries current sideways over the partitions, so
it runs in pairs every 5 um over the whole height of the core. The macro power budgets are 2.5 mW for each ``fakeram7_64x256``
and 1.2 mW for each other macro. That is 3.6 mW per partition and 42.4 mW at
the top, 56.8 mW in all. The cell power comes from the activity of the
workload run. SLVT cells are held to at most 25% of the cells at each level.
At the top, the final stage swaps SLVT cells that have setup slack to spare
for their LVT twins, which share footprint and pins, until the share is
under 24%.

7.7 Partition boundary budgets
------------------------------

Every partition output leaves a register, and the top registers each input it
receives from a partition. The core-clock budgets across the boundary are
given in the following table, as a share of the 677.9 ps period.

=========================================  ==================  ==============
Ports                                      Partition share     Top share
=========================================  ==================  ==============
``cell_*``, ``stage_full``,                25%, register to    75%
``ctx_gap_expired``, ``evt_*``             pin
``pull_valid``, ``pull_bank``              75%, pin to         25%
                                           register
``ctx_opened``, ``ctx_closed``,            50%                 50%
``cfg_gap_timeout``
=========================================  ==================  ==============

The pull registers of the top are placed beside each partition's north edge
for this reason. The stack ports keep the budgets of the top's stack pins,
40 ps to 290 ps after the clock at the pin.

8 Clock trees
=============

8.1 Stack clocks
----------------

Each stack clock drives a short tree inside its partition, with at most 60 ps
of skew and 380 ps of insertion delay from the pin. The data at the pin is
valid from 40 ps to 290 ps after the clock edge. With a clock latency ``L`` at
the return-port registers, hold needs an input path of at least
``L - 32 ps`` plus the flop's hold time, and setup allows at most
``L + 518 ps`` less its setup time. The window is 550 ps less the setup and
hold times wherever ``L`` lies, but every picosecond of ``L`` becomes hold repair on 161 inputs. The
return-port registers therefore take the shortest branches of the tree, and
the other stack-domain registers lie within 60 ps above them.

8.2 Core clock
--------------

``clk_core`` is one tree through the hierarchy, with at most 120 ps of skew
over every register and 650 ps of insertion delay from the top's pin. It
enters at the middle of the north edge. Each partition's core tree is built
first, and its pin-to-register latency goes into the partition's timing view.
The top's tree is balanced to each partition pin's latency from that view. The
partition's own tree is allowed up to 300 ps, which leaves the top
350 ps to reach the furthest partition pin, about 330 um away.

The macro clock pins are left out when the trees are built and are joined to
the register tree afterwards. Each bank's two pins, and each header macro's
pin, get a buffer of their own beside the pins. The buffer is driven from
the free-running net of the tree that brings the pins closest to the mean
arrival of the top's registers, which is chosen by timing each candidate
net at the clock tree stage. The nets of the tree arrive anywhere from about
160 to 400 ps, so the nearest net is not a good choice. The macro timing
views carry no usable internal clock latency. The skew of the joined pins is
checked against the same limits as the registers.

8.3 Crossings
-------------

Each partition has two Gray pointer buses of 7 bits, the write pointer into
the core domain and the read pointer into the stack domain. Each bus must
reach its first synchronizer flops within 600 ps of the launching register,
with at most 200 ps of skew from bit to bit. Every other crossing path, the
reset copies, the toggles and the register file's handshake, is held to the
same 600 ps. The register file's address and data are held stable from the
request to the acknowledge. No crossing path is left unconstrained.

9 Test
======

Every flip-flop is a scan flop. Chains are built per clock domain, so no chain
crosses between clocks, and they are stitched after placement. Every clock
gate is an ICG cell whose SE pin is on ``scan_en``, so gated registers shift.
At the top, a chain takes the registers behind one clock gate one after the
other, ordered by place, and the groups follow each other by place, because
each step between a gated and a free-running branch of the tree needs hold
buffers on its shift path.
No chain ends on the first stage of a synchronizer. The shift mode runs all six
clocks at 100 MHz. The chains are given in the following table.

=========  =============================  ================  ==============
Chain      Domain                         Flops (estimate)  Length
                                                            (stitched)
=========  =============================  ================  ==============
2S         ``clk_stkS``, partition S      about 250         pending
2S+1       ``clk_core``, partition S      about 6,450       pending
8          ``clk_core``, top              about 22,300      pending
9          ``hclk``, top                  about 150         pending
=========  =============================  ================  ==============

In the RTL each partition's ``scan_out`` is tied low and the top's
``scan_out[k]`` passes through the partition. The macros are not scanned.

10 Protocol models
==================

The context protocol and the pipeline of window writes and releases are
model-checked before their RTL is written, at the smallest size at which
requests collide. ``make model`` runs both. The first model covers open,
close, reopen, cells in flight with their epochs and the gap timers, and
treats a message that a state does not expect as an error. The second follows
the staging, pull, landing, header write, grant and macro read cycle by cycle,
with the stalls and bypasses that section 5 states. Both check ownership of
every slot and entry, the data of every release, order and deadlock.

With every rule of the design in place, both models finish without an error.
Their sizes, results and what each leaves out are given in the following
table. The times are for two threads.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 8 36

   * - Model
     - Size
     - States
     - Time
     - Leaves out
   * - Context protocol
     - 1 context, 2 stacks, 2 slots, ``cseq`` modulo 4, 9 reads, 3 opens,
       2 lost cells
     - 1,572,212
     - 31 s
     - Cycle timing and the window pipeline. Other contexts, because contexts
       share nothing in this protocol. It assumes that the gap timeout covers
       the latency from issue to the window write, and that an expired level
       reaches the top no later than the cell that restarted the timer.
   * - Write and release
     - 2 contexts, 2 partitions, 2 banks, 2 slots, ``cseq`` modulo 4, 4 cells
       in flight
     - 1,659,112
     - 125 s
     - Opens, closes and epochs, because contexts stay open. Egress
       backpressure, because the egress is always ready. Round-robin order,
       because the arbiters pick any eligible request. Cells arrive at most
       one slot beyond the window. The model keeps one staging register per
       bank in each partition and two landing entries per bank, each holding
       a whole cell until its retire, where the design lets any staging
       register take a cell of any bank, pulls the oldest cell of a bank
       first, and keeps the data in 16 / ``WINDOW_BANKS`` data slots a bank,
       freed at the bank write, and the descriptors in 64 / ``WINDOW_BANKS``
       landing entries, freed at the retire.

The write and release model finds no checked write that waits more than 3
edges. Each model has switches that remove one rule of the design. The
counterexamples that they give are listed in the following table, and each is
a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Rule removed
     - Model
     - Counterexample
   * - Expired samples ignored after a close
     - Context protocol
     - An idle context, with every gap timer expired, is opened, gets one
       cell issued and is closed before the opened pulses have restarted the
       timers. The stale expired levels make it idle at once, and the cell is
       dropped. Section 5.1 gives the rule.
   * - Epoch updated before the first cell is checked
     - Context protocol
     - A cell reaches its partition's sequence check before the open has
       advanced that partition's epoch, and is dropped as stale. Section 4.3
       gives the latency, and the scheduler's shortest latency from the open
       to the check must exceed it.
   * - Write hold on a granted slot
     - Write and release
     - In 10 edges a write lands on the bank and row of a release that has
       been granted but not yet read. It is reachable only with a cell sent
       before the rule of 16 outstanding ``cseq`` allows it. A cell issued
       after the advance needs at least 6 edges to its bank write, against 2
       for the read, so the hold is a second guard.

The models also show that the epoch guards only against a gap timeout that is
too short and against a core reset. Their writers settled the following
points, which the sections above and the Reorder Buffer Interface
Specification state:

* A rising open bit is judged on the state at the start of the cycle.
* A falling bit on a context that is not open has no effect.
* A cell for a slot that is already present arises only outside the
  protocol. It is written over the stored cell, and no drop is counted.
* A double-bit error takes precedence over a CRC failure and leaves the
  realign run unchanged.
* The gap timeout covers the latency from issue to the window write, not only
  to the sequence check.
* The scheduler issues each context's ``cseq`` in order, on which the skip
  rule depends.

11 Targets
==========

The targets are the specification's limits, at SS, 0.63 V, 100 C with OCV,
and hold at the fast corner too. They are listed in the following table with
the place where each is measured.

=====================================  =====================  ========  =================
Target                                 Limit                  Measured  Measured by
=====================================  =====================  ========  =================
Setup and hold, ``func`` and           met                    pending   sign-off
``shift``
Stack clock skew in a partition        60 ps                  pending   clock report
``clk_core`` skew, hierarchy           120 ps                 pending   flat timing
Stack clock insertion                  380 ps                 pending   clock report
``clk_core`` insertion                 650 ps                 pending   flat timing
Gray bus skew                          200 ps                 pending   crossing report
Gray bus launch to synchronizer        600 ps                 pending   crossing report
Pin to window write                    14 core + 2 stack,     pending   test=latency
                                       planned 13 + 2
Head-ready to egress pin               7 core                 pending   test=latency
Release rate                           755 Gb/s               pending   test=workload
Elastic buffer at +/-300 ppm           no overflow or         pending   test=ppm
and 100 ns skew                        underflow
Worst elastic-buffer fill              below 64 beats         pending   test=aligned
Utilization, start                     62%                    pending   placement
Die area, partition and top            6,600 um² and          pending   sign-off
                                       109,500 um²
Static IR drop                         0.6% partition,        pending   sign-off
                                       2.4% top
SLVT share                             25%                    pending   netlist count
Cells, partition                       estimate 58,000        pending   first synthesis
Cells, top                             estimate 38,000        pending   first synthesis
=====================================  =====================  ========  =================
