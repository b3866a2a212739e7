.. ============================================================================
.. top_72_release_1_5.rst : release 1.5, pull order and the top's closure
.. ============================================================================

==========================================================
Runs sc-17 and top-72 to top-77: release 1.5
==========================================================

Release 1.5 changes the order in which a bank pulls staged cells from the
partitions and lays out the top again. The partition's RTL and flow are
unchanged, and its layout repeats release 1.4's exactly.

Fault and mend
==============

The pull scheduler picked among the partitions that held a cell for a bank by
plain round-robin. When one bank's cells were split unevenly over the stacks
with release running, the partition carrying most of them got one pull in
four of that bank while the others kept a cell for it waiting, and its
elastic buffer overflowed. On commit 7b8abd2 the bench run ``split`` drops 1
to 3 cells a round at 8 banks and 8 to 11 at 4 (seeds 1 to 4), and the new
run ``skew_refill`` (the rounds of ``stack_runs`` with one stack 85 to 100 ns
late and offered every refill first) drops 2 cells at seed 3 at 4 banks.

A first mend pulled first from partitions holding 32 beats or more (commit
14200c5). ``split`` then passed, but ``skew_refill`` still dropped a cell at
seed 3 at 4 banks: two partitions were both over 32 beats and shared the bank
round-robin while the third filled to 59 beats. A bank now pulls first from
the partition whose buffer is fullest, counted in steps of 16 beats, and
round-robin among equals (commit 82323af). The step is registered from the
fill level that each partition already sends for ``HIGH_WATER`` and is folded
into the pick's order from registers, so the late ``stage_full`` still passes
one AND-OR level. Steps of 1, 2, 4, 8, 16 and 32 beats were compared on
``split`` and ``skew_refill`` at seeds 1 to 6. Exact fullest-first (steps of
1 beat) dropped a cell in ``skew_refill`` at 4 banks, and steps of 8 and 16
beats gave the lowest worst fills.

=====================  ===========  ===========  ================  ================
Run, seeds 1 to 4      7b8abd2, 8   7b8abd2, 4   82323af, 8 banks  82323af, 4 banks
=====================  ===========  ===========  ================  ================
split, drops a round   1 to 3       8 to 11      0, worst fill 25  0, worst fill 52
skew_refill, drops     0            2 (seed 3)   0, worst fill 24  0, worst fill 37
=====================  ===========  ===========  ================  ================

Both runs are parts of ``hazards`` and of CI's 4-bank list. The write
latency probe's worst latency from the last beat to the window write rose to
161.6 ns (239 core cycles) in ``split`` at seed 2 at 4 banks, under the
staging wait of section 6.3 and the gap timeout rule's 300 ns.

Layout
======

Run top-72 is the top at commit 14200c5 with release 1.4's flow. The
router's timer read +7.8 ps setup and +9.5 ps hold, and sign-off's slack
check on it (``--only slack``) passed with +4.5 ps setup and +8.1 ps hold,
the worst path again from partition 0's ``stage_full[5]`` into the pull
scheduler. Flat timing read -1.8 ps on ``egress_data[154]``. Its reference
register, nearest the flat design's mean clock arrival, is a bank slot
register at 333.8 ps, against an egress pipeline register at 344.5 ps in the
top's own timing, and the egress register shares less of the tree with it
(9.6 ps of pessimism removed, against 20.0 ps). The egress outputs therefore
had 21 ps less in flat timing than in the top's own (-1.8 ps against
+19.2 ps).

The timing ECO's repair, the grid ECO's swaps to SLVT and the final
threshold recovery now time the egress outputs 30 ps tighter than the
constraints, and the ECO margins rose to 10 ps and 12 ps (commit b335fae).
Run top-73 tightened them by 60 ps from the clock tree on: 709 endpoints
missed setup before the routed repair and the final stage read -9.0 ps.
Run top-74 tightened them by 30 ps from the tree on: detailed routing ended
at -37.7 ps on partition 0's ``pull_bank[2]``, and it was stopped in the
routing ECO. From commit b335fae the tighter budget applies only from the
timing ECO on, so the earlier stages place and route as without it.

The following table lists the runs. Slack is at SS in the router's timer,
placement with ideal clocks; overflow is in gcell edges over the derated
capacity at global route.

======  ============================================  ==========  ==========  ==========  ========  ===========
Run     Change                                        Placement   After tree  Global rte  Overflow  Final
======  ============================================  ==========  ==========  ==========  ========  ===========
top-72  two classes at 32 beats, 14200c5              +18.8       -10.2       -67.4       62        +7.8
top-73  top-72, egress 60 ps tighter from the tree    not kept    not kept    not kept    -         -9.0
top-74  fullest first, egress 30 ps from the tree     -5.7        -15.8       -46.7       44        stopped
top-75  fullest first, b335fae                        -5.7        -2.7        -154.6      56        +11.9
top-77  top-75, die held to 109,500 um2, 4b2ee81      +0.4        -15.2       -53.9       106       -4.6
======  ============================================  ==========  ==========  ==========  ========  ===========

