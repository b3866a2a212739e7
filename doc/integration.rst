.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=================================
Reorder Buffer Integration Notes
=================================

1 Description
=============

The reorder buffer is delivered as one hard block, ``reorder_buffer``, with
its four ``stack_channel`` partitions inside. Its outline from the estimates
is about 515 x 257 um, and the outline from the first synthesis replaces it.
The block sits with its south edge against the four stack PHYs, one partition
under each. The ports themselves are specified in the Reorder Buffer
Interface Specification.

2 Clocks
========

The chip provides the six clocks in the following table. They need no phase
relation to each other.

=================  ===========================  =============  ===================================
Pin                Source                       Frequency      Notes
=================  ===========================  =============  ===================================
``clk_core``       core PLL                     1.475 GHz      enters at the middle of the north
                                                               edge, 650 ps insertion to the
                                                               registers
``clk_stk0`` to    read-return clock of PHY S   1.2 GHz,       beside that PHY's data on the south
``clk_stk3``                                    +/-300 ppm     edge, 380 ps insertion
``hclk``           fabric                       400 MHz        west edge
=================  ===========================  =============  ===================================

In the shift mode every clock runs at 100 MHz from its own pin and
``scan_en`` is high.

3 Resets
========

The chip provides one reset per domain, as given in the following table. Each
reset is active low and must be asserted and released synchronously to its
own clock. The block synchronizes each one into the other domains that need
it, so the resets may come in any order.

=================  ===========  ===============  ===========================================
Pin                Clock        Minimum length   Notes
=================  ===========  ===============  ===========================================
``rst_stkS_n``     clk_stkS     16 stack cycles  Apply while stack S returns nothing.
``rst_core_n``     clk_core     2 us             See the scheduler's rules below.
``ahb_hresetn``    hclk         8 hclk cycles    Core-side registers keep their values.
=================  ===========  ===============  ===========================================

A stack reset while the PHY is part way through a cell misframes the next
cells. The block recovers by realignment and counts a few CRC errors.

4 Scheduler rules
=================

The dequeue scheduler must keep the following rules, because the block cannot
check them:

* It numbers the cells of each context with ``cseq`` from 0 at the open,
  modulo 64, and with ``sseq`` per stack from 0 at the open, modulo 256. It
  sends each ``cseq`` to one stack once.
* It issues the requests of each context in ``cseq`` order. The skip rule
  takes an empty head with a later cell present and every gap timer expired
  as lost, which is true only if no earlier ``cseq`` is issued after a later
  one.
* It issues the first request of an open no earlier than the cycle in which
  it presents that open on ``ctx_open`` with ``ctx_valid`` high. The
  partitions take up the new epoch 3 edges after the block samples
  ``ctx_valid``, and a cell needs at least 2 stack and 7 core edges from the
  pin to the sequence check, so every cell of the open is then checked
  against the new epoch.
* It stamps each cell with the epoch, the number of opens of that context
  since the last core reset, modulo 4, so the first open gives 1.
* It keeps at most 16 ``cseq`` of a context outstanding. A ``cseq`` is
  outstanding from its request until ``ctx_advance_valid`` reports the advance
  of that context's head past it.
* It closes a context only after its last request. It reopens a context only
  once its ``ctx_idle`` bit is high, by raising the bit after it has been
  lowered for the close. A bit raised while the context drains is an open
  error, and it is not taken when the drain ends, so the scheduler must lower
  it and raise it again once ``ctx_idle`` is high.
* It accepts ``ctx_advance_valid`` in every cycle.
* It bounds its latency from a request to the cell's last beat at the stack
  port below 1.9 us, with 100 ns of skew between stacks included.
* It makes no request while ``rst_core_n`` is low, holds the core reset for at
  least 2 us, and restarts its open counts when the reset ends.
* It sets ``GAP_TIMEOUT`` by the rule below before it opens a context.

``GAP_TIMEOUT`` is counted in core cycles of 0.678 ns. It must cover the
whole latency from a request to the cell's window write, and not only to the
sequence check, because a cell that has passed the check can still be on its
way when its slot is skipped or its context goes idle. Let ``T`` be the
scheduler's worst latency from a request to the cell's last beat at the port,
with the 100 ns of skew between stacks included. That is the latency that the
core reset rule bounds below 1.9 us. The block's own worst latency from the
pin to the window write is under 150 ns, about 80 ns to the sequence check
with a full elastic buffer and the worst stall, and under 100 cycles (68 ns)
from there to the write. That gives::

    GAP_TIMEOUT > 1.475 x (T + 150)    with T in ns

At the bound of 1.9 us this is 3,024 cycles, so the reset value of 4,096
(2.78 us) covers every scheduler within the rules. A lower value lets a live
cell's slot be skipped as a loss. A higher value slows loss detection and
lengthens every drain, which lasts at least ``GAP_TIMEOUT`` cycles. The largest value is
65,535 cycles (44.4 us).

5 Stack PHYs
============

The PHYs are abutted on the south edge. Partition S lies under PHY S, with
S = 0 at the west. Each port's 163 pins are spread over the partition's
112 um on M5, with ``clk_stkS`` in the middle. Their exact positions are in the
block's LEF. The PHY launches data with its clock, valid from 40 ps to 290 ps
after the clock edge at the pin. The port has no ready signal. The block
absorbs +/-300 ppm on each stack and 100 ns of skew between stacks.

6 Egress and register ports
===========================

The egress port leaves on the north edge, above the keep-out column, with an
output delay of 305 ps and 270 ps of input delay on ``egress_ready``. The
context port and the AHB-Lite port are on the west edge. ``ahb_irq`` is a level
on ``hclk``.

7 Keep-out
==========

The block reserves a 30 x 30 um site for the chip's thermal diode and process
monitor, with its south-west corner at (191.0, 177.75) um from the block's
origin on the estimated outline. It holds no cells, and M1 to M5 are empty
over it. The block routes M6 and M7 signals and its M8 and M9 power straps
across it. The layers on which the chip connects the diode and monitor must
be agreed before the top is routed.

8 Power
=======

The power pins are ``VDD`` and ``VSS`` straps on M9, placed under the chip's
bump array of 50 um pitch. Static IR drop within the block is held to 3% per
rail, measured from these pins, 1.0% in the partitions and 2.0% at the top.
The chip's own drop to the pins is outside that budget. The macros are
budgeted at 56.8 mW in all. The cell power comes from the activity of the
workload run.

9 Scan
======

The block has ten scan chains, one per clock domain in each partition and at
the top. ``scan_en`` goes to the SE pin of every clock gate. The chains are
given in the following table.

=========  ================================================
Chain      Domain
=========  ================================================
0, 2, 4,   ``clk_stk0`` to ``clk_stk3``, partitions 0 to 3
6
1, 3, 5,   ``clk_core``, partitions 0 to 3
7
8          ``clk_core``, top
9          ``hclk``, top
=========  ================================================

The stitched lengths are given in the Reorder Buffer Specification,
section 9.

10 Hand-off views
=================

The block is handed over with the views in the following table. The Makefile
builds them all from a clean checkout. Figures that rest on the macros'
typical-only timing views are estimates.

=================  ============================================================
View               Contents
=================  ============================================================
GDS                the top with the partitions and macros merged
LEF                abstract of the top, pins and blockages included
Liberty            timing model of the top for each mode, at the slow corner
                   and at the fast corner for hold
Netlist            Verilog of the top and the partitions
SPEF               parasitics of the top and of each partition
SDC                constraints for the ``func`` and ``shift`` modes
=================  ============================================================
