.. ============================================================================
.. sc_05_signoff.rst : whole sign-off run of the partition
.. ============================================================================

====================================================
Run sc-05: the partition signed off in every mode
====================================================

``signoff run signoff/stack_channel.toml -j 4 --record`` was run whole on
the partition built by ``make DESIGN=stack_channel final views gds`` at
commit 4113fe1 (bench at 1da0c20). It ended ``SIGNOFF PASS`` with 27
checks passed and none failed, in 994 s. Its figures went into
``runs/signoff.csv``, and the check lines with selected items stand in
``runs/reports/stack_channel_signoff.txt``.

::

   PASS  slack        36 of 36 items passed, 334 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  gatesim      22 of 22 items passed, 853 s
   PASS  mutants      2 of 2 items passed, 994 s
   SIGNOFF PASS stack_channel: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The following table compares the run with the last one made before it, on
the layout of commit 1c583f0 (first grid) and the bench before its reset
fixes.

===============================  ===================  ===================
Figure                           sc-04 (1c583f0)      sc-05 (4113fe1)
===============================  ===================  ===================
Setup, func, SS                  +28.7 ps             +26.6 ps
Hold, func, worst corner         +7.3 ps              +7.4 ps
Static IR drop, VDD              1.41%                0.42%
Gate-level runs                  0 of 22              22 of 22
Mutants                          not counted          2 of 2 items
Verdict                          not run whole        SIGNOFF PASS
===============================  ===================  ===================

The drop fell with the macro grid, whose M5 straps cross the register
files' M4 rails. The gate-level runs failed before from random start states
in the bench, which judged the outputs one edge before the first reset had
reached them and opened random contexts after it. The design was not
changed for either.

The IR figure is the partition's own drop from its M6 pins with ideal
supplies. The drop through the top's grid is judged in the top's run. The
DRC deck ran on 36 of the die's 77 windows, as the command draws them.
