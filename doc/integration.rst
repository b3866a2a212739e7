.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=================================
Reorder Buffer Integration Notes
=================================

1 Description
=============

The reorder buffer is delivered as one hard block, ``reorder_buffer``, with
its four ``stack_channel`` partitions inside. Its outline is 463.968 x
235.440 um (run top-24), and each partition's is 103.518 x 63.450 um (run
sc-09). The block sits with its south edge against the four stack PHYs, one
partition under each. The ports themselves are specified in the Reorder
Buffer Interface Specification.

The block is signed off: runs sc-10 and top-28, one ``make signoff`` run
from a clean checkout at commit 90bf2b9, ended ``SIGNOFF PASS`` at both
levels. Every figure below names the run whose layout it comes
from. Runs top-24, top-27 and top-28 share one placement and one set of
signal routes; top-27 and top-28 add the supply straps over the partitions.

2 Hand-off views
================

``make DESIGN=LEVEL handoff`` writes the views of one level into
``build/LEVEL/handoff``, and ``make signoff`` writes them for both levels.
None of them is committed. The views of each level are given in the
following table, with ``LEVEL`` standing for ``reorder_buffer`` or
``stack_channel``.

=======================  ==========================  =========================================
View                     File                        Use
=======================  ==========================  =========================================
Routed database          ``LEVEL.odb``               ECOs and reports in the router
GDS                      ``LEVEL.gds``               chip assembly. The top's holds the
                                                     partitions' layout. The SRAM and
                                                     register-file cells are empty, because
                                                     the platform has no layout for them.
LEF abstract             ``LEVEL.lef``               placement and routing at the level above
Liberty                  ``LEVEL.SS.lib``,           timing at the level above, one corner a
                         ``LEVEL.TT.lib``,           file, with the clock tree paths
                         ``LEVEL.FF.lib``
Netlist                  ``LEVEL.v``                 the final layout's Verilog, without taps
                                                     and fillers. The top's instantiates
                                                     ``stack_channel``.
SPEF                     ``LEVEL.SS.spef``,          parasitics of the level's own nets
                         ``LEVEL.TT.spef``,
                         ``LEVEL.FF.spef``
Constraints              ``LEVEL.func.sdc``,         the ``func`` and ``shift`` modes, as
                         ``LEVEL.shift.sdc``         applied to the routed layout
Checksums                ``SHA256SUMS``              the files above
=======================  ==========================  =========================================

The LEF and Liberty files are first written into ``build/LEVEL/final``,
beside the layout, where the top's flow reads the partition's. The abstract
closes every layer that the level uses over its whole area,
except that the top's keep-out stays open on M1 to M5. The Liberty files are
written one corner to a session, from the functional constraints without
port drivers, so that the level above adds its own drivers. The platform has
one set of extraction rules, so the three SPEF files hold the same
extraction. The constraints are written by the timer after the routed level
is read, with propagated clocks and each port budget referenced to a named
register, so they source no helper. Each file is read back from the netlist
in a fresh session of the router's timer, which must give the same slack as
the session that wrote it, and in the open timer (``sta``) at SS and at FF
alone, which must read it without a warning. The views of both levels were written from the layouts of runs
sc-09 and top-24, and the top's ``func`` file gives setup +3.8 ps at SS and
hold +8.0 ps at FF, as the flow does.

3 Pins
======

The pins lie on the edges given in the following table. North and south
pins are on M5, west pins on M4, with exact positions in each LEF.

====================  ======  ======================================================
Level                 Edge    Pins
====================  ======  ======================================================
``reorder_buffer``    south   each stack's port under its partition (``stkS_*``,
                              ``clk_stkS``, ``rst_stkS_n``), and ``scan_in`` and
                              ``scan_out`` 0 to 7 (668 pins)
``reorder_buffer``    north   ``egress_*``, ``clk_core`` and ``rst_core_n`` (580 pins)
``reorder_buffer``    west    ``ctx_*``, AHB-Lite, ``hclk``, ``scan_en``, and
                              ``scan_in`` and ``scan_out`` 8 and 9 (165 pins)
