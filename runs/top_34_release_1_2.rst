.. ============================================================================
.. top_34_release_1_2.rst : release 1.2, new layouts of both levels
.. ============================================================================

==========================================================
Runs sc-12 and top-34 to top-39: release 1.2
==========================================================

Release 1.2 mends three faults of release 1.1 in the RTL and lays out both
levels again from synthesis.

Faults and mends
================

The bench gained five runs that fail on release 1.1's RTL (commit
7a9e2e1, seed 1) and pass on release 1.2's at both bank counts.

=====================  ========================================  ====================================
Run                    Release 1.1, seed 1                       Release 1.2, seed 1
=====================  ========================================  ====================================
``bank_burst``         133 of 512 cells lost at 8 banks, 178     0 lost, worst fill 19 beats (8),
                       at 4, ``HIGH_WATER`` 61                   17 beats (4)
``stop_go``            5 of 89,158 lost at 8 banks, 3,324 of     0 lost at both bank counts
                       66,717 at 4
``random_banks``       205 of 3,980 lost at 4 banks              0 lost at both bank counts
``open_errors``        ``OPEN_ERROR_COUNT`` 6, 10, 14, 34 where  every count as expected
                       8, 16, 32, 64 are due
``drain_race``         7 of 112 trials lose the cell without a   0 lost, 0 advances of an idle
                       count, 3 advance after ``ctx_idle``       context
=====================  ========================================  ====================================

Overflow. A bank took two cells per eight-cycle credit loop, and a cell
whose bank's staging register was busy stalled its partition back to the
buffer read. Each partition's staging registers now take a cell of any bank
(one register a bank, the oldest cell of a bank pulled first), so a partition
stalls only when all of them wait, and the window keeps 16 landing entries,
four a bank at 4 banks. A first version with four entries a bank at 8 banks
(run top-34) grew the top by 9,600 flops and congested it.

Open errors. A pending bit a context lost a second error of the same
context. The errors are now registered, summed and sent one a cycle from a
16-bit pending count, and the window drop merge keeps an 8-bit count.

Drain end. A cell checked at retire is made present one cycle later, while
the drain ended on the presence bits alone. The release arbiter now makes
no cell present in a context that is idle or goes idle at the next edge, by
the context table's own idle condition, and counts such a cell as a window
drop. A first version held the retire check off for an ending cycle; its
path from the partitions' expired bits missed by 150 ps at placement and
was replaced.

Layout
======

The following table lists the runs. Slack is at SS in the router's timer,
placement with ideal clocks, hold at FF, overflow in gcell edges over the
derated capacity at global route.

======  ==========  ==========  ===========  =====  ========  ==========================================
Run     Stage       WNS (ps)    TNS (ns)     Hold   Overflow  Layout
======  ==========  ==========  ===========  =====  ========  ==========================================
sc-12   final       +14.6       0            +8.0   0         partition, 103.518 x 63.720 um, b85af42
top-34  global rte  -328.2      -176.3       -12.3  2,426     four entries a bank, a85368a with the
                                                              open-error and header changes uncommitted
top-35  placement   -210.9      -94.2        -      -         two entries, partition 65.07 um tall,
                    to -285.1                                 c9c47a4, 3d4bd4a and 3e9034a
top-36  placement   see below                                 release 1.0's top with 1.2's partition views
top-37  final       +1.7        0            +8.1   101       53e144e and 9568a87, band 68.13 um, die
                                                              110,855 um2 over its limit
top-38  global rte  -178.1      -20.6        -28.1  378       b85af42, band 67.32 um, die 109,338 um2
top-38  final       -71.0       -12.8        +8.2   -         b85af42, route repair ended at -71.0
top-39  global rte  -127.1      -6.3         -4.7   145       c275464, port band 4.05 um, band 67.59 um
top-39  final       -13.5       -0.055       +8.1   -         c275464, router clean, die 109,338 um2
======  ==========  ==========  ===========  =====  ========  ==========================================

Run top-34 reached global routing with 177,473 cells. Hold repair after the
tree stopped at its buffer limit (28,352 buffers, 15,861 endpoints, most of
them scan inputs), and 2,426 gcell edges overflowed around the landing
logic. Two entries a bank at 8 banks, four at 4, passed every overflow run,
so the window was held at 16 entries in all.

Runs top-35 placed with the first timing-driven repair adding 4,850 um2
(+32%), against 1,680 um2 for release 1.0's top. The staging logic had made
the partition 1.62 um taller, which took the same height from the top's
crossbar band. Run top-36 placed release 1.0's top (commit f791eff) with
the new partition's views, one change at a time:

==========================================================  ==========  ==============
Partition views                                             WNS (ps)    Repair area
==========================================================  ==========  ==============
release 1.0's                                               -24.8       +11.3%
release 1.2's, pins placed afresh, 65.07 um tall             -218.3      +32.5%
release 1.2's LEF with release 1.0's pins, 65.07 um tall    -177.0      +32.8%
release 1.2's Liberty alone                                 +1.7        +11.5%
release 1.2's LEF, height set back to 63.45 um              -24.9       +11.3%
release 1.2's LEF, top core one 2.16 um step taller          -11.2       +11.1%
==========================================================  ==========  ==============

