.. ============================================================================
.. signoff_01.rst : both levels from a clean checkout
.. ============================================================================

=====================================================================
Runs sc-10 and top-28: make signoff from a clean checkout
=====================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran once in a fresh clone of
commit 90bf2b9, with ``build/`` linked to an empty cache folder. It built
the partition (run sc-10) and then the top (run top-28) from synthesis to
GDS, proved each final netlist equal to its RTL, wrote each level's hand-off
views, ran the sign-off command whole on each level and then the project's
scripts. It took 13,254 s (3 h 41 min) and exited 0.

The partition's final DEF and netlist are byte for byte those that runs
top-24 and top-27 read. The top's global route gave top-24's DEF and slack
exactly (-143.07 ps, -13,782.9 ps), and its timing ECO and final stages gave
top-27's DEF byte for byte (+3.78 ps setup at SS, +8.01 ps hold at FF in the
flow). The grid ECO stage drew the same straps as in top-27 and routed no
net again.

Check lines
===========

The partition's run ended ``SIGNOFF PASS`` with 28 checks passed
(``reports/stack_channel_signoff_sc10.txt``, printed from its report). Its
figures are those of sc-05 to sc-09: setup +26.6 ps at SS, hold +7.4 ps at
FF, static drop 0.42%, die area 6,568 um2. Its bench check took 45 s for
the runs (the note's threshold is 40 s), and its mutant check caught 28 of 30
and 19 of 20 in the control logic, with three survivors that
``tb/README.rst`` lists as open.

The top's run ended ``SIGNOFF PASS`` with 29 checks passed and 5 not
applicable (``reports/reorder_buffer_signoff_top28.txt``, printed from its
report; top-24's whole run is kept as ``reports/reorder_buffer_signoff_top24.txt``).
Its longest check was the router's check with its trace of every wire
(8,559 s). Some lines of it::

    PASS  ir           2 of 2 items passed, 7011 s
    PASS  slack        36 of 36 items passed, 3126 s
    PASS  electrical   13 of 13 items passed, 3103 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1172 s
            note: survivor 5 (all): rtl/top/cell_bus_check.sv:34: ...
            note: survivor 8 (all): rtl/common/sync_cell.sv:17: ...

The static drop read 2.08% on VDD (14.6 mV, at partition 3) and 1.76% on
VSS, with each partition's 32.55 mW of run sc-10 on its pins. Setup slack
is +3.2 ps at SS and hold +5.4 ps at FF in the functional mode, the figures
of top-24, and the die area is 109,237 um2 against the goal of 109,500.
The top's mutant sample caught 28 of 30 and 20 of 20 in the control logic;
survivors 5 and 8 are argued in ``tb/README.rst``. The bench's runs took
52 s, over the note's 40 s.

Project scripts
===============

The following table gives the project's own scripts in the run.

================  ======================  ======================================
Script            Partition               Top
================  ======================  ======================================
equivalence       equal (exit 0)          equal (exit 0)
handoff           passed, both modes      passed, both modes
flow-check        passed                  passed
route-check       passed, both modes      passed, both modes
clock-report      passed, SS and FF       passed, SS and FF
scan-shift        2 chains, no bit lost   10 chains, no bit lost
gray-report       2 buses, SS and FF                 8 buses, SS and FF
flat-timing       -                       +3.8 ps setup SS, +7.5 ps hold FF
================  ======================  ======================================

Before and after
================

The following table compares the whole sign-off runs of top-24 and top-28.

==============================  ==================  ==================
Figure                          top-24              top-28
==============================  ==================  ==================
Verdict                         SIGNOFF FAIL        SIGNOFF PASS
Static drop, VDD / VSS          3.52% / 3.49%       2.08% / 1.76%
Setup, func, SS                 +3.2 ps             +3.2 ps
Hold, func, worst corner        +5.4 ps (FF)        +5.4 ps (FF)
Electrical                      10 pins over        13 of 13 passed
Levels                          failed (stale)      passed
Mutants, all / control          90% / 95%           93.3% / 100%
Coverage, lines / branches      99.8% / 99.1%       99.8% / 99.1%
==============================  ==================  ==================

Nothing failed in the run. Not run in it: the bench's ``skip_race`` run,
which fails on the frozen RTL and stands in ``signoff/pending``, and the
long drift runs, which ran separately (``bench_drift_long.rst``).
