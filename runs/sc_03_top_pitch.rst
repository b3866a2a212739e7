.. ============================================================================
.. sc_03_top_pitch.rst : partition outline set by the top's pitch
.. ============================================================================

===============================================
Run sc-03: partition outline at the top's pitch
===============================================

With a square partition of 82 um, four partitions and three 12 um channels
span 364 um, while the top at 62% and about 2:1 is some 451 um wide. The
partitions must sit one under each stack PHY along that edge, so the
partition core width was set to 100.5 um from the top's outline, and the
height follows from the partition's own area at 62%.

The first try failed at the floorplan, because the staging band (2,013 um2 of
scan flip-flops and multiplexers, 27.8 um deep at 72%) reached down to the
register files. The gap between the return-port band and the register files
was cut from 2.16 to 1.08 um and the staging band is packed at 76%.

The following table compares the two outlines (commit 82a3599).

==========================  ===========  ===========
Figure                      sc-02        sc-03
==========================  ===========  ===========
Die (um)                    81.9 x 79.9  103.5 x 63.5
Utilization at floorplan    62.6%        62.5%
Placed utilization          72.8%        72.5%
Placed WNS clk_core (ps)    +24.1        +31.5
Placed WNS clk_stk (ps)     +135.0       +158.6
Placed hold clk_core (ps)   not read     +2.8
Global route overflow       10           11, all with free tracks
==========================  ===========  ===========

Clocks are ideal at placement, so the hold figure is only an indication.