The height, not the pins, was the cause. The partition's pins keep release
1.0's positions anyway (``flow/stack_channel/pins.tcl``), so the top's buses
meet them where its placement was closed. The top's least band was raised
(``band_height_min``), and run top-37 closed at the final stage, but its die
of 110,855 um2 broke the top's limit of 109,500 um2, and the partition's
6,736 um2 broke its limit of 6,600 um2.

The partition's outline is now held within its die area (103.518 x 63.720
um, 6,596 um2), so its floorplan starts at 63.57% against the 62% target
(``signoff/pending``). The top's outline came back to 464.4 x 235.44 um
(109,338 um2) with a band of 67.32 um in run top-38. Its global route
overflowed 378 gcell edges, detailed routing needed every round it had,
and the routed repair ended at -71.0 ps. The worst paths run from the bank
macros' read data to their read-data registers, placed up to 460 ps of wire
away.

A trial with a core aspect of 1.95 (454.5 x 233.3 um, band 69.48 um)
placed at -73.5 ps and routed globally at -123.0 ps and -66.8 ns with 703
edges over, and was stopped. Run top-39 gives the band one of the eight
rows of the stack port band under the partitions (``port_band`` 4.05 um),
which brings it back to release 1.0's 67.59 um within the same outline.
Global routing then read -127.1 ps with 145 edges over, the routed repair
ended at -13.5 ps and -54.6 ps in all, and the router left no violation.
The timing ECO stage took 9 hold buffers out and gained nothing more. The
five failing paths in the final report are listed below.

======  =================================================  ================================================
Slack   From                                               To
======  =================================================  ================================================
-13.5   ``g_bus[3].u_register.bus_payload[257]``           ``g_bus[3].u_check.pass``
-6.8    ``g_bus[3].u_register.bus_last``                   ``g_bank[6].u_bank.g_entry[1].u_lower_gate``
-6.6    ``g_bus[2].u_register.bus_payload[259]``           ``g_bus[2].u_check.pass``
-5.8    ``u_egress_buffer.count[1]``                       ``u_egress_buffer.egress_data[340]``
-4.2    ``g_bus[3].u_register.bus_valid``                  ``g_bank[6].u_bank.g_entry[0].u_lower_gate``
======  =================================================  ================================================

On the worst path the check flop's clock arrives 79 ps before the bus
register's (328.7 against 407.9 ps), so useful skew at those leaves is the
likely mend. It was not tried.

Sign-off
========

Runs sc-12 and top-39 were built in a clean clone of commit b85af42 by
``make signoff THREADS=8 SIGNOFF_JOBS=10`` and carried on, after the bench
list and the top's floorplan changed, at commits 4a31a85 and c275464 in the
same clone. The partition's layout did not change between them, and its
whole sign-off run was made again at 4a31a85 with ``hazards`` in its bench.
The top's whole run took 80 minutes at ``-j 12``.

The partition's run ended ``SIGNOFF PASS`` (28 checks, ``reports/
stack_channel_signoff.txt``), and the top's ``SIGNOFF FAIL``, 27 passed,
``slack`` and ``clocks`` failed (``reports/reorder_buffer_signoff.txt``)::

    FAIL  slack        35 of 36 items passed, 2140 s
            fail setup/func/SS: -0.011837 ns (at least 0), g_bus[3].u_register.bus_payload[261]$_DFF_P_/QN
            to g_bank[6].u_bank.g_entry[1].u_lower_gate.u_icg/ENA; 7 of 56065 endpoints miss, by 0.03756 ns in all
    FAIL  clocks       13 of 16 items passed, 3744 s
            fail port_skew/func/SS/clk_core: 0.051372 ns (at most 0.033895), u_egress_buffer.egress_data[343]$_DFFE_PP_/CLK
            at 0.4185, mean 0.3671; 68 of 660 port registers over

The port skew fails at every corner (41.5 ps at TT, 35.9 ps at FF), on the
egress register's clock leaves. The project's scripts on the top pass but for
the route check (setup at SS -13.6 ps, 7 endpoints) and flat timing (setup at
SS -20.0 ps with the partitions' own paths, hold +8.1 ps at FF). On the
partition every script passes but for the layout check's start utilization.

The following table compares the sign-off figures.

=========================  ==============  ==============  ==============
Figure                     top-33 (1.1)    top-39 (1.2)    sc-12 (1.2)
=========================  ==============  ==============  ==============
Setup, func, SS            +3.0 ps         -11.8 ps        +19.7 ps
Hold, worst corner         +5.4 ps         +4.3 ps         +6.7 ps
Port skew, clk_core, SS    passed          51.4 ps         passed
Static IR drop             invalid         1.84%           0.42%
Die area                   109,237 um2     109,338 um2     6,596 um2
Mutants, all / control     93.3% / 100%    93.3% / 95.0%   93.3% / 100%
Lines / branches           99.8% / 99.1%   99.8% / 99.1%   100% / 98.4%
Router violations          0               0               0
=========================  ==============  ==============  ==============

The top's mutant check passed its thresholds with a new control survivor,
104 (``context_table.sv`` line 123, the core reset inverted into the reset
of ``armed``), which was not analysed. The partition's new survivor 15
(``bank_has_one`` of staging register 3) is caught by the ``aligned`` run
of commit ac3a322, which came after both sign-off runs.

Not done: the useful-skew ECO for the seven late endpoints, a tree or ECO
mend for the egress registers' port skew, and a clean-clone ``make
signoff`` at one commit from start to end.
