.. ============================================================================
.. top_29_late_drop.rst : the late-drop count tried at the top
.. ============================================================================

============================================================
Runs top-29 to top-31: the late-drop count tried at the top
============================================================

The bench's ``skip_race`` run fails on the RTL of release 1.0. A late head
that passes its retire check in the cycle before its context's skip, or in
the cycle of the skip, is never made present and is not counted in
``WINDOW_DROP_COUNT``, where the Reorder Buffer Interface Specification,
section 7, counts a cell that fails its second check. At seed 1, 12 of 15
late heads were skipped and 7 counted.

Change
======

The release arbiter already holds both cases. A head retired in the cycle
before the skip is set in the skip's cycle and cleared with the head slot,
and one retired in the skip's cycle is blocked by ``set_allowed`` in the
cycle after. The change reports either as one event into the window drop
merge (``evt_late_drop``), which delays only the count. The bench's
``skip_race`` run then passed at seeds 1 to 8 and the eleven sign-off runs
at seed 1. The branch of these runs was not kept. The count stands in the
repository as release 1.1's ECO patch, ``eco/late_drop.patch``, which finds
both cases from registered state (run top-33, ``top_33_eco.rst``).

Runs
====

Each run rebuilt the top from synthesis with 8 threads on the unchanged
partition. The table gives the figures at the stage where each run was
stopped, against run top-28 (release 1.0) at the same stage.

=======  ========  =============  ========  ==========  ===========  =========  ===============
Run      Commit    Stage          WNS (ps)  TNS (ps)    Hold (ps)    Overflow   Cell area (um2)
=======  ========  =============  ========  ==========  ===========  =========  ===============
top-28   90bf2b9   placement      -24.8     -338.6      +38.0        -          -
top-29   838a62e   placement      -38.4     -3,588.3    +21.5        -          -
top-30   2db37e9   placement      -64.3     -11,731.1   +31.4        -          -
top-31   ff731a1   placement      -76.9     -10,303.9   +29.9        -          -
top-28   90bf2b9   global route   -143.1    -13,782.9   -36.3        233 edges  19,624
top-31   ff731a1   global route   -298.1    -55,977.6   -11.6        842 edges  20,567
=======  ========  =============  ========  ==========  ===========  =========  ===============

In top-29 the new event's flop was the worst endpoint (-38.4 ps): the bank
row compares, the head slot, the skip grant and the OR over 32 contexts
stood in one cycle, 12 gates. Top-30 gave each context's arrival and the
skip grant flops of their own. Its new worst paths were the egress
``egress_ready`` load enable (-64.3 ps, a path of release 1.0 too) and the
window drop merge, where the event went through a 17-input sum and the
saturating update in one cycle (-32.2 ps, 15 gates). Top-31 summed the
arrivals a cycle ahead. No path of the new logic was then among the late
endpoints, but the rest of the top had moved: the egress load enable at
-76.9 ps, the pull scheduler's credit from ``u_channel0/stage_full`` at
-63.5 ps and the cell bus checks at -38.9 ps. Global routing read
-298.1 ps, with 842 gcell edges over the derated capacity and 4.8% more cell
area than top-28. That is far from the -143.1 ps from which the ECO stages
closed top-28, so the run was stopped.

Result
======

The change itself closes at placement, but any RTL change rebuilds the top
from synthesis, and each of the three new netlists placed worse than release
1.0's on paths that the change does not touch. The top's closure holds for
the one placement of runs top-24 to top-28. The RTL of release 1.0 stays,
the ``skip_race`` run stays out of the sign-off list and in
``signoff/pending``, and the count is left for a functional ECO on the
routed top (run top-33). Not run: routing, the ECO
stages and sign-off of any of the three builds.
