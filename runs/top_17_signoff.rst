.. ============================================================================
.. top_17_signoff.rst : memory clocks in the balance, and the sign-off run
.. ============================================================================

=====================================================================
Run top-17: memory clocks in the tree's balance, and its sign-off run
=====================================================================

The run keeps the RTL of commit 07ce592 and the outline of run top-12 (die
463.5 x 235.4 um). It was built with ``make DESIGN=reorder_buffer final`` on
8 threads in a clean clone. The stages up to routing ran at commit 63d1d62,
the ECO and final stages at commit c00c789, whose setup change only adds
the final stage's SLVT settings. The GDS was merged with the gds stage's
command line after the partition's GDS had been built.

Three changes to the flow of run top-16 went in.

* The memory clock pins hang on the net of the tree that brings them
  closest to the mean arrival of the top's registers, found by timing up to
  five candidate nets a group at the clock tree stage (commit 6bab71b). In
  run top-16 each group hung on the nearest leaf, whose nets arrive anywhere
  from 160 to 400 ps.
* Timing repair may spend 20% of cell area for 1% of the period (commit
  63d1d62). With the default price, repair after detailed routing stopped
  with 108% of the cells' area still free.
* The final stage swaps SLVT cells with more than 40 ps of setup slack for
  their LVT twins until the share is under 24% (commit c00c789). The global
  route stage had left 31.1% SLVT cells.

The following table compares the two runs, with the flow's own reports.

=====================================  ==================  ==================
Figure                                 top-16              top-17
=====================================  ==================  ==================
Placement WNS, SS                      -6.3 ps             -13.5 ps
Clock tree stage WNS / TNS, SS         -84.7 / -13.0 ns    -42.5 / -0.16 ns
Memory clock pins at the tree stage    262 to 531 ps       384 to 409 ps
Global route WNS / TNS, SS             -221.4 / -39.4 ns   -61.7 / -1.6 ns
Gcell edges over derated capacity      1,010               808
Routing stage, time                    3,764 s             774 s
Routing stage violations               11                  0
Final setup WNS / TNS, SS              -142.1 / -58.1 ns   -51.4 / -3.0 ns
Final setup WNS, FF                    -8.1 ps             +10.0 ps
Final hold, SS / FF                    +10.0 / +3.3 ps     +23.1 / +8.1 ps
Logic cells (with buffers)             150,524             130,082
SLVT share, final                      23.2%               24.0%
clk_core skew / insertion, SS (flat)   261.2 / 552.5 ps    93.1 / 473.4 ps
clk_core skew / insertion, FF (flat)   155.2 / -           59.0 / 285.0 ps
=====================================  ==================  ==================

The routing stage ended clean, so the ECO stage rerouted nothing. The final
stage swapped 9,205 cells from SLVT to LVT in one round, took none back,
and left WNS at -51.4 ps and TNS at -2.99 ns.

Paths that limit it
===================

At SS 251 endpoints miss setup. ``report_failing_paths`` on the final
database sorts them as follows.

========================================  =========  ==========  ==============
Class                                     Endpoints  Worst (ps)  Mean skew (ps)
========================================  =========  ==========  ==============
Bank registers into macro write pins      196        -51.4       -43.4
Read registers into egress CRC stores     12         -44.6       -72.6
Read registers into egress data stores    14         -43.4       -76.4
Other register to register                28         -38.2       -53.0
Macro read data into read registers       1          -33.2       -19.6
========================================  =========  ==========  ==============

The write pins' clock comes 43 to 64 ps before the launching register's,
because the memories were aimed at the registers' mean and the setup check
sets the early memory arrival against the late register one. The read
paths out of 17 of the 18 macros have 89 to 338 ps in hand (bank 3's lower
macro has -33.2 ps on one bit). The worst path::

    g_bank[6].u_bank.straight_select[0]$_SDFF_PP0_/CLK   413.2 (clock)
    ...u_macro/wd_in[252] (fakeram7_64x256)               1029.1 arrival
    clock network delay at the macro                      344.2
    slack (VIOLATED)                                      -51.4

Sign-off run
============

