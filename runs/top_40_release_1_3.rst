.. ============================================================================
.. top_40_release_1_3.rst : release 1.3, landing intake and the top's closure
.. ============================================================================

==========================================================
Runs sc-13, sc-14 and top-40 to top-58: release 1.3
==========================================================

Release 1.3 mends the last case of elastic-buffer overflow under legal
traffic and lays out both levels again.

Fault and mend
==============

The bench run ``refill`` brings every head to one bank, lands 16 cells of
every context with release held, and then refills each context as its head
leaves, at the full stack rate with the stacks at +300 ppm. On release 1.2's
RTL (commit e1ce256) it drops cells at seeds 1 to 4 at both bank counts.

=====  ====  =====================  =====================  ==================
Banks  Seed  Release bit rounds     ``egress_ready``       Worst
             (cells dropped)        rounds                 ``HIGH_WATER``
=====  ====  =====================  =====================  ==================
8      1     16, 10, 0              0, 11, 8               61
8      2     19, 6, 14              24, 15, 20             61
8      3     13, 7, 3               3, 10, 10              61
8      4     15, 5, 3               14, 8, 8               61
4      1     0, 4, 0                0, 1, 4                61
4      2     0, 0, 0                0, 1, 6                61
4      3     4, 2, 0                0, 3, 3                61
4      4     3, 0, 6                1, 6, 6                61
=====  ====  =====================  =====================  ==================

A bank took two cells per credit loop of about 8 cycles, 0.25 cells a cycle
at 8 banks, and the refill stays on one to three banks for hundreds of
cycles. Each bank now keeps its data in two data slots, freed at the bank
write, and its descriptors in four landing entries, freed at the retire, with
a credit counter for each (commit a6b07ae). The slots serve a cell every 7
cycles once the credit checks are registers again (commit 34318cc), 0.29
cells a cycle a bank. At commit a7a0848 ``refill`` passes at seeds 1 to 4
with a worst fill of 22 beats at 8 banks and 34 at 4, and the new run
``uneven`` (a one-bank burst with 38% of it on one stack, read back by 32
heads) with 22 and 47. The worst latency from the pin to the window write
that the write latency probe measured is 142.1 ns (210 core cycles, run
``uneven``, seed 2, 8 banks).

Layout
======

The following table lists the runs. Slack is at SS in the router's timer,
placement with ideal clocks, hold at FF, overflow in gcell edges over the
derated capacity at global route. Hold buffers are those that the tree stage
and the global route stage inserted.

======  =====================================  =============  ============  ============  ========  ================
Run     Change                                 Placement      After tree    Global route  Overflow  Hold buffers
======  =====================================  =============  ============  ============  ========  ================
top-40  four entries a bank, a6b07ae           -26.8 / -0.64  -58.0 / -18   -121 / -27    744       not read
top-41  top-40, crossbar band 67.59 um         -22.8 / -1.09  -68.4 / -20   -205 / -139   991       not read
top-42  top-40, band 70.29 um, die 109,237     -17.8 / -0.38  -63.6 / -13   -177 / -41    451       not read
top-43  top-40, egress register band           +10.6 / 0      -32.1 / -0.3  -189 / -105   11,226    not read
top-44  release 1.2's RTL on top-40's outline  -0.2 / 0       -5.9 / -0.06  -113 / -16    302       not read
top-45  four entries on release 1.2's outline  -48.5 / -6.7   -35.2 / -12   not run       -         -
top-46  write decided from the slots           -53.3 / -14.5  -59.3 / -20   -128 / -49    788       not read
top-47  top-46 with the egress band            +12.4 / 0      -20.8 / -0.1  -209 / -161   11,664    not read
top-48  egress band 148 x 40 um                -39.5 / -2.9   -93.9 / -21   not run       -         -
top-49  egress band 108 x 24 um                -3.7 / 0       -1.6 / 0      -287 / -180   11,301    not read, 10,931
top-50  credit checks registered, 34318cc      -69.7 / -14.7  -131.6 / -75  not run       -         -
top-51  pending header from the bank, 63e11d4  -12.3 / -0.19  -54.8 / -9.7  -231 / -18    601       not read
top-52  two egress registers, 4a808ad          -56.8 / -3.2   -130 / -42    not run       -         -
top-53  check select registered, 840279d       -53.2 / -1.08  -25.5 / -0.7  -281 / -40    1,805     15,802, 8,783
top-54  top-53 with placement seed 2           -89.6 / -8.4   -143 / -18    not run       -         -
top-55  port buffers fixed, chains by clock    +6.3 / 0       -1.7 / 0      -62 / -2.6    683       5,285, 3,968
======  =====================================  =============  ============  ============  ========  ================

Slack is WNS in ps and TNS in ns. Runs top-41 to top-55 other than top-45
keep the top-40 outline (core margin 1.08 um, die 463.968 x 233.280 um, band
68.13 um) unless the table says otherwise.

