.. ============================================================================
.. signoff_02.rst : both levels signed off with the extended bench
.. ============================================================================

==============================================================
Runs sc-11 and top-32: sign-off with the extended bench
==============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran at commit c36193c in the
clone of run signoff_01 (runs sc-10 and top-28), whose build folder it kept.
No stage input had changed since commit 90bf2b9, so no stage was redone. The
layouts, netlists and hand-off views are those of the clean-checkout run.
The sign-off command ran whole on each level, then the project's scripts.
The run took 10,790 s (3 h 0 min) and exited 0.
The bench of this commit adds the cases that catch the partition's mutants
6 and 105, a double-bit-error cell on every stack in the ``errors`` run and
an exact ``CRC_ERROR`` count (``tb/README.rst`` sections 2 and 5).

Check lines
===========

The partition's run ended ``SIGNOFF PASS`` with 28 checks passed
(``reports/stack_channel_signoff.txt``). Its mutant check drew the sample of
sc-10 and caught 29 of 30 and 20 of 20 in the control logic. Mutant 6 was
caught by the ``errors`` run and mutant 105 by ``reset_core``. Mutant 20
survives, and ``tb/README.rst`` argues that it changes no pin of the block.
Coverage read 100% of lines and 98.1% of branches. The bench's runs took
43 s, over the note's 40 s. Its figures from the layout are those of sc-10.

The top's run ended ``SIGNOFF PASS`` with 29 checks passed and 5 not
applicable (``reports/reorder_buffer_signoff.txt``). Its layout figures are
those of top-28. Some lines of it::

    PASS  bench        19 of 19 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 1147 s
    PASS  slack        36 of 36 items passed, 3280 s
    PASS  ir           2 of 2 items passed, 7106 s
    PASS  routing      6 of 6 items passed, 8452 s
    SIGNOFF PASS reorder_buffer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutant check caught 28 of 30 and 20 of 20, with survivors 5 and 8
as in top-28. Coverage read 99.8% of lines and 99.1% of branches.

Project scripts
===============

The following table gives the project's own scripts in the run.

============  =====================  =================================
Script        Partition              Top
============  =====================  =================================
equivalence   up to date, equal      up to date, equal
handoff       up to date             up to date
flow-check    passed                 passed
route-check   passed, both modes     passed, both modes
clock-report  passed, SS and FF      passed, SS and FF
scan-shift    2 chains, no bit lost  10 chains, no bit lost
gray-report   2 buses, SS and FF     8 buses, SS and FF
flat-timing   -                      +3.8 ps setup SS, +7.5 ps hold FF
============  =====================  =================================

Before and after
================

The following table compares the two runs at each level.

==========================  ============  ============  =============  =============
Figure                      sc-10         sc-11         top-28         top-32
==========================  ============  ============  =============  =============
Verdict                     SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS   SIGNOFF PASS
Mutants, all / control      93.3% / 95%   96.7% / 100%  93.3% / 100%   93.3% / 100%
Coverage, lines / branches  100% / 98.1%  100% / 98.1%  99.8% / 99.1%  99.8% / 99.1%
Setup, func, SS             +26.6 ps      +26.6 ps      +3.2 ps        +3.2 ps
Hold, func, FF              +7.4 ps       +7.4 ps       +5.4 ps        +5.4 ps
Static drop, VDD            0.42%         0.42%         2.08%          2.08%
==========================  ============  ============  =============  =============

Nothing failed in the run. Not run in it: the bench's ``skip_race`` run,
which fails on the frozen RTL and stands in ``signoff/pending``, and the
long drift runs (``bench_drift_long.rst``). The top's layout was not rebuilt
from a clean checkout for this run, because no input of its stages changed.
