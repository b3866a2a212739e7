.. ============================================================================
.. gray_buses.rst : delay and bit skew of the Gray pointer buses
.. ============================================================================

=========================
Gray pointer buses
=========================

Each stack channel partition has two Gray pointer buses of 7 bits in its
elastic buffer: the write pointer, launched on ``clk_stk`` and captured by
two-flop synchronizers on ``clk_core``, and the read pointer the other way.
The top's own logic has no Gray bus. Its register file crosses between
``hclk`` and ``clk_core`` through single-bit synchronizers and a held
request and acknowledge. The report therefore covers eight buses in the
block, two in each partition copy.

1 Method
========

The reports were made with the following commands on the routed layouts,
with parasitics extracted by the final stage, at SS and FF, one corner a
session::

    make DESIGN=stack_channel gray-report
    make DESIGN=reorder_buffer gray-report

The partition is read alone. The top is read from its final netlist with the
four partition copies linked flat, under the top's functional constraints
and each copy's own crossing bounds, so its buses are timed under the top's
clock trees. The delay of a bit runs from the pointer flop's clock pin to
the first synchronizer stage, without clock latency, as the per-bus
``set_max_delay -ignore_clock_latency`` bounds it. Its slack is taken
against that 600 ps bound, less the first stage's setup time. The arrival of
a bit is the launch clock's latency plus the delay less the capture clock's
latency, and the skew of a bus is the spread of its bits' arrivals. Every
synchronizer group of more than one bit must belong to a listed bus, or the
report fails.

The layouts were those of runs sc-09 (partition, commit 79f3cf2) and top-24
(top, commit b863283, with the same partition layout). The partition was
rebuilt in a clean clone at commit f56e52d on 4 threads, and its final DEF
and netlist were byte for byte those of sc-09. The report scripts were those
of commit 993eb7f.

2 Results
=========

The figures of each bus are given in the following table. Each partition
copy at the top gives the same delay, slack and skew as the partition alone,
because the top's trees add the same latency to every bit of a bus.

=====================  ======  ===============  ==============  =============
Bus                    Corner  Worst delay      Worst slack     Skew
=====================  ======  ===============  ==============  =============
``write_pointer``      SS      160.0 ps         408.4 ps        6.1 ps
``read_pointer``       SS      181.8 ps         384.2 ps        8.1 ps
``write_pointer``      FF      73.9 ps          509.9 ps        3.3 ps
``read_pointer``       FF      84.3 ps          499.2 ps        3.7 ps
=====================  ======  ===============  ==============  =============

The worst figures of the block are 181.8 ps of delay against 600 ps and
8.1 ps of skew against 200 ps, both on the read pointer at SS, in every
copy. Both limits are met at both corners. The following lines are from the
top's SS report.

::

    u_channel0/read_pointer       7 bits, worst delay  181.8 ps, skew    8.1 ps (faster clock period 677.9 ps)
    all                        worst delay 181.8 ps (u_channel0/read_pointer), worst skew 8.1 ps (u_channel1/read_pointer)
    PASS gray_report SS: 8 buses within delay and skew limits, 31 s

3 Failing inputs
================

The report was run on three bad bus lists (``tests/checks/test_gray_report.py``)
and failed on each, as follows.

::

    FAIL gray_report SS: stale_pointer: no bits found for u_buffer_write.stale_pointer_gray*
    FAIL gray_report SS: write_pointer: pointer bits 0 1 2 3 4 5 6 and synchronizer bits 1 differ
    FAIL gray_report SS: u_buffer_write.g_read_sync[*].u_sync.first_stage: 7 synchronized bits that no listed bus covers whole

4 Not covered
=============

The bits of a bus are compared at the same derate, late at each corner. An
on-chip spread in which one bit's whole path, trees included, runs 5% late
and another's 5% early was not timed. It is bounded by a tenth of the read
pointer's launch latency, delay and capture latency at SS (about 43 ps), so
the skew would stay under 55 ps. The TT corner was not run. The first
stages' hold is not checked, because the crossing's hold checks are false
paths between unrelated clocks.
