.. ============================================================================
.. interface.rst : ports, registers and request outcomes
.. ============================================================================

========================================
Reorder Buffer Interface Specification
========================================

1 Description
=============

The reorder buffer is seen through four stack return ports on the south edge,
the egress cell port on the north edge, and the scheduler's context port and
the AHB-Lite register port on the west edge. The formats of beats,
descriptors and cells, the SEC-DED code and the CRC are given in the Reorder
Buffer Specification, section 3.

Every signal is sampled on the rising edge of its clock, and every reset is
synchronous and active low. A value sampled at edge ``E`` is the one present
in the cycle before ``E``. A register loaded at edge ``E`` shows its new value
in the cycle after ``E``.

2 Top ports
===========

The ports of ``reorder_buffer`` are listed in the following table. ``S`` is
the stack number, 0 to 3, and each stack has its own set of stack ports.

=========================  =====  ======  ============  ==========================================
Name                       Dir    Width   Clock         Meaning
=========================  =====  ======  ============  ==========================================
``clk_stkS``               in     1                     stack S read-return clock, 1.2 GHz
``rst_stkS_n``             in     1       clk_stkS      stack S reset
``stkS_data``              in     128     clk_stkS      beat data
``stkS_check``             in     16      clk_stkS      two Hsiao check bytes
``stkS_header``            in     16      clk_stkS      descriptor or CRC half
``stkS_valid``             in     1       clk_stkS      beat present
``clk_core``               in     1                     core clock, 1.475 GHz
``rst_core_n``             in     1       clk_core      core reset
``egress_data``            out    576     clk_core      egress cell
``egress_valid``           out    1       clk_core      ``egress_data`` holds a cell
``egress_ready``           in     1       clk_core      the receiver takes the cell
``ctx_open``               in     32      clk_core      set of open contexts
``ctx_valid``              in     1       clk_core      ``ctx_open`` is valid
``ctx_idle``               out    32      clk_core      set of idle contexts
``ctx_advance_valid``      out    1       clk_core      a head advanced, release or skip
``ctx_advance_context``    out    5       clk_core      the context whose head advanced
``hclk``                   in     1                     register clock, 400 MHz
``ahb_hresetn``            in     1       hclk          register port reset
``ahb_hsel``               in     1       hclk          slave select
``ahb_haddr``              in     12      hclk          byte address
``ahb_htrans``             in     2       hclk          transfer type
``ahb_hwrite``             in     1       hclk          write
``ahb_hsize``              in     3       hclk          transfer size, 2 only
``ahb_hwdata``             in     32      hclk          write data
``ahb_hready``             in     1       hclk          bus ready
``ahb_hrdata``             out    32      hclk          read data
``ahb_hreadyout``          out    1       hclk          transfer done
``ahb_hresp``              out    1       hclk          1 for ERROR
``ahb_irq``                out    1       hclk          interrupt, level, active high
``scan_en``                in     1                     scan shift enable
``scan_in``                in     10                    chain inputs
``scan_out``               out    10                    chain outputs
=========================  =====  ======  ============  ==========================================

The timing budgets outside the block are given in the following table.

=============================  ===============================================
Ports                          Budget outside the block
=============================  ===============================================
``stkS_*``                     valid from 40 ps to 290 ps after ``clk_stkS``
                               at the pin
``egress_data``,               305 ps output delay
``egress_valid``
``egress_ready``               270 ps input delay
``ctx_open``, ``ctx_valid``    340 ps input delay
``ctx_idle``,                  half a core period, from registers
``ctx_advance_*``
``ahb_*``                      1.25 ns input and output delay
Resets                         half a period of their clock
``scan_*``, shift mode         2.0 ns input and output delay
=============================  ===============================================

3 Partition ports
=================

The ports of ``stack_channel`` are listed in the following table. Every output
on ``clk_core`` is driven from a register.

