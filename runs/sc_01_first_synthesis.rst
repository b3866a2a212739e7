.. ============================================================================
.. sc_01_first_synthesis.rst : partition first synthesis sets the outline
.. ============================================================================

==================================================
Run sc-01: first synthesis of the partition
==================================================

The first synthesis of the full partition RTL at SS (commit d70e4c1, four
threads) gave 17,147 cells, 6,884 flip-flops and 15 clock gates, against the
plan's estimate of 58,000 cells. The estimate had assumed a larger share of
logic per flip-flop than the RTL needs. The specification's planned size was
therefore corrected, and ``WINDOW_BANKS`` stays at 8, its largest accepted
value, because a smaller window removes function without bringing the count
nearer the estimate.

At 62% the core needs about 6,200 um2. At the estimate's aspect ratio the core
is 76.6 um wide, and the three register files with a tapped channel of at
least 14 um on each pin side do not fit in a row. The core width was made the
larger of the area's width and the macro row's.

The following table compares the estimate and the run.

============================  ===========  ==========
Figure                        Estimate     Run sc-01
============================  ===========  ==========
Cells                         58,000       17,147
Flip-flops                    not given    6,884
Outline (die, um)             112 x 117    81.9 x 79.9
Utilization at floorplan      62%          62.6%
============================  ===========  ==========

The outline was later changed again to the top's pitch (run sc-03).
