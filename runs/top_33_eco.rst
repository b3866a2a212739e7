.. ============================================================================
.. top_33_eco.rst : the late-drop count as a functional ECO
.. ============================================================================

======================================================
Run top-33: the late-drop count as a functional ECO
======================================================

Release 1.1 is release 1.0's routed top (run top-28) with the count of late
heads lost to a skip added by a functional ECO on the routed database.

Cause
=====

The bench's ``skip_race`` run fails on release 1.0's RTL. A late head cell
whose writes are done in the cycle in which its context is granted the skip
of that head, or in the cycle after, is never made present and is not
counted in ``WINDOW_DROP_COUNT``, where the Reorder Buffer Interface
Specification, section 7, counts a cell that fails its second check. At
seed 1, 12 of 15 late heads were skipped and 7 counted. Runs top-29 to
top-31 showed that the fix closes at placement, but that any RTL change
rebuilds the top from synthesis and places it 14 to 52 ps worse on paths
that the change does not touch (``top_29_late_drop.rst``). So the change
goes in on release 1.0's routed top.

Patch
=====

``eco/late_drop.patch`` finds both cases from registered state after the
skip, off the release loop:

* ``head_arrived`` holds each context's head-ready bit of the last cycle
  (32 flops, one flop load on each ready bit). With the skip grant
  register it gives the head lost in the cycle of the skip.
* ``passed_hit`` compares each bank's retire row with the slot that the
  granted sequence number names, in the cycle after the skip (8 flops), and
  ``passed_skip`` holds the skip and the context's active bit.
* ``evt_late_drop`` registers the two event bits, and the window drop
  merge sums the banks' drops (``arrived``, 5 flops) and the two bits
  (``extra_arrived``, 2 flops) a cycle ahead of its count.

A first version fed the two bits into an 18-input sum in the count's own
cycle, as in run top-29. Copied into the routed top it read -322.8 ps at
SS after repair: the count's sum and a 32-to-1 select of the active bits
stood in one cycle with the new cells placed between the banks. The
registered version above was the one taken. The bench's ``skip_race`` run
passes at seeds 1 to 8 on the patched RTL, and every run of the sign-off
list at seed 1.

Stages
======

The make variant ``FLOW_VARIANT=eco`` builds in ``build/reorder_buffer_eco``
from top-28's final database and its synthesized netlist (``eco/README.rst``).

``flow/lib/eco_cones.py`` compared the 25,258 registers, macro inputs and
output ports of the two synthesized netlists. 14,035 had cones of another
structure with the same function, and 105 endpoints had new or changed
logic: the 50 new registers' inputs and the 5 count bits. The new cones came
to 226 copied cells. 219 nets of the routed top already had a function that
a cone needed, on the same leaves, and were reused (13 of them through an
inverter). Functions were first matched on the start synthesis's netlist;
repair had rebuilt some of those cones under their old names, and the
equivalence proof failed. Matching on the routed netlist, with patterns
biased towards 0 and 1 so that wide AND and OR terms are not taken for
constants, gave an ECO that the proof accepts. One bank register is named
after a flop with enable by the new synthesis; the proof's copy of the
netlist takes that name.

The rounds below count against the database each round started from. Slack
is the router's timer at SS (setup) and FF (hold) on its own extraction.

=======  =====  =======  =======  =====  ========  =========  =========  ==========
Round    Added  Removed  Resized  Moved  Rerouted  Setup ps   Hold ps    Violations
=======  =====  =======  =======  =====  ========  =========  =========  ==========
place    654    38       0        0      -         -          -          -
route    0      0        0        0      1,068     -59.4      +8.0       0
repair   7      0        12       4      -         +0.3       +8.0       0
margin   0      0        0        0      -         not valid  not valid  0
final    -      -        -        -      -         +0.3       +8.0       0
=======  =====  =======  =======  =====  ========  =========  =========  ==========

The 654 added cells of the placement round are 214 copied cells and 26
that repair rebuilt from copied ones, the 50 registers, 50 scan link
buffers, 308 taps that keep new loads off routed nets (one buffer next to
each driver that the new logic reads) and 6 buffers of the repair on
estimated wires. The 4 moved cells of the repair round are new
cells: the start's cells were locked. The margin round repaired under a 1%
late derate and changed no cell; its slack columns read the timer after the
derate was lifted and are not used. Each stage took under two minutes with
8 threads (synthesis 16 s, placement 37 s, routing and repair 119 s, final
37 s).

Sign-off
========

