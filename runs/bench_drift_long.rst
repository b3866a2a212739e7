.. ============================================================================
.. bench_drift_long.rst : long stack drift and skew runs of the bench
.. ============================================================================

==========================================================
Bench: 100,000 cells with stack clock drift and skew
==========================================================

The specification asks for a testbench run with the stack clocks at
+/-300 ppm and up to 100 ns of skew between stacks, showing no elastic-buffer
overflow or underflow, in-order release in every context, and the worst fill
level. The ``ppm`` run of the bench does this for 3,000 cells in continuous
integration. Its long version, ``+ppm_cells=100000``, was run outside it with
three seeds on commit b2b2cfe, three runs side by side, with the bench built
by Verilator 5.046 as sign-off builds it::

    Vbench +verilator+seed+1 +test=ppm +ppm_cells=100000 +seed=N +period_ns=0.6779

Stack 0 runs at +300 ppm and stack 1 at -300 ppm in every seed. Every stack
used all its beat slots from the 200th release to the 100,000th, so the
buffers saw the full return rate of their stacks throughout. Each run ended
with ``BENCH PASS`` and printed::

    ppm: no overflow drop, CRC error, realign or stale cell on any stack, every context released in order

The runs are listed in the following table. Skew is the delay of a stack's
returns in ns, cells are those released from that stack, and the worst fill
is ``HIGH_WATER`` in beats of the 64-entry buffer.

====  =====  ====  ====  ======  ==========  ==========  ==============  ====  =====
Seed  Stack  ppm   Skew  Cells   Use of      Full load,  Simulated,      Wall  Worst
                                 beat slots  simulated   whole run (us)  (s)   fill
====  =====  ====  ====  ======  ==========  ==========  ==============  ====  =====
1     0      +300  33    25,059  100.0%      83.1 us     86.4            50.2  24
1     1      -300  67    25,040  100.0%                                        27
1     2      +300  0     25,076  100.0%                                        19
1     3      +228  100   25,044  100.0%                                        25
2     0      +300  33    25,067  100.0%      83.2 us     86.4            50.6  28
2     1      -300  0     25,065  100.0%                                        20
2     2      +300  67    25,060  100.0%                                        24
2     3      -289  100   25,028  100.0%                                        24
3     0      +300  33    25,068  100.0%      83.2 us     86.4            49.1  27
3     1      -300  0     25,061  100.0%                                        25
3     2      +300  100   25,046  100.0%                                        29
3     3      -204  67    25,044  100.0%                                        24
====  =====  ====  ====  ======  ==========  ==========  ==============  ====  =====

The worst fill over the three seeds is 29 beats of 64, on stack 2 at
+300 ppm and 100 ns of skew (seed 3). The 3,000-cell run at seed 1 reaches
9 to 12 beats, so the long runs find about twice the fill of the short one,
still well under the 57 beats that the specification's buffer budget leaves
for a stall. No overflow drop was counted, and no beat was lost or repeated:
an underflow would show as a CRC error or a realign, and every cell was
released with its data in order.

What was not run: other seeds, stack 1 at -300 ppm with the 100 ns skew
(in these seeds it went to stacks at +228, -289 and +300 ppm), and skew that
changes during a run. The runs use RTL, not a netlist.