=====================  =====  ======  ==========  ==============================================
Name                   Dir    Width   Clock       Meaning
=====================  =====  ======  ==========  ==============================================
``clk_stk``            in     1                   stack read-return clock
``rst_stk_n``          in     1       clk_stk     stack-domain reset
``stk_data``           in     128     clk_stk     beat data
``stk_check``          in     16      clk_stk     two Hsiao check bytes
``stk_header``         in     16      clk_stk     descriptor or CRC half
``stk_valid``          in     1       clk_stk     beat present
``clk_core``           in     1                   core clock
``rst_core_n``         in     1       clk_core    core reset
``cell_valid``         out    1       clk_core    cell bus transfer present
``cell_last``          out    1       clk_core    second transfer of a cell
``cell_payload``       out    288     clk_core    transfer payload
``stage_full``         out    8       clk_core    a staged cell waits for each bank
``pull_valid``         in     1       clk_core    pull request
``pull_bank``          in     3       clk_core    bank whose oldest staged cell is pulled
``ctx_opened``         in     32      clk_core    one-cycle pulse per context at its open
``ctx_closed``         in     32      clk_core    one-cycle pulse per context at its close
``ctx_gap_expired``    out    32      clk_core    gap timer of each context expired
``cfg_gap_timeout``    in     16      clk_core    gap timeout in core cycles
``evt_sec_corrected``  out    1       clk_core    pulse, a beat had one or two corrected halves
``evt_ded_error``      out    1       clk_core    pulse, a cell dropped for a double-bit error
``evt_crc_error``      out    1       clk_core    pulse, a cell dropped for its CRC
``evt_stale_drop``     out    1       clk_core    pulse, a cell dropped as stale
``evt_seq_gap``        out    1       clk_core    pulse, a cell passed ahead of its ``sseq``
``evt_overflow_drop``  out    1       clk_core    pulse, a cell dropped at the buffer's write
``evt_realign``        out    1       clk_core    pulse, a one-beat slip was requested
``evt_fill_level``     out    7       clk_core    buffer occupancy in beats, 0 to 64
``scan_en``            in     1                   scan shift enable
``scan_in``            in     2                   chain inputs, 0 stack domain, 1 core domain
``scan_out``           out    2                   chain outputs
=====================  =====  ======  ==========  ==============================================

At ``WINDOW_BANKS`` = 4, ``stage_full`` is 4 bits and ``pull_bank`` 2 bits.
The boundary timing budgets are given in the Reorder Buffer Specification,
section 7.7.

4 Stack return port
===================

The port has no ready signal. A beat is taken at every edge of ``clk_stkS``
that samples ``stkS_valid`` high, unless the port is in reset. Four beats make
one cell, and the first valid beat after a reset is beat 0. The block checks
and counts each cell by the following rules:

* A cell whose beat 0 finds fewer than four free buffer entries is dropped
  whole and counted in ``OVERFLOW_DROP``. The free entries are counted from
  the pointers of the cycle before, so a cell can be dropped although a read
  in the last cycle made room.
* A beat with at least one corrected half counts once in ``SEC_CORRECTED``.
  A flipped check bit counts as corrected.
* A cell with a double-bit error in any beat is dropped and counted in
  ``DED_ERROR``, not in ``CRC_ERROR``, and its corrected beats still count in
  ``SEC_CORRECTED``. It leaves the run of CRC failures unchanged.
* A cell that fails its CRC is dropped and counted in ``CRC_ERROR``.
* A cell of another epoch, or behind its expected ``sseq``, is dropped and
  counted in ``STALE_DROP``.
* A cell ahead of its expected ``sseq`` passes and counts in ``SEQ_GAP``.
* After four consecutive CRC failures the framing slips one beat, which
  counts in ``REALIGN``. A cell that passes its CRC ends the run. The first
  valid beat after the slip reaches the stack side and the beat after it
  carry the same index.

The sequence rules are given in the Reorder Buffer Specification, section 4.3.
``HIGH_WATER`` holds the largest ``evt_fill_level`` since it was cleared.

5 Context port
==============

5.1 Open and close
------------------