``signoff run signoff/reorder_buffer_eco.toml -j 12 --record`` ran whole on
the ECO top built in this working tree (commit 79dc7b2 holds the same flow),
in 154 min. The lines below are from its report
(``reports/reorder_buffer_eco_signoff.txt``, cut at 110 characters).

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 382 s
    PASS  bench        20 of 20 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 1099 s
            note: survivor 5 (all): ../../var/cache/rob-build/reorder_buffer_eco/source/rtl/top/cell_bus_check.sv:
            note: survivor 8 (all): ../../var/cache/rob-build/reorder_buffer_eco/source/rtl/common/sync_cell.sv:17
    PASS  gatesim      24 of 24 items passed, 1374 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 607 s
    PASS  rtl          7 of 7 items passed, 1718 s
    PASS  structure    7 of 7 items passed, 142 s
    PASS  crossings    9 of 9 items passed, 2271 s
    PASS  frozen       8 of 8 items passed, 1334 s
            note: placement: frozen.except allows 38 changes
            note: clock_tree: frozen.except allows 50 changes
            note: logic: frozen.except allows 56 changes
    PASS  placement    4 of 4 items passed, 437 s
    PASS  macros       15 of 15 items passed, 4108 s
    PASS  grid         7 of 7 items passed, 2007 s
    PASS  routing      6 of 6 items passed, 9220 s
    N/A   antenna      the kit has no antenna rules
    PASS  power        8 of 8 items passed, 3199 s
    PASS  ir           2 of 2 items passed, 7505 s
    PASS  drc          3 of 3 items passed, 4364 s
    PASS  lvs          7 of 7 items passed, 7825 s
    PASS  corners      11 of 11 items passed, 4093 s
    PASS  parasitics   3 of 3 items passed, 4079 s
    PASS  slack        36 of 36 items passed, 4090 s
    PASS  clocks       16 of 16 items passed, 7308 s
    PASS  electrical   13 of 13 items passed, 4064 s
    PASS  sdc          27 of 27 items passed, 7310 s
    PASS  constrained  19 of 19 items passed, 7308 s
    PASS  exceptions   3 of 3 items passed, 7307 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    FAIL  levels       0 of 1 items passed, 0 s
            fail stack_channel: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       32 figures were written to runs/signoff.csv, not compared
    PASS  levels       1 of 1 items passed, 42 s

29 checks passed and ``levels`` failed: the run looks for the partition's
own sign-off run in the build's ``signoff`` folder, which this build did not
hold. With run sc-11's partition report copied there (the partition's GDS
and RTL are those of sc-11), ``signoff run ... --only levels`` passed in
42 s. For the same reason the power check counted each partition at its
Liberty power, not the 32.55 mW of its own run, so the ``ir`` figures of
this run (0.94% VDD, 1.03% VSS) leave the partitions' current out and do not
stand for the top. ``make signoff`` signs the partition off before the top
and has neither gap; it was not run for release 1.1.

The project's scripts on the ECO top all passed: ``flow-check`` (held to
the release top's floorplan report), ``route-check`` (24 items, no router
violation), ``clock-report`` at SS and FF, ``scan-shift`` (10 chains, 50,450
shift edges), ``gray-report`` (8 buses at SS and FF), ``flat-timing`` with
the four partitions (setup +0.3 ps SS, hold +7.5 ps FF in the router's
timer) and ``handoff``. A fresh-clone CI run at commit 79dc7b2 rebuilt the
release top and the ECO top with the same DEFs byte for byte (SHA-256
``28e7652d123416e7`` and ``dd831b54984dacaa``).

The following table compares the ECO top with release 1.0's top (top-28,
sign-off figures).

=========================  =================  ====================
Figure                     top-28 (1.0)       top-33 (1.1)
=========================  =================  ====================
Setup, func, SS            +3.2 ps            +3.0 ps
Hold, worst corner         +5.4 ps (FF)       +5.4 ps (FF)
Cells (placed, no fill)    126,616            127,239
Cell area                  19,427 um2         19,494 um2
Registers                  25,208             25,258
Router violations          0                  0
Top mutants, all/control   93.3% / 100%       93.3% / 100%
Bench runs                 19 (no skip_race)  20 (skip_race)
=========================  =================  ====================

The frozen figures against the start were 661 cells added, 38 removed, 0
resized, 0 moved and 2,699 nets rerouted. The goals bound them at 1% of the
top's 75,000 logic cells (750 added or resized), 0.1% (75) removed, no cell
of the start moved, and 3% of its 133,500 nets (4,000) rerouted: an ECO past
those sizes touches enough of the block that a rebuild is the cheaper thing
to verify.

Result
=======

The count is in: ``skip_race`` passes in sign-off's bench, and the ECO top
meets timing with release 1.0's margins. Release 1.1 is not signed off in
full, since its one whole run failed ``levels`` and measured the drop
without the partitions' power. What failed or went unchecked: the drop with
the partitions' power on the ECO top, and a ``make signoff`` run from a
clean checkout. The ``margin`` round of ``eco_route`` changes nothing and
could be dropped.