In top-75 one bank read path into the CRC stage read -154.6 ps at global
route. Detailed routing and its repair ended at +0.3 ps with one router
violation, which the routing ECO cleared, and the ECO stages ended at
+11.9 ps setup and +8.5 ps hold, 122,181 cells and an SLVT share of 24.0%.
Flat timing of top-75 passes the egress outputs with +6.3 ps and fails one
endpoint by 16.4 ps (below).

Top-75's die is 465.264 x 235.44 um = 109,542 um2, 42 um2 over the
specification's 109,500 um2: the pull order added 49 um2 of cells, and the
floorplan rounded the core width up by one partition grid step. The
floorplan now narrows the core while the die would exceed the limit (commit
4b2ee81), which restores release 1.4's outline of 109,440 um2. Run top-77
laid that outline out. It routed with no router violation but ended at
-4.6 ps setup on one endpoint, a bus register into bank 7's macro, and
+4.5 ps hold in the router's timer, so it was not signed off.

Sign-off
========

Runs sc-17 and top-76 are one ``make signoff`` in a clean clone of commit
b335fae with 8 threads and 8 sign-off jobs. Its layouts repeat sc-16's and
top-75's exactly (same slack at every stage, same pictures).

The partition's run (sc-17) ends ``SIGNOFF PASS`` with 28 checks: setup
+17.7 ps at SS, hold +7.3 ps at FF, static IR drop 0.41%, mutants 96.7% and
100%, 100% of lines and 98.4% of branches covered, die 6,540 um2
(``reports/stack_channel_signoff.txt``). Its bench includes ``split`` and
``skew_refill`` inside ``hazards``.

The top's run (top-76) had reported 16 of its checks when this record was
written. Lock, size, structure, design, equiv, rtl, bench, coverage,
crossings, placement, mutants, grid and power passed, and ``gatesim``
failed:

::

    FAIL  gatesim      23 of 24 items passed, 2968 s
            fail final/test=hazards: fails from seed1, seed2, seed3, ones: no
            verdict after 20 minutes

``hazards`` now also runs ``split`` and ``skew_refill``, about 54 us of
simulated time more, and the final netlist's gate-level run no longer ends
within the check's limit. The partition's gate-level run of the same bench
passed in sc-17. The mutant check passed, with one control mutant of the new
pick surviving (``rank[first] == rank[second]`` held at 1 in
``decoded_pick``), which no bench run exercises. The slack check had written
its setup report at SS in the func mode, whose worst path reads +11.7 ps,
the router's figure within 0.2 ps. The slack, IR, DRC and remaining checks
were still running, so the run's verdict, slack, IR
drop and port skew, and the project's scripts after it, were not recorded.
The die of 109,542 um2 lies over the goal of 109,500 um2 that the run's
goals check reads.

The equivalence tool proves the top's final netlist equal to its RTL in
25 s. CI at commit b335fae, in a fresh clone with an empty home folder,
took 4,063 s beside the sign-off run and passed 20 steps, among them the
top's flow, layout check, route check, clock report, equivalence proof and
own checks; flat timing failed as a listed miss (-16.4 ps).

Flat timing
===========

Flat timing of the routed top with the partitions' own netlists and wires
fails one endpoint at SS in the func mode:

::

    FAIL flat_timing SS func (routed top, extracted parasitics): worst setup
    -16.4 ps, worst hold 22.3 ps, 23 s; clk_core setup -16.35 ps

The path runs from partition 2's ``evt_overflow_drop`` register through the
partition's output buffer and two top-level inverters to the register file's
``overflow_drop_event[2]``. The top's own timing, with the partition's view,
reads +19.3 ps on it. There the output pin, as the view models it, drives
its 51 fF net with a 187 ps slope, and the first inverter (``INVx3``,
regular threshold, 29 fF of wire) takes 220 ps with a 244 ps output slope.
In the flat design the partition's ``BUFx6f`` drives the same net, and the
inverter takes 295 ps with a 279 ps output slope, so the slope reaching it
over the long net is slower than the view's timing model gives. The input
slope was not reported, so that cause is inferred from the two reports.
The view is 35 ps optimistic on this net, so neither
the flow nor sign-off's slack check sees the miss. It is the only failing
endpoint, the egress outputs meet their flat budget with +6.3 ps, and hold
passes at both corners. It stays listed in ``signoff/pending``. A mend would
buffer the top's nets from partition outputs near the partition pins, or
size such drivers from flat timing in an ECO stage; neither was made.