The scheduler presents the whole set of open contexts on ``ctx_open`` with
``ctx_valid`` high. At edge ``E`` the input register samples them. At ``E+1``
the context table compares the sample with the previous one and acts on each
bit that changed, as given in the following table. Bits that did not change
have no effect. The previous sample is 0 after a core reset.

===========  ===============  ===============================================
Bit          Context state    Outcome at ``E+1``
===========  ===============  ===============================================
rises        idle             opens, ``ctx_idle[c]`` falls
rises        draining         ignored, counted as an open error
falls        open             starts to drain
falls        draining, idle   no effect
===========  ===============  ===============================================

An open sets the head to 0, clears the context's window and increments its
epoch. The first open after a core reset gives epoch 1. A context whose reopen
was ignored needs its bit to fall and rise again once ``ctx_idle[c]`` is high.

The context table acts at ``E+1`` and pulses ``ctx_opened[c]`` or
``ctx_closed[c]`` to the partitions from that edge. Each partition registers
the pulse at ``E+2``. An open updates the partition's epoch and expected
``sseq`` at ``E+3``, so a cell whose sequence check completes at ``E+4`` or
later is judged against the new epoch, and an earlier one against the old. An
open or a close restarts the partition's gap timer at ``E+4``.

A draining context becomes idle when it has no presence bit set, all four
partitions report its gap timer expired, and each partition's
``ctx_gap_expired[c]`` has been sampled low at least once since the close. The
samples at ``E+1``, ``E+2`` and ``E+3`` are ignored, because they can show the
timers as they were before the close. ``ctx_idle[c]`` rises at the edge after
the one that samples the last of the four expired bits high. With an empty
window and no cell on its way, ``ctx_idle[c]`` rises at edge ``E`` +
``GAP_TIMEOUT`` + 7 for a close sampled at ``E``. ``ctx_idle[c]`` rises in the
same cycle as the last ``ctx_advance_valid`` of the drained open at the
earliest, never before it. No loss is counted for a drain. The outcome for a
cell that arrives as the drain ends is given in section 7.

5.2 Head advance
----------------

Every advance of a head, by a release or by a skip, is reported on
``ctx_advance_valid`` and ``ctx_advance_context`` for one cycle, one edge
after the grant. Advances appear in grant order, at most one per cycle. The
port has no ready signal. The scheduler's rules for outstanding cells, reopening
and resets are given in the Reorder Buffer Integration Notes, section 6.

6 Cell bus and pull protocol
============================

A cell crosses from a partition to the top in two transfers on consecutive
cycles, as given in the following table.