``stack_channel``     south   ``stk_*``, ``clk_stk`` and ``rst_stk_n`` (163 pins)
``stack_channel``     north   every other pin (435 pins)
====================  ======  ======================================================

4 Clocks
========

The chip provides the six clocks in the following table. They need no phase
relation to each other. In the shift mode every clock runs at 100 MHz from
its own pin and ``scan_en`` is high.

=================  ===========================  =============  ===================================
Pin                Source                       Frequency      Position (run top-24)
=================  ===========================  =============  ===================================
``clk_core``       core PLL                     1.475 GHz      north edge, x = 232.0 um
``clk_stk0`` to    read-return clock of PHY S   1.2 GHz,       south edge, x = 60.4, 174.9, 289.4
``clk_stk3``                                    +/-300 ppm     and 403.8 um, beside the PHY's data
``hclk``           fabric                       400 MHz        west edge, y = 80.7 um
=================  ===========================  =============  ===================================

The insertion delay from each pin to its registers is given in the following
table. It is the latest arrival at a register, partitions included, from the
top's clock report of run top-24 (routed, extracted parasitics). The limits
are 650 ps for ``clk_core`` and 380 ps for each stack clock. The top's
Liberty files give each clock pin's latency as clock tree paths.

=================  ==========  ==========  ==========  ==========
Pin                SS          SS skew     FF          FF skew
=================  ==========  ==========  ==========  ==========
``clk_core``       439.0 ps    74.2 ps     261.7 ps    48.1 ps
``clk_stk0`` to    102.8 to    31.1 ps     69.7 to     27.0 ps
``clk_stk3``       103.2 ps                69.9 ps
``hclk``           104.9 ps    5.0 ps      59.0 ps     1.6 ps
=================  ==========  ==========  ==========  ==========

At the partition's own pins (run sc-09, from its views) the registers are
clocked 134.6 to 167.1 ps after ``clk_core`` and 54.9 to 73.4 ps after
``clk_stk`` at SS, and 81.6 to 104.8 ps and 34.1 to 48.9 ps at FF.

5 Resets
========

The chip provides one reset per domain, as given in the following table.
Each reset is active low and must be asserted and released synchronously to
its own clock. The block synchronizes each one into the other domains that
need it, so the resets may come in any order, and each may be applied alone.

=================  ===========  ================  ===========================================
Pin                Clock        Minimum length    Condition
=================  ===========  ================  ===========================================
``rst_stkS_n``     clk_stkS     16 stack cycles   Apply while stack S returns nothing.
                                (13.3 ns)
``rst_core_n``     clk_core     2 us              The scheduler makes no request while it
                                (2,950 cycles)    is low and restarts its open counts
                                                  when it ends.
``ahb_hresetn``    hclk         8 hclk cycles     Core-side registers keep their values.
                                (20 ns)
=================  ===========  ================  ===========================================

The core reset passes two flops at the top, and one more in each partition
and in the register file's core end. A ``ctx_valid`` is therefore taken from
the third ``clk_core`` edge that samples ``rst_core_n`` high. The partitions
leave reset at the fourth, and the stack side sees this through a two-flop
synchronizer. At the ``stkS_*`` pins the first beat taken is the one sampled
at the second ``clk_stkS`` edge after the fourth core edge, or at the third
when the first stack edge follows that core edge too closely for the
synchronizer. A cell with an earlier beat is lost without a count. A beat
sampled at the first edge after a stack reset is taken as beat 0. A stack
reset while the PHY is part way through a cell misframes the next cells, which
the block recovers from by realignment with a few counted CRC errors. The
effect of each reset at the ports is specified in the Reorder Buffer Interface
Specification, section 10.

6 Scheduler rules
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
* When every outstanding cell of a context is lost, no later slot is present
  and the head is never skipped. The scheduler then closes the context and
  reopens it once ``ctx_idle[c]`` is high.
* It closes a context only after its last request. It reopens a context only
  once its ``ctx_idle`` bit is high, by raising the bit after it has been
  lowered for the close. A bit raised while the context drains is an open
  error, and it is not taken when the drain ends, so the scheduler must lower
  it and raise it again once ``ctx_idle`` is high.
