.. ============================================================================
.. top_16_signoff.rst : the top with the layout fixes, routed clean
.. ============================================================================

==================================================================
Runs top-15 and top-16: the top's layout fixes, and its sign-off
==================================================================

Both runs keep the RTL of commit 07ce592 and the outline of run top-12
(die 463.5 x 235.4 um, 74,445 cells at synthesis), and were built with
``make DESIGN=reorder_buffer final gds`` on 8 threads.

Run top-15 added, to the flow of run top-12: a gap of 2.16 um between the
two macros of each bank column, port nets held against repair, hold repair
on the stack inputs against the shift mode's earlier budget, and M8 pairs
every 10 um. Detailed routing then ended with no violation (14 in top-12),
and the final database read -252.1 ps of setup at SS. Hold missed by
28.6 ps from ``scan_in[8]`` to the first flop of chain 8, whose port had
no buffer that repair could pad once the port nets were held, and the
memory clock pins arrived from 274 to 527 ps at SS against 339 to 417 ps at
the registers, because each memory clock buffer stood at the macro pins
and drew its leaf out by 50 to 80 um.

Run top-16 (commit 475e46f) added a port buffer on each of the top's chain
inputs, the memory clock buffers beside their leaves' drivers, the chain
output ports in the gap east of each partition, and the ECO stage after
routing (``flow/lib/route_eco.tcl``).

=====================================  ==================  ==================
Figure                                 top-12              top-16
=====================================  ==================  ==================
Placement WNS, SS                      -9.7 ps             -6.3 ps
Global route WNS, SS                   not kept            -221.4 ps
Gcell edges over derated capacity      499                 1,010
Routing stage violations               14                  11
Violations after the ECO stage         (no ECO stage)      0, in 2 rounds
Final setup WNS / TNS, SS              -255.7 / -36.1 ns   -142.1 / -58.1 ns
Final setup WNS, FF                    -194.0 ps           -8.1 ps
Final hold, SS / FF                    +17.7 / +8.0 ps     +10.0 / +3.3 ps
clk_core skew, insertion, SS (flat)    127.8 / 476.7 ps    261.2 / 552.5 ps
=====================================  ==================  ==================

The routing stage took 3,764 s and the ECO stage 1,031 s. The routing
stage's 11 violations were shorts on M6 along bank 5's pin edge
(x = 330.5 um), the die's worst global-route hot spot in both runs. The ECO
stage's first round rerouted their 22 nets and left 34 violations; the
second rerouted those 51 nets and left none.

The project's own scripts on top-16 gave the following results.

=======================  ==============================================  =======
Script                   Result                                          Verdict
=======================  ==============================================  =======
Route gate               0 router violations; all nets routed; setup     fail
                         -142.1 ps at SS (1,881 endpoints), -8.2 ps at
                         FF (2); hold met
Flat timing, func        setup -142.1 (SS), -8.1 (FF); hold +9.8, +3.3   fail
Flat timing, shift       setup +281.3 (SS), +441.9 (FF)                  pass
Clock report             clk_core skew 261.2 ps (SS), 155.2 ps (FF)      fail
Stack clocks             skew 31.1 ps, insertion 103.4 ps at most        pass
Layout check (placed)    floorplan, pins, chains, scan enable            pass
Scan shift               10 chains, 50,302 shift edges, no bit lost      pass
Equivalence              final netlist equal to the RTL                  pass
=======================  ==============================================  =======

The clk_core skew comes from the memory clock pins alone: the registers
of both levels lie between 355 and 444 ps at SS, the memory pins between
257.6 ps (header macro 1) and 518.8 ps (bank 0). With the buffer beside
the leaf driver, the wire from it to the macros is long and its routed
delay spread as widely as before. The memory pins need a place in the
tree's balance.

Sign-off run
============

``signoff run signoff/reorder_buffer.toml -j 8 --record`` was started on
this layout. It was stopped after 7,500 s, before it ended, so it gives
no verdict and wrote no figures. Its check lines as far as it had come are
in ``runs/reports/reorder_buffer_signoff_top16.txt``. Passed by then: lock,
size, design, bench, coverage, equiv, placement, gatesim, rtl, mutants,
drc, parasitics, corners and grid. Failed: structure. Not finished: slack,
electrical, power, ir, routing, crossings, lvs, macros, clocks, sdc,
constrained and exceptions, so the pending rows for slack, electrical, IR
and routing still carry the figures of run top-12.

Structure failed in it on the top's chain input ports: their nets bore the
names that the flow gave them at the port buffers, and sign-off read
``scan_in[8]`` and ``scan_in[9]`` as unread and their buffers' inputs as
undriven. The final stage now gives each port's net the port's name (commit
ac042a9). The final stage of that commit was run on the same routed
database in a second worktree, and ``signoff run --only structure`` on it
passed (7 of 7 items, 17 listed unread inputs); the netlists differ only in
those four net names.