==========  ==============  =============  ========================================
Transfer    ``cell_valid``  ``cell_last``  ``cell_payload[287:0]``
==========  ==============  =============  ========================================
First       1               0              ``{descriptor[31:0], data[255:0]}``
Second      1               1              ``{32'b0, data[511:256]}``
==========  ==============  =============  ========================================

The handshake for one cell into bank ``b`` runs as given in the following
table, with no contention. Edge ``S`` is the one at which the cell enters a
staging register. The six edges from ``S`` to the bank write are the top's
part of the latency budget.

======  ===================================================  ==========================================
Edge    Partition                                            Top
======  ===================================================  ==========================================
S       staging register loaded, ``stage_full[b]``
        rises
S+1                                                          ``pull_valid`` = 1 and ``pull_bank`` = b
                                                             loaded, a data slot and a landing entry
                                                             of bank b taken
S+2     pull sampled, ``stage_full[b]`` falls unless
        another cell for bank b waits
S+3     first transfer loaded, ``cell_valid`` rises
S+4     second transfer loaded, the cell's staging           first transfer in the cell bus register
        register may take a new cell
S+5     ``cell_valid`` falls unless another pull was         first transfer held in the data slot,
        sampled at S+4                                       descriptor in the landing entry
S+6                                                          window check on the second transfer, bank
                                                             write straight from the bus, data slot
                                                             returned (the next pull that can take it
                                                             is loaded at S+8)
S+7                                                          header write at the earliest
S+8                                                          cell made present, landing entry returned
S+9                                                          head ready, if the cell is at the head
======  ===================================================  ==========================================

Each partition has ``WINDOW_BANKS`` staging registers, and any of them can
hold a cell for any bank. The protocol keeps the following
rules:

* A leaving cell is loaded into the lowest-numbered free staging register
  before its check result is known, and it marks the register full only if
  it passes. A register is busy while it holds a checked cell and in the
  cycle after its pull.
* The partition stalls its next cell only while all its registers are busy,
  even if that cell is then dropped. A cell that waits for its bank does not
  hold up the cells behind it while a register is free.
* ``stage_full[b]`` is high while any staging register holds a checked cell
  for bank ``b``. After a pull of ``b`` it stays high when another cell for
  ``b`` waits.
* A pull of bank ``b`` takes the oldest waiting cell for ``b``, in the order
  in which the cells entered staging.
* The top pulls a partition at most at every second edge. A partition's
  transfers can then follow each other without a gap, at 0.5 cells a cycle.
* The top pulls bank ``b`` only at an edge that samples ``stage_full[b]``
  high. Pulls of one partition are at least two edges apart, so that sample
  already shows the effect of the previous pull.
* ``pull_valid`` is high for one cycle per pull.
* The partition ignores a pull of a bank for which no cell waits, and a pull
  sampled at the edge right after one that it took. ``stage_full`` is then
  unchanged.

7 Window and release
====================

A cell that passes the window check is written into its slot and becomes
present. The check needs the context open or draining, the cell's epoch equal
to the context's, and ``(cseq - head) mod 64`` from 0 to 15. A cell that fails
is dropped and counted in ``WINDOW_DROP_COUNT``. The check is made again
against the current state when both writes are done, and a cell that fails
then is not made present and is counted in the same way. The window mapping
is given in the Reorder Buffer Specification, section 5.3.

Cells of one context leave the egress port in ``cseq`` order. Each present
head is released once. An empty head is skipped, and counted in
``LOSS_COUNT``, when a later slot of its window is present, all four
partitions report the context's gap timer expired and ``CTRL.SKIP_ENABLE`` is
set. Releases and skips of different contexts take turns in increasing context
number, from the one after the last grant, wrapping from 31 to 0, so a ready
context is served within 32 grants.
``RELEASE_COUNT`` counts releases.

A late head cell can complete its writes in the cycle in which its context is
granted the skip of that head, or in the cycle after. Such a cell is not made
present and is never released. It is counted in ``WINDOW_DROP_COUNT``, and the
skip in ``LOSS_COUNT``.

No cell is made present in a context that is idle, or that goes idle at the
edge that would set the cell's presence bit. A draining context goes idle at
that edge when it meets the conditions of section 5.1 with no presence bit
set. A cell that passed the check made when both writes are done, but meets
either case, is not made present and is counted in ``WINDOW_DROP_COUNT``. A late cell at the end of a drain is
therefore either released while the context drains or dropped and counted
once, and an idle context never advances.

8 Egress port
=============

A transfer happens at every edge that samples both ``egress_valid`` and
``egress_ready`` high. While ``egress_valid`` is high and ``egress_ready`` is
low, ``egress_data`` holds, and ``egress_valid`` never falls without a
transfer. The cell layout is given in the Reorder Buffer Specification,
section 3.5.

With ``egress_ready`` held high and heads ready, one cell leaves per cycle.
A head cell reaches the pin within 7 core edges of becoming ready. After
``egress_ready`` has been low, the first transfer happens at the first edge
that samples it high, and cells then continue one per cycle without a gap
while heads are ready.

9 Register file
===============

9.1 Access
----------

The slave takes an address phase at every ``hclk`` edge that samples
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high. Only word accesses at
word addresses are served. The responses are given in the following table.

========================================  ===================================
Access                                    Response
========================================  ===================================
ID register, read or write                OKAY, no wait state
Core-side register, read                  OKAY, data phase of 4 ``hclk``
                                          cycles, up to 6 with the phase of
                                          the clocks
Core-side register, write                 OKAY, data phase of 5 ``hclk``
                                          cycles, up to 7 with the phase of
                                          the clocks
Core-side register, address phase         OKAY, up to 3 ``hclk`` cycles more
sampled at the edge that ends another     than above
core-side access's data phase or at one
of the next 3 ``hclk`` edges
Core-side register while the core         ERROR
reset is seen in ``hclk``
``ahb_hsize`` other than 2,               ERROR
``ahb_haddr[1:0]`` not 0,
or unmapped
IDLE or BUSY transfer                     OKAY, no wait state
========================================  ===================================

An ERROR response takes two cycles, ``ahb_hreadyout`` low and then high, with
``ahb_hresp`` high in both. ``ahb_hrdata`` is valid in the last cycle of an
OKAY read, and every unused bit of a register reads 0. At other times it holds
the last read data, and it is 0 after ``ahb_hresetn``. A write to ``ID``,
``CTX_OPEN`` or ``CTX_IDLE`` is ignored and answered OKAY. A write to ``CTX_OPEN`` or ``CTX_IDLE`` still crosses to the
core side, so it takes the time of a core-side write and gets ERROR during a
core reset. A core-side register is read, or written, at the core edge that
serves the handshake, and a written value takes effect from that edge.

``ahb_irq`` is high while any bit of ``INT_STATUS & INT_MASK`` is set. It is
synchronized into ``hclk`` and follows the core side within 3 ``hclk`` cycles.

9.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses.
The access types are ``ro`` read-only, ``rw`` read and write, ``w1c`` write one
to clear, and ``wc`` any write clears the register.

==============  ========================  ======  =======  ==============  =================================
Offset          Register                  Bits    Access   Reset           Meaning
==============  ========================  ======  =======  ==============  =================================
0x000           ``ID``                    31:0    ro       0x524F4208      0x524F4200 | ``WINDOW_BANKS``,
                                                                           in ``hclk``
0x004           ``CTRL``                  0       rw       1               ``RELEASE_ENABLE``
                                          1       rw       1               ``SKIP_ENABLE``
0x008           ``GAP_TIMEOUT``           15:0    rw       0x1000          gap timeout in core cycles
0x010           ``INT_STATUS``            7:0     w1c      0               event bits, below
0x014           ``INT_MASK``              7:0     rw       0               enable for each event bit
0x020           ``LOSS_COUNT``            15:0    wc       0               heads skipped
0x024           ``WINDOW_DROP_COUNT``     15:0    wc       0               cells dropped at the window
0x028           ``OPEN_ERROR_COUNT``      15:0    wc       0               reopens of draining contexts
0x02C           ``RELEASE_COUNT``         31:0    wc       0               cells released, wrapping
0x030           ``CTX_OPEN``              31:0    ro       0               contexts open or draining
0x034           ``CTX_IDLE``              31:0    ro       0xFFFFFFFF      contexts idle
0x100 + 0x20S   ``SEC_CORRECTED``         15:0    wc       0               beats corrected, stack S
0x104 + 0x20S   ``DED_ERROR``             15:0    wc       0               cells, double-bit error
0x108 + 0x20S   ``CRC_ERROR``             15:0    wc       0               cells, CRC failure
0x10C + 0x20S   ``STALE_DROP``            15:0    wc       0               cells, stale
0x110 + 0x20S   ``SEQ_GAP``               15:0    wc       0               cells ahead of ``sseq``
0x114 + 0x20S   ``OVERFLOW_DROP``         15:0    wc       0               cells, buffer overflow
0x118 + 0x20S   ``HIGH_WATER``            6:0     wc       0               largest fill level in beats
0x11C + 0x20S   ``REALIGN``               15:0    wc       0               one-beat slips
==============  ========================  ======  =======  ==============  =================================

Every other offset from 0x000 to 0xFFC is unmapped. The 16-bit counters
saturate at 0xFFFF. A counter adds every event, several in one cycle included.
The register file registers every event and fill level on entry, so an event
reaches its counter and ``INT_STATUS`` one core cycle after it appears at the
register file's ports. Where a write and an event meet in one core cycle, the
cycle is the one in which the event reaches the counter.

Window drops and open errors reach the register file one a cycle. The window
drops of one cycle (a failed check on the second transfer, a failed check at
retire and a refused cell in each bank, and two late heads) are summed a
cycle ahead of a pending count of 8 bits. Every
rising bit on a draining context is an open error, several in one sample
included, and the open errors are registered, summed and added to a pending
count of 16 bits. Each pending count sends one event a cycle and saturates
at its largest value. A burst of ``n`` events therefore reaches
``WINDOW_DROP_COUNT`` or ``OPEN_ERROR_COUNT`` over ``n`` cycles, and a read
during the burst can return part of it.

A write to ``HIGH_WATER`` loads it with the current fill level, and from
then on it follows every higher level. After a core reset it shows the
current fill level at once. ``SEC_CORRECTED`` counts beats with at least one
corrected half, a flipped check bit included.

The bits of ``INT_STATUS`` and ``INT_MASK`` are given in the following table.
A bit of ``INT_STATUS`` is set by its event from any stack.

=====  ==========================================
Bit    Event
=====  ==========================================
0      overflow drop
1      double-bit error
2      CRC error
3      loss (skip)
4      window drop
5      open error
6      realign
7      stale drop
=====  ==========================================

``CTRL.RELEASE_ENABLE`` low stops releases, while cells are still written and
skips go on. ``CTRL.SKIP_ENABLE`` low stops skips, so a context whose head is
lost then keeps its cells until the bit is set again.
The rule for setting ``GAP_TIMEOUT`` is given in the Reorder Buffer Integration
Notes, section 6.

10 Resets
=========

10.1 Each reset alone
---------------------

Each reset may be asserted and released at any time and in any order relative
to the others. A reset of one domain alone has the effect given below.

``rst_stkS_n`` clears partition S's return port and the write side of its
elastic buffer. Through the synchronized copy it also clears the read side
and the assembler, so every beat in the buffer and any partial cell are
discarded without a count. Cells past the assembler, the sequence state, the
gap timers, the top and every counter keep their state. A drop event in
flight through the synchronizer may go uncounted. The discarded cells later
appear as sequence gaps and, unless sent again, as losses.

``rst_core_n`` clears every core-domain register in the partitions and at the
top. Every context becomes idle, and the windows, heads, epochs, sequence
state, gap timers, staging and landing registers, credits, egress pipeline and
egress queue are cleared. ``CTRL``, ``GAP_TIMEOUT`` and ``INT_MASK`` return to
their reset values, and every counter and ``INT_STATUS`` to 0. Through the
synchronized copies it also clears the write side of every elastic buffer and
the ``hclk`` end of every crossing. The ``ID`` register keeps answering.

``ahb_hresetn`` clears the AHB slave and the ``hclk`` end of every crossing,
and through its synchronized copy the core end. A core-side access in flight
is abandoned, and a write in flight may or may not take effect. The core-side
registers, the counters and all traffic keep their state.

10.2 Ports during and after a reset
-----------------------------------

No port accepts a transfer while the logic behind it is in reset. The core
reset passes a two-flop synchronizer at the top before it reaches any core
register. Let ``F`` be the first ``clk_core`` edge that samples ``rst_core_n``
low, and ``R`` the first that samples it high again. The top's core logic is
held in reset at the edges from ``F+1`` to ``R+1``, and the partitions and the
register file's core end, which register the reset once more, from ``F+2`` to
``R+2``. What each port does while each reset is low is given in the following
table. The ``rst_core_n`` column holds from ``F+1``.

========================  ======================  =======================  ======================
Port                      ``rst_stkS_n`` low      ``rst_core_n`` low       ``ahb_hresetn`` low
========================  ======================  =======================  ======================
``stkS_*``                beats ignored           beats ignored or         normal
                                                  discarded
``ctx_valid``             normal                  ignored                  normal
``ctx_idle``              normal                  all 1                    normal
``ctx_advance_valid``     normal                  0                        normal
``egress_valid``          normal                  0                        normal
AHB, ``ID``               normal                  OKAY                     ``ahb_hreadyout`` 1,
                                                                           OKAY, nothing started
AHB, other registers      normal                  ERROR                    as above
``ahb_irq``               normal                  0 within 3 cycles        0
========================  ======================  =======================  ======================

The first transfers after each reset ends are handled as given in the
following table. Each reset ends at the first edge of its own clock that
samples it high, which for the core reset is ``R``.

==================  ==================================================================
Reset               First transfer after the reset ends
==================  ==================================================================
``rst_stkS_n``      A beat sampled at that edge is taken as beat 0.
``rst_core_n``      A ``ctx_valid`` sampled at ``R+2`` or later is taken, and one
                    sampled at ``R`` or ``R+1`` is ignored. Stack beats at the
                    ``stkS_*`` pins are taken from the second or third ``clk_stkS``
                    edge after ``R+3``, as given below. A core-side AHB access whose
                    address phase is sampled at one of the first 3 ``hclk`` edges
                    after ``R+2`` may still get ERROR, and a later one completes
                    normally.
``ahb_hresetn``     An address phase sampled at that edge is taken and completes
                    normally, a core-side access included.
==================  ==================================================================

The partitions leave reset at ``R+3``, and the stack side of each partition
learns of it through a two-flop synchronizer on ``clk_stkS``. Counted at the
``stkS_*`` pins, a beat sampled at the first ``clk_stkS`` edge after ``R+3`` is
still ignored, and a cell with such a beat, or an earlier one, is lost without
a count, its later beats included. The first beat taken is the one sampled at
the second edge after ``R+3``, and the buffer writes it at the third. Where the
first edge follows ``R+3`` too closely for the synchronizer to capture the
release, the beat at the second edge is ignored as well and the first beat
taken is the one at the third edge. The ``reset_core`` run of the testbench
checks both of the first two edges on every stack.

Beats sampled up to 3 stack cycles after ``rst_core_n`` falls may be written
into the buffer, but they are discarded with it. A core-side AHB access that is
waiting when the core reset reaches ``hclk`` ends with ERROR.

10.3 Minimum lengths
--------------------

Each reset must be held low for at least the length given in the following
table. The reasons are given in the Reorder Buffer Specification, section 2.2.

=================  ===============================
Reset              Minimum length
=================  ===============================
``rst_stkS_n``     16 ``clk_stkS`` cycles
``rst_core_n``     2 us
``ahb_hresetn``    8 ``hclk`` cycles
=================  ===============================

11 Where requests meet
======================

The outcome wherever two requests meet on one address or resource is given in
the following table. Where the order is free, the testbench must accept
either order.

==============================================  ===========================================================
Requests                                        Outcome
==============================================  ===========================================================
Release read and landing write, one bank,       The read goes first. The write waits and loses no data.
one edge
Release read and header write, one header       The read goes first. The header write waits in its queue,
macro, one edge                                 whose order is kept.
Landing or header write on the bank and row     The write waits until the read has been made, two edges
of a release granted but not yet read           after the grant.
Two partitions with a cell for one bank         At most one pull of a bank every second cycle. The
                                                partition whose elastic buffer is fuller, in steps
                                                of 16 beats, goes first, and round-robin decides
                                                between equals. The order of the writes is free.
Two staged cells for one bank in one            The pull takes the older cell. ``stage_full[b]``
partition                                       stays high until the second is pulled.
Staged cell whose bank is not pulled            The cell waits in its staging register, and later
                                                cells for other banks pass it while a register is
                                                free.
Header writes from two banks for one macro      Both enter the queue, which writes one per cycle. Their
                                                order is free.
Rising bit on a draining context                Ignored and counted in ``OPEN_ERROR_COUNT``. The context
                                                keeps draining and does not open when idle.
Rising bits on several draining contexts in     Each bit is counted once in ``OPEN_ERROR_COUNT``.
one sample
Rising bit in the cycle a drain completes       Judged against the state before the edge. The bit is
                                                taken if ``ctx_idle[c]`` is high in the cycle after the
                                                one in which it is presented, and is an open error
                                                otherwise. After an open error the bit must fall and
                                                rise again once ``ctx_idle[c]`` is high.
Falling bit on a draining or idle context       No effect.
Close sampled before the open's pulses have     The context drains. It goes idle only after every
restarted the gap timers                        partition has reported the timer low at least once
                                                after ``E+3`` of the close and then expired again.
Cell checked in its partition at or before      Judged against the old epoch, so a cell of the new
``E+3`` of its context's open                   open is dropped as stale and counted in
                                                ``STALE_DROP``.
Cell for an idle context                        Dropped at the window check and counted in
                                                ``WINDOW_DROP_COUNT``. Its data slot and landing
                                                entry return.
Cell of an old epoch                            Dropped as stale at the partition and counted in
                                                ``STALE_DROP``. If the epoch changed after the
                                                partition's check, dropped at the window check and
                                                counted in ``WINDOW_DROP_COUNT``.
Cell behind the head (offset 48 to 63) or       Dropped at the window check and counted in
beyond the window (offset 16 to 47)             ``WINDOW_DROP_COUNT``.
Release and skip ready in one cycle             One grant per cycle, in round-robin order over the
                                                contexts.
Cell for a draining context                     Written and released as for an open context. It restarts
                                                its partition's gap timer, so the drain waits for it.
Cell for a slot already skipped                 Behind the head, so dropped at the window check.
Late head's writes done as its context is       The cell is not made present and is not released. The
granted the skip of that head slot, in the      skip counts in ``LOSS_COUNT`` and the cell in
same cycle or the cycle after                   ``WINDOW_DROP_COUNT``.
Cell that passes its check at retire as its     Made present and released, unless the context is
context's drain ends                            idle or goes idle at the edge that would set the
                                                presence bit. Such a cell is not made present and
                                                is counted once in ``WINDOW_DROP_COUNT``. The
                                                context never advances after ``ctx_idle[c]``
                                                rises.
Cell for a slot that is already present         Arises only outside the protocol, from two
                                                stacks with one ``cseq``. The later cell is
                                                written over the stored one and no drop is
                                                counted.
Two stacks with one ``cseq`` of one epoch       Outside the protocol. Only that context's cells are
                                                affected, until it is reopened.
Counter write and increment, one core cycle     The clear goes first, and the counter reads 1. The
                                                cycle is the one in which the event reaches the
                                                counter, as section 9.2 defines.
Counter read and increment, one core cycle      The read returns the old or the new value.
``INT_STATUS`` write and event on one bit,      The bit stays set.
one core cycle
``HIGH_WATER`` write                            The register is loaded with the current fill level.
``GAP_TIMEOUT`` write while timers run          The partitions compare against the new value from the
                                                second core edge after the write. A timer already past
                                                it expires then.
Write to ``CTX_OPEN`` or ``CTX_IDLE``           Ignored. It crosses to the core side, so it gets
                                                ERROR while the core reset is seen in ``hclk``.
``egress_ready`` low during a burst             ``egress_data`` holds. Grants stop when the 9 credits are
                                                used, cells keep being written, and no cell is lost.
``CTRL.RELEASE_ENABLE`` cleared with grants      Cells already granted still leave the port. Skips and
in flight                                       drains go on.
``pull_valid`` for a bank with no staged cell   Ignored by the partition. ``stage_full`` is unchanged.
``pull_valid`` sampled at the edge after a      Ignored by the partition.
pull that the partition took
Beat 0 with fewer than four free entries        The whole cell is dropped and counted.
==============================================  ===========================================================
