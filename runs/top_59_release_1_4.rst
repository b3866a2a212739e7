.. ============================================================================
.. top_59_release_1_4.rst : release 1.4, landing entries and the top's closure
.. ============================================================================

==========================================================
Runs sc-15, sc-16 and top-59 to top-70: release 1.4
==========================================================

Release 1.4 mends the overflow when each stack is kept on one bank and lays
out both levels again.

Fault and mend
==============

The bench run ``stack_runs`` fills all 32 windows with release held from
heads on one bank, and then refills each stack from contexts due on the bank
of its previous request, at the full stack rate with the stacks at +300 ppm.
On release 1.3's RTL (commit 701f5c4) it drops cells at both bank counts.

=====  ====  ============================  ===========
Banks  Seed  ``OVERFLOW_DROP`` by round    Worst fill
=====  ====  ============================  ===========
8      1     3, 6, 0                       61
8      2     0, 8, 0                       61
8      3     0, 2, 0                       59
8      4     0, 0, 0                       51
4      1     3, 0, 8                       61
4      2     0, 0, 7                       61
4      3     0, 10, 0                      61
4      4     3, 0, 0                       61
=====  ====  ============================  ===========

A drain with every head on one header macro reads that macro for 32 cycles,
and the header writes of its banks wait. A landing entry is freed only at
the retire, after the header write, so a bank whose four entries all wait
takes no cell, and a partition whose staging registers all hold cells for
such banks stalls. Each bank now keeps 64 / ``WINDOW_BANKS`` entries, so the
32 entries of a macro's banks hold the writes of a whole run (commit
998580a). ``stack_runs`` then passes at seeds 1 to 4 with a worst fill of 21
beats at 8 banks and 40 at 4.

The derivation of the buffer fill (Reorder Buffer Specification, section
6.3) found a split that the mend does not cover. With every window full and
release running, the cells for the heads' bank wait mostly on one stack, and
the three other partitions take three of every four of the bank's pulls. The
bench run ``split`` drives it: it drops 1 to 3 cells a round at 8 banks and
8 to 11 at 4 (seeds 1 to 4), a listed miss.

Layout
======

The landing change doubled the entries' multiplexers, and the first
placements put the pending header and retire paths at -52 to -57 ps. The
header-ready bits were then taken from the registered entry state with the
second transfer as a bypass (commit 3071422), and the retire descriptor from
the entry registers alone, without the bypass from the bus (commit f27747b).

Every stage behind the clock tree chose the register nearest the mean clock
arrival, from which the port budgets count, before it had read any wires.
On run top-58's final database that register read 13 ps early at SS once
routed, and the router's timer saw ``ctx_open`` at +0.9 ps where sign-off
read -12.4 ps. The stages now read their source stage's extraction, or
estimate wires, before the constraints (commit a50fbb4).

The following table lists the runs. Slack is at SS in the router's timer,
placement with ideal clocks; overflow is in gcell edges over the derated
capacity at global route. A plus after a commit marks a working tree with
the change named.

======  ===========================================  ==========  ==========  ===========  ========
Run     Change                                       Placement   After tree  Global rte   Overflow
======  ===========================================  ==========  ==========  ===========  ========
top-59  64 entries, release 1.3's flow, 701f5c4+     -51.1       -77.2       -174.0       304
top-60  top-59 with stages reading wires first       -14.4       -43.4       -137.0       1,119
top-61  egress queue read, 998580a+a50fbb4 flow      -57.1       -111.0      -484.7       425
top-62  header-ready bypass, a50fbb4                 -231.3      -276.2      -308.6       63
top-63  top-62, egress buffer region                 -228.4      stopped     -            -
top-64  top-63, pull scheduler region                -80.9       -116.6      -766.3       14,347
top-65  top-64, egress output band                   -91.7       -125.1      stopped      -
top-66  top-65 without the pull scheduler region     -67.8       -129.8      -555.2       13,224
top-67  retire bypass removed, 1235d44               -68.6       -189.1      stopped      -
top-68  no regions, 0df10e0                          -9.9        -31.6       -61.8        106
top-69  top-68, pull scheduler region                -37.9       -72.6       -137.4       726
======  ===========================================  ==========  ==========  ===========  ========

Run top-59 was stopped in the routing repair, and top-60 in detailed routing
after 17 minutes with 1,600 violations left. Run top-62 spread the egress
registers to 461 um across and 48 um up, 231 ps over the output budget.
Regions that held the egress buffer where top-58 had it made global routing
overflow in the crossbar band under the egress column (top-64, top-66), so
they were taken out again (commit 0df10e0). Without regions and with the
retire bypass gone, the egress buffer stays in the column by itself.

Run top-68 routed with +2.1 ps setup and +8.1 ps hold in the router's timer,
no router violation and no cell swapped by the grid ECO. Sign-off's slack
check on it (``--only slack``) read -4.2 ps at SS, on a partition 0 flag
into the pull scheduler, 320 um to the east. The timing ECO's routed repair
now aims for 8 ps and the grid ECO swaps cells on paths under 10 ps (commit
2cd1f92). On top-68's routed database the two stages gave +5.4 ps and
+8.1 ps hold in the router's timer, with 246 cells swapped and the SLVT
share at 24.0% after the final stage's recovery (run top-70).

Sign-off
========

Runs sc-16 and top-71 are one ``make signoff`` in a clean clone of commit
7b8abd2 with 8 threads and 10 sign-off jobs. Its top is top-70's layout: the
flow repeats it exactly, and CI's build of the same commit gave the same
figures.

The partition's run (sc-16) ends ``SIGNOFF PASS`` with 28 checks: setup
+17.7 ps at SS, hold +7.3 ps at FF, static IR drop 0.41%, mutants 96.7% and
100%, 100% of lines and 98.4% of branches covered, die 6,540 um2
(``reports/stack_channel_signoff.txt``). An earlier clean run at commit
b380430 failed its bench, coverage, mutant, gate-level, power and IR checks
because the sign-off command's simulator did not build the bench: the new
``split`` run's nested loop had no ``begin`` (commit 7b8abd2 mends it).

The top's run (top-71) had reported 18 of its checks when this record was
written, 17 passed and ``slack`` failed:

::

    FAIL  slack        35 of 36 items passed, 4128 s
            fail setup/func/SS: -0.001788 ns (at least 0), u_channel0/stage_full[5]
            to u_pull_scheduler.slot_left[3]$_SDFF_PP1_/D; 1 of 59978 endpoints
            miss, by 0.001788 ns in all

Partition 0's clock pin is reached at 202 ps and its flag leaves the view
298 ps later. The pull scheduler sits at the east end of the crossbar band,
and the wire to it takes five repeaters. The router's timer reads +5.4 ps on
the same database, so the margins of the ECO stages did not cover the
difference on this path. Hold is +7.3 ps at FF and the egress outputs meet
their budget by 46.8 ps. The equivalence tool proves the top's final netlist
equal to its RTL in 20 s, and CI proves both levels at the same commit.

The checks ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``power``, ``ir``, ``grid``, ``routing``, ``macros`` and ``levels`` were
still running, one of them a single-threaded audit of the constraints at SS
after 26 minutes, so the run's verdict, its IR drop and port skew, and the
project's scripts that ``make signoff`` runs after it were not recorded. On
CI's build of the same commit and the same layout, the top's layout check,
route check, clock report and own checks passed and flat timing read
-4.7 ps on ``egress_data`` (listed in ``signoff/pending``).
