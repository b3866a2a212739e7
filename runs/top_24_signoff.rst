.. ============================================================================
.. top_24_signoff.rst : setup closed at the top, and the sign-off run
.. ============================================================================

=====================================================================
Runs top-21 to top-24: setup closed at the top, and its sign-off run
=====================================================================

Run top-24 was built with ``make DESIGN=reorder_buffer final`` on 8 threads
in a clean clone, on the partition of run sc-08. The stages up to the ECO
stage after routing ran at commit 42591ed; the timing ECO stage stopped
there on an output port among its endpoints, and it and the final stage
ran again at commit b863283, which mends that. The GDS, equivalence, flat
timing, clock, route gate, layout check and scan shift targets ran after
it in the same clone.

Five changes to the flow and RTL of run top-17 went in.

* Scan enable slew (commit 74251cd). The flow's timer gives the driver of a
  net held by case analysis no output slew, so a scan enable net read
  0.25 ns in the flow where sign-off read 0.53 ns (top-17, ``rebuffer2078/A``;
  with sign-off's own parasitics the flow still read 0.25 ns, and OpenSTA
  0.53 ns). The global-route stage lifts the enable's case analysis around
  the repair of its tree. Run top-21 lifted it at placement as well, and
  was stopped at global routing (-93.5 ps, -21.9 ns), so only the
  global-route lift was kept.
* A timing ECO stage after routing (commits 74251cd, 7842a24, b863283,
  ``flow/lib/timing_eco.tcl``). It takes out buffers of hold repair in front
  of endpoints under 10 ps of setup slack where the endpoint's hold slack at
  both corners covers their slow-corner delay with the hold margin and
  15 ps to spare, routes the joined nets again and runs the routed repair
  once more, taking a round for any gain. Run top-22 ran it alone on
  top-17's routed database: 42 buffers out in front of 36 endpoints, total
  slack -2.99 to -2.44 ns, the worst endpoint (-51.4 ps, no hold buffer in
  front of it) unchanged.
* Write selects of the window banks from registers (commit 8ab6eb6, from
  sign-off's slack report of top-17: 180 of the 249 misses ended on the
  macros' data pins behind the landing state's logic).
* The egress register's load enable as a select at each flop in place of a
  clock gate (commit 42591ed, from the final report of top-23: the gate's
  enable, reached from ``egress_ready``, was the worst endpoint at
  -65.7 ps, since the gate's clock comes 275 ps ahead of the registers
  below it).

Run top-23 was the top rebuilt at commit 8ab6eb6, with the first four
changes: the macro data pins improved (worst -32.7 ps), and sign-off's
electrical check (``--only electrical,slack``) passed all its items, but the
egress gate's enable missed by 65.7 ps in the flow and 54.1 ps in sign-off
(122 endpoints, 1.54 ns in all). Run top-24 added the egress change.

The following table compares the runs, with the flow's own reports.