``signoff run signoff/reorder_buffer.toml -j 8 --record`` was run whole on
this layout, in the clone that built it, from 06:08 to 08:53 (about
9,300 s). It ended ``SIGNOFF FAIL``: 23 checks passed, routing, ir and
levels failed, and slack and electrical were open under their pending rows.
Its check lines are in ``runs/reports/reorder_buffer_signoff_top17.txt``. One
line is left out there: the lock check was not applicable in that clone,
which stands outside the folder that holds the locked limits. The locked
limits files are unchanged since the runs in which lock passed.

==============  ==========================================================
Check           Result
==============  ==========================================================
slack           open: setup -41.1 ps at SS in func, 103 of 55,783
                endpoints, 1.136 ns in all, worst from bank 5's
                ``entry_data_done[0]`` to ``wd_in[98]`` of its lower macro;
                TT, FF, hold and shift pass
electrical      open: 366 pins over the 0.32 ns slew limit at SS (worst
                0.536 ns), 48 at TT, 28 at FF
ir              drop 0.93% on VDD and 1.04% on VSS against 2%; fails only
                because its pending row was still listed
routing         no violation, no open or short; fails only because its
                pending row was still listed
levels          the partition's GDS of that clone had no whole run of its
                own; after run sc-07 in the main build, ``--only levels``
                passed there
all others      pass: size, structure, design, bench, coverage, equiv,
                crossings, rtl, grid, gatesim, mutants, power, macros,
                parasitics, corners, lvs, drc, exceptions, constrained,
                clocks, sdc, placement and goals
==============  ==========================================================

Of the 366 slew misses at SS, 294 are scan enable pins of flops. The flow's
own extraction reads at most 0.322 ns there (three pins over), so the
scan enable tree was repaired to the limit. Run top-20 kept 40% of the
limit in hand on that tree: the flow then read no miss, but sign-off found
528 pins over at SS, 440 of them scan enable pins, so a repair margin does
not reach the cause, which is not yet known. Sign-off reads setup 10 ps better than the flow
(-41.1 ps against -51.4 ps). The IR and routing rows left the pending list
with this run.

The project's own scripts
=========================

=======================  ==============================================  =======
Script                   Result                                          Verdict
=======================  ==============================================  =======
Route gate               0 router violations, 136,377 nets routed, no    fail
                         unconstrained endpoint; setup -51.1 ps at SS
                         (243 endpoints), +10.0 ps at FF; hold met
Flat timing, func        setup -51.4 (SS), +10.0 (FF); hold +23.1, +8.0  fail
Flat timing, shift       setup and hold met at SS and FF                 pass
Clock report             clk_core skew 93.1 ps, insertion 473.4 ps (SS)  pass
Stack clocks             skew 31.1 ps, insertion 103.1 ps at most        pass
Layout check (placed)    floorplan, pins, chains, scan enable            pass
Scan shift               10 chains, 50,302 shift edges, no bit lost      pass
Equivalence              final netlist equal to the RTL (32 s)           pass
SLVT share               24.00% of 130,082 cells                         pass
=======================  ==============================================  =======

Of the 808 gcell edges over the derated capacity at global route, 730 lie
between x = 250 and 350 um, along bank 5's pin edge and below it toward
partitions 2 and 3.

Two changes were tried on top of this flow and not kept, each judged at
global route against the figures above.

=====================================  ================  ================  ================
Figure at global route                 top-17            top-18            top-19
=====================================  ================  ================  ================
Change                                 none              memories 40 ps    high effort
                                                         after the mean
Setup WNS / TNS, SS                    -61.7 / -1.6 ns   -126.5 / -8.1 ns  -121.7 / -5.9 ns
Hold WNS, worse corner                 -14.0 ps          -26.9 ps          -25.2 ps
Gcell edges over derated capacity      808               965               1,029
=====================================  ================  ================  ================

In run top-18 the later memory clocks moved the write pins' window against
the macros' 50 ps hold time: hold repair at the tree stage stopped at its
buffer limit after 21,537 buffers with 10,055 endpoints left, against
17,661 buffers and none left in top-17. Run top-19 placed again on new logic
at every repair and ended on a different placement. The same flow rebuilt
from commit 08aa417 in a second clone gave the same final netlist as
top-17, byte for byte.
