.. ============================================================================
.. top_06_congestion.rst : top placement density and global route overflow
.. ============================================================================

=====================================================================
Runs top-06 to top-10: global route of the top and what spread it out
=====================================================================

The first global route of the top on the placement of run top-05 (commit
f40560a, place density 0.62) left 58,495 tracks over the derated capacity
after 15 congestion iterations, 29% of the die above what detailed routing
can fill, and clk_core at -725.6 ps on the detoured wires. The congestion map
showed horizontal overflow in columns at 100 to 135 um and 280 to 365 um,
over banks 2, 4 and 5 and through the band under them. Over a bank only M6
runs horizontally, since the macros block M1 to M4.

The cells filled only 31% of the room that the macros leave (16,584 um2 in
53,361 um2), and at a target density of 0.62 the placer packed them into the
die's middle. Every bank's landing registers and read registers sat between
x = 105 and 330 um, for example bank 0's landing registers at a median of
x = 159 um while bank 0 stands at 2 to 35 um, so each bank's 544 write wires
and 512 read wires crossed the other banks over M6. The following table
lists the placements that were judged at global route (SS, functional
constraints, 50 congestion iterations, all with the RTL of commit f40560a).

==========  ==========================  ==========  ==============  =============
Run         Placement                   Place WNS   Over derated    Short of real
==========  ==========================  ==========  ==============  =============
top-06      density 0.62 (top-05)       +27.2 ps    58,495 tracks   2,208 edges
top-07      density 0.45                +3.9 ps     25,180 tracks   25 edges
top-08      0.45, registers anchored    +3.9 ps     108,231 tracks  3,706 edges
top-09      density 0.38                -26.9 ps    23,739 tracks   82 edges
top-10      uniform density             -129.7 ps   16,495 tracks   26 edges
==========  ==========================  ==========  ==============  =============

Run top-08 placed each bank's read registers in the channel beside its pins,
its landing registers in the band under it and each cell-bus register over
its partition, fixed through global placement. Wire length grew (M3 use from
48% to 54%) and overflow quadrupled, because the four buses then had to reach
every bank's landing registers, so the idea was dropped. A uniform density
routed best but lost 130 ps on the release heads' fan-out to the bus checks.
A density of 0.45 was kept. At a route adjustment of 0.05 in place of 0.2,
global routing of the density-0.45 placement left 221 gcell edges over the
derated capacity and none short of real tracks (uniform: 41), so the flow
now routes the top with that adjustment. These runs were made with scratch
copies of the placement script, outside the make driver.

Not kept: a move of the egress CRC into the second mux stage (commit
c097f29, reverted in 07ce592). It was meant to take the read registers'
paths into the first stage's per-chunk CRC (-165 ps at global route) off
the die-crossing wires, but the 512-input CRC trees then pulled the two
group registers together, placement found 2,928 long wires and 10,764
failing endpoints before repair, and global routing failed.

Run top-11 set only the 4,096 read registers at the height of their macro
pins, three columns into each bank's channel, held through global
placement. The routed top of run top-12 had missed setup by 256 ps from a
macro output to its read register, because the register sat beside the mux
that it feeds, 100 um and more away on an unbuffered wire. With the
registers at the macros, placement reached -22.1 ps, but at global route
the register to first-level CRC paths read -548.1 ps, and 2,610 tracks were
over the derated capacity, so the change was not kept. The read path needs
its two long segments, macro to register and register to mux, shortened
together, which is an RTL matter.