* It accepts ``ctx_advance_valid`` in every cycle.
* It bounds its latency from a request to the cell's last beat at the stack
  port below 1.9 us, with 100 ns of skew between stacks included. Its latency
  from a request to the cell's first beat at the stack port is at least 5 ns.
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
pin to the window write is under 300 ns. A cell waits in staging for the other
cells in flight for its bank, which the Reorder Buffer Specification, section
6.3, bounds at about 300 core cycles (203 ns), and the elastic buffer and
the pipeline add under 100 cycles (68 ns) while the partition does not stall.
While every staging register of its partition waits, a cell also waits in its
elastic buffer. The worst latency from the last beat to the window write that
the testbench's write latency probe measured is 162 ns (239 core cycles), in
bench run split, seed 2, at 4 banks, commit 82323af. That gives::

    GAP_TIMEOUT > 1.475 x (T + 300)    with T in ns

At the bound of 1.9 us this is 3,245 cycles, so the reset value of 4,096
(2.78 us) covers every scheduler within the rules. A lower value lets a live
cell's slot be skipped as a loss. A higher value slows loss detection and
lengthens every drain, which lasts at least ``GAP_TIMEOUT`` cycles. The largest value is
65,535 cycles (44.4 us).

7 Stack PHYs
============

The PHYs are abutted on the south edge. Partition S lies under PHY S, with
S = 0 at the west. Each port's 163 pins are spread over the partition's
width on M5, with ``clk_stkS`` near its middle. The PHY launches data with
its clock, valid from 40 ps to 290 ps after the clock edge at the pin. The
port has no ready signal. The block absorbs +/-300 ppm on each stack and
100 ns of skew between stacks.

8 Egress and register ports
===========================

The egress port leaves on the north edge, above the keep-out column, with an
output delay of 305 ps and 270 ps of input delay on ``egress_ready``. The
context port and the AHB-Lite port are on the west edge. ``ahb_irq`` is a
level on ``hclk``.

9 Keep-out
==========

The block reserves a 30 x 30 um site for the chip's thermal diode and process
monitor, from (170.640, 161.595) to (200.640, 191.595) um from the block's
origin (run top-24). It holds no cells, and M1 to M5 are empty over it, as
the LEF shows. The block routes M6 and M7 signals and its M8 and M9 power
straps across it. The layers on which the chip connects the diode and
monitor must be agreed before the top is routed again.

10 Power
========

The power pins of the block are ``VDD`` and ``VSS`` straps on M9, 1.6 um
wide, running south to north over the core (y = 2.151 to 233.4 um). One strap of each rail
lies under each column of the chip's bump array of 50 um pitch, as given in
the following table (run top-24). M8 straps under the bump rows and every
10 um between them carry the current across, but are no pins. Over each
partition M8 straps stand every 5 um and are 2 um wide, and an M7 pair runs
along the partition's center line (runs top-27 and top-28).

======  =======  ================================================
Rail    Straps   Strap left edges (um)
======  =======  ================================================
VDD     9        25.0, 75.0, ... 425.0, at 50 um pitch
VSS     9        21.8, 71.8, ... 421.8, at 50 um pitch
======  =======  ================================================

Inside the block each partition's supply pins are M6 straps (14 for VDD and
15 for VSS, 0.288 um wide at 4.32 um pitch), which the top joins through M7.
Static IR drop is held to 3% of the supply per rail, measured from these
pins, as 0.6% in the partitions and 2.4% at the top. The partition measured
0.42% (run sc-10). The top measured 2.08% on VDD and 1.76% on VSS (run top-28), worst at partition 3's supply
pins. The chip's own drop to the pins is outside that budget. The macros are budgeted at
56.8 mW in all, and the cell power comes from the activity of the workload
run.

11 Scan
=======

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

12 Basis of the figures
=======================

Timing figures are read at SS (0.63 V, 100 C) and FF with 5% on-chip
variation and parasitics extracted from the routed layout. The SRAM and
register-file macros have a typical view only, which is used at every corner
with a 10% derate, so every SS and FF figure on a path through a macro is an
estimate. The SPEF files come from the platform's single set of extraction
rules, so they do not vary with the corner. The hand-off views were written
from existing layouts, as stated above, and not from a new ``make signoff``
run.
