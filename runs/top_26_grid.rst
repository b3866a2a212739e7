.. ============================================================================
.. top_26_grid.rst : the top's supply straps over the partitions
.. ============================================================================

=====================================================================
Runs top-26 and top-27: supply straps over the partitions
=====================================================================

Run top-24's whole sign-off run read a static drop of 3.52% on VDD and 3.49%
on VSS at partition 2's supply pins, against the specification's share of
2.4% for the top. Each partition's 32.5 mW of its own sign-off run stood on
its pins for the first time.

Cause
=====

The current map of that run (``ir/VDD.current.csv``) was read around
partition 2. Sign-off's analysis takes a block's current in at the middle of
each of its 15 M6 supply pins. The current then ran 3.3 um along each M6 pin
to the nearest M7 strap, and from there along M8 to the M9 columns, 9.5 um
on the near side. The lines below are from that file.

::

    M8,276.3130,26.4270,M8,285.7820,26.2680,4.811e-03
    M6,286.0160,64.6240,M6,289.3590,64.6240,3.315e-03
    M7,286.0160,64.6240,M7,286.0160,65.0200,3.753e-03

An estimate from the layers' sheet resistance puts about 9 mV of the 24.6 mV
on the M6 pins and about 15 mV on M8. M8 carried it because the
core's M8 pairs stand every 10 um and start only at the first bump row,
22.6 um up, so the lower third of each partition had no M8 over it. Only 38
top nets cross the partitions on M7 (run top-24's DEF), so the grid over
them is not bound by signal tracks.

Runs
====

Run top-26 put the change into the grid stage (``pdn.tcl``, working tree of
commit 111311e): M8 pairs every 5 um from the south core edge over the whole
die and a grid of each partition's own with a wide M7 pair astride its
center line. The routability-driven placement then differed from top-24's,
global routing read -186.5 ps and -129.2 ns, the hold repair there reached
its buffer limit, and after routing and both ECO stages setup stood at
-85.9 ps and -101.3 ns. The run was stopped. A second trial with only the
partitions' M8 changed at the grid stage (no M7 change) also moved 30,625 of
108,431 cells at placement, while the unchanged grid gave top-24's placement
cell for cell. So any grid change before placement rolls the layout again.

Run top-27 adds the straps after routing instead, as a stage of its own
(``flow/reorder_buffer/grid_eco.tcl``, commit 8e833c0) between the timing
ECO and the final stage, on top-25's routed database. Over each partition
and its halo it continues the core's M8 pattern to the south edge, widens
every M8 strap to the layer's 2 um limit away from its partner, and draws a
1.6 um strap of alternating rail in the middle of each gap, with the core
grid's own vias. Where no strap of a rail stands within 0.8 um of a
partition's center line, an M7 pair is put astride it (partitions 0, 1 and
2; partition 3 has the core's straps at 0.0 and 0.7 um). No signal net
crossed a new strap, so none was routed again, and the router's check found
no violation.

Results
=======

The following table compares run top-24's whole sign-off run with run
top-27 (``signoff run --only ir,electrical,slack`` in a clone, with the
partition run sc-09 beside it). That run ended ``SIGNOFF FAIL`` only on the
pending row of the IR drop, which the clone still held while nothing failed
under it; the row was taken out for the clean-checkout run.

==============================  ==================  ==================
Figure                          top-24              top-27
==============================  ==================  ==================
Static drop, VDD                3.52%               2.08% (partition 3)
Static drop, VSS                3.49%               1.76%
Setup, func, SS                 +3.2 ps             +3.2 ps
Hold, func, worst corner        +5.4 ps (FF)        +5.4 ps (FF)
Electrical items                10 pins over        13 of 13 passed
Flow, setup SS / hold FF        +3.78 / +8.01 ps    +3.78 / +8.01 ps
==============================  ==================  ==================

Setup and hold slack equal top-24's to the femtosecond, so the worst paths
are top-24's: setup at SS from
``g_bus[3].u_register.bus_payload[261]`` to the clock gate of
``g_bank[7].u_bank.g_entry[0]``, and hold at FF from
``u_egress_buffer.g_entry[7].store[206]`` to ``g_entry[4].store[206]``. The
new straps lie over the partitions, away from both. The worst drop is now at
partition 3, whose center is 22 um from the nearest VDD column, so its M8
run is the longest.

The clean-checkout run of ``make signoff`` rebuilt the same layout (global
route and final slack equal to top-24's and top-27's) and is recorded in
``signoff_01.rst``.