Netlist. Release 1.2's netlist placed within 0.2 ps on the new outline
(top-44), and every netlist with the four landing entries placed 20 to 70
ps short on the same outline. The write, its row and the hold decided over
four entries, the header macros' copies of every entry (1,024 flops and as
many wires across the north of the die to the keep-out column), and the
credit returns in front of the pull pick each lengthened paths that had been
met. The write is now decided from the two slots (top-46), the credit checks
are registers (top-50), and each bank sends its pending header's descriptor
from a register of its own (top-51), which leaves 13,412 um2 of cells against
13,783 um2 at top-40.

Egress. ``egress_ready`` reached the load select of all 577 egress register
flops. From its 270 ps input budget, the repair's tree over registers spread
along the north band took up to 380 ps, and paths from it missed by 50 to
130 ps after the tree in every run without a band. Release 1.2 met them only
because its tree clocked those registers up to 51 ps late, which broke the
port skew limit. A band under the egress pins placed every path (top-43,
top-47, top-49), but pulled the egress queue to the centre and crowded the
east of the crossbar band, and global routing overflowed by over 11,000
edges in each. Two egress registers now take turns at the port behind a
queue of seven (commit 4a808ad), so ``egress_ready`` reaches about 25 flops.

Port buffers and chains. The placer took the egress port buffers a median 33
um and up to 238 um from their pins, and the wire to the pin cost up to 110
ps of the 305 ps output budget (top-53). They are now fixed in the six rows
under their pins. The top's chains, ordered by place alone, stepped between
gated and free-running branches at every few flops, and hold repair on the
shift paths added 15,802 buffers after the tree and 8,783 after global
routing (top-53). Ordered by clock net they take 5,285 and 3,968 (top-55),
and top-55 is the first run since top-44 to route globally within 100 ps.

Routed. Run top-55 routed with no router violation and reached the final
stage at -13.4 ps setup at SS in the router's timer (TNS -0.19 ns), hold
+10.0 ps at FF. Its worst paths run from a cell bus register through the
bank match of a first transfer to a landing slot's clock gate enable, whose
clock arrives 185 ps before the launch clock, and to the retire check's
select. Run top-57 decoded the bank of a first transfer ahead of the bus
register, 32 flops, which took the match off those paths. It placed at
+19.2 ps with 120 edges over at global routing, but routed at -50.8 ps (TNS
-20.5 ns) on other paths, and was dropped; its RTL did not land.

The partition
=============

The partition's floorplan started at 63.57% against 62%, because its outline
was held to the die area with margins of four rows. Its north and south
margins are now one row (commit 69b85cd). Run sc-13 (commit a6b07ae's
partition, which release 1.3 leaves unchanged) signs off: SIGNOFF PASS, 28
checks, the layout check at 62.48% at the floorplan.

Grid ECO
========

The grid ECO stage now gives the cells on the last setup misses at SS their
SLVT twins of the same size, which changes no route (commits 2d3ef77 and
9b63342). On top-55's routed database it swapped 70 cells in three rounds,
and the final stage then read +0.55 ps setup at SS (TNS 0) and +10.0 ps hold
at FF in the router's timer, against -13.4 ps and +10.0 ps before. Its first
version timed the stage on parasitics that were not read per corner, saw no
miss and swapped nothing.

Sign-off
========

Run sc-14 is ``make signoff`` in a clean clone of commit c403361 with 8
threads. The partition signs off: SIGNOFF PASS, 28 checks, setup +12.4 ps at
SS, hold +7.5 ps at FF, IR drop 0.41%, die 6,540 um2, mutants 96.7% and 100%
(``reports/stack_channel_signoff.txt``). The top of that clone (top-56) was
top-55's layout byte for byte, and its equivalence step ended inconclusive
(exit 2 after 935 s). Its sign-off run was stopped to take in the grid ECO's
swap.

Run top-58 is the top's part of ``make signoff`` run again in the same clone
at commit 9b63342, where only the grid ECO stage and the stages after it
were redone, without the equivalence step and with 12 sign-off jobs. Its
whole sign-off run ends SIGNOFF FAIL with 28 checks passed and ``slack``
failed (``reports/reorder_buffer_signoff.txt``):

::

    fail setup/func/SS: -0.010864 ns (at least 0), ctx_open[29] to
    u_context_table.open_sample[29]$_SDFF_PP0_/D; 11 of 57546 endpoints
    miss, by 0.09392 ns in all

The five endpoints that the report shows are inputs of the context port. Hold
repair put five buffers, about 170 ps, on the worst path, and its capture
flop is clocked 60 ps before the port's reference flop. The router's timer reads
+0.55 ps on the same database and did not show them. Hold passes at +8.1 ps,
the port skew of ``clk_core`` is 19.9 ps against 33.9 ps, IR drop 1.78%, the
die 108,033 um2, and the mutant draw 90.0% and 95.0%.