=====================================  ==================  ==================  ==================
Figure                                 top-17              top-23              top-24
=====================================  ==================  ==================  ==================
Placement WNS, SS                      -13.5 ps            -14.6 ps            -24.8 ps
Clock tree stage WNS / TNS, SS         -42.5 / -0.16 ns    -67.7 / -0.13 ns    -19.0 / -0.99 ns
Global route WNS / TNS, SS             -61.7 / -1.6 ns     -108.2 / -11.9 ns   -143.1 / -13.8 ns
Global route hold, worse corner        -14.0 ps            -18.8 ps            -36.3 ps
Gcell edges over derated capacity      808                 181                 233
Routing stage, time                    774 s               619 s               855 s
Routing stage WNS / TNS, SS            -51.4 / -3.0 ns     -65.7 / -3.9 ns     +3.8 / 0
Hold buffers taken out by the ECO      (no ECO stage)      89                  6
Final setup WNS / TNS, SS              -51.4 / -3.0 ns     -65.7 / -2.9 ns     +3.8 / 0
Final setup WNS, FF                    +10.0 ps            +40.1 ps            +66.0 ps
Final hold, SS / FF                    +23.1 / +8.1 ps     +24.2 / +8.1 ps     +25.3 / +8.0 ps
Router violations                      0                   0                   0
Logic cells (with buffers)             130,082             127,849             126,611
SLVT share, final                      24.0%               24.0%               23.3%
Utilization (specification's measure)  -                   68.3%               68.0%
clk_core skew / insertion, SS (flat)   93.1 / 473.4 ps     -                   74.2 / 439.0 ps
clk_core skew / insertion, FF (flat)   59.0 / 285.0 ps     -                   48.1 / 261.7 ps
=====================================  ==================  ==================  ==================

Global routing read worse in both new runs than in top-17, and the routed
repair after detailed routing took top-24 from there to met setup in six
rounds (the routing stage's log). Judged at global route, as the
flow's practice is, top-24 would have been stopped; the figures above are
why it was not. The final stage found the SLVT share under its aim of 24%
and swapped nothing.

Project checks on the top-24 layout, all run in the clone that built it:

=================================  ==================================================
Check                              Result
=================================  ==================================================
Flat timing (``flat-timing``)      func setup +3.8 ps SS, +66.0 ps FF; hold +24.8 ps
                                   SS, +7.5 ps FF; shift setup +315.9 / +466.9 ps,
                                   hold as func; all pass
Route gate (``route-check``)       passes in func and shift; 0 unconstrained
                                   endpoints, 132,906 nets routed, 0 router
                                   violations
Clock report (``clock-report``)    every clock within its targets at SS and FF
Scan shift (``scan-shift``)        10 chains, 50,350 shift edges, no bit lost
Equivalence (``equivalence``)      final netlist equal to the RTL
Layout check (``flow-check``)      passes once the trace follows clock inverters
                                   (commit 62461db); before that it failed scan
                                   chain 8, scan coverage and the scan enable
=================================  ==================================================

Sign-off run
============

``signoff run signoff/reorder_buffer.toml -j 12 --record`` was run whole
on the top-24 layout, in the clone that built it, with the partition's run
sc-08 in the same build folder, from 15:50 to 18:05 (about 8,100 s). It
ended ``SIGNOFF FAIL``: 25 checks passed, and ir, electrical and levels
failed. Its check lines are in ``runs/reports/reorder_buffer_signoff.txt``
(the lock line left out: the check was not applicable in that clone, which
stands outside the folder that holds the locked limits; lock passed in the
function run of commit 8ab6eb6 on unchanged limits files), and its figures
in ``runs/signoff.csv``.

==============  ==========================================================
Check           Result
==============  ==========================================================
slack           pass: setup +3.2 ps at SS, hold +5.4 ps at FF, in func and
                shift at every corner
electrical      fail: 10 pins over the 0.32 ns slew limit at SS (worst
                0.399 ns) and 7 at TT, all scan enable pins of group 1's
                egress CRC stores; 366 pins over in top-17
ir              fail: 3.52% on VDD and 3.49% on VSS against 2%, worst at
                partition 2's supply pins (u_channel2, 289.4 um, 36.5 um)
levels          fail: the partition's run sc-08 was made before commit
                42591ed, which changed ``rtl/top/egress_buffer.sv``, a
                file of the RTL list that the partition's run also read
all others      pass: size, structure, design, bench, placement, equiv,
                coverage, crossings, grid, gatesim, mutants, rtl,
                parasitics, power, macros, corners, drc, exceptions,
                constrained, clocks, sdc, lvs, routing and goals
==============  ==========================================================

The IR figure is new in kind, not a regression of the grid: in this run
each partition carried its own run's 32.5 mW, put on its supply pins,
where run top-17, made in a clone without a partition run, counted the
partitions at 0 W and read 0.93% and 1.04% (total 162 mW there, 291 mW
here). The top's grid over the partitions and its joint to their M6
supply pins have not been reworked for that current; the item is listed
in ``signoff/pending``.

Coverage on the RTL of commit 42591ed is 99.8% of lines and 99.1% of
branches; mutants are killed 90% overall and 95% in the control logic,
with the survivors named in the run's mutants lines.

Run top-25
==========

The slew misses above arose after global routing, where the scan enable
tree had been repaired with its case analysis lifted and then held. Commit
8914433 has the timing ECO stage release the tree and lift the case
analysis around its routed repair. Run top-25 is that stage and the final
stage on top-24's routed database (the same ECO-stage input), on 8
threads, and it is what the committed flow builds. The repair found 29
pins at or over their limits, resized 5 cells and added 5 buffers; setup
stayed +3.8 ps at SS and hold +8.0 ps at FF in the flow. Sign-off's
electrical and slack checks (``--only electrical,slack``) passed on it:
no pin over a limit, setup +3.2 ps at SS, hold +5.4 ps at FF. The other
checks were not run on top-25; it differs from top-24 in those 10 cells
and their wires.

Levels
======

After these runs the partition's whole sign-off run was made again at
commit 79f3cf2 (run sc-09, layout unchanged since sc-08): ``SIGNOFF PASS``,
28 checks, in about 660 s at 12 jobs
(``reports/stack_channel_signoff.txt``). With it in the build folder of
top-24, ``signoff run signoff/reorder_buffer.toml --only levels`` passed.
